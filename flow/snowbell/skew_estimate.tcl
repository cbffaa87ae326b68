# Clock skew estimate of the top's own registers before routing
# Run as: ODB_FILE=... openroad -no_init -exit flow/snowbell/skew_estimate.tcl
# The top alone, with the partition's slow Liberty view, func mode at SS with
# the derates, placement parasitics (or global-route ones with
# SKEW_PARASITICS=global_routing on a database that holds its routes). It
# prints the spread of the top's core and d2 registers and the core/d2
# crossings of the top's own registers, with the figures of
# scripts/clock_figures.tcl. The partition flops are not in it: flat timing
# on the routed levels gives the hand-off figures.
set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
      OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
set carrier_lib [expr {[info exists ::env(CARRIER_LIB)] ? $::env(CARRIER_LIB) : "build/carrier/views/carrier_slow.lib"}]
if { ![file isfile $carrier_lib] } {
  stop "no partition view at $carrier_lib"
}
read_liberty $carrier_lib
if { ![file isfile $::env(ODB_FILE)] } {
  stop "no database at $::env(ODB_FILE)"
}
read_db $::env(ODB_FILE)
# The tree is built: the SDC then takes the partition pins' arrivals for the
# ingress clock, with sign-off's SDC procedures for the port references.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc sdc/snowbell_func.sdc
foreach clock [all_clocks] {
  if { ![get_property $clock is_virtual] } {
    set_propagated_clock $clock
  }
}

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set parasitics [expr {[info exists ::env(SKEW_PARASITICS)] ? $::env(SKEW_PARASITICS) : "placement"}]
estimate_parasitics -$parasitics

# SKEW_TRIM=N runs N rounds of the tree stage's crossing trim first
# (flow/snowbell/crossing_trim.tcl), as a trial on a tree database.
if { [info exists ::env(SKEW_TRIM)] && $::env(SKEW_TRIM) > 0 } {
  source flow/snowbell/crossing_trim.tcl
  trim_crossings $::env(SKEW_TRIM)
  puts "crossing trim: $trim_moves moves"
}
source scripts/clock_figures.tcl
set domains [clock_domains]
set blocks [dict create carrier 1 fakeram_256x64 1 fakeregfile_128x64 1]
collect_clock_pins $domains $blocks
find_crossings $domains

puts ""
puts "Top registers, late arrival at SS with derates ($parasitics parasitics, ps)"
foreach name {core d2} {
  set values [lsort -real [lmap pin [dict get $domain_pins $name] {dict get $late $pin}]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set count [llength $values]
  puts [format "  %-4s %6d  min %6.1f  p5 %6.1f  mean %6.1f  p95 %6.1f  max %6.1f" $name $count \
    [lindex $values 0] [lindex $values [expr {$count / 20}]] $mean \
    [lindex $values [expr {$count - 1 - $count / 20}]] [lindex $values end]]
}
set over 0
set worst -1e9
set worst_group ""
dict for {group value} $crossings {
  lassign $value count skew example side
  if { $skew > $skew_limit } {
    incr over
  }
  if { $skew > $worst } {
    set worst $skew
    set worst_group "$group: $example ($side)"
  }
}
puts [format "Crossings of the top's registers: %d groups, %d over %d ps, worst %.1f ps" \
  [dict size $crossings] $over $skew_limit $worst]
puts "  worst $worst_group"

# Registers named in the missed crossings' worst pairs, with their arrivals
set named {}
dict for {group value} $crossings {
  lassign $value count skew example side
  if { $skew > $skew_limit } {
    regexp {^(\S+) -> (\S+)$} $example -> launch_pin data_pin
    set key [expr {$side eq "launch later" ? "late $launch_pin" : "early $launch_pin"}]
    dict incr named $key
  }
}
puts "Launch registers in the missed crossings' worst pairs (count, side, pin, late, early)"
foreach {key count} [lsort -integer -decreasing -stride 2 -index 1 $named] {
  lassign $key side pin
  puts [format "  %4d  %-5s %-60s %6.1f %6.1f" $count $side $pin [dict get $late $pin] [dict get $early $pin]]
}
