# Carrier views for the top from the partition's own database
# With LEF_FILE set, the LEF of the partition's outline, pins and grid. With
# CORNER_NAME set, the timing model of that one corner: with several corners
# loaded the fast view would get the slow clock-to-output. The model comes
# from the partition's constraints without set_driving_cell, which
# write_timing_model would count into every arc.
set platform $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file join [file dirname [info script]] .. ..]]

if { [info exists ::env(CORNER_NAME)] } {
  set flavour [dict get {slow SS fast FF} $::env(CORNER_NAME)]
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${flavour}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_db $::env(CARRIER_DB)

if { [info exists ::env(LEF_FILE)] } {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
}

if { [info exists ::env(CORNER_NAME)] } {
  source $platform/setRC.tcl
  cd $root
  source sdc/carrier_clocks.sdc
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set_load 4.0 [all_outputs]
  set ::clock_tree_built 1
  source sdc/carrier_budgets.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name carrier_$::env(CORNER_NAME) $::env(LIB_FILE)
}
