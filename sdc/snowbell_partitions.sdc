# Paths through the hardened carrier partitions in functional mode

# Pins of the partitions on their divided clocks
set partition_d2_out [get_pins -filter "direction == output" {u_carrier*/ce_* u_carrier*/seg_* u_carrier*/line_* u_carrier*/relay_out_line_* u_carrier*/relay_in_line_credit}]
set partition_d2_in [get_pins -filter "direction == input" {u_carrier*/line_credit u_carrier*/relay_out_line_credit u_carrier*/relay_in_line_*}]
set partition_d4_out [get_pins u_carrier*/in_ready]
set partition_d4_in [get_pins -filter "direction == input" u_carrier*/in_*]

# Each exception also names the clock at its far end. With -through alone,
# OpenSTA applied the ingress multicycle to in_ready as well, a path that
# starts on the same partition.

# The partition's Liberty view times every pin against clk_core, since the
# timing model carries no generated clock. The registers behind these pins are
# on the partition's own d2, which div_sync holds in phase with the top's d2,
# so a path launched at one of them has two core periods. Launch moves back
# one core period.
set_multicycle_path 2 -setup -start -from [get_clocks core] -through $partition_d2_out
# Hold stays on the edge where the d2 data changes.
set_multicycle_path 1 -hold -start -from [get_clocks core] -through $partition_d2_out

# The d2 registers that capture at the partition's pins take the top's d2
# data on the second core edge after launch, not the first.
set_multicycle_path 2 -setup -end -from [get_clocks d2] -through $partition_d2_in
# Hold stays on the launch edge.
set_multicycle_path 1 -hold -end -from [get_clocks d2] -through $partition_d2_in

# The ingress registers behind in_* are on the partition's d4, in phase with
# the decoder's, so the ports have four core periods.
set_multicycle_path 4 -setup -end -from [get_clocks d4] -through $partition_d4_in
# Hold stays on the launch edge.
set_multicycle_path 3 -hold -end -from [get_clocks d4] -through $partition_d4_in

# in_ready leaves a d4 register inside the partition, so it also has four
# core periods to reach the decoder.
set_multicycle_path 4 -setup -start -through $partition_d4_out -to [get_clocks d4]
# Hold stays on the edge where in_ready changes.
set_multicycle_path 3 -hold -start -through $partition_d4_out -to [get_clocks d4]
