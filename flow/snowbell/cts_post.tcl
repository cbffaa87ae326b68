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
  # Nets and cells never share a name: Icarus rejects a netlist where they do
  set net [odb::dbNet_create $block ${name}_net]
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

# Small gated nets driven by their gate (flow/common/gate_direct.tcl),
# before the roots are balanced on the registers' arrivals
source [file join [file dirname [info script]] .. common gate_direct.tcl]
if { [env_var_exists_and_non_empty CTS_DIRECT_MAX_SINKS] } {
  set direct_gates [drive_small_gated_nets $register_clock_pins $::env(CTS_DIRECT_MAX_SINKS) $::env(CTS_DIRECT_GATE_CELL)]
} else {
  set direct_gates {}
}

# Level SDC
# The tree was built with the clocks declared at the top's own roots. They
# are dropped, and the level's SDC declares them again at the port, here
# still without the port budgets' reference pins.
delete_clock [all_clocks]
source $::env(LEVEL_SDC)
set_propagated_clock [get_clocks {core d2 pclk}]
estimate_parasitics -placement

# Latest arrival of a clock's rising edge at a pin, slow corner ("" if the
# clock does not reach it)
proc pin_arrival {pin clock} {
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
  return $arrival
}

# Mean arrival of a clock at the top's registers, slow corner, late
proc mean_arrival {clock} {
  sta::find_timing_cmd 0
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    if { [[[[lindex [sta::sta_to_db_pin $pin] 0] getInst] getMaster] isBlock] } {
      continue
    }
    set arrival [pin_arrival $pin $clock]
    if { $arrival ne "" } {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Mean arrival of core at the partitions' clock pins, slow corner, late
# A hold check at a partition's cfg_valid pin gives it, since its capture
# clock path is the late one.
proc partition_arrival {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne "carrier" } {
      continue
    }
    set end [lindex [find_timing_paths -to [get_pins [$inst getName]/cfg_valid] -path_delay min] 0]
    set total [expr {$total + [sta::time_sta_ui [sta::PathEnd_target_clk_delay $end]]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Root balance
# Every core and d2 register talks to the other clock, and the top's
# registers talk to the partitions' flops, which see the trunk's arrival at
# their clock pins plus their own tree (CARRIER_CLOCK_INSERTION). Both roots
# get buffers in front, beside the root, until their means come within half
# a buffer of the latest of the three. One buffer measures the step, and the
# rest go in at once, since each round retimes the whole design.
proc pad_root {clock count} {
  global root_inputs
  set root_pin [dict get $root_inputs $clock]
  set root_inst [[ord::get_db_block] findInst [file dirname $root_pin]]
  set kept [$root_inst isDoNotTouch]
  $root_inst setDoNotTouch 0
  lassign [centre [$root_inst getBBox]] x y
  # A generated clock keeps the latency up to its divider that it had when
  # the session timed it first, so the divider ICG is padded on its output.
  set gate [string match ICG* [[$root_inst getMaster] getName]]
  for {set index 0} {$index < $count} {incr index} {
    set target [list -load_pins [list $root_pin]]
    if { $gate } {
      foreach iterm [$root_inst getITerms] {
        if { [$iterm isOutputSignal] } {
          set target [list -net [get_nets [[$iterm getNet] getName]]]
        }
      }
    }
    insert_buffer {*}$target -buffer_cell BUFx12_ASAP7_75t_L \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_root_pad_$clock -net_name clock_root_pad_net_$clock
  }
  $root_inst setDoNotTouch $kept
}

proc pad_to {clock target} {
  set first [mean_arrival $clock]
  if { $target - $first <= 10.0 } {
    return
  }
  pad_root $clock 1
  set added 1
  set now [mean_arrival $clock]
  # The step is measured again after each batch, since the first buffer
  # read short on d2 (top run 13 came out 49 ps over its target). Half the
  # remaining gap goes in at a time, the rest in the last round.
  for {set round 0} {$round < 3} {incr round} {
    set step [expr {max(5.0, ($now - $first) / $added)}]
    set count [expr {($target - $now) / $step}]
    set count [expr {int(round($round < 2 ? $count / 2.0 : $count))}]
    if { $count <= 0 } {
      break
    }
    pad_root $clock $count
    incr added $count
    set now [mean_arrival $clock]
  }
}

proc report_means {round} {
  set means [dict create core [mean_arrival core] d2 [mean_arrival d2]]
  utl::info FLW 955 [format "cts: round %d, mean register arrival core %.1f ps, d2 %.1f ps" \
    $round [dict get $means core] [dict get $means d2]]
  return $means
}

# Direct gates' subtree padded (flow/common/gate_direct.tcl)
# The heads of the branches that lead to direct gates only get BUFx12 in
# series until the gates' registers come, on the mean, within half a buffer
# of the clock's other registers. One buffer a head measures the step.
# Mean arrival of clock over pins that it reaches, and how many it reaches
proc pins_mean_arrival {pins clock} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [pin_arrival $pin $clock]
    if { $arrival ne "" } {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [list [expr {$count ? $total / $count : 0.0}] $count]
}
proc direct_gap {clock gated others} {
  sta::find_timing_cmd 0
  lassign [pins_mean_arrival $gated $clock] gated_mean gated_count
  if { $gated_count == 0 } {
    utl::error FLW 1126 "direct gates: no arrival of $clock at the gates' registers"
  }
  return [expr {[lindex [pins_mean_arrival $others $clock] 0] - $gated_mean}]
}
if { [llength $direct_gates] } {
  set heads [gate_exclusive_heads $direct_gates]
  set gated {}
  set gated_ids [dict create]
  foreach gate $direct_gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if { [dict exists $register_clock_pins [$iterm getId]] } {
        dict set gated_ids [$iterm getId] 1
      }
    }
  }
  # The clock whose rising edge the gates' registers see, from the tags of
  # their arrivals (all_registers -clock core also lists d2's registers)
  sta::find_timing_cmd 0
  set gate_clock ""
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if { [dict exists $gated_ids [[lindex [sta::sta_to_db_pin $pin] 0] getId]] } {
      set paths [[lindex [$pin vertices] 0] path_iterator rise max]
      while { [$paths has_next] && $gate_clock eq "" } {
        regexp {^\S+ \S+ \S+ (\S+) \^ } [[$paths next] tag] -> gate_clock
      }
      $paths finish
      break
    }
  }
  if { $gate_clock eq "" } {
    utl::error FLW 1126 "direct gates: no clock reaches the gates' registers"
  }
  set others {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if { [dict exists $gated_ids [$iterm getId]] } {
      lappend gated $pin
    } elseif { ![[[$iterm getInst] getMaster] isBlock] } {
      lappend others $pin
    }
  }
  set first [direct_gap $gate_clock $gated $others]
  set padded 0
  set step 0.0
  set gap $first
  if { $first > 10.0 && [llength $heads] } {
    foreach round {measure rest} {
      set count [expr {$round eq "measure" ? 1 : int(round($gap / $step))}]
      for {set index 0} {$index < $count} {incr index} {
        foreach head $heads {
          lassign [centre [[[$head getFirstOutput] getInst] getBBox]] x y
          insert_buffer -net [get_nets [$head getName]] -buffer_cell BUFx12_ASAP7_75t_L \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_gate_pad -net_name clock_gate_pad_net
          incr padded
        }
      }
      set gap [direct_gap $gate_clock $gated $others]
      if { $round eq "measure" } {
        set step [expr {max(5.0, $first - $gap)}]
      }
    }
  }
  utl::info FLW 1125 [format "direct gates: %d registers under %d gates on %s came %.1f ps before the clock's others; %d buffers on %d branch heads, now %.1f ps" \
    [llength $gated] [llength $direct_gates] $gate_clock $first $padded [llength $heads] $gap]
}

set means [report_means 0]
set partitions [expr {[partition_arrival] + $::env(CARRIER_CLOCK_INSERTION)}]
set target [expr {max([dict get $means core], [dict get $means d2], $partitions)}]
utl::info FLW 957 [format "cts: partition flops at about %.1f ps, target %.1f ps" $partitions $target]
pad_to core $target
pad_to d2 $target
report_means 1

# Scan chains along the tree
# The stitch ordered them by location, before the tree existed; here each
# chain walks the tree so that neighbours share leaf nets (see the script).
if { [env_var_exists_and_non_empty SCAN_ORDER_BY_TREE] } {
  source [file join [file dirname [info script]] .. common scan_tree_order.tcl]
}

# Non-default rules on short clock nets
# The tree builder gives a double-spacing rule to every root net, and each
# clock gate's output is the root of a tree of its own. After top run 16's
# tree, 772 nets had the rule; 463 of them span less than 10 um (373 clock
# gate outputs, 90 buffer outputs), among them the 256 gated nets of the
# allocator's link table, whose patch held 1,040 of the 1,048 violations
# left after the sixth pass of detailed routing, 429 of them on those
# gated nets (runs/snowbell/route-r16.rst). A net that short gains little
# from double spacing and costs tracks among the pins, so the rule stays
# only on nets whose pins span CLOCK_NDR_MIN_SPAN or more.
set ndr_span [ord::microns_to_dbu $::env(CLOCK_NDR_MIN_SPAN)]
set ndr_kept 0
set ndr_taken 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] eq "NULL" } {
    continue
  }
  set box [$net getTermBBox]
  if { [$box xMax] - [$box xMin] + [$box yMax] - [$box yMin] < $ndr_span } {
    $net setNonDefaultRule NULL
    incr ndr_taken
  } else {
    incr ndr_kept
  }
}
utl::info FLW 958 "cts: non-default rule taken off $ndr_taken clock nets under $::env(CLOCK_NDR_MIN_SPAN) um, kept on $ndr_kept"

source [file join [file dirname [info script]] .. common cts_post.tcl]
