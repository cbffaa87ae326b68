# Holds a placed level and its flow settings to the floorplan and scan targets
# Run as: ODB_FILE=<placed .odb> openroad -no_init -exit scripts/check_floorplan.tcl
set root [file normalize [file join [file dirname [info script]] ..]]
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set design [$block getName]
set tech [[ord::get_db] getTech]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Make settings of the level
# Reads plain 'NAME = value' lines and expands $(NAME) from the same files.
proc read_settings {files} {
  set settings {}
  foreach file $files {
    set text [string map [list "\\\n" " "] [read [open $file]]]
    foreach line [split $text "\n"] {
      if { [regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
        while { [regexp {\$\((\w+)\)} $value -> inner] && [dict exists $settings $inner] } {
          set value [string map [list "\$($inner)" [dict get $settings $inner]] $value]
        }
        dict set settings $name $value
      }
    }
  }
  return $settings
}

# Targets by level
# Pin rules: the first pattern that matches a port names its edge.
switch $design {
  carrier {
    set settings [read_settings [list $root/flow/outline.mk $root/flow/carrier/config.mk]]
    set width [dict get $settings CARRIER_WIDTH]
    set height [dict get $settings CARRIER_HEIGHT]
    set utilization_range {0.55 0.72}
    set top_layer M6
    set supply_layer M6
    set pin_rules {
      relay_in_* west relay_out_* east line_* east cfg_* east
      in_* south ce_* south seg_* south scan_in* south scan_out* south
      clk_core north div_sync north rst_n north scan_en north test_mode north
    }
    set north_middle 5.0
    set twins {relay_in_ {line_* cfg_*}}
  }
  snowbell {
    set settings [read_settings [list $root/flow/outline.mk $root/flow/snowbell/config.mk]]
    set width [dict get $settings OUTLINE_DIE_WIDTH]
    set height [dict get $settings OUTLINE_DIE_HEIGHT]
    set utilization_range {0.0 1.0}
    set region_range {0.42 0.62}
    set top_layer M7
    set supply_layer M9
    set pin_rules {
      in* south ce* south seg* south scan_in* south scan_out* south
      eg_* north clk_core north div_sync north rst_n north scan_en north test_mode north
      pclk east presetn east apb_* east
    }
    set north_middle 45.0
    set twins {{} {}}
    set level_checks $root/scripts/check_floorplan_top.tcl
  }
  default {
    puts "FAIL: no floorplan targets for $design"
    exit 1
  }
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
if { abs([microns [$die dx]] - $width) > 0.001 || abs([microns [$die dy]] - $height) > 0.001 } {
  fail "die is [microns [$die dx]] x [microns [$die dy]] um, the outline gives $width x $height"
}

# Utilization and keep-outs
# No cell centre may lie outside the core, so the margins stay free for the
# pins. Centres, because global placement leaves cells unlegalized.
set cell_area 0
set outside 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if { ![$inst isPlaced] } {
    incr unplaced
  } else {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if { $x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax] } {
      incr outside
    }
  }
}
set utilization [expr {$cell_area / ([microns [$core dx]] * [microns [$core dy]])}]
puts [format "utilization %.3f of a %.3f x %.3f um core" $utilization [microns [$core dx]] [microns [$core dy]]]
lassign $utilization_range lowest highest
if { $utilization < $lowest || $utilization > $highest } {
  fail [format "utilization %.3f outside %.2f to %.2f" $utilization $lowest $highest]
}
if { $unplaced } {
  fail "$unplaced cells are not placed"
}
if { $outside } {
  fail "$outside cell centres lie outside the core"
}

# Routing layers
set highest_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
if { [dict get $settings MAX_ROUTING_LAYER] ne $top_layer } {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not $top_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [$box getTechLayer]
      if { [$layer getRoutingLevel] > $supply_level } {
        fail "[$net getName] has grid shapes on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] \
        && [[$decoder getLayer] getRoutingLevel] > $highest_level } {
        fail "[$net getName] is routed on [[$decoder getLayer] getName]"
        break
      }
    }
  }
}

# Supply pins
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set pins 0
  if { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          incr pins
          if { [[$box getTechLayer] getName] ne $supply_layer } {
            fail "$supply has a pin on [[$box getTechLayer] getName]"
          }
        }
      }
    }
  }
  if { $pins == 0 } {
    fail "$supply has no pin on $supply_layer"
  }
}

# Supply connections
set unsupplied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne [$mterm getSigType] } {
      incr unsupplied
      if { $unsupplied <= 5 } {
        fail "[$inst getName]/[$mterm getName] is not on a [$mterm getSigType] net"
      }
    }
  }
}
if { $unsupplied > 5 } {
  fail "$unsupplied supply pins in all are not on a supply net"
}

# Macros
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isPlaced] } {
    fail "macro $name is not placed"
    continue
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    fail "macro $name lies outside the die"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    fail "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $macros {
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macro $name overlaps $other"
    }
  }
  lappend macros $name $box
}

# Signal pins
set die_middle [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2.0}]
set heights {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set edge ""
  foreach {pattern side} $pin_rules {
    if { [string match $pattern $name] } {
      set edge $side
      break
    }
  }
  if { $edge eq "" } {
    fail "$name has no pin rule"
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE" } {
    fail "$name is not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if { [$layer getRoutingLevel] > $highest_level } {
    fail "$name is on [$layer getName], above $top_layer"
  }
  set found ""
  if { [$box xMin] <= [$die xMin] } {
    set found west
  } elseif { [$box xMax] >= [$die xMax] } {
    set found east
  } elseif { [$box yMin] <= [$die yMin] } {
    set found south
  } elseif { [$box yMax] >= [$die yMax] } {
    set found north
  }
  if { $found ne $edge } {
    fail "$name is on the [expr {$found eq "" ? "inside" : $found}] edge, not $edge"
  }
  set centre_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if { $edge eq "north" && abs($centre_x - $die_middle) > $north_middle } {
    fail "$name is [format %.2f [expr {$centre_x - $die_middle}]] um from the middle of the north edge"
  }
  dict set heights $name [list [expr {([$box yMin] + [$box yMax]) / 2}] [$layer getName]]
}

# Twins across a channel
# A west-edge pin named with the twin prefix sits at the height and on the
# layer of the east-edge pin it faces.
lassign $twins prefix patterns
foreach pattern $patterns {
  foreach name [dict keys $heights $pattern] {
    if { ![dict exists $heights $prefix$name] } {
      fail "$name has no $prefix$name twin"
    } elseif { [dict get $heights $name] ne [dict get $heights $prefix$name] } {
      fail "$prefix$name at [dict get $heights $prefix$name] does not face $name at [dict get $heights $name]"
    }
  }
}

# Scan-ready flops
# Every flop is an SDFH whose SE reaches scan_en through buffers only, except
# the listed flops, each pattern of which must match at least one flop.
set plain_patterns [dict get $settings SCAN_EXCLUDE]
set used {}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master] } {
    continue
  }
  set name [$inst getName]
  set listed ""
  foreach pattern $plain_patterns {
    if { [string match $pattern $name] } {
      set listed $pattern
      break
    }
  }
  if { [string match SDFH* $master] } {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    for {set depth 0} {$depth < 32 && $net != "NULL" && [llength [$net getBTerms]] == 0} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
        set net "NULL"
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if { $net == "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en" } {
      fail "$name SE does not reach scan_en through buffers"
    }
    if { [[$inst findITerm SI] getNet] == "NULL" } {
      fail "$name SI is not connected"
    }
  } elseif { $listed ne "" } {
    incr plain_flops
    dict set used $listed 1
  } else {
    fail "$name ($master) is neither a scan flop nor listed as plain"
  }
}
foreach pattern $plain_patterns {
  if { ![dict exists $used $pattern] } {
    fail "plain-flop pattern $pattern matches no flop"
  }
}
puts "flops: $scan_flops scan, $plain_flops plain"

if { [info exists level_checks] } {
  source $level_checks
}

if { $failures } {
  puts "floorplan check of $design: $failures failures"
  exit 1
}
puts "floorplan check of $design: passed"
