# Latency of the virtual ingress clock (ps)
# No top register runs on d4. The ingress registers sit inside the
# partitions, behind the top's core trunk, which brings their clk_core pins
# about 240 ps after the clock port. Once the tree is built, d4 takes the
# early and late core arrival at those pins as its latency, so the ingress
# ports count from the partitions' clock as every other port counts from
# the clock of its own registers. An ideal d4 would ask for about 230 ps of
# hold delay on every ingress bit and take as much from in_ready's setup.
# Before the tree both clocks are ideal and nothing is set.
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [get_clocks core]
  sta::worst_slack_cmd max
  set partition_clock_pins [get_pins u_carrier*/clk_core]
  set early {}
  set late {}
  foreach pin $partition_clock_pins {
    foreach side {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { [regexp {^\S+ \S+ \S+ core \^ } [$path tag]] } {
          lappend [expr {$side eq "min" ? "early" : "late"}] [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
    }
  }
  set_clock_latency -min [tcl::mathfunc::min {*}$early] [get_clocks d4]
  set_clock_latency -max [tcl::mathfunc::max {*}$late] [get_clocks d4]
}
