# Outline dump of a top database for the layout picture: one line per object,
# kind and box in um
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

proc box_line {kind box} {
  return [format "%s %.3f %.3f %.3f %.3f" $kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

puts $out [box_line die [$block getDieArea]]
foreach blockage [$block getBlockages] {
  puts $out [box_line blockage [$blockage getBBox]]
}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set master [$inst getMaster]
  if { [$master getName] eq "carrier" } {
    set kind partition
  } elseif { [$master isBlock] } {
    set kind sram
  } elseif { [$inst getPlacementStatus] eq "FIRM" || [string match TAPCELL* [$master getName]] || [$master isFiller] } {
    # Taps and, on a routed database, fillers are left out
    continue
  } else {
    set kind cell
  }
  puts $out [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    puts $out [box_line pin [$bpin getBBox]]
  }
}
close $out
