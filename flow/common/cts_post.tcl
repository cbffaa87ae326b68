# Timing repair once the clock tree is built
# The flow's own repair after the tree is skipped (SKIP_CTS_REPAIR_TIMING),
# because port budgets count from the registers' mean clock arrival, which
# exists only now. The level's SDC is read again with the tree marked built,
# so at_mean_arrival gives every port a reference pin.
source [file join [file dirname [info script]] keep.tcl]
keep_instances 1

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# The partition balances its three roots (CLOCK_ROOTS). The top's trunk
# is balanced by its own hooks.
if { [info exists ::env(CLOCK_ROOTS)] } {
  source [file join [file dirname [info script]] clock_balance.tcl]
} else {
  estimate_parasitics -placement
}

repair_timing_helper
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose

source [file join [file dirname [info script]] supply_connect.tcl]
