# Abstract LEF of the routed top for the chip
# write_abstract_lef blocks every layer up to M9 over the whole die and gives
# the supplies as M9 pins only. M8 and M9 carry nothing but the supply mesh,
# so here their blockage is dropped and both layers' straps become VDD and
# VSS pin shapes, which the chip's grid lands on.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set mesh_layers {M8 M9}

proc fail {message} {
  puts "FAIL: abstract: $message"
  exit 1
}

# Signal pins stay below the mesh
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] in $mesh_layers } {
        fail "signal pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Mesh straps by supply
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    fail "no $net_name net"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { $layer ni $mesh_layers } {
        continue
      }
      dict lappend straps $net_name $layer [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  foreach layer $mesh_layers {
    set count 0
    foreach {strap_layer rect} [dict get $straps $net_name] {
      if { $strap_layer eq $layer } {
        incr count
      }
    }
    if { $count == 0 } {
      fail "$net_name has no strap on $layer"
    }
    puts "abstract: $net_name has $count straps on $layer"
  }
}

proc port_lines {net_name} {
  global straps mesh_layers
  set lines {}
  foreach layer $mesh_layers {
    lappend lines "      LAYER $layer ;"
    foreach {strap_layer rect} [dict get $straps $net_name] {
      if { $strap_layer eq $layer } {
        lappend lines "        RECT  [join $rect { }] ;"
      }
    }
  }
  return $lines
}

# Special wires of other nets on the mesh layers would need an obstruction
# there. Signal routing stops at M7 (MAX_ROUTING_LAYER).
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] in $mesh_layers } {
        fail "net [$net getName] has a shape on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Stock abstract
set stock_file $::env(LEF_FILE).stock
write_abstract_lef -bloat_occupied_layers $stock_file
set channel [open $stock_file]
set stock [split [read $channel] "\n"]
close $channel
file delete $stock_file

# Rewrite
# In the supply pins the stock M9 port is replaced by the straps of both
# layers; in OBS the mesh layers are left out.
set lines {}
set pin ""
set section ""
set skip_layer 0
foreach line $stock {
  if { [regexp {^  PIN (\S+)$} $line -> pin] } {
    set section pin
  } elseif { [regexp {^  END (\S+)$} $line -> name] && $name eq $pin } {
    set section ""
  } elseif { [regexp {^  OBS$} $line] } {
    set section obs
  } elseif { $section eq "obs" && [regexp {^  END$} $line] } {
    set section ""
  }

  if { $section eq "pin" && $pin in {VDD VSS} } {
    if { [regexp {^    PORT$} $line] } {
      lappend lines $line {*}[port_lines $pin]
      set skip_layer 1
      continue
    }
    if { [regexp {^    END$} $line] } {
      set skip_layer 0
    }
    if { $skip_layer } {
      continue
    }
  }
  if { $section eq "obs" } {
    if { [regexp {^    LAYER (\S+) ;$} $line -> layer] } {
      set skip_layer [expr {$layer in $mesh_layers}]
    }
    if { $skip_layer } {
      continue
    }
  }
  lappend lines $line
}
if { [llength [lsearch -all -regexp $lines {^  OBS$}]] != 1 } {
  fail "the stock abstract has no OBS section"
}
foreach net_name {VDD VSS} {
  if { [lsearch -exact $lines "  PIN $net_name"] < 0 } {
    fail "the stock abstract has no $net_name pin"
  }
}

set channel [open $::env(LEF_FILE) w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "abstract: wrote $::env(LEF_FILE)"
