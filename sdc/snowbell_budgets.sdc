# Top port budgets in functional mode (ps), counted from the mean clock
# arrival at the registers
source /opt/signoff/sdc.tcl

set at_core [at_mean_arrival core]
set at_d2 [at_mean_arrival d2]
set at_pclk [at_mean_arrival pclk]

# Ingress, south edge
# d4 is virtual at the top, so these ports count from its edge, which
# follows the partition's registers behind their clock pins once the tree
# is built (sdc/snowbell_ingress_clock.sdc).
source sdc/snowbell_ingress_clock.sdc
set ingress [get_ports in* -filter "direction == input"]
set_input_delay {*}$at_d4 -max 1800 $ingress
set_input_delay {*}$at_d4 -min 0 $ingress
set_output_delay {*}$at_d4 -max 1900 [get_ports in*_ready]
set_output_delay {*}$at_d4 -min 0 [get_ports in*_ready]

# CE and segment ports, south edge
set pushed [get_ports {ce* seg*}]
set_output_delay {*}$at_d2 -max 900 $pushed
set_output_delay {*}$at_d2 -min 0 $pushed

# Egress and credit, north edge
set_output_delay {*}$at_d2 -max 1000 [get_ports eg_* -filter "direction == output"]
set_output_delay {*}$at_d2 -min 0 [get_ports eg_* -filter "direction == output"]
set_input_delay {*}$at_d2 -max 900 [get_ports eg_credit]
set_input_delay {*}$at_d2 -min 0 [get_ports eg_credit]

# Phase reference, north edge
set_input_delay {*}$at_core -max 450 [get_ports div_sync]
set_input_delay {*}$at_core -min 0 [get_ports div_sync]

# APB, east edge
set_input_delay {*}$at_pclk -max 4000 [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$at_pclk -min 0 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$at_pclk -max 4500 [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$at_pclk -min 0 [get_ports apb_* -filter "direction == output"]

# Scan chain ports, south edge
# The chains run through the functional clocks whenever scan_en is free, so
# their ports get the partitions' core budget, the tightest of the domains.
# Chain 19 is the top's pclk chain, so its ports count from pclk.
set chain_in {}
set chain_out {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend chain_in [get_ports "scan_in\[$bit\]"]
  lappend chain_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$at_core -max 450 $chain_in
set_input_delay {*}$at_core -min 0 $chain_in
set_output_delay {*}$at_core -max 450 $chain_out
set_output_delay {*}$at_core -min 0 $chain_out
set_input_delay {*}$at_pclk -max 450 [get_ports {scan_in[19]}]
set_input_delay {*}$at_pclk -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$at_pclk -max 450 [get_ports {scan_out[19]}]
set_output_delay {*}$at_pclk -min 0 [get_ports {scan_out[19]}]

# Raw resets
set_input_delay -clock core 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# rst_n and presetn are asynchronous and reach only reset synchronizers, at
# the top and inside the partitions, whose second stage absorbs a late
# release. Their wires are bounded instead of timed to a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Removal is not checked for the same reason.
set_false_path -hold -from [get_ports {rst_n presetn}]
