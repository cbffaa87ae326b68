# Setup repair at the slow corner
# The flow's repairs end at global routing, and the fast-corner stage
# (flow/common/fast_eco.tcl) sees only the fast corner. On top run 18 its
# hold cells in front of the register file's response flops took their
# setup at SS from +93 to -49 ps (placement parasitics). This stage loads
# the slow corner alone and:
#   0. repairs slew and capacitance at SS, as the fast stage does at FF;
#   1. makes the hold cells in front of each endpoint that misses setup
#      faster, one size at a time, down to a plain buffer, so that the
#      endpoint keeps as much hold as its setup allows;
#   2. repairs what is left with repair_timing (sizing and buffering; no pin
#      swap, cloning or buffer removal, whose changes the routed patch below
#      would not see);
#   3. places the changed cells and routes them (see ECO_STAGE);
#   4. writes the setup guard (ECO_SETUP_GUARD) that the fast-corner stage
#      reads, so that its hold repair does not take back what this stage
#      gained (flow/common/eco_common.tcl).
# ECO_STAGE says where it runs, as for the fast stage:
#   grt    on the globally routed database, ahead of the fast stage: the
#          design is routed globally, repaired on those parasitics, and
#          routed globally again; 5_1_grt.odb is written back
#   route  on the routed database with its extracted parasitics: the
#          changed nets and their neighbours' are routed again and
#          6_1_fill.odb is written. On top run 18 this patch reached 6,379
#          nets and cost as much as a whole detailed route, so the top runs
#          the stage at global routing first.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
set stage [expr { [info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "route" }]
if { $stage ni {grt route} } {
  utl::error FLW 990 "eco: ECO_STAGE is $stage, not grt or route"
}
# ECO_SLEW_ONLY = 1 runs the slew repair alone, after the fast-corner stage
# at global routing: its hold cells load nets that this stage repaired
# before, and it repairs slew at FF only (top run 20 read 38 slew misses at
# SS after the slow stage's global route and 35 before detailed routing).
set slew_only [expr { [info exists ::env(ECO_SLEW_ONLY)] && $::env(ECO_SLEW_ONLY) == 1 }]
if { $slew_only && $stage ne "grt" } {
  utl::error FLW 1131 "eco: ECO_SLEW_ONLY runs at global routing only"
}

# Global routing of the whole design, and its parasitics. Returns 0 when the
# router fails.
proc eco_slow_global_route {} {
  source [file join $::eco_common_dir supply_connect.tcl]
  pin_access
  if { [catch { global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_slow_eco.rpt \
                  {*}$::env(GLOBAL_ROUTE_ARGS) } message] } {
    utl::warn FLW 991 "eco: global routing failed: $message"
    return 0
  }
  estimate_parasitics -global_routing
  return 1
}

if { $stage eq "route" } {
  load_design 6_final.odb 1_synth.sdc
  eco_load_timing
  global_route -start_incremental
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  load_design 5_1_grt.odb 1_synth.sdc
  eco_load_timing
  if { ![eco_slow_global_route] } {
    utl::error FLW 992 "eco: global routing of the loaded database failed"
  }
}
eco_read_constraints
eco_figures before
report_checks -path_delay max -group_path_count 5 -format end
# The guard of the block as the flow left it; written again below if the
# patch is kept
if { !$slew_only } {
  eco_write_setup_guard $::env(ECO_SETUP_GUARD) $::env(ECO_SETUP_GUARD_RANGE)
}

# Hold cells: the flow's (hold<n>) and the fast-corner stage's (eco_hold_<n>)
proc eco_is_hold_cell { inst } {
  return [regexp {(^|/)(hold[0-9]+|eco_hold_[0-9]+)$} [get_full_name $inst]]
}

# The chain of hold cells that drives PIN, nearest first
proc eco_hold_chain { pin } {
  set chain {}
  while { 1 } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      break
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $drivers] != 1 } {
      break
    }
    set inst [get_cells -of_objects $drivers]
    if { ![eco_is_hold_cell $inst] } {
      break
    }
    lappend chain $inst
    set pin [get_pins -of_objects $inst -filter "direction == input"]
    if { [llength $pin] != 1 } {
      break
    }
  }
  return $chain
}

proc eco_relieve_hold_cells { cells } {
  set pins {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if { [get_pins -quiet [get_full_name $pin]] ne "" } {
      lappend pins $pin
    }
  }
  set swapped 0
  set endpoints 0
  foreach pin $pins {
    if { [get_property $pin slack_max] >= 0 } {
      continue
    }
    set chain [eco_hold_chain $pin]
    if { [llength $chain] == 0 } {
      continue
    }
    incr endpoints
    set before [get_property $pin slack_max]
    foreach inst $chain {
      if { [get_property $pin slack_max] >= 0 } {
        break
      }
      # The slowest cell that meets setup, else the fastest
      set current [get_property [get_lib_cells -of_objects $inst] name]
      set best $current
      set best_slack [get_property $pin slack_max]
      set best_meets [expr { $best_slack >= 0 }]
      foreach cell $cells {
        if { $cell eq $current } {
          continue
        }
        replace_cell $inst $cell
        set slack [get_property $pin slack_max]
        set meets [expr { $slack >= 0 }]
        if { ($meets && (!$best_meets || $slack < $best_slack)) || (!$meets && !$best_meets && $slack > $best_slack) } {
          set best $cell
          set best_slack $slack
          set best_meets $meets
        }
      }
      replace_cell $inst $best
      if { $best ne $current } {
        incr swapped
      }
    }
    utl::info FLW 988 [format "eco: %s setup %.1f -> %.1f ps with %d hold cells in front" \
      [get_full_name $pin] $before [get_property $pin slack_max] [llength $chain]]
  }
  utl::info FLW 989 "eco: $swapped hold cells made faster in front of $endpoints endpoints"
}

# Nothing to repair on the routed block
# Top run 22's routed stage found no slew miss and met setup, yet moved 56
# tie cells and routed 2,523 nets again, and the patch never came clean
# (DRT-1231 twice, then 2,836 violations). The flow's block stands as it is.
if { $stage eq "route" && [sta::max_slew_violation_count] == 0 &&
     [sta::max_capacitance_violation_count] == 0 && [sta::worst_slack -max] >= 0 } {
  utl::info FLW 1147 "eco: no slew or capacitance miss and setup met at SS, so the routed block stays as it is"
  exit
}

if { $stage eq "route" } {
  remove_fillers
}
set_dont_use $::env(DONT_USE_CELLS)
keep_instances 1
set masters [eco_masters]

# Long tie nets
# Repair does not buffer a tie net, so a tie cell far from its loads goes
# next to them and counts as changed. On top run 20 the TIEHI on the pclk
# reset synchronizer's RESETN stayed 155 um away (335.5 ps of slew at SS).
# Only nets that span 100 um or more move: top run 22 moved 56 ties over
# 20 um, some next to the crossbar's registers, where the router then found
# pins without access.
if { $stage eq "route" } {
  set span_limit [ord::microns_to_dbu 100]
  set moved_ties 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match TIE* [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst getFirstOutput]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    set box [[$output getNet] getTermBBox]
    if { [$box xMax] - [$box xMin] + [$box yMax] - [$box yMin] < $span_limit } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $xs] == 0 } {
      continue
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    dict unset masters [$inst getName]
    incr moved_ties
  }
  utl::info FLW 1137 "eco: $moved_ties tie cells moved next to their loads"
}

# Slew first: top run 18's routed block read 186 slew misses at SS (worst
# 469 ps against 320)
set ::eco_split [eco_last_index eco_split_]
if { $slew_only } {
  global_route -start_incremental
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
eco_split_slow_nets
eco_figures "after the slew repair"
if { $slew_only } {
  # Only the nets that the repair touched are routed again, so that the
  # others keep the route that the repair was judged on. Routed again as a
  # whole, other nets moved: top run 21's two rounds each ended at 0 misses
  # and read 12 and 23 after the route.
  for {set round 1} {1} {incr round} {
    set changed [eco_place_changed "slew round $round" $masters]
    if { [llength $changed] == 0 && $::eco_swapped == 0 } {
      utl::info FLW 947 "eco: no cell changed"
      break
    }
    source [file join $::eco_common_dir supply_connect.tcl]
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_slew_eco.rpt
    estimate_parasitics -global_routing
    write_db $::env(RESULTS_DIR)/5_1_grt.odb
    eco_update_arrivals
    eco_figures "after global routing of the changed nets, round $round"
    if { $round >= 3 || [sta::max_slew_violation_count] == 0 } {
      break
    }
    set masters [eco_masters]
    global_route -start_incremental
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    eco_split_slow_nets
    eco_figures "after the slew repair, round [expr {$round + 1}]"
  }
  exit
}
eco_relieve_hold_cells $::env(ECO_RELIEF_CELLS)
eco_figures "after the hold cells"
# On the routed block the level may ask for moves that keep each cell's
# footprint only (ECO_ROUTE_SETUP_SEQUENCE, for example vt_swap): a cell
# swapped between threshold-voltage versions keeps its place and wires
# (eco_place_changed), so only the slew repair and the hold cells above add
# to the routed patch.
set sequence {}
if { $stage eq "route" && [info exists ::env(ECO_ROUTE_SETUP_SEQUENCE)] && $::env(ECO_ROUTE_SETUP_SEQUENCE) ne "" } {
  set sequence [list -sequence $::env(ECO_ROUTE_SETUP_SEQUENCE) -skip_last_gasp]
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -verbose {*}$sequence
eco_figures "after repair_timing"
if { $stage eq "route" } {
  set changed [eco_place_changed slow $masters]
  if { [llength $changed] == 0 && $::eco_swapped == 0 } {
    utl::info FLW 947 "eco: no cell changed"
  } elseif { [eco_route_changed $changed] } {
    eco_write_setup_guard $::env(ECO_SETUP_GUARD) $::env(ECO_SETUP_GUARD_RANGE)
  }
  exit
}
# At global routing the changed cells' nets are routed with the rest, and
# the guard is written from the new route's parasitics.
set changed [eco_place_changed slow $masters]
if { [llength $changed] == 0 && $::eco_swapped == 0 } {
  utl::info FLW 947 "eco: no cell changed"
  exit
}
if { ![eco_slow_global_route] } {
  utl::error FLW 993 "eco: global routing after the repair failed; 5_1_grt.odb and the guard are left as they were"
}
write_db $::env(RESULTS_DIR)/5_1_grt.odb
eco_update_arrivals
eco_figures "after global routing again"
eco_write_setup_guard $::env(ECO_SETUP_GUARD) $::env(ECO_SETUP_GUARD_RANGE)
