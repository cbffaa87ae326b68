# Placement picture for run records: cells coloured by top-level unit, pins black
# Run as: ODB_FILE=... IMAGE=....png openroad -no_init -exit flow/common/placement_image.tcl
# Prints the colour of each unit, for the record's legend.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale 10.0
set width [expr {int([ord::dbu_to_microns [$die dx]] * $scale) + 1}]
set height [expr {int([ord::dbu_to_microns [$die dy]] * $scale) + 1}]

# Canvas, white, one byte string per row of RGB pixels
set blank [string repeat "\xff\xff\xff" $width]
for {set row 0} {$row < $height} {incr row} {
  set rows($row) $blank
}

proc paint {x0 y0 x1 y1 colour} {
  global rows width height scale
  set left [expr {max(0, int($x0 * $scale))}]
  set right [expr {min($width - 1, int($x1 * $scale))}]
  set span [string repeat $colour [expr {$right - $left + 1}]]
  for {set y [expr {max(0, int($y0 * $scale))}]} {$y <= min($height - 1, int($y1 * $scale))} {incr y} {
    set row [expr {$height - 1 - $y}]
    set rows($row) [string replace $rows($row) [expr {3 * $left}] [expr {3 * $right + 2}] $span]
  }
}

# Unit colours
set palette {
  {230 25 75} {60 180 75} {255 225 25} {0 130 200} {245 130 48} {145 30 180}
  {70 240 240} {240 50 230} {210 245 60} {250 190 212} {0 128 128} {170 110 40}
  {128 0 0} {128 128 0} {0 0 128} {128 128 128}
}
proc unit_of {inst} {
  if { [string match *TAPCELL* [[$inst getMaster] getName]] } {
    return "(taps)"
  }
  set name [$inst getName]
  return [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top level)"}]
}
set units {}
foreach inst [$block getInsts] {
  dict set units [unit_of $inst] 1
}
set colours {}
foreach unit [lsort [dict keys $units]] {
  dict set colours $unit [binary format c3 [lindex $palette [expr {[dict size $colours] % [llength $palette]}]]]
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  paint [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [expr {[ord::dbu_to_microns [$box xMax]] - 0.05}] [expr {[ord::dbu_to_microns [$box yMax]] - 0.05}] \
    [dict get $colours [unit_of $inst]]
}

# Signal pins
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      paint [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] "\x00\x00\x00"
    }
  }
}

# PNG file
proc chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw ""
for {set row 0} {$row < $height} {incr row} {
  append raw "\x00" $rows($row)
}
set file [open $::env(IMAGE) wb]
puts -nonewline $file "\x89PNG\r\n\x1a\n"
puts -nonewline $file [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $file [chunk IDAT [zlib compress $raw]]
puts -nonewline $file [chunk IEND ""]
close $file

dict for {unit colour} $colours {
  binary scan $colour cu3 rgb
  puts [format "%-16s #%02x%02x%02x" $unit {*}$rgb]
}
