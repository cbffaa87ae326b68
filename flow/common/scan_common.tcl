# Procedures shared by the scan stitch (after global placement) and the
# re-order of the chains along the clock tree (after the tree is built)

# First stages of synchronizers
# A chain must not end on the flop that samples the asynchronous input, so
# that the long wire to scan_out never loads it.
proc scan_first_stages { block } {
  if { [llength [$block getModInsts]] == 0 } {
    utl::error FLW 956 "scan: the database keeps no module hierarchy to find the synchronizers in"
  }
  set first_stages {}
  foreach module_inst [$block getModInsts] {
    if { [regexp {^sync_bit(_|$)} [[$module_inst getMaster] getName]] } {
      lappend first_stages "[$module_inst getHierarchicalName]/stages\\\[0\\\]"
    }
  }
  return $first_stages
}

proc scan_first_stage { inst first_stages } {
  set name [$inst getName]
  foreach prefix $first_stages {
    if { [string equal -length [string length $prefix] $prefix $name] } {
      return 1
    }
  }
  return 0
}

# Move the last flop that may end a chain to the end
# The order is a list of points {x y inst}.
proc scan_end_off_first_stage { order bit first_stages } {
  set index [expr {[llength $order] - 1}]
  while { $index >= 0 && [scan_first_stage [lindex $order $index 2] $first_stages] } {
    incr index -1
  }
  if { $index < 0 } {
    utl::error FLW 957 "scan: chain $bit holds only first synchronizer stages"
  }
  if { $index < [llength $order] - 1 } {
    utl::info FLW 958 "scan: chain $bit ends on [[lindex $order $index 2] getName], not on a first synchronizer stage"
    set order [list {*}[lreplace $order $index $index] [lindex $order $index]]
  }
  return $order
}

# Chain file for the shift simulation
# Every flop inverts along the chain, because SDFH has QN only. Chains are
# given as {bit domain order}, each order a list of points {x y inst}.
proc scan_write_chains { block chains } {
  set chain_file $::env(RESULTS_DIR)/scan_chains.txt
  if { [info exists ::env(SCAN_CHAIN_FILE)] && $::env(SCAN_CHAIN_FILE) ne "" } {
    set chain_file $::env(SCAN_CHAIN_FILE)
  }
  set stream [open $chain_file w]
  puts $stream "# scan chains of [$block getName], flops listed from scan_in to scan_out, each inverting"
  puts $stream "# chain bit domain flops"
  foreach chain $chains {
    lassign $chain bit domain order
    puts $stream "# chain $bit $domain [llength $order]"
  }
  foreach chain $chains {
    lassign $chain bit domain order
    foreach point $order {
      puts $stream "$bit $domain [[lindex $point 2] getName]"
    }
  }
  close $stream
  utl::info FLW 964 "scan: chains written to $chain_file"
}
