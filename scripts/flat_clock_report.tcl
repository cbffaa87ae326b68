# Flat clock hand-off figures, sourced by flat_timing.tcl on its loaded design
# Sets missed to the number of limits missed.
source $root/scripts/clock_figures.tcl

set domains [clock_domains]
collect_clock_pins $domains $sram_masters
lassign [widest_clock_net] widest_net widest
find_crossings $domains

puts ""
puts "Flat clock hand-off report of snowbell"
puts "  arrivals     from the clk_core port, through the top's trunk and each partition's tree"
puts "  limits       insertion at partition flops core [dict get $insertion_limit core] ps, d2 and d4 [dict get $insertion_limit d2] ps; skew $skew_limit ps"
set missed 0
# An unbuilt tree is counted as a miss rather than a stop, so that the
# figures of a trial database are still printed.
if { $widest > $tree_fanout_limit } {
  puts "  clock tree   MISSED, net $widest_net drives $widest register clock pins"
  incr missed
}
incr missed [report_clock_figures $domains u_carrier*]

puts ""
if { $missed } {
  puts "FAIL: $missed limits missed in the flat clock hand-off report"
} else {
  puts "flat clock report: every limit met"
}
