# Carrier constraints for the hand-off timing views (ps)
# A view holds the partition's own delays only. The top adds uncertainty,
# derates, drive and load, so none of them is set here. A driving cell would
# be counted into every arc by write_timing_model.
source sdc/carrier_clocks.sdc
set_clock_uncertainty 0 [all_clocks]

# Functional views: the dividers run on their phase enables
set_case_analysis 0 [get_ports test_mode]
