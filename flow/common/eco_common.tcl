# Procedures that the ECO stages share (flow/common/fast_eco.tcl at the
# fast corner, flow/common/slow_eco.tcl at the slow one)
set ::eco_common_dir [file dirname [file normalize [info script]]]

proc eco_figures { label } {
  set hold [sta::worst_slack -min]
  set setup [sta::worst_slack -max]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  utl::info FLW 940 [format "eco %s: hold %.1f ps, setup %.1f ps, slew misses %d, capacitance misses %d" \
    $label $hold $setup $slews $caps]
}

# What both ECO stages load ahead of the parasitics: the kept instances and
# the global router's layer settings for the patch
proc eco_load_timing {} {
  set_thread_count $::env(NUM_CORES)
  uplevel #0 [list source [file join $::eco_common_dir keep.tcl]]
  uplevel #0 [list source $::env(FASTROUTE_TCL)]
  # The level's own layer adjustments, where it has them
  if { [info exists ::env(GRT_LAYERS_TCL)] && $::env(GRT_LAYERS_TCL) ne "" } {
    uplevel #0 [list source $::env(GRT_LAYERS_TCL)]
  }
}

# The level's SDC read again with the built tree, once the parasitics are
# there. The top's SDC turns clock arrivals into numbers as it is read (the
# virtual d4's latency, sdc/snowbell_ingress_clock.sdc), and read with no
# parasitics it took the partitions' clock pins at 74 to 126 ps where the
# tree brings them at about 200 ps (top run 19's slow stage read hold
# -96.8 ps at the ingress ports from it).
proc eco_read_constraints {} {
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(LEVEL_SDC)]
  set_propagated_clock [all_clocks]
}

# The parts of the level's SDC that turn clock arrivals into numbers
# (ECO_ARRIVAL_SDC), read again after each change of parasitics. On top run
# 19 the fast stage read the virtual d4's latency on placement parasitics
# and timed its later rounds on global-route ones, where the partitions'
# clock pins come later, and read hold -71 ps at the ingress ports from it.
proc eco_update_arrivals {} {
  if { ![info exists ::env(ECO_ARRIVAL_SDC)] || $::env(ECO_ARRIVAL_SDC) eq "" } {
    return
  }
  foreach file $::env(ECO_ARRIVAL_SDC) {
    uplevel #0 [list source $file]
  }
}

# The highest N among instances named PREFIX<N>, so that a later round or
# stage numbers its cells on from there (the fast stage at global routing
# and the two on the routed block each add eco_split_<N> cells)
proc eco_last_index { prefix } {
  set last 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp "^${prefix}(\\d+)\$" [$inst getName] -> n] && $n > $last } {
      set last $n
    }
  }
  return $last
}

# The database instance of a cell that the timer names: the database keeps
# the brackets of a hierarchical name escaped (u_crossbar/g_source\[2\]...),
# the timer does not. Found by the timer's name alone, the Vt ECO of top
# run 24 missed every register whose name has an index.
proc eco_db_inst { name } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Cells as they stand, so that only new and resized ones move
proc eco_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Placement of the cells that are new or have another master since
# eco_masters gave MASTERS; every other cell stays where it is. Returns the
# changed instances.
# A master's drawn footprint: its size, and the name and shapes of each
# pin and routing-layer obstruction. Two masters with the same footprint
# differ only below the routing layers: in ASAP7 the R, L and SL versions of
# a cell differ in their threshold-voltage implant alone, so a cell swapped
# between them keeps its place and its wires.
proc eco_footprint { master } {
  if { [info exists ::eco_footprints([$master getName])] } {
    return $::eco_footprints([$master getName])
  }
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set pin [list [$mterm getName]]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [lsort $pin]
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer ne "NULL" && [$layer getType] eq "ROUTING" } {
      lappend shapes [list obs [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ::eco_footprints([$master getName]) [lsort $shapes]
  return $::eco_footprints([$master getName])
}

# Placement of the cells that are new or have another master since
# eco_masters gave MASTERS; every other cell stays where it is, and so does
# a cell whose new master has the old one's footprint. Returns the cells
# that moved or are new; ::eco_swapped counts those swapped in place.
proc eco_place_changed { label masters } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set changed {}
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if { [$master isFiller] } {
      continue
    }
    set same_master [expr { [dict exists $masters $name] && [dict get $masters $name] eq [$master getName] }]
    set in_place $same_master
    if { !$same_master && [dict exists $masters $name] } {
      set old [$db findMaster [dict get $masters $name]]
      if { $old ne "NULL" && [eco_footprint $old] eq [eco_footprint $master] } {
        set in_place 1
        incr swapped
      }
    }
    if { !$in_place } {
      lappend changed $inst
    } elseif { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  set ::eco_swapped $swapped
  utl::info FLW 941 "eco $label: [llength $changed] new or resized cells, $swapped swapped in place"
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  return $changed
}

# Nets whose loads miss the slew limit on the parasitics loaded
# On extracted parasitics repair_design times the nets that it changes on
# wire-load models (EST-0027) and left a BUFx10 net of 99 loads at 0.326 ns
# against 0.32 (carrier run 5). Each such net gets two buffers, one for the
# loads left of their middle and one for those right of it.
proc eco_split_slow_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $report "\n"] {
    if { [regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      set pin [get_pins -quiet $name]
      if { $pin ne "" } {
        set net [get_nets -quiet -of_objects $pin]
        if { $net ne "" } {
          dict set nets [get_full_name $net] $net
        }
      }
    }
  }
  dict for {name net} $nets {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      lappend loads [list [lindex [$inst getLocation] 0] $pin]
    }
    if { [llength $loads] < 4 } {
      utl::warn FLW 949 "eco: $name misses slew with [llength $loads] loads, left as it is"
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set half [expr { [llength $loads] / 2 }]
    set groups [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
    foreach group $groups {
      incr ::eco_split
      insert_buffer -buffer_cell $::env(ECO_SPLIT_CELL) -load_pins [lmap load $group {lindex $load 1}] \
        -buffer_name eco_split_$::eco_split -net_name eco_split_net_$::eco_split
    }
    utl::info FLW 950 "eco: $name split into two halves of [llength $loads] loads"
  }
}

# Slow-corner setup guard
# Each stage times one corner (see the level's config.mk, Corners), so the
# fast corner's hold repair does not see the slow corner's setup: on top run
# 18 it put an HB4xp67 (45 ps at FF, 106 ps at SS) in front of endpoints
# that missed hold at FF by 2 ps, and their setup at SS fell by 140 ps. The
# slow-corner stage writes the setup slack of the endpoints that have less
# than ECO_SETUP_GUARD_RANGE (ps) to spare; the fast-corner stage reads it
# and tightens each such endpoint's setup check at the fast corner, by a
# setup uncertainty on its clock pin, until its fast slack is the slow one
# divided by ECO_SETUP_GUARD_RATIO (the ratio of SS to FF delay of the hold
# cells, 2.1 for BUFx2 and 2.4 for HB4xp67). The hold repair keeps setup
# slack at or above zero, so a buffer that it adds costs at most the slow
# slack at SS.
proc eco_write_setup_guard { file range } {
  set stream [open $file w]
  puts $stream "# Setup slack (ps) at the slow corner of endpoints with less than $range ps, written by flow/common/slow_eco.tcl"
  set count 0
  foreach path [find_timing_paths -path_delay max -slack_max $range -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    # Output ports have no clock pin to carry the guard
    if { [get_pins -quiet [get_full_name $pin]] eq "" } {
      continue
    }
    puts $stream [format "%s %.2f" [get_full_name $pin] [get_property $path slack]]
    incr count
  }
  close $stream
  utl::info FLW 981 "eco: setup guard of $count endpoints written to $file"
}

proc eco_apply_setup_guard { file ratio } {
  if { ![file readable $file] } {
    utl::error FLW 982 "eco: setup guard file $file not found"
  }
  set stream [open $file r]
  set targets [dict create]
  set lines 0
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*(#|$)} $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+(-?[0-9.]+)$} $line -> name slack] } {
      utl::error FLW 983 "eco: setup guard line not understood: $line"
    }
    incr lines
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      utl::error FLW 984 "eco: setup guard names $name, which is not in the design"
    }
    dict set targets $name [expr { $slack / $ratio }]
  }
  close $stream
  # Fast slack as it stands, then with no uncertainty on the clock pins, so
  # that the uncertainty that gives the target can be set
  set fast [dict create]
  set clocks [dict create]
  set skipped 0
  dict for {name target} $targets {
    set pin [get_pins $name]
    dict set fast $name [get_property $pin slack_max]
    # The clock input of the endpoint's cell: a register's clock pin, a clock
    # gate's CLK
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] \
                     -filter "direction == input && is_clock == 1"]
    if { [llength $clock_pin] != 1 } {
      utl::warn FLW 985 "eco: setup guard: no single clock pin beside $name, left unguarded"
      incr skipped
      continue
    }
    dict lappend clocks [get_full_name $clock_pin] $name
  }
  # A clock pin's own uncertainty replaces the clock's for hold as well
  # (carrier's fast corner: +8 ps of hold slack at each guarded pin), so the
  # hold uncertainty that it hides is measured and set back on the pin.
  set hold_before [dict create]
  dict for {clock_name names} $clocks {
    dict set hold_before $clock_name [lmap name $names {get_property [get_pins $name] slack_min}]
  }
  dict for {clock_name names} $clocks {
    set_clock_uncertainty -setup 0 [get_pins $clock_name]
  }
  # All slacks are read before any uncertainty is set again, so that the
  # timer updates once
  set uncertainties [dict create]
  set hidden [dict create]
  dict for {clock_name names} $clocks {
    set uncertainty 0
    set hold 0
    foreach name $names before [dict get $hold_before $clock_name] {
      set open [get_property [get_pins $name] slack_max]
      set want [expr { min([dict get $fast $name], [dict get $targets $name]) }]
      set uncertainty [expr { max($uncertainty, $open - $want) }]
      # Endpoints without a hold check read a slack of 1e30 or more
      set after [get_property [get_pins $name] slack_min]
      if { abs($before) < 1e20 && abs($after) < 1e20 } {
        set hold [expr { max($hold, $after - $before) }]
      }
    }
    dict set uncertainties $clock_name $uncertainty
    dict set hidden $clock_name $hold
  }
  # What each guarded endpoint gives up, and each clock pin's uncertainty,
  # for eco_setup_room
  set ::eco_guard_offset [dict create]
  dict for {clock_name names} $clocks {
    set uncertainty [dict get $uncertainties $clock_name]
    foreach name $names {
      set open [expr { [get_property [get_pins $name] slack_max] }]
      set want [expr { min([dict get $fast $name], [dict get $targets $name]) }]
      dict set ::eco_guard_offset $name [expr { $open - $want }]
    }
  }
  set ::eco_guard_uncertainty $uncertainties
  set tightened 0
  dict for {clock_name uncertainty} $uncertainties {
    set pin [get_pins $clock_name]
    set_clock_uncertainty -setup $uncertainty $pin
    set_clock_uncertainty -hold [dict get $hidden $clock_name] $pin
    incr tightened
  }
  # Output ports timed against a guarded clock pin (-reference_pin) are
  # tightened with it, which only keeps hold cells off their paths.
  utl::info FLW 986 "eco: setup guard from $file: $lines endpoints, $tightened clock pins tightened at ratio $ratio, $skipped endpoints without a clock pin"
}

# Setup slack (ps) at the fast corner that a hold cell at PIN may use
# The guard tightens a register's clock pin, and so every input of that
# register, to the tightest of its guarded inputs: on top run 19 the fast
# stage read -53 ps of setup at u_alloc/own[23]/SI, whose own path has
# hundreds of ps to spare, because its D input was guarded, and left the
# scan input's hold at -5 ps. Here the pin gets its own figure: its slack
# without the clock pin's guard, less what its own guard reserves.
proc eco_setup_room { pin } {
  set slack [get_property $pin slack_max]
  if { ![info exists ::eco_guard_uncertainty] } {
    return $slack
  }
  set name [get_full_name $pin]
  set clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin] \
                   -filter "direction == input && is_clock == 1"]
  if { [llength $clock_pin] == 1 && [dict exists $::eco_guard_uncertainty [get_full_name $clock_pin]] } {
    set slack [expr { $slack + [dict get $::eco_guard_uncertainty [get_full_name $clock_pin]] }]
  }
  if { [dict exists $::eco_guard_offset $name] } {
    set slack [expr { $slack - [dict get $::eco_guard_offset $name] }]
  }
  return $slack
}

# The changed cells' nets lose their wires and are routed again, and so do
# the nets of the cells beside them: the router's incremental run on carrier
# run 4 stopped with DRT-1231 (a pin without access point) on scan pins of
# untouched flops next to new buffers. Fillers go back in and 6_1_fill.odb
# is written; returns 0 when the patch is not clean and the routed block
# stays as the flow left it.
proc eco_destroy_wires { nets } {
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
proc eco_add_nets { nets inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}
proc eco_route_changed { changed } {
  set block [ord::get_db_block]
  # A cell swapped in place keeps its place, but its nets lose their wires
  # in the swap (on the partition's routed block, 3 nets for 2 swapped
  # buffers), so they are routed again too, without their neighbours.
  set unwired [eco_unwired_nets]
  if { [llength $changed] == 0 && [dict size $unwired] == 0 } {
    utl::info FLW 942 "eco: no net routed again, [expr {[info exists ::eco_swapped] ? $::eco_swapped : 0}] cells swapped in place"
  } else {
    eco_route_patch $block $changed $unwired
    if { ![design_is_routed] } {
      utl::error FLW 943 "eco: nets left unrouted"
    }
    # A patch that the router could not make clean is not kept: carrier run 7's
    # routed ECO, routed again after DRT-1231, stood at 534 violations (M1 and
    # M2 spacing) through all its passes. The flow's own 6_1_fill.odb then
    # stands, and the final report and GDS are made from it.
    set drvs [detailed_route_num_drvs]
    if { $drvs > 0 } {
      utl::warn FLW 967 "eco: routing left $drvs violations, so the routed block stays as the flow left it"
      return 0
    }
  }

  filler_placement $::env(FILL_CELLS)
  source [file join $::eco_common_dir supply_connect.tcl]

  # The database is written before extraction: extract_parasitics drops the
  # router's patches (carrier run 6's first try lost its M2 to M5 minimum-area
  # patches that way, and sign-off's routing check failed).
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco.spef
  read_spef $::env(RESULTS_DIR)/6_eco.spef
  eco_figures after
  return 1
}

# Signal nets with two or more connections and no wire, by name
proc eco_unwired_nets {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      dict set found [$net getName] $net
    }
  }
  return $found
}

# The routed patch: the changed cells' nets and their neighbours' lose their
# wires and are routed again
proc eco_route_patch { block changed unwired } {
  set nets $unwired
  foreach inst $changed {
    set nets [eco_add_nets $nets $inst]
  }
  set changed_nets [dict size $nets]
  # Neighbours: cells within a bin of 1 um beside, above or below a changed
  # one (bins of 2 um made carrier run 5's second ECO route 12,864 nets again
  # for 378 changed cells, 1 h 35 min at 6 threads). With
  # ECO_PATCH_NEIGHBOURS = abutting, only the cells that touch a changed one
  # in its row, whose pins the new cell may cover: top run 23's routed hold
  # patch held 932 nets for 24 delay cells, 882 of them the bins'
  # neighbours', and took about 18 minutes a router pass.
  set abutting [expr { [info exists ::env(ECO_PATCH_NEIGHBOURS)] && $::env(ECO_PATCH_NEIGHBOURS) eq "abutting" }]
  set bin [expr { 1 * [$block getDbUnitsPerMicron] }]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
  }
  foreach inst $changed {
    set box [$inst getBBox]
    set bx [expr {[$box xMin] / $bin}]
    set by [expr {[$box yMin] / $bin}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
        if { ![dict exists $bins $key] } {
          continue
        }
        foreach other [dict get $bins $key] {
          if { $abutting } {
            set near [$other getBBox]
            if { [$near yMin] != [$box yMin] || [$near xMin] > [$box xMax] || [$near xMax] < [$box xMin] } {
              continue
            }
            if { [[$other getMaster] isFiller] } {
              continue
            }
          }
          set nets [eco_add_nets $nets $other]
        }
      }
    }
  }
  eco_destroy_wires $nets
  utl::info FLW 942 [format "eco: %d nets routed again: %d without wires after swaps in place, %d more on changed cells, %d on their neighbours" \
    [dict size $nets] [dict size $unwired] [expr {$changed_nets - [dict size $unwired]}] [expr {[dict size $nets] - $changed_nets}]]
  global_route -end_incremental
  # Should the router still find a pin without access, that pin's net loses
  # its wires too and the router runs again, twice at most. The pins are read
  # from the router's own messages, caught as it logs them: the stage's log
  # file is written through a pipe and did not yet hold the message when the
  # router stopped (carrier run 7's first routed ECO stopped on DRT-1231 with
  # no pin found).
  # ECO_DRT_END_ITER bounds the router's passes: top run 22's routed slew
  # patch stood at 2,836 violations for six passes and was stopped after two
  # hours. A patch still not clean at the bound is dropped below.
  set passes {}
  if { [info exists ::env(ECO_DRT_END_ITER)] && $::env(ECO_DRT_END_ITER) ne "" } {
    set passes [list -droute_end_iter $::env(ECO_DRT_END_ITER)]
  }
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 {*}$passes } message]
    set output [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    set pins {}
    foreach {match pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have} $output] {
      lappend pins $pin
    }
    set retry [dict create]
    foreach pin [lsort -unique $pins] {
      # The router prints the name as the database keeps it, brackets escaped
      set iterm [$block findITerm $pin]
      if { $iterm eq "NULL" } {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
      }
      if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
        dict set retry [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    if { $attempt >= 2 || [dict size $retry] == 0 } {
      utl::error FLW 945 "eco: detailed routing stopped: $message"
    }
    utl::warn FLW 946 "eco: routing again without the wires of [dict size $retry] nets with pins lacking access"
    eco_destroy_wires $retry
  }
}
