# SLVT share and utilization of a level's final database
# Run as: ODB_FILE=<final .odb> openroad -no_init -exit scripts/vt_utilization.tcl
set root [file normalize [file join [file dirname [info script]] ..]]

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Database
if { ![info exists ::env(ODB_FILE)] || $::env(ODB_FILE) eq "" } {
  stop "set ODB_FILE to the level's final database"
}
if { ![file isfile $::env(ODB_FILE)] } {
  stop "no database at $::env(ODB_FILE)"
}
if { [catch { read_db $::env(ODB_FILE) } error] } {
  stop "cannot read $::env(ODB_FILE): $error"
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  stop "$::env(ODB_FILE) holds no block"
}
set design [$block getName]
if { $design ni {carrier snowbell} } {
  stop "no targets for a design named $design"
}
puts "$design from $::env(ODB_FILE)"

# Counted cells
# Every standard cell counts, ties included. Fill and decap (both CORE SPACER
# in the kit), well taps, end caps and macros or partitions do not.
proc counted {master} {
  if { [$master isBlock] } {
    return 0
  }
  set type [$master getType]
  return [expr {$type ne "CORE_SPACER" && $type ne "CORE_WELLTAP" && ![string match *ENDCAP* $type]}]
}

# Threshold voltage mix
set flavours {R 0 L 0 SL 0 SRAM 0 other 0}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![counted $master] } {
    continue
  }
  incr cells
  if { [regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavour] } {
    dict incr flavours $flavour
  } else {
    dict incr flavours other
  }
}
if { $cells == 0 } {
  stop "no standard cells in $design"
}
puts "standard cells counted: $cells (fill, decap, taps, end caps and blocks left out)"
foreach {flavour count} $flavours {
  puts [format "  %-6s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
set slvt_share [expr {100.0 * [dict get $flavours SL] / $cells}]
set slvt_limit 28.0

# Utilization of a partition
# Standard cells, taps and any macros over the core area.
if { $design eq "carrier" } {
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "CORE_SPACER" } {
      continue
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $used / $core_area}]
  puts [format "utilization %.1f%%: %.1f um2 of cells and taps in a %.1f um2 core (starting target 58%%)" \
    $utilization $used $core_area]
}

# Utilization of the top region
# The region spans the outline's top region width over the partition height.
# A top cell or SRAM counts when its centre lies in the region, as in the
# floorplan check. Taps count, fill and decap do not.
if { $design eq "snowbell" } {
  set outline {}
  set stream [open $root/flow/outline.mk]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\s*(\w+)\s*=\s*([-0-9.]+)\s*$} $line -> name value] } {
      dict set outline $name $value
    }
  }
  close $stream
  foreach name {OUTLINE_DIE_WIDTH OUTLINE_DIE_HEIGHT OUTLINE_TOP_REGION_X OUTLINE_TOP_REGION OUTLINE_CARRIER_Y CARRIER_HEIGHT} {
    if { ![dict exists $outline $name] } {
      stop "flow/outline.mk gives no $name"
    }
  }

  # A database built from an older outline would be measured against the
  # wrong region.
  set die [$block getDieArea]
  if { abs([microns [$die dx]] - [dict get $outline OUTLINE_DIE_WIDTH]) > 0.01
    || abs([microns [$die dy]] - [dict get $outline OUTLINE_DIE_HEIGHT]) > 0.01 } {
    stop [format "die is %.3f x %.3f um, flow/outline.mk gives %s x %s" [microns [$die dx]] [microns [$die dy]] \
      [dict get $outline OUTLINE_DIE_WIDTH] [dict get $outline OUTLINE_DIE_HEIGHT]]
  }

  set x_low [dict get $outline OUTLINE_TOP_REGION_X]
  set x_high [expr {$x_low + [dict get $outline OUTLINE_TOP_REGION]}]
  set y_low [dict get $outline OUTLINE_CARRIER_Y]
  set y_high [expr {$y_low + [dict get $outline CARRIER_HEIGHT]}]
  set region_area [expr {($x_high - $x_low) * ($y_high - $y_low)}]

  set cell_area 0.0
  set sram_area 0.0
  set srams 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getName] eq "carrier" || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if { $x <= $x_low || $x >= $x_high || $y <= $y_low || $y >= $y_high } {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if { [$master isBlock] } {
      set sram_area [expr {$sram_area + $area}]
      incr srams
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $sram_area) / $region_area}]
  puts [format "top region %.3f to %.3f by %.3f to %.3f um, %.1f um2" $x_low $x_high $y_low $y_high $region_area]
  puts [format "  top cells and taps %.1f um2, %d SRAMs %.1f um2" $cell_area $srams $sram_area]
  puts [format "top region utilization %.1f%% (starting target 52%%)" $utilization]
}

# Verdict
puts [format "SLVT share %.1f%% of %d cells (limit %.0f%%)" $slvt_share $cells $slvt_limit]
if { $slvt_share > $slvt_limit } {
  stop [format "SLVT share %.1f%% is over the specification's %.0f%%" $slvt_share $slvt_limit]
}
puts "vt_utilization of $design: passed"
