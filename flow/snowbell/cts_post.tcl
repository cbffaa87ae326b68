# SRAM clock pins, root balance, then the level's repair
global sram_clock_pins register_clock_pins root_inputs
set block [ord::get_db_block]

# Register clock pins, by database id
set register_clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_clock_pins [[lindex [sta::sta_to_db_pin $pin] 0] getId] 1
}

# Leaf nets of a tree
# From the root net down through the tree's buffers only, so the branches
# behind clock gates stay out. A leaf net drives register clock pins.
proc tree_leaves {root_net} {
  global register_clock_pins
  set leaves {}
  set nets [list $root_net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      } elseif { [dict exists $register_clock_pins [$iterm getId]] } {
        set leaf 1
      }
    }
    if { $leaf } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock pins
# A macro clock pin loads a net like 50 register clock pins (25 fF), so
# each one gets a leaf buffer of its own. The buffer copies the register
# leaf nearest to the pin and hangs on the same parent net, so the macro is
# clocked at the level of the registers around it. It stands just outside
# the pin edge, in the pin channel.
set index 0
set leaves_of [dict create]
foreach pin $sram_clock_pins {
  lassign $pin inst_name mterm_name net_name
  if { ![dict exists $leaves_of $net_name] } {
    dict set leaves_of $net_name [tree_leaves [$block findNet $net_name]]
  }
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $mterm_name]
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set nearest ""
  set best 0
  foreach net [dict get $leaves_of $net_name] {
    lassign [centre [[[$net getFirstOutput] getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $nearest eq "" || $distance < $best } {
      set nearest $net
      set best $distance
    }
  }
  if { $nearest eq "" } {
    utl::error FLW 953 "cts: no register tree under $net_name for $inst_name/$mterm_name"
  }
  set leaf [[$nearest getFirstOutput] getInst]
  set parent ""
  foreach leaf_pin [$leaf getITerms] {
    if { [$leaf_pin isInputSignal] } {
      set parent [$leaf_pin getNet]
    }
  }

  set name clock_sram_$index
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach buffer_pin [$buffer getITerms] {
    if { [$buffer_pin isInputSignal] } {
      $buffer_pin connect $parent
    } elseif { [$buffer_pin isOutputSignal] } {
      $buffer_pin connect $net
    }
  }
  $iterm connect $net
  set macro_box [$macro getBBox]
  set outside [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x ? -1.0 : 1.0}]
  set edge [expr {$outside < 0 ? [$macro_box xMin] : [$macro_box xMax]}]
  $buffer setLocation [expr {$edge + round($outside * [ord::microns_to_dbu 1.0])}] $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 954 "cts: $inst_name/$mterm_name on $name, beside [$leaf getName] on [$parent getName]"
  incr index
}

# Level SDC
# The tree was built with the clocks declared at the top's own roots. They
# are dropped, and the level's SDC declares them again at the port, here
# still without the port budgets' reference pins.
delete_clock [all_clocks]
source $::env(LEVEL_SDC)
set_propagated_clock [get_clocks {core d2 pclk}]
estimate_parasitics -placement

# Mean arrival of a clock at the top's registers, slow corner, late
proc mean_arrival {clock} {
  sta::find_timing_cmd 0
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    if { [[[[lindex [sta::sta_to_db_pin $pin] 0] getInst] getMaster] isBlock] } {
      continue
    }
    set arrival ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp "^\\S+ \\S+ \\S+ $clock \\^ " [$path tag]] } {
        set time [sta::time_sta_ui [$path arrival]]
        if { $arrival eq "" || $time > $arrival } {
          set arrival $time
        }
      }
    }
    $paths finish
    if { $arrival ne "" } {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Root balance
# The d2 tree has more than twice the core tree's registers and comes out
# deeper. Every core and d2 register talks to the other clock, so the
# shallower root gets buffers in front, beside the root, until the two means
# are within half a buffer. One buffer measures the step, and the rest go in
# at once, since each round retimes the whole design.
proc pad_root {clock count} {
  global root_inputs
  set root_pin [dict get $root_inputs $clock]
  set root_inst [[ord::get_db_block] findInst [file dirname $root_pin]]
  set kept [$root_inst isDoNotTouch]
  $root_inst setDoNotTouch 0
  lassign [centre [$root_inst getBBox]] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins [list $root_pin] -buffer_cell BUFx12_ASAP7_75t_L \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_root_pad_$clock -net_name clock_root_pad_$clock
  }
  $root_inst setDoNotTouch $kept
}

proc report_means {round} {
  set means [dict create core [mean_arrival core] d2 [mean_arrival d2]]
  utl::info FLW 955 [format "cts: round %d, mean register arrival core %.1f ps, d2 %.1f ps" \
    $round [dict get $means core] [dict get $means d2]]
  return $means
}

set means [report_means 0]
set early [expr {[dict get $means core] < [dict get $means d2] ? "core" : "d2"}]
set late [expr {$early eq "core" ? "d2" : "core"}]
set gap [expr {[dict get $means $late] - [dict get $means $early]}]
if { $gap > 10.0 } {
  pad_root $early 1
  set before [dict get $means $early]
  set means [report_means 1]
  set step [expr {max(5.0, [dict get $means $early] - $before)}]
  set count [expr {int(round(([dict get $means $late] - [dict get $means $early]) / $step))}]
  if { $count > 0 } {
    pad_root $early $count
    report_means 2
  }
}

source [file join [file dirname [info script]] .. common cts_post.tcl]
