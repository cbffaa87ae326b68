# Top-level part of the floorplan check, sourced by check_floorplan.tcl
set strip [dict get $settings OUTLINE_STRIP]
set channel_limit [dict get $settings OUTLINE_CHANNEL]
set column [dict get $settings OUTLINE_EAST_COLUMN]
set region_x [dict get $settings OUTLINE_TOP_REGION_X]
set region_width [dict get $settings OUTLINE_TOP_REGION]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set band_top [expr {$die_height - $strip}]

# Shape of the die
if { abs($die_width / $die_height - 6.0) > 0.01 } {
  fail [format "die is %.3f x %.3f um, not 6:1" $die_width $die_height]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  set names [lsort -dictionary [lmap inst $found {$inst getName}]]
  return [lmap name $names {[ord::get_db_block] findInst $name}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Partitions
# West to east: carrier 0 and 1 in R0, carrier 2 and 3 mirrored, each at its
# outline origin within the snap to pin tracks, the full height between the
# strips.
set partitions [instances_of carrier]
set partition_boxes {}
if { [llength $partitions] != 4 } {
  fail "[llength $partitions] carrier partitions, not 4"
} else {
  foreach inst $partitions origin {CARRIER0 CARRIER1 CARRIER2 CARRIER3} orient {R0 R0 MY MY} {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend partition_boxes [list $x0 $y0 $x1 $y1]
    if { [$inst getOrient] ne $orient } {
      fail "[$inst getName] is [$inst getOrient], not $orient"
    }
    if { abs($x0 - [dict get $settings OUTLINE_${origin}_X]) > 0.1 } {
      fail [format "%s is at x = %.3f, the outline gives %s" [$inst getName] $x0 [dict get $settings OUTLINE_${origin}_X]]
    }
    if { abs($y0 - $strip) > 0.05 || abs($y1 - $band_top) > 0.05 } {
      fail [format "%s spans y = %.3f to %.3f, not the band between the strips" [$inst getName] $y0 $y1]
    }
    if { ![$inst isFixed] } {
      fail "[$inst getName] is not fixed"
    }
  }
  lassign $partition_boxes c0 c1 c2 c3

  # Channels, top region and east column
  foreach {west east} [list $c0 $c1 $c2 $c3] {
    set gap [expr {[lindex $east 0] - [lindex $west 2]}]
    if { $gap <= 0 || $gap > $channel_limit + 0.05 } {
      fail [format "partition channel of %.3f um, limit %.1f um" $gap $channel_limit]
    }
  }
  if { abs([lindex $c1 2] - $region_x) > 0.1 || abs([lindex $c2 0] - ($region_x + $region_width)) > 0.1 } {
    fail [format "top region runs from %.3f to %.3f, the outline gives %.3f wide from %.3f" \
      [lindex $c1 2] [lindex $c2 0] $region_width $region_x]
  }
  set east_gap [expr {$die_width - [lindex $c3 2]}]
  if { abs($east_gap - $column) > 0.1 } {
    fail [format "east column is %.3f um, not %.1f um" $east_gap $column]
  }
  puts [format "partitions: channels %.3f and %.3f um, top region %.3f um, east column %.3f um" \
    [expr {[lindex $c1 0] - [lindex $c0 2]}] [expr {[lindex $c3 0] - [lindex $c2 2]}] \
    [expr {[lindex $c2 0] - [lindex $c1 2]}] $east_gap]
}

# Strips of top rows
# Rows must cover both strips along the whole die, from the core edge to the
# partitions.
set core_low [microns [$core yMin]]
set core_high [microns [$core yMax]]
foreach {name low high} [list south $core_low $strip north $band_top $core_high] {
  set covered 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [microns [$box yMin]] >= $low - 0.001 && [microns [$box yMax]] <= $high + 0.001 } {
      set covered [expr {$covered + [microns [$box dx]] * [microns [$box dy]]}]
    }
  }
  set share [expr {$covered / ($die_width * ($high - $low))}]
  if { $share < 0.95 } {
    fail [format "%s strip has rows over %.0f%% of its area" $name [expr {100 * $share}]]
  }
}

# SRAM row
# Only R0 and MY keep the M4 pins usable. Every macro hangs from the north
# strip inside the top region, its top edge within a row of the strip, since
# its bottom edge must sit in an MX row. Each facing pair shares one pin
# channel.
set macros [concat [instances_of fakeram_256x64] [instances_of fakeregfile_128x64]]
if { [llength $macros] != 12 } {
  fail "[llength $macros] SRAM macros, not 12"
}
set row {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  if { [$inst getOrient] ni {R0 MY} } {
    fail "[$inst getName] is [$inst getOrient], only R0 and MY keep its pins usable"
  }
  if { $x0 < $region_x - 0.001 || $x1 > $region_x + $region_width + 0.001 } {
    fail "[$inst getName] lies outside the top region"
  }
  if { $band_top - $y1 < -0.001 || $band_top - $y1 > 0.27 } {
    fail [format "%s top edge at %.3f, not within a row under the north strip at %.3f" [$inst getName] $y1 $band_top]
  }
  lappend row [list $x0 $x1 [$inst getOrient] [$inst getName]]
}
set row [lsort -real -index 0 $row]
set channels {}
for {set i 0} {$i + 1 < [llength $row]} {incr i} {
  lassign [lindex $row $i] west_x0 west_x1 west_orient west_name
  lassign [lindex $row [expr {$i + 1}]] east_x0 east_x1 east_orient east_name
  set gap [expr {$east_x0 - $west_x1}]
  if { $gap < -0.001 } {
    fail "$west_name overlaps $east_name"
  } elseif { $west_orient eq "MY" && $east_orient eq "R0" } {
    lappend channels $gap
    if { $gap < 6.0 || $gap > 9.0 } {
      fail [format "pin channel between %s and %s is %.3f um, not about 7.5" $west_name $east_name $gap]
    }
  } elseif { $gap > 0.06 } {
    fail [format "%s and %s stand %.3f um apart back to back" $west_name $east_name $gap]
  }
}
if { [llength $channels] != 6 } {
  fail "[llength $channels] shared pin channels in the SRAM row, not 6"
}
puts "SRAM row: [llength $macros] macros, pin channels [join [lmap gap $channels {format %.3f $gap}] {, }] um"

# Top region utilization
# Macros and cells inside the region count against its area.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq "carrier" || ![$inst isPlaced] } {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  set centre [expr {($x0 + $x1) / 2.0}]
  if { $centre > $region_x && $centre < $region_x + $region_width && $y0 >= $strip - 0.001 && $y1 <= $band_top + 0.001 } {
    set used [expr {$used + ($x1 - $x0) * ($y1 - $y0)}]
  }
}
set region_use [expr {$used / ($region_width * ($band_top - $strip))}]
puts [format "top region utilization %.3f" $region_use]
lassign $region_range lowest highest
if { $region_use < $lowest || $region_use > $highest } {
  fail [format "top region utilization %.3f outside %.2f to %.2f" $region_use $lowest $highest]
}

# Ports under their partition
# A south port that reaches a partition pin sits within that partition's
# span, and the APB pins sit in the east column.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$net getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0 } {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set name [$bterm getName]
  if { [string match {[ics][nec]*} $name] && [microns [$box yMin]] <= 0.001 } {
    set index [regexp -inline {\d+} $name]
    if { [string match scan* $name] } {
      set index [expr {[regexp -inline {\d+} $name] / 4}]
    }
    if { $index < 4 && [llength $partition_boxes] == 4 } {
      lassign [lindex $partition_boxes $index] x0 y0 x1 y1
      if { $x < $x0 || $x > $x1 } {
        fail [format "%s at x = %.3f is not under carrier %d" $name $x $index]
      }
    }
  }
  if { [string match apb_* $name] && $x < $die_width - $column } {
    fail "$name is outside the east column"
  }
}
