# Top pins, fixed once the grid exists
# ORFS sources this hook inside a procedure, so what the procedures below
# share is declared global first.
global straps used_tracks m5_pitch m5_offset
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set m4_pitch 0.048
set m4_offset 0.012
set m5_pitch 0.048
set m5_offset 0.012

# Supply pins
# The block's supply pins are its M9 straps. pdngen also puts the rails and
# straps that meet the west and east die edges into the pin, so the pin is
# made again from its M9 shapes alone.
foreach supply {VDD VSS} {
  foreach bterm [[$block findNet $supply] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] eq "M9" } {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $kept {
        odb::dbBox_create $bpin {*}$shape
      }
      $bpin setPlacementStatus FIRM
    }
  }
}

# Free M5 tracks
# M5 carries straps of the grid up to the die edge, so pins on the north and
# south edges take only the tracks that keep 0.1 um clear of every strap.
set straps {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M5" } {
        lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
      }
    }
  }
}
proc free_track {x} {
  global straps
  foreach strap $straps {
    if { $x > [lindex $strap 0] - 0.1 && $x < [lindex $strap 1] + 0.1 } {
      return 0
    }
  }
  return 1
}

# Nearest free and unused M5 track to x, searching outward
set used_tracks [dict create]
proc take_track {x edge} {
  global m5_pitch m5_offset used_tracks
  set track [expr {round(($x - $m5_offset) / $m5_pitch)}]
  for {set step 0} {$step < 2000} {incr step} {
    set candidate [expr {$track + ($step % 2 ? -1 : 1) * (($step + 1) / 2)}]
    set x [expr {$m5_offset + $candidate * $m5_pitch}]
    if { ![dict exists $used_tracks $edge,$candidate] && [free_track $x] } {
      dict set used_tracks $edge,$candidate 1
      return $x
    }
  }
  utl::error FLW 930 "pins: no free M5 track near $x on the $edge edge"
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Partition pin that a port's net reaches, or nothing
proc partition_pin {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if { $net eq "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "carrier" } {
      return $iterm
    }
  }
  return ""
}

# South edge
# Every ingress, CE, segment and scan port sits straight under the partition
# pin it connects to, so its wire is one short M5 drop across the strip. The
# top's own scan ports go under the middle of the top region.
set south [port_names {in* ce* seg* scan_in* scan_out*}]
set loose {}
foreach name $south {
  set iterm [partition_pin $name]
  if { $iterm eq "" } {
    lappend loose $name
    continue
  }
  set box [$iterm getBBox]
  set x [take_track [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] south]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.24}
}
set middle [expr {$::env(OUTLINE_TOP_REGION_X) + $::env(OUTLINE_TOP_REGION) / 2.0}]
set x [expr {$middle - [llength $loose] * 0.48 / 2.0}]
foreach name $loose {
  place_pin -pin_name $name -layer M5 -location [list [take_track $x south] 0] -pin_size {0.024 0.24}
  set x [expr {$x + 0.48}]
}

# North edge
# Clock, reset, phase and test pins sit in the middle of the top region, with
# clk_core in the centre, and the egress bus spreads to both sides of them.
set x [expr {$middle - 2 * 0.96}]
foreach name {rst_n div_sync clk_core scan_en test_mode} {
  place_pin -pin_name $name -layer M5 -location [list [take_track $x north] $die_height] -pin_size {0.024 0.24}
  set x [expr {$x + 0.96}]
}
set egress [port_names {eg_*}]
set spacing 0.336
set half [expr {[llength $egress] / 2}]
set west_x [expr {$middle - 4.0}]
set east_x [expr {$middle + 4.0}]
foreach name $egress index [lsearch -all $egress *] {
  if { $index < $half } {
    set x [expr {$west_x - ($half - $index) * $spacing}]
  } else {
    set x [expr {$east_x + ($index - $half) * $spacing}]
  }
  place_pin -pin_name $name -layer M5 -location [list [take_track $x north] $die_height] -pin_size {0.024 0.24}
}

# East edge
# The APB pins stand in the east column, centred on the edge, on M4, which
# carries no strap.
set apb [port_names {pclk presetn apb_*}]
set apb_pitch [expr {8 * $m4_pitch}]
set first [expr {round(($die_height / 2.0 + [llength $apb] * $apb_pitch / 2.0 - $m4_offset) / $m4_pitch)}]
foreach name $apb index [lsearch -all $apb *] {
  set y [expr {$m4_offset + $first * $m4_pitch - $index * $apb_pitch}]
  place_pin -pin_name $name -layer M4 -location [list $die_width $y] -pin_size {0.24 0.024}
}

utl::info FLW 931 "pins: [llength $south] south, [expr {5 + [llength $egress]}] north, [llength $apb] east"
