# Flat clock figures of the top at one corner, for the crossing skew report
# The design is loaded and timed by scripts/flat_timing.tcl, which ends in
# exit. exit is therefore taken over while it runs: an exit from its top
# level ends the timing part, and one from inside a proc (its stop) is a
# failure.
set handoff_root [file normalize [file join [file dirname [info script]] ../..]]
set figures_file $::env(FIGURES_FILE)
set ::env(FLAT_MODE) func

rename exit handoff_exit
proc exit {{code 0}} {
  return -code error -errorcode [list FLAT_EXIT $code [info level]] "flat_timing.tcl exit $code"
}

proc handoff_fail {message} {
  puts "FAIL: clock figures: $message"
  handoff_exit 1
}

# Flat load and timing
if { [catch { source $handoff_root/scripts/flat_timing.tcl } message options] } {
  set code [dict get $options -errorcode]
  if { [lindex $code 0] ne "FLAT_EXIT" } {
    handoff_fail "flat_timing.tcl failed: $message"
  }
  if { [lindex $code 2] != 1 } {
    handoff_fail "flat_timing.tcl stopped"
  }
} else {
  handoff_fail "flat_timing.tcl ended without its exit"
}
puts "clock figures: flat timing at the $corner corner ended with exit [lindex $code 1] (path group misses, if any, are listed above)"

# Clock figures
# flat_timing.tcl computes them itself at the slow corner only.
if { ![info exists crossings] } {
  if { [catch { source $root/scripts/flat_clock_report.tcl } message options] } {
    handoff_fail "flat_clock_report.tcl failed: $message"
  }
}
foreach name {domains late early domain_pins crossings clock_paths insertion_limit skew_limit} {
  if { ![info exists $name] } {
    handoff_fail "the clock figures left no $name"
  }
}
if { [dict size $crossings] == 0 } {
  handoff_fail "no crossing found"
}

# Figures file
# One record a line, fields separated by tabs, times in ps
set lines {}
lappend lines [join [list corner $corner] "\t"]
lappend lines [join [list input top_netlist $top_netlist] "\t"]
lappend lines [join [list input top_spef $top_spef] "\t"]
lappend lines [join [list input carrier_netlist $carrier_netlist] "\t"]
lappend lines [join [list input carrier_spef $carrier_spef] "\t"]
lappend lines [join [list input constraints "$mode_sdc and its parts, from the working tree"] "\t"]
lappend lines [join [list skew_limit $skew_limit] "\t"]
dict for {name limit} $insertion_limit {
  lappend lines [join [list insertion_limit $name $limit] "\t"]
}
lassign [widest_clock_net] widest_net widest
lappend lines [join [list widest_clock_net $widest_net $widest $tree_fanout_limit] "\t"]

foreach name $domains {
  set groups {partition {} other {}}
  foreach pin [dict get $domain_pins $name] {
    set group [expr {[string match u_carrier* $pin] ? "partition" : "other"}]
    dict lappend groups $group [dict get $late $pin]
  }
  dict for {group values} $groups {
    if { [llength $values] == 0 } {
      continue
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [join [list insertion $name $group [llength $values] \
      [format %.1f [lindex $values 0]] [format %.1f $mean] [format %.1f [lindex $values end]]] "\t"]
  }
  set ranked [lsort -real -stride 2 -index 1 [concat {*}[lmap pin [dict get $domain_pins $name] {list $pin [dict get $late $pin]}]]]
  lappend lines [join [list domain_skew $name [format %.1f [expr {[lindex $ranked end] - [lindex $ranked 1]}]] \
    [lindex $ranked 0] [format %.1f [lindex $ranked 1]] [lindex $ranked end-1] [format %.1f [lindex $ranked end]]] "\t"]
}

# Partition clock entry
# The first pin inside each partition on its registers' clock paths: the
# top's share of the insertion, with the wire to the partition pin.
set entries {}
foreach pin [dict get $domain_pins core] {
  if { ![regexp {^(u_carrier\d+)/} $pin -> instance] } {
    continue
  }
  foreach step [dict get $clock_paths $pin] {
    if { [string match $instance/* $step] } {
      dict set entries $instance $step 1
      break
    }
  }
}
if { [dict size $entries] == 0 } {
  handoff_fail "no clock path enters a partition"
}
dict for {instance steps} $entries {
  foreach step [dict keys $steps] {
    lappend lines [join [list partition_entry $instance $step \
      [format %.1f [dict get $tree_early $step]] [format %.1f [dict get $tree_late $step]]] "\t"]
  }
}

dict for {group figures} $crossings {
  lassign $group launch capture bus
  lassign $figures count worst example side
  lappend lines [join [list crossing $launch $capture $bus $count [format %.1f $worst] $example $side] "\t"]
}

set channel [open $figures_file.part w]
puts $channel [join $lines "\n"]
close $channel
file rename -force $figures_file.part $figures_file
puts "clock figures: [dict size $crossings] crossing groups at the $corner corner written to $figures_file"
handoff_exit 0
