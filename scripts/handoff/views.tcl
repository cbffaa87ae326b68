# Liberty view of the routed top at one corner, in a session of its own
# With several corners loaded, write_timing_model gives the fast view the
# slow corner's clock-to-output, which would hide hold misses at the chip.
read_db $::env(ODB_FILE)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_sdc $::env(VIEWS_SDC)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

# The chip's trunk brings the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name snowbell_$::env(CORNER_NAME) -cell_name snowbell $::env(LIB_FILE)
