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

# Direct gates' subtree padded to the registers' time
# The tree builder hangs clock gates on a subtree of their own and balances
# each for the tree below it. Once that tree is gone the gate's CLK pin
# comes early: on top run 20's tree, 478 ps at SS against about 610 ps at
# the d2 registers, and the enables, launched on the late core tree, missed
# setup by 72 ps at global routing. Hung instead on new buffers beside the
# register leaves, the gates overloaded the few leaf parents near the link
# table (one net 248 ps of slew at TT; the slow stage then split such a
# net and hold at SS fell to -64 ps). So the gates stay on their subtree,
# and its branches that lead to direct gates only get buffers in series at
# their head, until the gates' registers come at the mean time of the
# clock's other registers.
#
# gate_exclusive_heads gates
#   The highest nets of the gates' clock subtree below which every load is
#   a buffer or one of the gates' CLK pins.
proc gate_exclusive_heads {gates} {
  set gate_pins [dict create]
  set tops [dict create]
  foreach gate $gates {
    set clock [$gate findITerm CLK]
    dict set gate_pins [$clock getId] 1
    # Walk up through buffers to the subtree's top
    set net [$clock getNet]
    while { 1 } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set input "NULL"
      foreach iterm [[$driver getInst] getITerms] {
        if { [$iterm isInputSignal] } {
          set input [$iterm getNet]
        }
      }
      if { $input eq "NULL" } {
        break
      }
      set net $input
    }
    dict set tops [$net getName] $net
  }
  set heads {}
  dict for {name top} $tops {
    set result [gate_exclusive_walk $top $gate_pins]
    if { $result eq "all" } {
      lappend heads $top
    } else {
      lappend heads {*}$result
    }
  }
  return $heads
}

# Returns {1} when everything below net is exclusive, else the list of
# exclusive heads below it (each a net)
proc gate_exclusive_walk {net gate_pins} {
  set exclusive 1
  set below {}
  set children {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [dict exists $gate_pins [$iterm getId]] } {
      continue
    }
    if { [string match BUF* [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          set result [gate_exclusive_walk [$output getNet] $gate_pins]
          if { $result eq "all" } {
            lappend children [$output getNet]
          } else {
            set exclusive 0
            lappend below {*}$result
          }
        }
      }
    } else {
      set exclusive 0
    }
  }
  if { $exclusive } {
    return all
  }
  return [concat $below $children]
}
