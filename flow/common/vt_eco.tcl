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
#   setup  at the slow corner (CORNERS=slow), in four steps: partition
#          clock branches (VT_ECO_BRANCH_DELAYS) are delayed and the clock
#          root pads (VT_ECO_CLOCK_PADS) trimmed on the routed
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
#          corner's slack over ECO_SETUP_GUARD_RATIO); an endpoint still
#          under VT_ECO_TRIM_HOLD_MARGIN then has the clock cells above its
#          register made faster (VT_ECO_CLOCK_LEVELS). Reads 6_1_fill.odb.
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
      set db_inst [expr { $inst eq "" ? "NULL" : [eco_db_inst [get_full_name $inst]] }]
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

# The scan inputs that every path through INST ends at, as timer pins, or
# an empty list where a path ends elsewhere: a walk of the nets from its
# outputs, through combinational cells, up to 8 cells deep
proc vt_scan_endpoints { inst } {
  set found {}
  set stack [list [list $inst 0]]
  while { [llength $stack] } {
    lassign [lindex $stack end] cell depth
    set stack [lrange $stack 0 end-1]
    foreach iterm [$cell getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [llength [$net getBTerms]] } {
        return {}
      }
      foreach load [$net getITerms] {
        if { [$load isOutputSignal] } {
          continue
        }
        set other [$load getInst]
        set master [$other getMaster]
        if { [$master isBlock] } {
          return {}
        }
        if { [$master findMTerm CLK] ne "NULL" } {
          # A register, or a clock gate
          if { [[$load getMTerm] getName] ne "SI" } {
            return {}
          }
          lappend found [get_pins [$other getName]/SI]
          continue
        }
        if { $depth >= 8 } {
          return {}
        }
        lappend stack [list $other [expr { $depth + 1 }]]
      }
    }
  }
  return $found
}

# Whether every path through INST ends at a scan input, so that its setup
# is the shift mode's, at 10 ns
proc vt_scan_only { inst } {
  return [expr { [llength [vt_scan_endpoints $inst]] > 0 }]
}

# The setup figure that a hold swap of INST must keep: its own worst slack,
# or for a cell on scan paths only, the least room of the scan inputs that
# it reaches
proc vt_hold_setup_slack { inst scan_only } {
  if { !$scan_only } {
    return [vt_cell_setup_slack $inst]
  }
  set worst 1e30
  foreach pin [vt_scan_endpoints $inst] {
    set worst [expr { min($worst, [vt_scan_room $pin]) }]
  }
  return $worst
}

# Setup room of a scan input at this corner. The guard's uncertainty on a
# register's clock pin also reaches the input ports whose delays count from
# that pin (-reference_pin), so a scan input behind a port reads the guard
# of an unrelated register: on top run 24, u_count/slot_length[7][9] SI
# read -44.2 ps through u_release/rx_deliv[3][6]'s guard, with 421.7 ps of
# setup at FF without it (322.7 at SS). The scan inputs that the hold pass
# starts on have their slack read before the guard and after it
# (vt_scan_guard_start), and their room is the first less what the second
# has lost since; any other pin has eco_setup_room.
proc vt_pin { name } {
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}
proc vt_scan_guard_start { margin } {
  set ::vt_scan_unguarded [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if { ![catch { get_property $pin lib_pin_name } name] && $name eq "SI" } {
      dict set ::vt_scan_unguarded [get_full_name $pin] [get_property $pin slack_max]
    }
  }
}
proc vt_scan_guard_read {} {
  set ::vt_scan_guarded [dict create]
  dict for {name slack} $::vt_scan_unguarded {
    dict set ::vt_scan_guarded $name [get_property [vt_pin $name] slack_max]
  }
}
proc vt_scan_room { pin } {
  set name [get_full_name $pin]
  if { [info exists ::vt_scan_unguarded] && [dict exists $::vt_scan_unguarded $name] } {
    return [expr { [dict get $::vt_scan_unguarded $name] + [get_property $pin slack_max] - [dict get $::vt_scan_guarded $name] }]
  }
  return [eco_setup_room $pin]
}

# A kept swap of the cell NAME from OLD to NEW, counted in the SLVT share
# and listed in the stage's report
proc vt_record { name old new } {
  if { [vt_flavour $new] eq "SL" } { incr ::vt_slvt }
  if { [vt_flavour $old] eq "SL" } { incr ::vt_slvt -1 }
  lappend ::vt_swaps [list $name $old $new]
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
    set inst [eco_db_inst [get_full_name [get_cells -of_objects $driver]]]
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
      vt_record $name $current $best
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
        # A cell whose paths all end at scan inputs is held to the scan
        # input's own setup room (eco_setup_room) rather than to its
        # register's guarded clock pin, which the D input's path sets: top
        # run 24's Vt pass left scan_in[18]'s buffer at LVT for a room that
        # read -44.2 ps while the scan input had 322.7 ps of setup at SS.
        set scan_only [expr { $side eq "hold" && [vt_scan_only $inst] }]
        if { $side eq "hold" } {
          set floor [expr { $scan_only ? 0.0 : min(0.0, [vt_cell_setup_slack $inst]) }]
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
          if { $new > $best_slack + 0.05 && ($side eq "setup" || [vt_hold_setup_slack $inst $scan_only] >= $floor) } {
            set best $name
            set best_slack $new
          }
        }
        vt_swap $inst $best
        if { $best ne $current } {
          vt_record [$inst getName] $current $best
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
      lappend pads [eco_db_inst [get_full_name $cell]]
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
        vt_record [$inst getName] $old $new
      }
    }
    utl::info FLW 1113 [format "vt eco: clock trim of %s kept %s, setup TNS %.1f ps" $pattern \
      [expr { $best eq $current ? "the pads as they were" : [lsort -unique $best] }] [expr {$best_tns * 1e12}]]
  }
}

# Partition clock branches (setup mode): VT_ECO_BRANCH_DELAYS lists items
# PIN=PS. The cells that drive PIN's branch alone, from the pin up the tree
# while each net has that one load, are set to the threshold-voltage
# versions whose arrival at PIN lies nearest PS ps after the arrival with
# the branch in its fastest versions, at this corner on the routed
# parasitics. The trials set the K cells nearest the pin to L or to R and
# the rest to their fastest versions; one is kept only where the total
# negative setup slack and the worst hold slack at this corner stay where
# they stood with the branch as it was (the hold at FF is the hold pass's).
# A swap keeps every wire, so a partition whose flops the tree brings in
# early is delayed without a routed patch: on top run 24 carrier 2's flops
# came 22 ps before carriers 0 and 1's, and the core skew was set by them.
proc vt_branch_cells { pin_name } {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if { $iterm eq "NULL" } {
    utl::error FLW 1154 "vt eco: VT_ECO_BRANCH_DELAYS names $pin_name, which is not in the design"
  }
  set cells {}
  while { 1 } {
    set net [$iterm getNet]
    if { $net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 } {
      break
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    if { [$inst isDoNotTouch] || [llength [vt_versions [[$inst getMaster] getName]]] < 2 } {
      break
    }
    set inputs {}
    foreach other [$inst getITerms] {
      if { [$other isInputSignal] } {
        lappend inputs $other
      }
    }
    lappend cells $inst
    if { [llength $inputs] != 1 } {
      break
    }
    set iterm [lindex $inputs 0]
  }
  return $cells
}

proc vt_branch_trim {} {
  if { ![info exists ::env(VT_ECO_BRANCH_DELAYS)] || [string trim $::env(VT_ECO_BRANCH_DELAYS)] eq "" } {
    return
  }
  foreach item $::env(VT_ECO_BRANCH_DELAYS) {
    if { ![regexp {^(.+)=([0-9.]+)$} $item -> pin_name target] } {
      utl::error FLW 1155 "vt eco: VT_ECO_BRANCH_DELAYS item $item is not PIN=PS"
    }
    set cells [vt_branch_cells $pin_name]
    if { [llength $cells] == 0 } {
      utl::error FLW 1156 "vt eco: no cell drives the branch of $pin_name alone"
    }
    set pin [get_pins $pin_name]
    set current [lmap inst $cells { [$inst getMaster] getName }]
    set tns [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack -min]
    # The fastest versions come last in vt_versions (slowest first)
    set fastest [lmap master $current { lindex [lindex [vt_versions $master] end] 1 }]
    vt_set_masters $cells $fastest
    set base [get_property $pin arrival_max_rise]
    set trials [list [list $fastest 0.0 [sta::total_negative_slack_cmd max] [sta::worst_slack -min]]]
    foreach flavour {L R} {
      for {set count 1} {$count <= [llength $cells]} {incr count} {
        set trial {}
        foreach master $fastest {
          set name $master
          if { [llength $trial] < $count } {
            foreach version [vt_versions $master] {
              if { [lindex $version 0] eq $flavour } {
                set name [lindex $version 1]
              }
            }
          }
          lappend trial $name
        }
        if { $trial in [lmap t $trials { lindex $t 0 }] } {
          continue
        }
        vt_set_masters $cells $trial
        set shift [expr { [get_property $pin arrival_max_rise] - $base }]
        set new_tns [sta::total_negative_slack_cmd max]
        set new_hold [sta::worst_slack -min]
        utl::info FLW 1157 [format "vt eco: branch of %s, %d of %d cells in %s: %.1f ps later, setup TNS %.1f ps, worst hold %.1f ps" \
          $pin_name $count [llength $cells] $flavour $shift [expr {$new_tns * 1e12}] $new_hold]
        lappend trials [list $trial $shift $new_tns $new_hold]
      }
    }
    set best $current
    set best_error ""
    foreach t $trials {
      lassign $t trial shift new_tns new_hold
      if { $new_tns < $tns - 1e-13 || $new_hold < min($hold, $::env(VT_ECO_TRIM_HOLD_MARGIN)) } {
        continue
      }
      set error [expr { abs($shift - $target) }]
      if { $best_error eq "" || $error < $best_error - 0.05 } {
        set best $trial
        set best_error $error
        set best_shift $shift
      }
    }
    vt_set_masters $cells $best
    foreach inst $cells old $current new $best {
      if { $old ne $new } {
        vt_record [$inst getName] $old $new
      }
    }
    if { $best_error eq "" } {
      utl::warn FLW 1158 "vt eco: no trial on the branch of $pin_name kept setup and hold, so it stays as it was"
    } else {
      utl::info FLW 1159 [format "vt eco: branch of %s set to %s, %.1f ps after its fastest versions (target %s ps)" \
        $pin_name [join $best " "] $best_shift $target]
    }
  }
}

# Capture clock trim (hold mode): an endpoint that the data path swaps
# leave under MARGIN has the cells that clock its register, from the
# register up the tree (VT_ECO_CLOCK_LEVELS of them: the leaf buffer, a
# clock gate, the buffer before it), tried in faster versions, nearest
# first, so that its capture edge comes earlier. Such a swap moves the edge
# of every register below the cell, so it is kept only where the endpoint
# gains, no more endpoints fall under MARGIN, the worst hold slack does not
# fall, and the setup room (eco_setup_room, the guarded one) of every data
# input of those registers stays at or above zero, or where it stood if
# less. On top run 24, scan_in[18]'s path into u_count/slot_length[7][9]
# had no slower cell left (its hold buffers were RVT), and the leaf buffer
# of that register's gated clock gave 1.9 ps at FF in SLVT.
proc vt_clock_input { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  if { [llength $inputs] == 1 } {
    return [lindex $inputs 0]
  }
  foreach iterm $inputs {
    if { [[$iterm getMTerm] getName] eq "CLK" } {
      return $iterm
    }
  }
  return "NULL"
}

# Clock tree cells (buffers, inverters, clock gates) have an output Y or GCLK
proc vt_clock_cell { inst } {
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getIoType] eq "OUTPUT" && [$mterm getName] in {Y GCLK} } {
      return 1
    }
  }
  return 0
}

# The cells that clock the register of CLOCK_ITERM, nearest first
proc vt_clock_cells { clock_iterm levels } {
  set cells {}
  set iterm $clock_iterm
  while { [llength $cells] < $levels } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      break
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![vt_clock_cell $inst] } {
      break
    }
    lappend cells $inst
    set iterm [vt_clock_input $inst]
    if { $iterm eq "NULL" } {
      break
    }
  }
  return $cells
}

# The registers that INST clocks, as database instances; an empty list
# where a block or macro is among them
proc vt_clock_sinks { inst } {
  set sinks {}
  set stack [list $inst]
  while { [llength $stack] } {
    set cell [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$cell getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isOutputSignal] } {
          continue
        }
        set other [$load getInst]
        if { [[$other getMaster] isBlock] } {
          return {}
        }
        if { [vt_clock_cell $other] && [vt_clock_input $other] eq $load } {
          lappend stack $other
        } else {
          lappend sinks $other
        }
      }
    }
  }
  return $sinks
}

# The least setup room of the data inputs of SINKS
proc vt_sinks_setup_room { sinks } {
  set worst 1e30
  foreach inst $sinks {
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if { [get_property $pin is_register_clock] } {
        continue
      }
      set slack [get_property $pin slack_max]
      if { $slack eq "" || abs($slack) >= 1e20 } {
        continue
      }
      set worst [expr { min($worst, [vt_scan_room $pin]) }]
    }
  }
  return $worst
}

proc vt_hold_under { margin } {
  return [llength [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]]
}

proc vt_capture_trim { margin levels } {
  set endpoints [lmap path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] \
                   { get_property $path endpoint }]
  utl::info FLW 1160 "vt eco: capture clock trim of [llength $endpoints] endpoints with hold slack under $margin ps"
  foreach pin $endpoints {
    set before [get_property $pin slack_min]
    if { $before >= $margin } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "direction == input && is_register_clock == 1"]
    set inst [eco_db_inst [get_full_name $cell]]
    if { [llength $clock_pin] != 1 || $inst eq "NULL" } {
      continue
    }
    set clock_iterm [$inst findITerm [get_property $clock_pin lib_pin_name]]
    foreach clock_inst [vt_clock_cells $clock_iterm $levels] {
      set slack [get_property $pin slack_min]
      if { $slack >= $margin } {
        break
      }
      if { [$clock_inst isDoNotTouch] } {
        continue
      }
      set sinks [vt_clock_sinks $clock_inst]
      if { [llength $sinks] == 0 } {
        break
      }
      set current [[$clock_inst getMaster] getName]
      set rank [lsearch $::vt_order [vt_flavour $current]]
      set worst [sta::worst_slack -min]
      set under [vt_hold_under $margin]
      set room [vt_sinks_setup_room $sinks]
      set floor [expr { min(0.0, $room) }]
      set best $current
      set best_slack $slack
      foreach version [vt_versions $current] {
        lassign $version flavour name
        if { [lsearch $::vt_order $flavour] <= $rank } {
          continue
        }
        if { $flavour eq "SL" && 100.0 * ($::vt_slvt + 1) / $::vt_cells > $::vt_slvt_limit } {
          continue
        }
        vt_swap $clock_inst $name
        set new [get_property $pin slack_min]
        if { $new > $best_slack + 0.05 && [sta::worst_slack -min] >= $worst - 1e-3 \
               && [vt_hold_under $margin] <= $under && [vt_sinks_setup_room $sinks] >= $floor } {
          set best $name
          set best_slack $new
        }
      }
      vt_swap $clock_inst $best
      if { $best ne $current } {
        vt_record [$clock_inst getName] $current $best
        utl::info FLW 1161 [format "vt eco: %s to %s for %s, %d registers below it: hold %.1f -> %.1f ps" \
          [$clock_inst getName] $best [get_full_name $pin] [llength $sinks] $slack $best_slack]
      }
    }
    utl::info FLW 1162 [format "vt eco: %s hold %.1f -> %.1f ps after the capture clock trim" \
      [get_full_name $pin] $before [get_property $pin slack_min]]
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
  vt_branch_trim
  eco_figures "after the branch trim"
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
    vt_scan_guard_start $margin
    eco_apply_setup_guard $::env(ECO_SETUP_GUARD) $::env(ECO_SETUP_GUARD_RATIO)
    vt_scan_guard_read
    eco_figures "with the setup guard"
    dict for {name slack} $::vt_scan_unguarded {
      utl::info FLW 1164 [format "vt eco: scan input %s: setup %.1f ps at this corner, %.1f ps with the guard" \
        $name $slack [dict get $::vt_scan_guarded $name]]
    }
  } else {
    utl::error FLW 1110 "vt eco: the hold pass needs the setup guard (ECO_SETUP_GUARD)"
  }
  report_checks -path_delay min -group_path_count 5 -format end
  set ::vt_slvt $slvt
  set ::vt_swaps {}
  set missed [vt_repair hold $margin]
  if { [info exists ::env(VT_ECO_CLOCK_LEVELS)] && $::env(VT_ECO_CLOCK_LEVELS) > 0 } {
    vt_capture_trim $::env(VT_ECO_TRIM_HOLD_MARGIN) $::env(VT_ECO_CLOCK_LEVELS)
    set missed [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    utl::info FLW 1163 "vt eco: $missed endpoints miss hold after the capture clock trim"
  }
  set slvt $::vt_slvt
  set swaps $::vt_swaps
  utl::info FLW 1109 "vt eco: [llength $swaps] cells swapped; $missed endpoints still miss hold"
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
