# Snowbell top constraints for the implementation flow
# test_mode and scan_en stay free here. OpenSTA passes no edge through an ICG
# whose SE is held at 1, so holding them would leave the registers behind the
# clock gates untimed and unrepaired.
source sdc/snowbell_clocks.sdc
source sdc/snowbell_environment.sdc
source sdc/snowbell_partitions.sdc
source sdc/snowbell_budgets.sdc
source sdc/snowbell_test_ports.sdc

# scan_en and test_mode change only in scan shift, where every clock runs at
# 10 ns and sign-off's shift mode times them, and functional operation holds
# both at 0. Their setup at the functional clocks is no real path. Hold stays
# timed, so the flow still repairs the shift paths.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# Partition boundary hold
# The partition's Liberty view carries no spread of early against late
# delay inside the partition, so flat timing reads the paths across its
# pins worse than the top does alone. On top run 20 at FF, in3_data[37]
# into its ingress register read -11.7 ps of hold flat and +10.6 ps at the
# top, carrier 2's line_data[56] into the crossbar -1.1 and +9.3 ps; at SS
# carrier 2's line outputs read down to -4.2 ps flat, and line_data[56]
# +15.9 ps at the top. Flat timing judges these paths, so the flow repairs
# them with that gap as margin: twice the cell derate on the partition's
# early arcs, as for the SRAMs, and 25 ps on the ingress ports. The
# sign-off modes keep the budgets as they are.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */carrier]
set_input_delay {*}$at_d4 -min -25 [get_ports in* -filter "direction == input"]
