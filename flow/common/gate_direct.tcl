# Small gated nets driven by their clock gate
# The tree builder gives each clock gate's output a tree of its own, at
# least a root buffer and two branch buffers of the one size it is given
# (BUFx12 on the top). On top run 19 the allocator's link table had 256
# gates of 8 registers each; their registers lie 20 um apart, so each gate
# got three BUFx12 (768 in all), which took the patch from 0.55 of its area
# after placement to 0.76-0.98 after the tree, held the last violation of
# detailed routing and drew the clock power of 768 large buffers for 2,048
# registers. A gate whose tree holds only buffers and at most
# CTS_DIRECT_MAX_SINKS register clock pins drives those pins itself: the
# buffers and their nets go, and the gate becomes CTS_DIRECT_GATE_CELL.
# The net is then a leaf net, which carries no non-default rule.
#
# The tree step also moves every clock gate to the middle of its
# registers, and the link table's entries each spread their 8 registers
# over the whole table, so its 256 gates meet at the table's centre. On top
# run 20's tree database (placement parasitics, the gates as
# ICGx8DC_ASAP7_75t_L) the registers' worst clock slew was 33.3 ps at TT
# and 45.0 at SS there, and 75.9 at TT and 82.8 at SS with each gate back
# where placement had put it, over sign-off's 60 ps at TT; the patch held
# 0.73 of its area on average there (x 190-240, y 10-30 um; at most 0.93 a
# 5 um bin), against about 0.80 with run 19's buffers. The gates stay at
# the centre.
#
# drive_small_gated_nets register_clock_pins max_sinks gate_cell
#   register_clock_pins: dict whose keys are the database ids of register
#   clock pins. Returns the gates changed.
proc drive_small_gated_nets {register_clock_pins max_sinks gate_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $gate_cell]
  if { $master eq "NULL" } {
    utl::error FLW 1120 "direct gates: no master $gate_cell"
  }
  set gates {}
  set removed 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set root ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set root [$iterm getNet]
      }
    }
    if { $root eq "" } {
      continue
    }
    # Walk the gate's tree: buffers and register clock pins only
    set buffers {}
    set sinks {}
    set inner {}
    set nets [list $root]
    set plain 1
    while { [llength $nets] && $plain } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set load [$iterm getInst]
        if { [string match BUF* [[$load getMaster] getName]] } {
          lappend buffers $load
          foreach output [$load getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend nets [$output getNet]
              lappend inner [$output getNet]
            }
          }
        } elseif { [dict exists $register_clock_pins [$iterm getId]] } {
          lappend sinks $iterm
        } else {
          set plain 0
        }
      }
      if { [llength [$net getBTerms]] } {
        set plain 0
      }
    }
    if { !$plain || [llength $buffers] == 0 || [llength $sinks] > $max_sinks } {
      continue
    }
    foreach sink $sinks {
      $sink disconnect
      $sink connect $root
    }
    foreach buffer $buffers {
      odb::dbInst_destroy $buffer
    }
    foreach net $inner {
      odb::dbNet_destroy $net
    }
    $root setNonDefaultRule NULL
    if { [$inst getMaster] ne $master } {
      $inst swapMaster $master
    }
    lappend gates $inst
    incr removed [llength $buffers]
  }
  utl::info FLW 1121 "direct gates: [llength $gates] clock gates of at most $max_sinks registers drive them as $gate_cell, $removed tree buffers removed"
  return $gates
}

# Direct gates on the register tree
# The tree builder hangs clock gates on its macro subtree and balances
# each for the tree below it. Once that tree is gone the gate's CLK pin
# comes early: on top run 20's tree, 478 ps at SS against about 610 ps at
# the d2 registers, and the enables, launched on the late core tree, missed
# setup by 72 ps at global routing. So the direct gates are taken off that
# subtree and hung, GATE_GROUP of them at a time, on a new leaf buffer that
# copies the nearest register leaf of their tree and hangs on the same
# parent net (as the SRAM clock pins are, in flow/snowbell/cts_post.tcl).
# The gates then see a register's clock and their registers that plus the
# gate's delay. Buffers of the old subtree that drive nothing any more go.
#
# gate_hang_on_register_tree register_clock_pins gates group
#   Returns the number of leaf buffers added.
proc gate_hang_on_register_tree {register_clock_pins gates group} {
  set block [ord::get_db_block]
  # The clock input of each gate and the root net of its tree, found by
  # walking up through buffers
  set roots [dict create]
  foreach gate $gates {
    set clock [$gate findITerm CLK]
    set net [$clock getNet]
    while { 1 } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set inst [$driver getInst]
      if { ![string match BUF* [[$inst getMaster] getName]] } {
        break
      }
      set input ""
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          set input [$iterm getNet]
        }
      }
      if { $input eq "" || $input eq "NULL" } {
        break
      }
      set net $input
    }
    dict lappend roots [$net getName] $gate
  }
  set added 0
  set index 0
  set emptied {}
  dict for {root_name root_gates} $roots {
    # Register leaves below the root: nets that drive register clock pins,
    # through buffers only
    set leaves {}
    set nets [list [$block findNet $root_name]]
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
      if { $leaf && [$net getFirstOutput] ne "NULL" && [string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]] } {
        lappend leaves $net
      }
    }
    if { [llength $leaves] == 0 } {
      utl::error FLW 1124 "direct gates: no register leaf under $root_name"
    }
    # Groups of gates in order of x
    set ordered [lsort -integer -index 1 [lmap gate $root_gates {list $gate [lindex [$gate getLocation] 0]}]]
    for {set first 0} {$first < [llength $ordered]} {incr first $group} {
      set members [lmap pair [lrange $ordered $first [expr {$first + $group - 1}]] {lindex $pair 0}]
      set sum_x 0
      set sum_y 0
      foreach gate $members {
        set box [[$gate findITerm CLK] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set x [expr {$sum_x / [llength $members]}]
      set y [expr {$sum_y / [llength $members]}]
      set nearest ""
      set best 0
      foreach net $leaves {
        set box [[[$net getFirstOutput] getInst] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if { $nearest eq "" || $distance < $best } {
          set nearest $net
          set best $distance
        }
      }
      set leaf [[$nearest getFirstOutput] getInst]
      set parent ""
      foreach iterm [$leaf getITerms] {
        if { [$iterm isInputSignal] } {
          set parent [$iterm getNet]
        }
      }
      set name clock_gate_leaf_$index
      incr index
      set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      foreach iterm [$buffer getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $parent
        } elseif { [$iterm isOutputSignal] } {
          $iterm connect $net
        }
      }
      foreach gate $members {
        set clock [$gate findITerm CLK]
        lappend emptied [$clock getNet]
        $clock disconnect
        $clock connect $net
      }
      $buffer setLocation [expr {$x - [[$leaf getMaster] getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  # Buffers left without loads go, up the tree
  set gone 0
  set nets [lsort -unique $emptied]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        incr loads
      }
    }
    if { $loads || [llength [$net getBTerms]] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set inst [$driver getInst]
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr gone
    if { $input ne "NULL" } {
      lappend nets $input
    }
  }
  utl::info FLW 1125 "direct gates: [llength $gates] gates on $added new register-tree leaf buffers, $gone buffers of their old subtree removed"
  return $added
}
