# Carrier port budgets in functional mode (ps), counted from the mean clock
# arrival at the registers
source /opt/signoff/sdc.tcl

set at_core [at_mean_arrival core]
set at_d2 [at_mean_arrival d2]
set at_d4 [at_mean_arrival d4]

# Ingress, south edge
set ingress [get_ports {in_data* in_valid in_first in_last in_bytes* in_harq* in_ndi in_slot*}]
set_input_delay {*}$at_d4 -max 2000 $ingress
set_input_delay {*}$at_d4 -min 0 $ingress
set_output_delay {*}$at_d4 -max 2300 [get_ports in_ready]
set_output_delay {*}$at_d4 -min 0 [get_ports in_ready]

# CE and segment ports, south edge
set pushed [get_ports {ce_* seg_*}]
set_output_delay {*}$at_d2 -max 1100 $pushed
set_output_delay {*}$at_d2 -min 0 $pushed

# Line ports, east and west edges
set line_out [get_ports {line_* relay_out_line_* relay_in_line_credit} -filter "direction == output"]
set line_in [get_ports {line_credit relay_out_line_credit relay_in_line_*} -filter "direction == input"]
set_output_delay {*}$at_d2 -max 1200 $line_out
set_output_delay {*}$at_d2 -min 0 $line_out
set_input_delay {*}$at_d2 -max 1200 $line_in
set_input_delay {*}$at_d2 -min 0 $line_in

# Configuration ports, east and west edges
set config_in [get_ports {cfg_* relay_in_cfg_* relay_out_cfg_*} -filter "direction == input"]
set config_out [get_ports {cfg_* relay_in_cfg_* relay_out_cfg_*} -filter "direction == output"]
set_input_delay {*}$at_core -max 600 $config_in
set_input_delay {*}$at_core -min 0 $config_in
set_output_delay {*}$at_core -max 600 $config_out
set_output_delay {*}$at_core -min 0 $config_out

# Phase reference, north edge
set_input_delay {*}$at_core -max 550 [get_ports div_sync]
set_input_delay {*}$at_core -min 0 [get_ports div_sync]

# Test inputs, north edge
# scan_en and test_mode are held by the tester. They keep the core budget
# here, and sign-off's functional mode holds them at 0.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$at_core -max 550 $test_inputs
set_input_delay {*}$at_core -min 0 $test_inputs

# Scan chain ports, south edge
# The chains shift through the functional paths when scan_en is free, so
# their ports get the core budget, the tightest of the three domains.
set_input_delay {*}$at_core -max 550 [get_ports scan_in*]
set_input_delay {*}$at_core -min 0 [get_ports scan_in*]
set_output_delay {*}$at_core -max 550 [get_ports scan_out*]
set_output_delay {*}$at_core -min 0 [get_ports scan_out*]

# Raw reset, north edge
# rst_n arrives at the partition pin within the top's 550 ps share of the
# 1 ns reset bound, which leaves the partition 450 ps to its synchronizers.
# Its bound ignores clock latency, so the delay counts from the clock's
# source and not from the registers' mean arrival.
set_input_delay -clock core -max 550 [get_ports rst_n]
set_input_delay -clock core -min 0 [get_ports rst_n]
# rst_n is asynchronous and only reaches the reset synchronizers, whose second
# stage absorbs a late release, so its path is bounded to 1 ns from the pin
# instead of being timed to a clock edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Removal is not checked for the same reason.
set_false_path -hold -from [get_ports rst_n]
