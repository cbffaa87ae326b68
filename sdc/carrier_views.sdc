# Carrier constraints for the hand-off timing views (ps)
# A view holds the partition's own delays only. The top adds uncertainty,
# derates, drive and load, so none of them is set here. A driving cell would
# be counted into every arc by write_timing_model.
#
# Only the core clock is declared. With the divided clocks of
# sdc/carrier_clocks.sdc on the divider ICGs' outputs, write_timing_model
# wrote no arc at all for the pins whose registers sit on d2 or d4 (210 of
# 949 pins had arcs in carrier run 7's views), so the top's sign-off took
# those outputs as asynchronous and left the ports that they drive
# unconstrained (top run 18, runs/snowbell/route-r18.rst). With core alone,
# the timer carries it through the divider ICGs to every register, and each
# pin gets its arcs against clk_core (923 of 949 on the same database), as
# sdc/snowbell_partitions.sdc expects: its multicycles give the pins on d2
# and d4 their two and four core periods.
create_clock -name core -period 1017.25 [get_ports clk_core]
set_clock_uncertainty 0 [all_clocks]

# Functional views: the dividers run on their phase enables
set_case_analysis 0 [get_ports test_mode]
