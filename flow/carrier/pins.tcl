# Carrier pins on the east, west and north edges, fixed once the grid exists
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set m4_pitch 0.048
set m4_offset 0.012
set m5_pitch 0.048
set m5_offset 0.012

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Line and configuration buses
# Every bit of cfg_* and line_* has a slot on the east edge, and its
# relay_in_* twin sits at exactly that height on the west edge, so the top's
# wires across a channel are straight. relay_out_* sits two M4 tracks above
# the slot, so each relay register lies on a straight west to east run.
set slots [concat [port_names {cfg_*}] [port_names {line_*}]]
set span [expr {$core_top - $core_bottom - 2.0}]
set slot_tracks [expr {int($span / $m4_pitch / [llength $slots])}]
if { $slot_tracks < 4 } {
  utl::error FLW 911 "pins: [llength $slots] slots do not fit on the east edge"
}
set slot_pitch [expr {$slot_tracks * $m4_pitch}]
set first_track [expr {int(ceil(($core_top - 1.0 - $m4_offset) / $m4_pitch)) - $slot_tracks}]
set index 0
foreach name $slots {
  set y [expr {$m4_offset + ($first_track - $index * $slot_tracks) * $m4_pitch}]
  place_pin -pin_name $name -layer M4 -location [list $die_right $y] -pin_size {0.24 0.024}
  place_pin -pin_name relay_in_$name -layer M4 -location [list 0 $y] -pin_size {0.24 0.024}
  place_pin -pin_name relay_out_$name -layer M4 \
    -location [list $die_right [expr {$y + 2 * $m4_pitch}]] -pin_size {0.24 0.024}
  incr index
}
utl::info FLW 912 "pins: [llength $slots] east-west slots every $slot_pitch um"

# Clock, reset and test pins at the middle of the north edge
# M5 carries the grid's straps, so each pin takes the free M5 track nearest
# its target, with 0.96 um between targets and clk_core in the middle.
set straps {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M5" } {
        lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
      }
    }
  }
}
set middle [expr {$die_right / 2.0}]
set offset -2
foreach name {rst_n div_sync clk_core scan_en test_mode} {
  set track [expr {round(($middle + $offset * 0.96 - $m5_offset) / $m5_pitch)}]
  for {set step 0} {$step < 40} {incr step} {
    set x [expr {$m5_offset + ($track + ($step % 2 ? -1 : 1) * (($step + 1) / 2)) * $m5_pitch}]
    set free 1
    foreach strap $straps {
      if { $x > [lindex $strap 0] - 0.1 && $x < [lindex $strap 1] + 0.1 } {
        set free 0
      }
    }
    if { $free } {
      break
    }
  }
  place_pin -pin_name $name -layer M5 -location [list $x $die_top] -pin_size {0.024 0.24}
  incr offset
}
