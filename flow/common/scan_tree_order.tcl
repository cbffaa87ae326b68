# Scan chains re-ordered along the built clock tree
# Stitched by location (scan_stitch.tcl), neighbours in a chain hang on
# different leaf nets of the tree, often under different clock gates. A
# shift link's hold check then gets the clock derates on both branches below
# their common point, and pessimism removal credits only the part above it.
# At the fast corner after the tree of top run 16, 2,766 links between flops
# of one leaf net had a median hold slack of 18.4 ps and 10 below 10 ps;
# 11,116 links across leaf nets had 7.8 ps and 7,103 below 10 ps, and the
# repair put a hold buffer on most of them.
#
# Each chain keeps its flops, its ports and its clock root. Only the order
# changes, in one of two ways (SCAN_ORDER_BY_TREE):
#   depth  the chain walks the tree depth first, so that all flops of a leaf
#          net follow each other, and leaves of one parent net and subtrees
#          of one gate follow each other. At each net the next item is the
#          nearest one from where the chain stands: a flop on the net, or a
#          child subtree by the centre of its flops in this chain.
#   leaf   only the flops of one leaf net stay together; after each leaf net
#          the chain goes on at the nearest flop left (scan_leaf_order).
source [file join [file dirname [info script]] scan_common.tcl]
if { $::env(SCAN_ORDER_BY_TREE) ni {depth leaf} } {
  utl::error FLW 970 "scan order: SCAN_ORDER_BY_TREE is $::env(SCAN_ORDER_BY_TREE), not depth or leaf"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains as the stitch wrote them
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
if { [info exists ::env(SCAN_CHAIN_FILE)] && $::env(SCAN_CHAIN_FILE) ne "" } {
  set chain_file $::env(SCAN_CHAIN_FILE)
}
if { ![file exists $chain_file] } {
  utl::error FLW 980 "scan order: no chain file $chain_file"
}
set chain_bits {}
set chain_domain [dict create]
set chain_flops [dict create]
set stream [open $chain_file r]
while { [gets $stream line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  # Names keep their escapes, so the line is split and not read as a list
  set fields [split $line " "]
  if { [llength $fields] != 3 } {
    utl::error FLW 971 "scan order: unparsed line in $chain_file: $line"
  }
  lassign $fields bit domain name
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 972 "scan order: chain $bit names $name, which is not in the database"
  }
  if { ![dict exists $chain_domain $bit] } {
    lappend chain_bits $bit
    dict set chain_domain $bit $domain
  }
  dict lappend chain_flops $bit $inst
}
close $stream
if { [llength $chain_bits] == 0 } {
  utl::error FLW 971 "scan order: $chain_file lists no chain"
}

proc scan_centre { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Path of clock nets from the root to a flop
# Up through the tree's buffers and inverters and through clock gates (CLK
# to GCLK), to a net that a port or a cell of another kind drives.
set ::parent_of [dict create]
proc scan_clock_path { inst } {
  global parent_of
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" } {
    utl::error FLW 973 "scan order: [$inst getName] has no clock net"
  }
  set path [list [$net getName]]
  while { 1 } {
    set name [$net getName]
    if { [dict exists $parent_of $name] } {
      set parent [dict get $parent_of $name]
    } else {
      set parent ""
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver ne "" } {
        set master [[$driver getMaster] getName]
        set input ""
        if { [string match ICG* $master] } {
          set input [$driver findITerm CLK]
        } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
          set input [$driver findITerm A]
        }
        if { $input ne "" && [$input getNet] != "NULL" } {
          set parent [[$input getNet] getName]
        }
      }
      dict set parent_of $name $parent
    }
    if { $parent eq "" } {
      break
    }
    set path [linsert $path 0 $parent]
    set net [[ord::get_db_block] findNet $parent]
  }
  return $path
}

# Index of the item nearest to a position
# Each item holds its x and y at x_index and the index after it.
proc scan_nearest { items x_index position } {
  lassign $position px py
  set y_index [expr {$x_index + 1}]
  set best 0
  set best_distance -1
  set index 0
  foreach item $items {
    set distance [expr {abs([lindex $item $x_index] - $px) + abs([lindex $item $y_index] - $py)}]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Tree of one chain
# Node keys are net names. children: child nets; flops: points {x y inst}
# directly on the net; centre: mean location of the flops below.
proc scan_tree_order { flops entry } {
  global parent_of
  set children [dict create]
  set direct [dict create]
  set sum [dict create]
  set roots {}
  foreach inst $flops {
    set path [scan_clock_path $inst]
    lassign [scan_centre [$inst getBBox]] x y
    set leaf [lindex $path end]
    dict lappend direct $leaf [list $x $y $inst]
    set previous ""
    foreach net $path {
      if { $previous eq "" } {
        if { $net ni $roots } {
          lappend roots $net
        }
      } elseif { ![dict exists $children $previous] || $net ni [dict get $children $previous] } {
        dict lappend children $previous $net
      }
      if { [dict exists $sum $net] } {
        lassign [dict get $sum $net] sx sy count
        dict set sum $net [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
      } else {
        dict set sum $net [list $x $y 1]
      }
      set previous $net
    }
  }
  set order {}
  set position $entry
  foreach root $roots {
    scan_visit $root children direct sum order position
  }
  return $order
}

proc scan_visit { net children_var direct_var sum_var order_var position_var } {
  upvar $children_var children $direct_var direct $sum_var sum $order_var order $position_var position
  set items {}
  if { [dict exists $direct $net] } {
    foreach point [dict get $direct $net] {
      lappend items [list flop $point [lindex $point 0] [lindex $point 1]]
    }
  }
  if { [dict exists $children $net] } {
    foreach child [dict get $children $net] {
      lassign [dict get $sum $child] sx sy count
      lappend items [list net $child [expr {$sx / $count}] [expr {$sy / $count}]]
    }
  }
  while { [llength $items] } {
    set best [scan_nearest $items 2 $position]
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    if { [lindex $item 0] eq "flop" } {
      set point [lindex $item 1]
      lappend order $point
      set position [lrange $point 0 1]
    } else {
      scan_visit [lindex $item 1] children direct sum order position
    }
  }
}

# Leaf groups of one chain, each next group by its nearest flop
# The depth-first walk keeps subtrees whole, which costs wire where a gate's
# subtree is spread out (top run 17: scan wire 22.5 -> 57.3 mm). Here only the
# flops of one leaf net stay together: the chain takes the nearest flop left
# on its leaf net, and when the net is done, the nearest flop of any other.
proc scan_leaf_order { flops entry } {
  set groups [dict create]
  foreach inst $flops {
    lassign [scan_centre [$inst getBBox]] x y
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $x $y $inst]
  }
  set order {}
  lassign $entry px py
  set leaf ""
  while { [dict size $groups] } {
    if { $leaf eq "" } {
      # Nearest flop of any leaf net left
      set best_distance -1
      dict for {name points} $groups {
        foreach point $points {
          set distance [expr {abs([lindex $point 0] - $px) + abs([lindex $point 1] - $py)}]
          if { $best_distance < 0 || $distance < $best_distance } {
            set best_distance $distance
            set leaf $name
          }
        }
      }
    }
    set points [dict get $groups $leaf]
    set best [scan_nearest $points 0 [list $px $py]]
    set point [lindex $points $best]
    lappend order $point
    lassign $point px py
    set points [lreplace $points $best $best]
    if { [llength $points] } {
      dict set groups $leaf $points
    } else {
      dict unset groups $leaf
      set leaf ""
    }
  }
  return $order
}

# Leaf nets crossed by a chain, for the log
proc scan_leaf_changes { order } {
  set changes 0
  set previous ""
  foreach point $order {
    set net [[[lindex $point 2] findITerm CLK] getNet]
    if { $previous ne "" && $net ne $previous } {
      incr changes
    }
    set previous $net
  }
  return $changes
}

proc scan_wire_of { points } {
  set wire 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    incr wire [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
  }
  return $wire
}

# Net that reaches an SI pin from the chain's side
# The link may pass buffers that repair put in; those left without loads
# after the re-order are removed.
proc scan_drop_unloaded { net } {
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set first_stages [scan_first_stages $block]
set chains {}
set total_before 0
set total_after 0
foreach bit $chain_bits {
  set domain [dict get $chain_domain $bit]
  set flops [dict get $chain_flops $bit]
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 974 "scan order: no scan_in\[$bit\] or scan_out\[$bit\] port"
  }
  set in_point [scan_centre [$scan_in getBBox]]
  set out_point [scan_centre [$scan_out getBBox]]
  set before [lmap inst $flops {list {*}[scan_centre [$inst getBBox]] $inst}]

  # The chain's input net: scan_in's net, after the port buffers on it.
  # Only the file's flops per chain are used, not its order, since this
  # stage may run again on a database stitched in the file's old order.
  set in_net [$scan_in getNet]
  while { 1 } {
    set loads [lmap iterm [$in_net getITerms] {
      if { [$iterm isOutputSignal] } { continue } else { set iterm }
    }]
    if { [llength $loads] != 1 } {
      utl::error FLW 979 "scan order: scan_in\[$bit\] reaches [llength $loads] loads on [$in_net getName], not one"
    }
    set load [lindex $loads 0]
    if { [regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]] } {
      set in_net [[[$load getInst] findITerm Y] getNet]
    } elseif { [$load getMTerm] ne "" && [[$load getMTerm] getName] eq "SI" } {
      break
    } else {
      utl::error FLW 979 "scan order: scan_in\[$bit\] reaches [[$load getInst] getName], not a buffer or a scan input"
    }
  }
  # The scan_out port buffer's input
  set out_input ""
  foreach iterm [[$scan_out getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set out_input [[$iterm getInst] findITerm A]
    }
  }
  if { $out_input eq "" || $out_input == "NULL" } {
    utl::error FLW 975 "scan order: scan_out\[$bit\] has no port buffer"
  }

  if { $::env(SCAN_ORDER_BY_TREE) eq "leaf" } {
    set order [scan_leaf_order $flops $in_point]
  } else {
    set order [scan_tree_order $flops $in_point]
  }
  if { [llength $order] != [llength $flops] } {
    utl::error FLW 976 "scan order: chain $bit has [llength $flops] flops, the tree order [llength $order]"
  }
  set order [scan_end_off_first_stage $order $bit $first_stages]

  # Stitching
  set old_nets {}
  set link $in_net
  foreach point $order {
    set si [[lindex $point 2] findITerm SI]
    set old [$si getNet]
    if { $old != "NULL" && $old ne $link } {
      lappend old_nets [$old getName]
    }
    if { $old ne $link } {
      $si disconnect
      $si connect $link
    }
    set qn [[lindex $point 2] findITerm QN]
    set link [$qn getNet]
    if { $link == "NULL" } {
      set link [odb::dbNet_create $block "[[lindex $point 2] getName]_scan"]
      $qn connect $link
    }
  }
  set old [$out_input getNet]
  if { $old ne $link } {
    if { $old != "NULL" } {
      lappend old_nets [$old getName]
    }
    $out_input disconnect
    $out_input connect $link
  }
  # By name, since dropping one buffer can take the net before it too
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if { $net != "NULL" } {
      scan_drop_unloaded $net
    }
  }

  set wire_before [scan_wire_of [list $in_point {*}$before $out_point]]
  set wire_after [scan_wire_of [list $in_point {*}$order $out_point]]
  incr total_before $wire_before
  incr total_after $wire_after
  utl::info FLW 977 [format "scan order: chain %d on %s, %d flops, leaf net changes %d -> %d, scan wire %.1f -> %.1f um" \
    $bit $domain [llength $order] [scan_leaf_changes $before] [scan_leaf_changes $order] \
    [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}]]
  lappend chains [list $bit $domain $order]
}
utl::info FLW 978 [format "scan order: scan wire %.1f -> %.1f um in %d chains" \
  [expr {double($total_before) / $dbu}] [expr {double($total_after) / $dbu}] [llength $chains]]
scan_write_chains $block $chains
