# Latency of the virtual ingress clock (ps)
# No top register runs on d4. The ingress registers sit inside the
# partitions, behind the top's core trunk and then the partition's own d4
# tree. Every port budget counts from the mean clock arrival at the
# registers of its clock, as the partition's own ingress budget does, so
# once the tree is built d4 takes as its latency the early and late core
# arrival at the partitions' clk_core pins plus the partition's mean d4
# insertion behind that pin (sdc/snowbell_carrier_d4.sdc, written with the
# partition's views for each Liberty view). The partition's Liberty view
# times in_* against clk_core with that insertion inside its arcs, so
# without it the ports would count from a clock about 360 ps (SS) ahead of
# the registers that capture them (top run 18: hold -326.8 ps at SS on the
# ingress ports). An ideal d4 would ask for about 230 ps of hold delay on
# every ingress bit and take as much from in_ready's setup. Before the tree
# both clocks are ideal and nothing is set.
#
# The budgets name the clock through at_d4, as the partition's do.
set at_d4 [list -clock d4]
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  source sdc/snowbell_carrier_d4.sdc
  # The loaded partition view: carrier_<view> from the hand-off views, or
  # the provisional abstract (library carrier), whose arcs come from the
  # partition's budgets and hold no tree. With no view at all (sign-off's
  # early run on the synthesized netlist) the partitions have no arcs, and
  # no tree behind their pins is counted.
  set carrier_libs [lsort -unique [lmap lib [get_libs -quiet carrier*] {get_name $lib}]]
  if { [llength $carrier_libs] > 1 } {
    error "snowbell_ingress_clock.sdc: expected one partition view, found: $carrier_libs"
  }
  set carrier_lib [lindex $carrier_libs 0]
  if { $carrier_lib in {"" carrier} } {
    set d4_insertion 0.0
  } elseif { [info exists carrier_d4_insertion($carrier_lib)] } {
    set d4_insertion $carrier_d4_insertion($carrier_lib)
  } else {
    error "snowbell_ingress_clock.sdc: no d4 insertion for the partition view $carrier_lib in sdc/snowbell_carrier_d4.sdc"
  }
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
  if { ![llength $early] || ![llength $late] } {
    error "snowbell_ingress_clock.sdc: no core arrival at the partitions' clk_core pins"
  }
  # The late latency is at least the mean core arrival at the top's
  # registers: sign-off's port-budget check has no register of the virtual
  # d4 at the top and counts the ingress budgets from core's mean arrival
  # there (top run 19: 592.2 ps at SS, against 527.0 to 574.8 ps from the
  # partitions, so the ingress windows missed its [0, 1.8 ns] by 17 ps).
  # Only setup at the ingress ports, which have over 1.7 ns to spare, gets
  # the later edge; hold keeps the partitions' earliest arrival.
  # The early latency is at most that mean, for the same reason: with the
  # top's registers brought to the partition flops' time (top run 22, the
  # release run), the partitions' earliest d4 arrival came 15.1 ps after it
  # at TT, so the ingress inputs' window began at +15.1 ps and in_ready's
  # ended at 1.885 ns, outside [0, 1.8] and [0, 1.9] (sign-off's sdc check).
  # Hold at the ingress ports then counts from the earlier of the two.
  set mean_core [mean_clock_arrival core]
  set late_d4 [expr {max([tcl::mathfunc::max {*}$late] + $d4_insertion, $mean_core)}]
  set_clock_latency -min [expr {min([tcl::mathfunc::min {*}$early] + $d4_insertion, $mean_core)}] [get_clocks d4]
  set_clock_latency -max $late_d4 [get_clocks d4]
}
