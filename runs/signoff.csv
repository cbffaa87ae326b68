name,figure,value
carrier,bench_ce_latency_cycles,10
carrier,bench_ingress_gbps,15.729
carrier,bench_ingress_stall_beats,0
carrier,cell_area_um2,4422.08
carrier,core_area_um2,5815.2
carrier,die_area_um2,6270.57
carrier,excepted_endpoints,24
carrier,exceptions,5
carrier,hold_slack_ns,0.005086
carrier,max_delays_ns,1
carrier,period_ns,1.01725
carrier,power_mw,6.19621
carrier,setup_slack_ns,0.015415
carrier,synth_cells,25015
carrier,timed_endpoints,28736
carrier,wire_length_um,144515
