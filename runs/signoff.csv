name,figure,value
carrier,bench_ce_latency_cycles,10
carrier,bench_ingress_gbps,15.729
carrier,bench_ingress_stall_beats,0
carrier,cell_area_um2,4292.83
carrier,core_area_um2,5815.2
carrier,die_area_um2,6270.57
carrier,excepted_endpoints,24
carrier,exceptions,5
carrier,hold_slack_ns,0.00191
carrier,max_delays_ns,1
carrier,period_ns,1.01725
carrier,power_mw,6.10182
carrier,setup_slack_ns,0.050871
carrier,synth_cells,24983
carrier,timed_endpoints,28681
carrier,wire_length_um,129962
