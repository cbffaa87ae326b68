# Core trunk, SRAM clock pins and tree roots, ahead of the tree builder
# ORFS sources this hook inside a procedure, so what the procedures below
# and the post hook share is declared global first.
global trunk_cell trunk_y tap_y entry_x repeater_span sram_clock_pins root_inputs
set block [ord::get_db_block]

# The trunk's buffers are SLVT. On top run 23 at SS the far partitions'
# pins came 206 ps after clk_core, 88 ps of it on one 100 um hop that
# routing bent round the north edge's pins, and core reached the latest
# partition flop at 593.8 ps against the limit of 595.
set trunk_cell BUFx16f_ASAP7_75t_SL
set repeater_span 100.0

# Clock entry
# clk_core feeds the four partition pins and the top's two roots, the core
# root buffer and the d2 divider ICG, and nothing else.
set entry_name [get_name [lindex [get_property [get_clocks core] sources] 0]]
set entry_port [$block findBTerm $entry_name]
set entry_net [$entry_port getNet]
set entry_box [$entry_port getBBox]
set entry_x [ord::dbu_to_microns [expr {([$entry_box xMin] + [$entry_box xMax]) / 2}]]

set partition_loads {}
set root_loads {}
set partition_top 0
foreach iterm [$entry_net getITerms] {
  set inst [$iterm getInst]
  set pin_name [$inst getName]/[[$iterm getMTerm] getName]
  if { [[$inst getMaster] isBlock] } {
    set box [$iterm getBBox]
    lappend partition_loads [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $pin_name]
    set partition_top [expr {max($partition_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  } else {
    lappend root_loads $inst
  }
}
if { [llength $partition_loads] != 4 || [llength $root_loads] != 2 } {
  utl::error FLW 950 "trunk: $entry_name feeds [llength $partition_loads] partitions and [llength $root_loads] other cells, expected 4 and 2"
}

# Strip rows
# The trunk runs in the middle of the north strip, and each tap sits in the
# strip's lowest row, right above the partition pin that it drives.
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set trunk_y [expr {($partition_top + $core_top) / 2.0}]
set tap_y [expr {$partition_top + 0.3}]

# One side of the trunk
# Repeaters stand at most repeater_span apart from the entry outward. At
# the near partition a tap leaves the line, and the line goes on to end at
# the far partition's pin. The far pin takes no tap of its own, since a
# buffer there would add 35 ps to the longest path for a 2 fF load.
proc trunk_line {side loads} {
  global trunk_cell trunk_y tap_y entry_x repeater_span
  set direction [expr {$side eq "west" ? -1 : 1}]
  set line_pins [lmap load $loads {lindex $load 1}]
  set x [expr {$entry_x + $direction * 1.0}]
  set index 0
  insert_buffer -load_pins $line_pins -buffer_cell $trunk_cell \
    -location [list $x $trunk_y] -buffer_name clock_trunk_${side}_$index -net_name clock_trunk_net_${side}_$index
  foreach load $loads {
    lassign $load target pin_name
    while { abs($target - $x) > $repeater_span } {
      set x [expr {$x + $direction * $repeater_span}]
      incr index
      insert_buffer -load_pins $line_pins -buffer_cell $trunk_cell \
        -location [list $x $trunk_y] -buffer_name clock_trunk_${side}_$index -net_name clock_trunk_net_${side}_$index
    }
    set line_pins [lrange $line_pins 1 end]
    if { [llength $line_pins] } {
      set partition [lindex [split $pin_name /] 0]
      insert_buffer -load_pins [list $pin_name] -buffer_cell $trunk_cell \
        -location [list $target $tap_y] -buffer_name clock_tap_$partition -net_name clock_tap_net_$partition
    }
  }
}

set west {}
set east {}
foreach load [lsort -real -index 0 $partition_loads] {
  if { [lindex $load 0] < $entry_x } {
    set west [linsert $west 0 $load]
  } else {
    lappend east $load
  }
}
trunk_line west $west
trunk_line east $east

# Branch to the top's own roots
# Both roots stand side by side under the entry, so the core and d2 trees
# start from the same point.
set root_pins {}
set offset -1.5
foreach inst $root_loads {
  $inst setLocation [ord::microns_to_dbu [expr {$entry_x + $offset}]] [ord::microns_to_dbu $tap_y]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq $entry_net } {
      lappend root_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  set offset [expr {$offset + 3.0}]
}
# The kept core root is released for the insertion, which refuses a
# dont_touch load (RSZ-3006).
set kept {}
foreach inst $root_loads {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
insert_buffer -load_pins $root_pins -buffer_cell $trunk_cell \
  -location [list $entry_x $trunk_y] -buffer_name clock_branch_top -net_name clock_branch_net_top
foreach inst $kept {
  $inst setDoNotTouch 1
}
set root_net [[[lindex $root_loads 0] findITerm [file tail [lindex $root_pins 0]]] getNet]

# Padding of the near taps
# Carriers 1 and 2 leave the line one segment before the end partitions, so
# their taps get buffers in front until they are within half a buffer of the
# latest partition pin. Arrivals are the slow corner's late ones. Parasitics
# are estimated once, and the resizer keeps them for the buffers it adds.
set_propagated_clock [get_clocks core]
estimate_parasitics -placement

# The late arrival of a core rising edge at each pin. A pin also carries the
# source paths of the generated clocks, which count from other edges, so
# only the core tags are read.
proc pin_arrivals {pin_names} {
  sta::find_timing_cmd 0
  set arrivals {}
  foreach pin_name $pin_names {
    set arrival 0
    set paths [[lindex [[get_pins $pin_name] vertices] 0] path_iterator rise max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ \S+ \S+ core \^ } [$path tag]] } {
        set arrival [expr {max($arrival, [sta::time_sta_ui [$path arrival]])}]
      }
    }
    $paths finish
    dict set arrivals $pin_name $arrival
  }
  return $arrivals
}

set partition_pins [lmap load $partition_loads {lindex $load 1}]
set arrivals [pin_arrivals $partition_pins]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set last_step [dict map {pin_name arrival} $arrivals {expr {20.0}}]
for {set round 0} {$round < 8} {incr round} {
  utl::info FLW 951 "trunk: round $round, arrivals [lmap {pin_name arrival} $arrivals {format {%s %.1f} $pin_name $arrival}] ps"
  set short 0
  foreach load $partition_loads {
    lassign $load x pin_name
    if { $target - [dict get $arrivals $pin_name] > [dict get $last_step $pin_name] / 2.0 } {
      set partition [lindex [split $pin_name /] 0]
      set tap [[[[ord::get_db_block] findITerm $pin_name] getNet] getFirstOutput]
      set tap_input [get_full_name [get_pins -of_objects [get_cells [[$tap getInst] getName]] -filter "direction == input"]]
      insert_buffer -load_pins [list $tap_input] -buffer_cell $trunk_cell \
        -location [list $x $tap_y] -buffer_name clock_pad_${partition}_$round -net_name clock_pad_net_${partition}_$round
      incr short
    }
  }
  if { !$short } {
    break
  }
  set before $arrivals
  set arrivals [pin_arrivals $partition_pins]
  dict for {pin_name arrival} $arrivals {
    if { $arrival > [dict get $before $pin_name] } {
      dict set last_step $pin_name [expr {$arrival - [dict get $before $pin_name]}]
    }
  }
}

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, which
# arrives well before the registers. Their clock pins, as the Liberty view
# marks them, are taken off here and hung on the register tree by the post
# hook.
set partitions [lmap load $partition_loads {lindex [split [lindex $load 1] /] 0}]
set clock_ports [dict create]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] || [$inst getName] in $partitions } {
    continue
  }
  if { ![dict exists $clock_ports $master] } {
    set ports {}
    foreach port [get_lib_pins */$master/*] {
      if { [get_property $port is_clock] } {
        lappend ports [get_name $port]
      }
    }
    dict set clock_ports $master [lsort -unique $ports]
  }
  foreach port [dict get $clock_ports $master] {
    set iterm [$inst findITerm $port]
    if { [$iterm getNet] ne "NULL" } {
      lappend sram_clock_pins [list [$inst getName] $port [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 952 "trunk: [llength $sram_clock_pins] SRAM clock pins taken off their nets"

# Outlying sinks
# The tree builder spreads its H-tree over the bounding box of a clock's
# sinks. On top run 18 the placer put pclk's reset synchronizer next to the
# presetn port on the east edge, 150 um from the 84 other pclk registers at
# the east end of the top region, so the pclk tree's centre and buffers sat
# in the channel between carriers 2 and 3, and its leaf nets ran 70 to 80 um
# back over carrier 2 (leaf slew 210 ps at TT against sign-off's 60). For
# each clock in CTS_GATHER_CLOCKS, the registers farther than
# CTS_GATHER_SPAN um (Manhattan) from the median of its sinks are moved to
# that median before the tree is built, and the placement is legalized
# again. Their data and reset nets get longer; repair buffers them.
proc gather_outlying_sinks {clock_name span} {
  set block [ord::get_db_block]
  set insts {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    lappend insts [sta::sta_to_db_inst $cell]
  }
  if { [llength $insts] < 3 } {
    utl::error FLW 955 "gather: $clock_name reaches [llength $insts] registers"
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $xs] / 2}]
  set median_x [lindex [lsort -integer $xs] $middle]
  set median_y [lindex [lsort -integer $ys] $middle]
  set limit [ord::microns_to_dbu $span]
  set moved {}
  foreach inst $insts x $xs y $ys {
    if { abs($x - $median_x) + abs($y - $median_y) > $limit } {
      utl::info FLW 956 [format "gather: %s moved from (%.1f, %.1f) to the %s sinks' median (%.1f, %.1f)" \
        [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $clock_name \
        [ord::dbu_to_microns $median_x] [ord::dbu_to_microns $median_y]]
      $inst setLocation $median_x $median_y
      dict set moved [$inst getName] 1
    }
  }

  # Tie cells that serve only moved registers go along. Left behind, a TIEHI
  # drove the synchronizer's RESETN over 155 um, and repair does not buffer
  # tie nets (top run 20: 335.5 ps of slew at SS against the limit of 320).
  set ties 0
  foreach name [dict keys $moved] {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![$iterm isInputSignal] } {
        continue
      }
      set tie ""
      set others 0
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]] } {
          set tie [$other getInst]
        } elseif { ![dict exists $moved [[$other getInst] getName]] } {
          incr others
        }
      }
      if { $tie ne "" && $others == 0 && [llength [$net getBTerms]] == 0 } {
        $tie setLocation $median_x $median_y
        incr ties
      }
    }
  }
  if { $ties } {
    utl::info FLW 1130 "gather: $ties tie cells moved with the $clock_name registers"
  }
  return [dict size $moved]
}
set gathered 0
foreach clock_name $::env(CTS_GATHER_CLOCKS) {
  incr gathered [gather_outlying_sinks $clock_name $::env(CTS_GATHER_SPAN)]
}
if { $gathered } {
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  utl::info FLW 957 "gather: $gathered registers moved and the placement legalized"
}

# Tree roots
# Below clk_core the tree builder would buffer the trunk again and stop at
# the kept core root (ODB-0370). For the build, core starts at the core
# root's output and each generated clock is a plain clock on its own pin.
# The post hook reads the level's SDC again.
sta::update_generated_clks
set generated {}
foreach clock [all_clocks] {
  if { [get_property $clock is_generated] } {
    lappend generated [list [get_name $clock] [get_property $clock period] [get_property $clock sources]]
    delete_clock $clock
  }
}
set generated_cells [lmap clock $generated {get_full_name [get_cells -of_objects [lindex $clock 2]]}]
set core_roots {}
foreach inst $root_loads {
  if { [$inst getName] ni $generated_cells } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend core_roots [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}
set root_inputs [dict create]
foreach inst $root_loads {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$root_net getName] } {
      set clock core
      foreach clock_spec $generated {
        if { [$inst getName] eq [get_full_name [get_cells -of_objects [lindex $clock_spec 2]]] } {
          set clock [lindex $clock_spec 0]
        }
      }
      dict set root_inputs $clock [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
set core_period [get_property [get_clocks core] period]
delete_clock [get_clocks core]
create_clock -name core -period $core_period [get_pins $core_roots]
foreach clock $generated {
  lassign $clock name period sources
  create_clock -name $name -period $period $sources
}
