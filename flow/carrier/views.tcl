# Hand-off views of the routed partition, one corner a session
# With several corners loaded, write_timing_model gives the fast view the
# slow corner's clock-to-output, which would hide hold misses at the top.
read_db $::env(CARRIER_DB)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_sdc sdc/carrier_views.sdc
read_spef $::env(CARRIER_SPEF)
set_propagated_clock [all_clocks]

# The top's trunk brings the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name carrier_$::env(CORNER_NAME) -cell_name carrier $::env(LIB_FILE)

# Mean arrival of the partition's d4 at its registers, counted from clk_core
# at this corner. The top's ingress ports count from it (their budgets, like
# the partition's own, start at the mean arrival at the registers), and the
# Liberty view, which times in_* against clk_core, cannot give it
# (sdc/snowbell_ingress_clock.sdc).
read_sdc sdc/carrier_clocks.sdc
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set d4_insertion [mean_clock_arrival d4]
if { ![string is double -strict $d4_insertion] || $d4_insertion <= 0 } {
  error "views: no d4 arrival at the partition's registers ($d4_insertion)"
}
set channel [open $::env(INSERTION_FILE) w]
puts $channel [format "set carrier_d4_insertion(carrier_%s) %.1f" $::env(CORNER_NAME) $d4_insertion]
close $channel
puts [format "views: d4 insertion at the %s corner %.1f ps" $::env(CORNER_NAME) $d4_insertion]
