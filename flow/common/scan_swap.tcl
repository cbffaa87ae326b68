# Scan-ready flops
# Every DFFHQN becomes the SDFH of the same drive. SDFH has only QN as well,
# so D, CLK and QN move across unchanged and the function stays the same with
# SE low. SE goes to scan_en and SI is tied low until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "scan swap: no scan_en net"
}

# Flops that stay off the chains
set kept {}
set scan_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt] } {
    continue
  }
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [string match $pattern $name] } {
      set excluded 1
    }
  }
  if { $excluded } {
    lappend kept $name
    continue
  }

  # Swap by recreating the instance under its own name
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  lappend scan_flops [list $name $scan]
}

# Ties for the scan inputs
# One tie cell serves a run of flops in name order, which keeps bits of one
# register together. repair_tie_fanout would add a tie for every flop, about
# 5% of the core, for nets that the chain stitching replaces anyway.
set tie_cell [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_master [$db findMaster $tie_cell]
set index 0
foreach pair [lsort -index 0 $scan_flops] {
  set scan [lindex $pair 1]
  if { $index % $::env(SCAN_TIE_FANOUT) == 0 } {
    set group [expr {$index / $::env(SCAN_TIE_FANOUT)}]
    set tie [odb::dbInst_create $block $tie_master scan_tie_$group]
    set tie_net [odb::dbNet_create $block scan_tie_$group]
    [$tie findITerm $tie_pin] connect $tie_net
  }
  [$scan findITerm SI] connect $tie_net
  incr index
}

utl::info FLW 902 "scan swap: [llength $scan_flops] flops swapped, [llength $kept] kept plain"
foreach name $kept {
  utl::info FLW 903 "scan swap: kept $name"
}
