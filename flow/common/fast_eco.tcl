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
source [file join [file dirname [info script]] eco_common.tcl]
set stage $::env(ECO_STAGE)
# The SDC that the flow writes after the tree names reference pins that the
# fast corner's first timing update crashed on (signal 11 in
# enqueueRefPinInputDelays, top run 15), so the stage starts from the
# synthesis SDC and reads the level's SDC again below.
if { $stage eq "route" } {
  load_design 6_final.odb 1_synth.sdc
  # On the routed block the margin covers only what flat timing at the top
  # reads worse than the block alone (4 to 6 ps).
  set ::env(ECO_HOLD_MARGIN) $::env(ECO_ROUTE_HOLD_MARGIN)
  set ::env(ECO_LEFT_HOLD_MARGIN) $::env(ECO_ROUTE_HOLD_MARGIN)
} else {
  load_design 5_1_grt.odb 1_synth.sdc
}
eco_load_timing
if { $stage eq "route" } {
  global_route -start_incremental
  # Sign-off's own extraction of the routed block, where it is given
  # (ECO_SPEF), else the flow's
  if { [info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne "" } {
    read_spef $::env(ECO_SPEF)
  } else {
    read_spef $::env(RESULTS_DIR)/6_final.spef
  }
} else {
  # Incremental global routing stopped the top's repair with GRT-0183 (top
  # run 15), so this stage times on placement parasitics and routes the
  # whole design globally again at its end.
  estimate_parasitics -placement
}
eco_read_constraints

# Endpoints that lose hold between global and detailed routing get a larger
# hold margin before detailed routing: ECO_GRT_HOLD_PINS lists items
# PATTERN=PS, and the capture clock pins that PATTERN matches take a hold
# uncertainty of PS in place of the clock's, at this stage only. The stage
# writes no SDC, so later stages and sign-off keep the level's constraints.
if { $stage eq "grt" && [info exists ::env(ECO_GRT_HOLD_PINS)] } {
  foreach item $::env(ECO_GRT_HOLD_PINS) {
    if { ![regexp {^(.+)=([0-9.]+)$} $item -> pattern uncertainty] } {
      utl::error FLW 1152 "eco: ECO_GRT_HOLD_PINS item $item is not PATTERN=PS"
    }
    set hold_pins [get_pins -quiet $pattern]
    if { [llength $hold_pins] == 0 } {
      utl::error FLW 1150 "eco: no pin matches $pattern of ECO_GRT_HOLD_PINS"
    }
    set_clock_uncertainty -hold $uncertainty $hold_pins
    utl::info FLW 1151 "eco: hold uncertainty $uncertainty ps on [llength $hold_pins] clock pins of $pattern"
  }
}

eco_figures before
# The slow corner's setup slack, where the slow-corner stage wrote it
# (flow/common/eco_common.tcl, eco_apply_setup_guard). Setup figures from
# here on are the guarded ones.
if { [info exists ::env(ECO_SETUP_GUARD)] && $::env(ECO_SETUP_GUARD) ne "" } {
  eco_apply_setup_guard $::env(ECO_SETUP_GUARD) $::env(ECO_SETUP_GUARD_RATIO)
  eco_figures "with the setup guard"
}
report_checks -path_delay min -group_path_count 5 -format end

# One round of repair: fast-corner slew and hold on the parasitics loaded,
# buffers at the pins that the repair leaves, and placement of the new and
# resized cells only. Returns the changed instances.
proc eco_round { label } {
  set masters [eco_masters]
  # ECO_HOLD_ONLY = 1 leaves slew to the slow-corner stage, so that a routed
  # patch holds the hold cells and their neighbours only
  if { ![info exists ::env(ECO_HOLD_ONLY)] || $::env(ECO_HOLD_ONLY) != 1 } {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    eco_split_slow_nets
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

  # Endpoints that the repair leaves
  # repair_timing gives up on some endpoints (RSZ-0064), for example the
  # first flop behind an input port. Each gets buffers right at its pin, one
  # at a time, until it meets hold with ECO_LEFT_HOLD_MARGIN ps (0 where
  # the level sets none) or has six, and while its setup slack (at the fast
  # corner, with its own setup guard where there is one: eco_setup_room)
  # keeps more than ECO_HOLD_CELL_SETUP ps, the hold cell's delay at FF with
  # room. Top run 19's stage repaired these to zero only, and three of them
  # (scan inputs) missed hold at FF by up to 8.9 ps once routed.
  # The endpoints are read before any buffer goes in: a path object does not
  # survive a netlist change (signal 11 in get_property, top run 16).
  set pins {}
  set margin [expr { [info exists ::env(ECO_LEFT_HOLD_MARGIN)] ? $::env(ECO_LEFT_HOLD_MARGIN) : 0 }]
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  set room [expr { [info exists ::env(ECO_HOLD_CELL_SETUP)] ? $::env(ECO_HOLD_CELL_SETUP) : 0 }]
  foreach pin $pins {
    # A scan input shifts only in shift mode, at 10 ns, where sign-off times
    # its setup; its room here is its register's, set by the D input's path
    # and the setup guard on the shared clock pin. Top run 24's routed hold
    # stage left u_count/slot_length[7][9] SI at -3.5 ps of hold for that.
    set scan_input [expr { [get_property $pin lib_pin_name] eq "SI" }]
    for {set count 0} {$count < 6 && [get_property $pin slack_min] < $margin} {incr count} {
      if { !$scan_input && [eco_setup_room $pin] < $room } {
        utl::info FLW 987 [format "eco: %s keeps %.1f ps of setup, so no more hold cells" \
          [get_full_name $pin] [eco_setup_room $pin]]
        break
      }
      incr ::eco_extra
      insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list $pin] \
        -buffer_name eco_hold_$::eco_extra -net_name eco_hold_net_$::eco_extra
    }
    utl::info FLW 944 [format "eco: %s left at %.1f ps after %d buffers" \
      [get_full_name $pin] [get_property $pin slack_min] $count]
  }

  # Placement of the changed cells
  return [eco_place_changed $label $masters]
}

set block [ord::get_db_block]
set ::eco_extra [eco_last_index eco_hold_]
set ::eco_split [eco_last_index eco_split_]
if { $stage eq "route" } {
  remove_fillers
}
set_dont_use $::env(DONT_USE_CELLS)
# Delay cells for hold, where the level names them (ECO_DELAY_CELLS): the
# platform's dont-use list bars every xp cell, the HB delay cells too. At
# FF into 1.44 fF, HB4xp67 gives 45 ps for 0.102 um2 and BUFx2 17 ps for
# 0.073 um2, so a pin that needs 50 ps of hold takes one or two cells in
# place of three to five.
if { [info exists ::env(ECO_DELAY_CELLS)] && $::env(ECO_DELAY_CELLS) ne "" } {
  set delay_cells [get_lib_cells $::env(ECO_DELAY_CELLS)]
  if { [llength $delay_cells] == 0 } {
    utl::error FLW 965 "eco: no cell matches ECO_DELAY_CELLS $::env(ECO_DELAY_CELLS)"
  }
  unset_dont_use $delay_cells
  utl::info FLW 966 "eco: delay cells allowed: [lsort -unique [lmap cell $delay_cells {get_property $cell name}]]"
}
keep_instances 1
if { [catch { eco_round first } changed] } {
  puts $::errorInfo
  utl::error FLW 948 "eco: first round stopped: $changed"
}

# Global routing of the changed nets
if { $stage eq "grt" } {
  # Placement parasitics read the fast corner's hold up to 33 ps better than
  # global-route ones did (top run 15: +10 against -23.3 ps after a round),
  # so further rounds repair on the global route's parasitics. The design is
  # routed again globally, as a whole, after each round.
  source [file join [file dirname [info script]] supply_connect.tcl]
  set rounds [expr { [info exists ::env(ECO_GRT_ROUNDS)] ? $::env(ECO_GRT_ROUNDS) : 0 }]
  for {set round 0} {1} {incr round} {
    pin_access
    # Each round that routes globally is written at once, so that a later
    # round that stops (top run 16 lost a whole stage to a crash in its last
    # round) leaves the one before it.
    if { [catch { global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_fast_eco.rpt \
                    {*}$::env(GLOBAL_ROUTE_ARGS) } message] } {
      if { $round == 0 } {
        utl::error FLW 969 "eco: global routing after the first round failed: $message"
      }
      utl::warn FLW 968 "eco: global routing after round $round failed ($message), so round [expr {$round - 1}]'s database stands"
      exit
    }
    write_db $::env(RESULTS_DIR)/5_1_grt.odb
    estimate_parasitics -global_routing
    eco_update_arrivals
    eco_figures "after round $round"
    if { $round >= $rounds || ([sta::worst_slack -min] >= 0 && [sta::max_slew_violation_count] == 0) } {
      break
    }
    report_checks -path_delay min -group_path_count 5 -format end
    eco_round "global-route round [expr {$round + 1}]"
  }
  exit
}

# Nets that the flow's detailed route left with violations
# (5_route_drc.rpt) lose their wires, so that the patch routes them again.
# Top run 23's route ended with two M6 shorts of one net at a partition pin.
set drc_nets [dict create]
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if { [file exists $drc_report] } {
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    # The router prints the name as the database keeps it, brackets escaped
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if { $net eq "NULL" } {
      utl::error FLW 1148 "eco: net $name of $drc_report is not in the design"
    }
    dict set drc_nets [$net getName] $net
  }
  # A violation against a partition or macro lies in the field of its pins,
  # whose nets the flow's router could not rearrange in its last passes (top
  # run 23: two M6 shorts of line_length[4] against u_carrier1's edge, the
  # same two for 40 passes). The nets on that block's pins within
  # ECO_DRC_PIN_REACH um of the violation are routed again with it.
  set reach [expr { [info exists ::env(ECO_DRC_PIN_REACH)] ? $::env(ECO_DRC_PIN_REACH) : 0 }]
  set units [$block getDbUnitsPerMicron]
  set near 0
  foreach {match sources x1 y1 x2 y2} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    if { $reach <= 0 } {
      break
    }
    set bx1 [expr {($x1 - $reach) * $units}]
    set by1 [expr {($y1 - $reach) * $units}]
    set bx2 [expr {($x2 + $reach) * $units}]
    set by2 [expr {($y2 + $reach) * $units}]
    foreach {m name} [regexp -all -inline {inst:(\S+)} $sources] {
      set inst [eco_db_inst [string map {\\ {}} $name]]
      if { $inst eq "NULL" || ![[$inst getMaster] isBlock] } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} } {
          continue
        }
        set pin [$iterm getBBox]
        if { [$pin xMax] < $bx1 || [$pin xMin] > $bx2 || [$pin yMax] < $by1 || [$pin yMin] > $by2 } {
          continue
        }
        if { ![dict exists $drc_nets [$net getName]] } {
          dict set drc_nets [$net getName] $net
          incr near
        }
      }
    }
  }
  if { $near > 0 } {
    utl::info FLW 1153 "eco: $near nets on block pins within $reach um of the route's violations are routed again with them"
  }
}
if { [llength $changed] == 0 && $::eco_swapped == 0 && [dict size $drc_nets] == 0 } {
  # Nothing to route again: the flow's 6_1_fill.odb stands.
  utl::info FLW 947 "eco: no cell changed"
  exit
}
if { [dict size $drc_nets] > 0 } {
  utl::info FLW 1149 "eco: [dict size $drc_nets] nets with violations of the flow's detailed route are routed again: [dict keys $drc_nets]"
  eco_destroy_wires $drc_nets
}

eco_route_changed $changed
