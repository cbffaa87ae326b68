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
