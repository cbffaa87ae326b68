# Scan chains stitched by placed location
source [file join [file dirname [info script]] scan_common.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock roots
# Both levels name their roots alike inside u_clocks. With test_mode high the
# divider ICGs pass clk_core, so each root is one shift clock tree.
set root_domains {
  u_clocks/u_gate_d2/u_icg d2
  u_clocks/u_gate_d4/u_icg d4
  u_clocks/u_core_root core
  clk_core core
  pclk pclk
}

# Root of every scan flop
# The trace walks back from CLK through clock_gate ICGs (GCLK to CLK) and any
# buffers that repair may have put in, and remembers the root of each net.
set net_roots {}
set roots {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set visited {}
  set root ""
  while { $root eq "" } {
    if { $net == "NULL" } {
      utl::error FLW 950 "scan stitch: [$inst getName] has an open clock pin on its way to a root"
    }
    set net_name [$net getName]
    if { [dict exists $net_roots $net_name] } {
      set root [dict get $net_roots $net_name]
      break
    }
    lappend visited $net_name
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      set root [[lindex $ports 0] getName]
      if { ![dict exists $root_domains $root] } {
        utl::error FLW 951 "scan stitch: [$inst getName] is clocked from port $root, which is not a clock root"
      }
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      utl::error FLW 952 "scan stitch: clock net $net_name of [$inst getName] has no driver"
    }
    set driver_name [$driver getName]
    set driver_master [[$driver getMaster] getName]
    if { [dict exists $root_domains $driver_name] } {
      set root $driver_name
    } elseif { [string match ICG* $driver_master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB)} $driver_master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      utl::error FLW 953 "scan stitch: clock of [$inst getName] reaches $driver_name ($driver_master), not a clock root"
    }
  }
  foreach net_name $visited {
    dict set net_roots $net_name $root
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend roots $root [list $x $y $inst]
}

# Chains per root
# Every root gets a chain and each spare chain goes to the root with the
# longest chains at that moment. A chain never changes root, so it needs no
# lockup latch, and a level with more roots than chains is stopped here.
set bits $::env(SCAN_CHAIN_BITS)
if { [dict size $roots] > [llength $bits] } {
  utl::error FLW 954 "scan stitch: [dict size $roots] clock roots ([dict keys $roots]) for [llength $bits] chains, so a chain would change root"
}
set shares {}
dict for {root points} $roots {
  dict set shares $root 1
}
for {set spare [expr {[llength $bits] - [dict size $roots]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  dict for {root share} $shares {
    set length [expr {double([llength [dict get $roots $root]]) / $share}]
    if { $length > $longest_length } {
      set longest $root
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# Strips of a root
# A root with several chains is cut into strips of equal flop count by x.
set groups {}
dict for {root share} $shares {
  set points [lsort -integer -index 0 [dict get $roots $root]]
  set count [llength $points]
  for {set part 0} {$part < $share} {incr part} {
    set first [expr {$part * $count / $share}]
    set last [expr {($part + 1) * $count / $share - 1}]
    set strip [lrange $points $first $last]
    set total 0
    foreach point $strip {
      incr total [lindex $point 0]
    }
    lappend groups [list [expr {$total / [llength $strip]}] $root $strip]
  }
}

# Ports of each chain
# Strips and scan_in pins are paired from west to east.
proc scan_pin_centre { port } {
  set box [$port getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A port buffer named name, placed at the port's pin inside the core
proc scan_port_buffer { block master name port } {
  set buffer [odb::dbInst_create $block $master $name]
  lassign [scan_pin_centre $port] pin_x pin_y
  set core [$block getCoreArea]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set pins {}
foreach bit $bits {
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 955 "scan stitch: no scan_in\[$bit\] or scan_out\[$bit\] port"
  }
  lappend pins [list {*}[scan_pin_centre $scan_in] $bit]
}
set pins [lsort -integer -index 0 $pins]
set groups [lsort -integer -index 0 $groups]

# Serpentine over bands of rows
# The band height balances the x run of each band against the y steps inside
# it for evenly spread flops, which gives a few rows per band.
proc scan_serpentine { points upward eastward } {
  if { [llength $points] == 0 } {
    return {}
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set bottom [lindex $ys 0]
  set height [expr {[lindex $ys end] - $bottom}]
  set bands 1
  if { $width > 0 && $height > 0 } {
    set band_height [expr {sqrt(3.0 * $width * $height / [llength $points])}]
    set bands [expr {max(1, int(round($height / $band_height)))}]
  }
  set members {}
  foreach point $points {
    set band 0
    if { $bands > 1 } {
      set band [expr {min($bands - 1, ([lindex $point 1] - $bottom) * $bands / $height)}]
    }
    if { !$upward } {
      set band [expr {$bands - 1 - $band}]
    }
    dict lappend members $band $point
  }
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    if { ![dict exists $members $band] } {
      continue
    }
    set run [lsort -integer -index 0 [dict get $members $band]]
    if { !$eastward } {
      set run [lreverse $run]
    }
    lappend order {*}$run
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc scan_distance { from to } {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc scan_wire { points } {
  set wire 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    incr wire [scan_distance $from $to]
  }
  return $wire
}

set first_stages [scan_first_stages $block]

# Order of each chain
# The chain climbs one half of its strip and comes back down the other, so
# both of its ends lie on the pin side. Of the eight ways to do that (which
# half first, and the starting end of each), the one with the least wire wins.
set chains {}
foreach group $groups pin $pins {
  lassign $group - root strip
  lassign $pin pin_x pin_y bit
  set end_pin [scan_pin_centre [$block findBTerm "scan_out\[$bit\]"]]
  set ys [lsort -integer [lmap point $strip {lindex $point 1}]]
  set upward [expr {$pin_y <= ([lindex $ys 0] + [lindex $ys end]) / 2}]
  set half [expr {[llength $strip] / 2}]
  set halves [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]]

  set order {}
  set order_wire -1
  foreach first {0 1} {
    foreach first_east {1 0} {
      set climb [scan_serpentine [lindex $halves $first] $upward $first_east]
      foreach second_east {1 0} {
        set candidate [concat $climb [scan_serpentine [lindex $halves [expr {1 - $first}]] [expr {!$upward}] $second_east]]
        set wire [scan_wire [list [list $pin_x $pin_y] {*}$candidate $end_pin]]
        if { $order_wire < 0 || $wire < $order_wire } {
          set order $candidate
          set order_wire $wire
        }
      }
    }
  }

  set order [scan_end_off_first_stage $order $bit $first_stages]
  lappend chains [list $bit $root $order]
}
set chains [lsort -integer -index 0 $chains]

# Stitching
# The SI ties are dropped once nothing reads them. scan_out was tied low in
# the netlist, either directly or through an ORFS port buffer, and that tie
# goes too.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ties {}
set removed 0
set total_wire 0
foreach chain $chains {
  lassign $chain bit root order
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]

  # Chain input, after the ORFS input buffer if there is one. A scan_in
  # that nothing read before the stitch has none (ORFS buffers loaded
  # inputs only), and gets a port buffer of its own here: on top run 19,
  # scan_in[19], which no hold cell took either, drove the first flop's
  # scan input straight, and sign-off's port_buffers item failed.
  set link [$scan_in getNet]
  if { $link == "NULL" } {
    set link [odb::dbNet_create $block "scan_in\[$bit\]"]
    $scan_in connect $link
  }
  set buffered 0
  foreach iterm [$link getITerms] {
    set buffer [$iterm getInst]
    if { [regexp {^(BUF|HB)} [[$buffer getMaster] getName]] } {
      set link [[$buffer findITerm Y] getNet]
      set buffered 1
    } else {
      utl::error FLW 959 "scan stitch: scan_in\[$bit\] already drives [$buffer getName]"
    }
  }
  if { !$buffered } {
    set buffer [scan_port_buffer $block $buffer_master scan_in_buffer_$bit $scan_in]
    [$buffer findITerm A] connect $link
    set link [odb::dbNet_create $block "scan_in_buffered_$bit"]
    [$buffer findITerm Y] connect $link
  }

  foreach point $order {
    set flop [lindex $point 2]
    set si [$flop findITerm SI]
    if { [$si getNet] != "NULL" } {
      lappend ties [$si getNet]
      $si disconnect
    }
    $si connect $link
    set qn [$flop findITerm QN]
    set link [$qn getNet]
    if { $link == "NULL" } {
      set link [odb::dbNet_create $block "[$flop getName]_scan"]
      $qn connect $link
    }
  }
  set wire [scan_wire [list [scan_pin_centre $scan_in] {*}$order [scan_pin_centre $scan_out]]]
  incr total_wire $wire

  # Chain output
  # A scan_out that was tied off directly gets a port buffer in the tie's
  # place, as ORFS gives every other output. That keeps the port load off the
  # last flop's functional net and an assign out of the netlist.
  set out_net [$scan_out getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" } {
    utl::error FLW 960 "scan stitch: scan_out\[$bit\] has no driver"
  }
  set driver_master [[$driver getMaster] getName]
  if { [string match TIE* $driver_master] && [llength [$out_net getITerms]] == 1 } {
    odb::dbInst_destroy $driver
    incr removed
    set buffer [scan_port_buffer $block $buffer_master scan_buffer_$bit $scan_out]
    [$buffer findITerm Y] connect $out_net
  } elseif { [regexp {^(BUF|HB)} $driver_master] } {
    set buffer $driver
  } else {
    utl::error FLW 960 "scan stitch: scan_out\[$bit\] is driven by $driver_master, not a tie of its own or a port buffer"
  }
  set input [$buffer findITerm A]
  set tie_net [$input getNet]
  if { $tie_net != "NULL" } {
    set tie_master ""
    foreach iterm [$tie_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set tie_master [[[$iterm getInst] getMaster] getName]
      }
    }
    if { ![string match TIE* $tie_master] } {
      utl::error FLW 960 "scan stitch: the port buffer of scan_out\[$bit\] is driven by $tie_master, not a tie"
    }
    lappend ties $tie_net
    $input disconnect
  }
  $input connect $link

  set domain [dict get $root_domains $root]
  utl::info FLW 961 [format "scan stitch: chain %d on %s (%s), %d flops, %.1f um of scan wire" \
    $bit $domain $root [llength $order] [expr {double($wire) / $dbu}]]
}
utl::info FLW 962 [format "scan stitch: %.1f um of scan wire added in %d chains" \
  [expr {double($total_wire) / $dbu}] [llength $chains]]

# Unused ties
# A tie net is gone once its only pin is the tie output.
foreach net [lsort -unique $ties] {
  set iterms [$net getITerms]
  if { [llength [$net getBTerms]] > 0 || [llength $iterms] != 1 } {
    continue
  }
  set tie [[lindex $iterms 0] getInst]
  if { ![string match TIE* [[$tie getMaster] getName]] } {
    continue
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
  incr removed
}
utl::info FLW 963 "scan stitch: $removed tie cells removed"

# Supply pins of the new port buffers
global_connect

# Chain file for the shift simulation
scan_write_chains $block [lmap chain $chains {
  lassign $chain bit root order
  list $bit [dict get $root_domains $root] $order
}]
