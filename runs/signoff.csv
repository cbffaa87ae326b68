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
snowbell,bench_ce_latency_cycles,10
snowbell,bench_ingress_gbps,15.729
snowbell,bench_ingress_stall_beats,0
snowbell,cell_area_um2,9887.02
snowbell,core_area_um2,58912.5
snowbell,die_area_um2,59234.5
snowbell,excepted_endpoints,18173
snowbell,exceptions,21
snowbell,hold_slack_ns,0.002082
snowbell,max_delays_ns,1
snowbell,multicycles,10
snowbell,period_ns,1.01725
snowbell,power_mw,88.4901
snowbell,setup_slack_ns,0.006468
snowbell,synth_cells,45096
snowbell,timed_endpoints,75343
snowbell,wire_length_um,698677
