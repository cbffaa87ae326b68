# Top constraints for the hand-off timing views (ps)
# A view holds the block's own delays only, as the partition's do
# (sdc/carrier_views.sdc), so no uncertainty, derate, drive or load is set.
#
# Only the port clocks are declared. With d2 generated at the divider ICG,
# write_timing_model gave the eg_* ports and the d2 scan ports no arc at all
# (869 of 1,064 pins with arcs against 1,059, top run 20 at SS). With core
# alone every d2 pin is timed against clk_core, and the chip gives those
# paths their two core periods, as sdc/snowbell_partitions.sdc does for the
# partitions.
create_clock -name core -period 1017.25 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty 0 [all_clocks]

# Functional views: the divider runs on its phase enable
set_case_analysis 0 [get_ports test_mode]
