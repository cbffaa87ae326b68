# Hold and slew repair at the fast corner
# The flow repairs at the slow corner only (see the level's config.mk, Corners),
# so this stage loads the fast corner alone and repairs there. ECO_STAGE says
# where it runs:
#   route  on the routed database with its extracted parasitics; the changed
#          nets are routed again and 6_1_fill.odb is written, from which the
#          flow's final report and GDS follow
#   grt    on the globally routed database, before detailed routing, with
#          global-route parasitics; 5_1_grt.odb is written back, so that the
#          router runs once
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ECO_STAGE)
if { $stage eq "route" } {
  load_design 6_final.odb 6_final.sdc
} else {
  # 5_1_grt.sdc names reference pins that the fast corner's first timing
  # update crashed on (signal 11 in enqueueRefPinInputDelays, top run 15),
  # so the stage starts from the synthesis SDC and reads the level's SDC
  # again below.
  load_design 5_1_grt.odb 1_synth.sdc
}
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] keep.tcl]

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
if { $stage eq "route" } {
  global_route -start_incremental
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  # Incremental global routing stopped the top's repair with GRT-0183 (top
  # run 15), so this stage times on placement parasitics and routes the
  # whole design globally again at its end.
  estimate_parasitics -placement
}

proc eco_figures { label } {
  set hold [sta::worst_slack -min]
  set setup [sta::worst_slack -max]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  utl::info FLW 940 [format "eco %s: hold %.1f ps, setup %.1f ps, slew misses %d, capacitance misses %d" \
    $label $hold $setup $slews $caps]
}
eco_figures before
report_checks -path_delay min -group_path_count 5 -format end

# Cells as they stand, so that only new and resized ones move
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

if { $stage eq "route" } {
  remove_fillers
}
set_dont_use $::env(DONT_USE_CELLS)
keep_instances 1

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Endpoints that the repair leaves
# repair_timing gives up on some endpoints (RSZ-0064), for example the first
# flop behind an input port. Each gets buffers right at its pin, one at a
# time, until it meets hold or has six.
set extra 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  for {set count 0} {$count < 6 && [get_property $pin slack_min] < 0} {incr count} {
    incr extra
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list $pin] \
      -buffer_name eco_hold_$extra -net_name eco_hold_net_$extra
  }
  utl::info FLW 944 [format "eco: %s left at %.1f ps after %d buffers" \
    [get_full_name $pin] [get_property $pin slack_min] $count]
}

# Placement of the changed cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] isFiller] } {
    continue
  }
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 941 "eco: [llength $changed] new or resized cells"
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Global routing of the changed nets
if { $stage eq "grt" } {
  source [file join [file dirname [info script]] supply_connect.tcl]
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_fast_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  eco_figures after
  write_db $::env(RESULTS_DIR)/5_1_grt.odb
  exit
}

# The changed cells' nets lose their wires and are routed again
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 942 "eco: [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 943 "eco: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
source [file join [file dirname [info script]] supply_connect.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
read_spef $::env(RESULTS_DIR)/6_eco.spef
eco_figures after

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
