# Root balance of the clock trees
# The tree builder balances the few sinks of the clk_core net (the core root
# buffer and the divider ICGs) against the depth that it expects below each,
# and on the carrier it put 20 delay buffers ahead of the d2 ICG, which left
# d2 270 ps behind core. Every buffer between the clock port and the roots is
# taken out here. Each early tree then gets whole buffer stages at its root
# until the mean register arrivals of all roots agree, which gives the level
# one insertion target.
set block [ord::get_db_block]
set roots {}
foreach entry $::env(CLOCK_ROOTS) {
  lassign [split $entry :] clock inst_name
  if { [$block findInst $inst_name] == "NULL" } {
    utl::error FLW 930 "clock balance: no root instance $inst_name for $clock"
  }
  dict set roots $clock $inst_name
}

# Buffers ahead of the roots
set port_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set buffers {}
set nets [list $port_net]
while { [llength $nets] } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [$inst getName] in [dict values $roots] } {
      continue
    }
    if { [string match BUFx* [[$inst getMaster] getName]] } {
      lappend buffers [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
utl::info FLW 931 "clock balance: [llength $buffers] buffers ahead of the roots removed"
if { [llength $buffers] } {
  remove_buffers {*}$buffers
}

proc root_mean { clock } {
  estimate_parasitics -placement
  return [mean_clock_arrival $clock]
}

# Stages at the early roots
# One stage at a time, each measured, until the root is within half a stage
# of the latest root's mean arrival.
set means {}
dict for {clock inst_name} $roots {
  dict set means $clock [root_mean $clock]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
utl::info FLW 932 "clock balance: mean arrivals $means, target [format %.1f $target]"
dict for {clock inst_name} $roots {
  set stages 0
  set mean [dict get $means $clock]
  # A BUFx12 stage takes about 21 ps at the slow corner
  set step 21.0
  while { $target - $mean > $step / 2.0 } {
    foreach iterm [[$block findInst $inst_name] getITerms] {
      if { [$iterm isOutputSignal] } {
        set root_out [$iterm getNet]
      }
    }
    insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) -net [$root_out getName] \
      -buffer_name balance_${clock}_$stages
    incr stages
    set previous $mean
    set mean [root_mean $clock]
    set step [expr {$mean - $previous}]
    if { $stages > 40 || $step <= 0.0 } {
      utl::error FLW 933 "clock balance: $clock does not converge, stage $stages took [format %.1f $step] ps"
    }
  }
  if { $stages > 0 && $mean - $target > $step / 2.0 } {
    utl::warn FLW 937 "clock balance: $clock ends [format %.1f [expr {$mean - $target}]] ps late"
  }
  dict set means $clock $mean
  utl::info FLW 934 "clock balance: $stages stages at the $clock root"
}
utl::info FLW 935 "clock balance: mean arrivals now $means"
