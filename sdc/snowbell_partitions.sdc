# Paths through the hardened carrier partitions in functional mode

# Pins of the partitions on their divided clocks
set partition_d2_out [get_pins -filter "direction == output" {u_carrier*/ce_* u_carrier*/seg_* u_carrier*/line_* u_carrier*/relay_out_line_* u_carrier*/relay_in_line_credit}]
set partition_d2_in [get_pins -filter "direction == input" {u_carrier*/line_credit u_carrier*/relay_out_line_credit u_carrier*/relay_in_line_*}]
set partition_d4_out [get_pins u_carrier*/in_ready]
set partition_d4_in [get_pins -filter "direction == input" u_carrier*/in_*]

# Each exception also names its far end. With -through alone, OpenSTA
# applied the ingress multicycle to in_ready as well, a path that starts on
# the same partition. Where a partition pin is itself the endpoint (the view
# puts its setup and hold checks on the input pins), it is named with -to:
# a path search with -through such a pin finds nothing, and sign-off's
# exceptions check read the -through forms as matching no path (top run
# 18 with the views of commit e4b36e8).

# The partition's Liberty view times every pin against clk_core, since the
# timing model carries no generated clock. The registers behind these pins are
# on the partition's own d2, which div_sync holds in phase with the top's d2,
# so a path launched at one of them has two core periods. Launch moves back
# one core period. Only clk_core launches at these pins; the paths end at
# the top's d2 registers and ports, and at the other partitions' relay pins,
# which clk_core captures. Assertions: the partition bench fails when any of
# these outputs moves on a core edge that is not a d2 edge
# (tb/carrier_tb.sv, "a d2 or d4 output changed on a core edge that is not
# a d2 edge"), and the top bench fails when the ce, seg or eg ports, which
# the partitions' and the top's d2 registers drive, do (tb/snowbell_tb.sv),
# so both d2 clocks run in phase.
set_multicycle_path 2 -setup -start -through $partition_d2_out -to [get_clocks {d2 core}]
# Hold stays on the edge where the d2 data changes.
set_multicycle_path 1 -hold -start -through $partition_d2_out -to [get_clocks {d2 core}]

# The d2 registers that capture at the partition's pins take the top's d2
# data on the second core edge after launch, not the first. The launches are
# d2 registers, and the two d2 clocks run in phase (the assertions above).
set partition_d2_launch [all_registers -clock d2]
set_multicycle_path 2 -setup -end -from $partition_d2_launch -to $partition_d2_in
# Hold stays on the launch edge.
set_multicycle_path 1 -hold -end -from $partition_d2_launch -to $partition_d2_in

# The ingress registers behind in_* are on the partition's d4, in phase with
# the decoder's, so the ports have four core periods. The ingress ports
# are the only launches on d4. The benches' decoder drives them on d4 edges,
# and the top bench's in_ready assertion below shows the partitions' d4 in
# phase with it.
set ingress_ports [get_ports in* -filter "direction == input"]
set_multicycle_path 4 -setup -end -from $ingress_ports -to $partition_d4_in
# Hold stays on the launch edge.
set_multicycle_path 3 -hold -end -from $ingress_ports -to $partition_d4_in

# in_ready leaves a d4 register inside the partition, so it also has four
# core periods to reach the decoder. The top bench asserts that in_ready
# moves only on d4 edges (tb/snowbell_tb.sv, "in_ready changed on a core
# edge that is not a d4 edge"); with the ingress registers moved onto
# clk_core that assertion fails (runs/snowbell/probes-r19.rst).
set_multicycle_path 4 -setup -start -through $partition_d4_out -to [get_clocks d4]
# Hold stays on the edge where in_ready changes.
set_multicycle_path 3 -hold -start -through $partition_d4_out -to [get_clocks d4]
