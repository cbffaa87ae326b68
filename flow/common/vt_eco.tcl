# Threshold-voltage ECO on the routed database
# At the top a routed patch costs as much as a detailed route (top run 18's
# slow-corner patch reached 6,379 nets; the router's passes run over the
# whole die whatever the patch), so the routed top is repaired by swaps that
# keep every cell's footprint: in ASAP7 the R, L and SL versions of a cell
# differ in their threshold-voltage implant alone (eco_footprint in
# flow/common/eco_common.tcl checks it), so a swap moves no cell and no wire,
# and the flow's extraction of the routed block stays valid (only pin
# capacitances change, and those come from Liberty).
# VT_ECO_MODE says which corner and which way:
#   setup  at the slow corner (CORNERS=slow), in three steps: the clock
#          root pads (VT_ECO_CLOCK_PADS) are trimmed on the routed
#          parasitics; drivers of nets over the slew limit are made faster;
#          cells on the paths that miss setup by less than
#          VT_ECO_SETUP_MARGIN are made faster (R to L to SL). The SLVT
#          share stays under VT_ECO_SLVT_LIMIT percent of the cells. Then it
#          writes the setup guard (ECO_SETUP_GUARD) for the hold pass. Reads
#          6_final.odb.
#   hold   at the fast corner (CORNERS=fast): cells on the paths that miss
#          hold by less than VT_ECO_HOLD_MARGIN are made slower (SL to L to
#          R), each swap kept only where the guarded setup slack through the
#          cell stays at or above zero (eco_apply_setup_guard: the slow
#          corner's slack over ECO_SETUP_GUARD_RATIO). Reads 6_1_fill.odb.
# Both read the flow's extraction of the routed block (6_final.spef) and
# write 6_1_fill.odb and its SDC, from which the flow's final report and GDS
# follow (make do-6_report do-gds). No global router is started: a swap
# then marks no net for routing (with one started, the carrier's test lost
# the wires of 3 nets for 2 swaps).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
set mode $::env(VT_ECO_MODE)
if { $mode ni {setup hold} } {
  utl::error FLW 1101 "vt eco: VT_ECO_MODE is $mode, not setup or hold"
}
set input [expr { $mode eq "setup" ? "6_final.odb" : "6_1_fill.odb" }]
load_design $input 1_synth.sdc
set_thread_count $::env(NUM_CORES)
source [file join $::eco_common_dir keep.tcl]
keep_instances 1
read_spef $::env(RESULTS_DIR)/6_final.spef
eco_read_constraints
eco_figures before
set unwired_before [dict size [eco_unwired_nets]]

# Threshold-voltage versions, slowest first
set ::vt_order {R L SL}

# The versions of MASTER's cell that share its footprint, slowest first, as
# a list of {flavour master-name}
proc vt_versions { master_name } {
  if { [info exists ::vt_versions_of($master_name)] } {
    return $::vt_versions_of($master_name)
  }
  set versions {}
  if { [regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> base flavour] } {
    set db [ord::get_db]
    set master [$db findMaster $master_name]
    set footprint [eco_footprint $master]
    foreach other $::vt_order {
      set other_master [$db findMaster "$base$other"]
      if { $other_master eq "NULL" } {
        continue
      }
      if { [eco_footprint $other_master] ne $footprint } {
        continue
      }
      # Liberty for it must be loaded at this corner
      if { [get_lib_cells -quiet "*/$base$other"] eq "" } {
        continue
      }
      lappend versions [list $other "$base$other"]
    }
  }
  set ::vt_versions_of($master_name) $versions
  return $versions
}

proc vt_flavour { master_name } {
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour] } {
    return $flavour
  }
  return ""
}

# Standard cells and the SLVT count of the block, counted as
# scripts/vt_utilization.tcl counts them: fill, decap, taps, end caps and
# blocks left out
proc vt_counts {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if { [$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP} || [string match *ENDCAP* $type] } {
      continue
    }
    set flavour [vt_flavour [$master getName]]
    if { $flavour eq "" } {
      continue
    }
    incr cells
    if { $flavour eq "SL" } {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# The cells that drive the data path of PATH, largest stage delay first:
# each output pin on the path gives its instance and the delay from the pin
# before it. The launching register (the path's first pin, its output) comes
# last, since its clock-to-output delay is not on the path's points; on a
# scan path from one flop's output straight into the next one's scan input
# it is the only cell there is.
proc vt_path_cells { path } {
  set stages {}
  set previous ""
  set launch {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { [get_property $pin direction] eq "output" } {
      set inst [get_cells -quiet -of_objects $pin]
      set db_inst [expr { $inst eq "" ? "NULL" : [[ord::get_db_block] findInst [get_full_name $inst]] }]
      if { $db_inst ne "NULL" && ![$db_inst isDoNotTouch] && [llength [vt_versions [[$db_inst getMaster] getName]]] > 1 } {
        if { $previous eq "" } {
          set launch [list $db_inst $pin]
        } else {
          lappend stages [list [expr { $arrival - [lindex $previous 1] }] $db_inst $pin]
        }
      }
    }
    set previous [list $pin $arrival]
  }
  set cells [lmap stage [lsort -real -decreasing -index 0 $stages] { lrange $stage 1 2 }]
  if { [llength $launch] } {
    lappend cells $launch
  }
  return $cells
}

# The worst setup slack on any pin of INST: through its outputs, and at its
# own inputs where it is a register
proc vt_cell_setup_slack { inst } {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if { $slack ne "" && abs($slack) < 1e20 && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Swap INST to MASTER_NAME by the timer, so that it updates incrementally
proc vt_swap { inst master_name } {
  replace_cell [get_cells [$inst getName]] [get_lib_cells "*/$master_name"]
}

# Pins over their slew limit at the corner loaded, as the timer lists them
proc vt_slew_violators {} {
  set file [file join $::env(OBJECTS_DIR) vt_eco_slew.txt]
  sta::redirect_file_begin $file
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set pins {}
  set stream [open $file r]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> name] } {
      lappend pins $name
    }
  }
  close $stream
  return $pins
}

# Slew: the drivers of nets with pins over the limit are made faster where
# that lowers the worst slew on the net. Clock nets are left alone, since a
# swap there moves the tree's arrivals.
proc vt_slew_pass {} {
  set drivers [dict create]
  foreach name [vt_slew_violators] {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || [string match clknet* [get_full_name $net]] } {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
    if { $inst eq "NULL" || [$inst isDoNotTouch] || [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    dict set drivers [$inst getName] [list $inst $net]
  }
  set swapped 0
  dict for {name item} $drivers {
    lassign $item inst net
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set current [[$inst getMaster] getName]
    set best $current
    set best_slew [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max }]]
    foreach version [vt_versions $current] {
      lassign $version flavour other
      if { [lsearch $::vt_order $flavour] <= [lsearch $::vt_order [vt_flavour $current]] } {
        continue
      }
      if { $flavour eq "SL" && 100.0 * ($::vt_slvt + 1) / $::vt_cells > $::vt_slvt_limit } {
        continue
      }
      vt_swap $inst $other
      set slew [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max }]]
      if { $slew < $best_slew - 0.5 } {
        set best $other
        set best_slew $slew
      }
    }
    vt_swap $inst $best
    if { $best ne $current } {
      if { [vt_flavour $best] eq "SL" } { incr ::vt_slvt }
      if { [vt_flavour $current] eq "SL" } { incr ::vt_slvt -1 }
      lappend ::vt_swaps [list $name $current $best]
      incr swapped
    }
  }
  utl::info FLW 1102 "vt eco: [dict size $drivers] drivers of nets over the slew limit, $swapped made faster"
}

# Repair at the corner loaded, on SIDE setup or hold: cells on the worst
# path to each endpoint under MARGIN are swapped, largest stage delay first,
# to the version that gives the endpoint the most slack, faster ones for
# setup (R to L to SL, the SLVT share kept under VT_ECO_SLVT_LIMIT) and
# slower ones for hold (SL to L to R). A hold swap is kept only where the
# worst setup slack on the cell's pins (vt_cell_setup_slack; at the fast
# corner, the guarded one) stays at or above zero, or where it stood if it
# was below. The worst path is found again after each kept swap, since the
# swaps move it. Returns the count of endpoints still under zero.
proc vt_repair { side margin } {
  set delay [expr { $side eq "setup" ? "max" : "min" }]
  set property [expr { $side eq "setup" ? "slack_max" : "slack_min" }]
  set endpoints [lmap path [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] \
                   { get_property $path endpoint }]
  utl::info FLW 1107 "vt eco: [llength $endpoints] endpoints with $side slack under $margin ps"
  set missed 0
  foreach pin $endpoints {
    set slack [get_property $pin $property]
    if { $slack >= $margin } {
      continue
    }
    set before $slack
    set tries 0
    set improved 1
    while { $slack < $margin && $improved && $tries < 4 } {
      incr tries
      set improved 0
      set path [lindex [find_timing_paths -to $pin -path_delay $delay -group_path_count 1] 0]
      foreach item [vt_path_cells $path] {
        lassign $item inst out_pin
        set current [[$inst getMaster] getName]
        set rank [lsearch $::vt_order [vt_flavour $current]]
        if { $side eq "hold" } {
          set floor [expr { min(0.0, [vt_cell_setup_slack $inst]) }]
        }
        set best $current
        set best_slack $slack
        foreach version [vt_versions $current] {
          lassign $version flavour name
          set other [lsearch $::vt_order $flavour]
          if { $side eq "setup" } {
            # Faster versions only, within the SLVT limit
            if { $other <= $rank } {
              continue
            }
            if { $flavour eq "SL" && 100.0 * ($::vt_slvt + 1) / $::vt_cells > $::vt_slvt_limit } {
              continue
            }
          } elseif { $other >= $rank } {
            # Slower versions only
            continue
          }
          vt_swap $inst $name
          set new [get_property $pin $property]
          if { $new > $best_slack + 0.05 && ($side eq "setup" || [vt_cell_setup_slack $inst] >= $floor) } {
            set best $name
            set best_slack $new
          }
        }
        vt_swap $inst $best
        if { $best ne $current } {
          if { [vt_flavour $current] eq "SL" } { incr ::vt_slvt -1 }
          if { [vt_flavour $best] eq "SL" } { incr ::vt_slvt }
          lappend ::vt_swaps [list [$inst getName] $current $best]
          set slack $best_slack
          set improved 1
        }
        if { $slack >= $margin } {
          break
        }
      }
    }
    if { $slack < 0 } {
      incr missed
    }
    utl::info FLW 1108 [format "vt eco: %s %s %.1f -> %.1f ps" [get_full_name $pin] $side $before $slack]
  }
  return $missed
}

# Swaps recorded in ::vt_swaps from index FIRST on, undone in reverse order
proc vt_undo_swaps { first } {
  set block [ord::get_db_block]
  foreach swap [lreverse [lrange $::vt_swaps $first end]] {
    lassign $swap name old new
    vt_swap [$block findInst $name] $old
    if { [vt_flavour $new] eq "SL" } { incr ::vt_slvt -1 }
    if { [vt_flavour $old] eq "SL" } { incr ::vt_slvt }
  }
  set ::vt_swaps [lrange $::vt_swaps 0 [expr { $first - 1 }]]
  eco_update_arrivals
}

# Clock root trim: the level's root pad buffers (VT_ECO_CLOCK_PADS, one
# name pattern per root), which the tree stage sized on placement
# parasitics to bring the roots' mean arrivals together, are trimmed on the
# routed parasitics. Each root's pads are tried together, all or the first
# half of them, in each other threshold-voltage version, and the trial that
# gives the least total negative setup slack at this corner is kept, as long
# as the worst hold slack here stays at VT_ECO_TRIM_HOLD_MARGIN or where it
# stood, if that was less.
# Every trial retimes the whole design (top run 18: about 4 minutes a trial
# at 3 threads), so pads are not tried one by one. The hold pass at the fast
# corner then judges hold there.
proc vt_set_masters { insts masters } {
  foreach inst $insts master $masters {
    if { [[$inst getMaster] getName] ne $master } {
      vt_swap $inst $master
    }
  }
  eco_update_arrivals
}

proc vt_clock_trim {} {
  if { ![info exists ::env(VT_ECO_CLOCK_PADS)] || [string trim $::env(VT_ECO_CLOCK_PADS)] eq "" } {
    return
  }
  foreach pattern $::env(VT_ECO_CLOCK_PADS) {
    set pads {}
    foreach cell [get_cells -quiet $pattern] {
      lappend pads [[ord::get_db_block] findInst [get_full_name $cell]]
    }
    if { [llength $pads] == 0 } {
      utl::error FLW 1103 "vt eco: no clock pad buffer matches $pattern"
    }
    set pads [lmap name [lsort -dictionary [lmap inst $pads { $inst getName }]] { [ord::get_db_block] findInst $name }]
    set current [lmap inst $pads { [$inst getMaster] getName }]
    set tns [sta::total_negative_slack_cmd max]
    set hold_floor [expr { min($::env(VT_ECO_TRIM_HOLD_MARGIN), [sta::worst_slack -min]) }]
    utl::info FLW 1104 [format "vt eco: clock trim of %d pad buffers %s, setup TNS %.1f ps, worst hold %.1f ps" \
      [llength $pads] $pattern [expr {$tns * 1e12}] [sta::worst_slack -min]]
    # Trials: each other version on all the pads, or on the first half
    set half [expr { ([llength $pads] + 1) / 2 }]
    set trials {}
    foreach flavour $::vt_order {
      foreach count [lsort -unique [list [llength $pads] $half]] {
        set trial {}
        set slvt_added 0
        foreach inst $pads master $current {
          set name $master
          if { [llength $trial] < $count } {
            foreach version [vt_versions $master] {
              if { [lindex $version 0] eq $flavour } {
                set name [lindex $version 1]
              }
            }
          }
          if { [vt_flavour $name] eq "SL" && [vt_flavour $master] ne "SL" } { incr slvt_added }
          lappend trial $name
        }
        if { $trial eq $current || $trial in [lmap t $trials { lindex $t 0 }] } {
          continue
        }
        if { 100.0 * ($::vt_slvt + $slvt_added) / $::vt_cells > $::vt_slvt_limit } {
          continue
        }
        vt_set_masters $pads $trial
        set new_tns [sta::total_negative_slack_cmd max]
        set new_hold [sta::worst_slack -min]
        utl::info FLW 1105 [format "vt eco: clock trim trial %d of %d pads in %s: setup TNS %.1f ps, worst hold %.1f ps" \
          $count [llength $pads] $flavour [expr {$new_tns * 1e12}] $new_hold]
        lappend trials [list $trial $new_tns $new_hold]
      }
    }
    vt_set_masters $pads $current
    # The best trial that keeps hold; and the best one within
    # VT_ECO_TRIM_HOLD_REPAIR ps of that, whose hold misses here the hold
    # repair below may mend with slower cells
    set best $current
    set best_tns $tns
    set repairable {}
    set repairable_tns $tns
    foreach t $trials {
      lassign $t trial new_tns new_hold
      if { $new_hold >= $hold_floor && $new_tns > $best_tns + 1e-12 } {
        set best $trial
        set best_tns $new_tns
      }
      if { $new_hold < $hold_floor && $new_hold >= $hold_floor - $::env(VT_ECO_TRIM_HOLD_REPAIR) && $new_tns > $repairable_tns + 1e-12 } {
        set repairable $trial
        set repairable_tns $new_tns
      }
    }
    if { [llength $repairable] && $repairable_tns > $best_tns + 1e-12 } {
      set first [llength $::vt_swaps]
      vt_set_masters $pads $repairable
      vt_repair hold $::env(VT_ECO_HOLD_MARGIN)
      set new_tns [sta::total_negative_slack_cmd max]
      set new_hold [sta::worst_slack -min]
      utl::info FLW 1114 [format "vt eco: clock trim with hold repair at this corner (%d swaps): setup TNS %.1f ps, worst hold %.1f ps" \
        [expr { [llength $::vt_swaps] - $first }] [expr {$new_tns * 1e12}] $new_hold]
      if { $new_hold >= $hold_floor && $new_tns > $best_tns + 1e-12 } {
        set best $repairable
        set best_tns $new_tns
      } else {
        vt_undo_swaps $first
        vt_set_masters $pads $current
      }
    }
    vt_set_masters $pads $best
    foreach inst $pads old $current new $best {
      if { $old ne $new } {
        if { [vt_flavour $new] eq "SL" } { incr ::vt_slvt }
        if { [vt_flavour $old] eq "SL" } { incr ::vt_slvt -1 }
        lappend ::vt_swaps [list [$inst getName] $old $new]
      }
    }
    utl::info FLW 1113 [format "vt eco: clock trim of %s kept %s, setup TNS %.1f ps" $pattern \
      [expr { $best eq $current ? "the pads as they were" : [lsort -unique $best] }] [expr {$best_tns * 1e12}]]
  }
}

set swaps {}
set ::vt_slvt_limit $::env(VT_ECO_SLVT_LIMIT)
lassign [vt_counts] cells slvt
set ::vt_cells $cells
utl::info FLW 1106 [format "vt eco: %d cells, %d SLVT (%.2f%%, limit %.1f%%)" $cells $slvt \
  [expr { 100.0 * $slvt / $cells }] $::vt_slvt_limit]

if { $mode eq "setup" } {
  set ::vt_slvt $slvt
  set ::vt_swaps {}
  vt_clock_trim
  eco_figures "after the clock trim"
  vt_slew_pass
  eco_figures "after the slew pass"
  set margin $::env(VT_ECO_SETUP_MARGIN)
  report_checks -path_delay max -group_path_count 5 -format end
  set missed [vt_repair setup $margin]
  set slvt $::vt_slvt
  set swaps $::vt_swaps
  utl::info FLW 1109 "vt eco: [llength $swaps] cells made faster; $missed endpoints still miss setup"
} else {
  set margin $::env(VT_ECO_HOLD_MARGIN)
  if { [info exists ::env(ECO_SETUP_GUARD)] && $::env(ECO_SETUP_GUARD) ne "" } {
    eco_apply_setup_guard $::env(ECO_SETUP_GUARD) $::env(ECO_SETUP_GUARD_RATIO)
    eco_figures "with the setup guard"
  } else {
    utl::error FLW 1110 "vt eco: the hold pass needs the setup guard (ECO_SETUP_GUARD)"
  }
  report_checks -path_delay min -group_path_count 5 -format end
  set ::vt_slvt $slvt
  set ::vt_swaps {}
  set missed [vt_repair hold $margin]
  set slvt $::vt_slvt
  set swaps $::vt_swaps
  utl::info FLW 1109 "vt eco: [llength $swaps] cells made slower; $missed endpoints still miss hold"
}

lassign [vt_counts] cells slvt
utl::info FLW 1111 [format "vt eco: %d cells, %d SLVT (%.2f%%)" $cells $slvt [expr { 100.0 * $slvt / $cells }]]
eco_figures after
set stream [open $::env(REPORTS_DIR)/vt_eco_$mode.txt w]
puts $stream "# Threshold-voltage swaps of the $mode pass, written by flow/common/vt_eco.tcl: instance, old master, new master"
foreach swap $swaps {
  puts $stream [join $swap " "]
}
close $stream
if { $mode eq "setup" } {
  eco_write_setup_guard $::env(ECO_SETUP_GUARD) $::env(ECO_SETUP_GUARD_RANGE)
}
# Every wire is kept: the database is written as the flow's 6_1_fill, with
# the final SDC beside it
set unwired [dict size [eco_unwired_nets]]
if { $unwired != $unwired_before } {
  utl::error FLW 1112 "vt eco: nets without wires went from $unwired_before to $unwired; nothing written"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
if { $mode eq "setup" } {
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
