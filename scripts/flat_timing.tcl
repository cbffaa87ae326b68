# Flat timing of the top with every partition copy in place
# Run as: FLAT_MODE=func FLAT_CORNER=slow sta -no_init -threads 3 -exit scripts/flat_timing.tcl
set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

if { [info commands ord::get_db] ne "" } {
  stop "run this script in sta: openroad links a netlist only on LEF views"
}

# Mode and corner
set mode [setting FLAT_MODE func]
if { $mode ni {func shift} } {
  stop "FLAT_MODE is func or shift, not $mode"
}
set corner [setting FLAT_CORNER slow]
if { $corner ni {slow fast} } {
  stop "FLAT_CORNER is slow or fast, not $corner"
}

# Inputs
# Paths count from the project root. FLAT_FROM=signoff takes the netlists
# and the corner's SPEF from the levels' last sign-off runs instead of the
# flow's results.
if { [setting FLAT_FROM flow] eq "signoff" } {
  # Sign-off names its extractions by the kit's corner (SS.spef, FF.spef)
  set spef_name [dict get {slow SS fast FF} $corner].spef
  set top_netlist [setting TOP_NETLIST build/signoff/snowbell/layout/final.v]
  set top_spef [setting TOP_SPEF build/signoff/snowbell/parasitics/$spef_name]
  set carrier_netlist [setting CARRIER_NETLIST build/signoff/carrier/layout/final.v]
  set carrier_spef [setting CARRIER_SPEF build/signoff/carrier/parasitics/$spef_name]
} else {
  set top_netlist [setting TOP_NETLIST build/snowbell/results/asap7/snowbell/base/6_final.v]
  set top_spef [setting TOP_SPEF build/snowbell/results/asap7/snowbell/base/6_final.spef]
  set carrier_netlist [setting CARRIER_NETLIST build/carrier/views/carrier.v]
  set carrier_spef [setting CARRIER_SPEF build/carrier/views/carrier.spef]
}
set mode_sdc [setting SDC_FILE sdc/snowbell_$mode.sdc]

set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set lib_files [setting LIB_FILES]
if { $lib_files eq "" } {
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    lappend lib_files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
}
# The SRAMs have one typical view for every corner. The environment SDC
# gives them the doubled derate.
set sram_lib_files [setting SRAM_LIB_FILES "$lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib"]

foreach {what file} [list "top netlist" $top_netlist "top SPEF" $top_spef \
    "partition netlist" $carrier_netlist "partition SPEF" $carrier_spef "SDC" $mode_sdc] {
  if { ![file isfile $file] } {
    stop "no $what at $file"
  }
}
foreach file [concat $lib_files $sram_lib_files] {
  if { ![file isfile $file] } {
    stop "no Liberty file $file"
  }
}

# Libraries
suppress_msg 1212
foreach file $lib_files {
  if { [catch { read_liberty $file } error] } {
    stop "cannot read $file: $error"
  }
}
set standard_libraries [lmap library [get_libs *] {get_name $library}]
foreach file $sram_lib_files {
  if { [catch { read_liberty $file } error] } {
    stop "cannot read $file: $error"
  }
}
set sram_masters {}
foreach library [get_libs *] {
  if { [get_name $library] ni $standard_libraries } {
    foreach cell [get_lib_cells [get_name $library]/*] {
      dict set sram_masters [get_name $cell] 1
    }
  }
}

# Netlists
# Cells without a Liberty view become black boxes, which is harmless only
# for physical cells with nothing connected, such as taps.
suppress_msg 198
set started [clock seconds]
if { [catch {
  read_verilog $top_netlist
  read_verilog $carrier_netlist
  link_design snowbell
} error] } {
  stop "cannot link snowbell: $error"
}
# CARRIER_INSTANCES names the copies that take the partition's SPEF, by
# default every one.
set partitions [lmap cell [get_cells -quiet -filter "ref_name == carrier" *] {get_full_name $cell}]
if { [llength $partitions] == 0 } {
  stop "$top_netlist places no carrier"
}
set carrier_instances [setting CARRIER_INSTANCES $partitions]
foreach instance $carrier_instances {
  set cell [get_cells -quiet $instance]
  if { $cell eq "" || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "carrier" } {
    stop "$instance is no carrier module from $carrier_netlist"
  }
}
set physical 0
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if { [get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL" } {
    continue
  }
  set connected 0
  foreach pin [get_pins -quiet -of_objects $cell] {
    if { [get_nets -quiet -of_objects $pin] ne "" } {
      set connected 1
    }
  }
  if { $connected } {
    dict set black_boxes [get_property $cell ref_name] 1
  } else {
    incr physical
  }
}
if { [dict size $black_boxes] } {
  stop "no Liberty view of [join [lrange [dict keys $black_boxes] 0 4] {, }]"
}

# Parasitics
# SPEF nodes that the netlist lacks show up in the annotation check below,
# so the reader's warning for each one is muted.
suppress_msg 1652
if { [catch { read_spef $top_spef } error] } {
  stop "cannot read $top_spef: $error"
}
foreach instance $carrier_instances {
  if { [catch { read_spef -path $instance $carrier_spef } error] } {
    stop "cannot read $carrier_spef on $instance: $error"
  }
}

# Annotation
# Every driver must have its net's parasitics, and every load on it. A
# driver with no load, or a tie cell (no input, so no transition), is left
# out, since its wire enters no delay.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
set partial {}
set left_out 0
set section ""
foreach line [split $annotation "\n"] {
  if { [regexp {^Found \d+ (partially )?unannotated} $line -> partly] } {
    set section [expr {$partly eq "" ? "missing" : "partial"}]
    continue
  }
  if { ![regexp {^ (\S+)$} $line -> name] } {
    continue
  }
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set loads 0
  set edges [$vertex out_edge_iterator]
  while { [$edges has_next] } {
    if { [[$edges next] role] eq "wire" } {
      incr loads
    }
  }
  $edges finish
  set inputs 0
  set edges [$vertex in_edge_iterator]
  while { [$edges has_next] } {
    $edges next
    incr inputs
  }
  $edges finish
  if { $loads == 0 || ($inputs == 0 && ![[sta::find_pin $name] is_top_level_port]) } {
    incr left_out
    continue
  }
  set owner top
  foreach instance $partitions {
    if { [string match $instance/* $name] } {
      set owner $instance
    }
  }
  dict incr $section $owner
}
set unannotated 0
foreach owner [concat top $partitions] {
  set count [expr {[dict exists $missing $owner] ? [dict get $missing $owner] : 0}]
  set partly [expr {[dict exists $partial $owner] ? [dict get $partial $owner] : 0}]
  if { $count || $partly } {
    puts "FAIL: $owner has $count nets without parasitics and $partly with loads missing"
    incr unannotated
  }
}
if { $unannotated } {
  stop "parasitics missing in $unannotated of [expr {[llength $partitions] + 1}] levels or copies"
}

# Constraints
# The mode's SDC is read with its parts from sdc/ written in, less two that
# only make up for the partition's Liberty view. The multicycles of
# snowbell_partitions.sdc exist because that view times every pin against
# clk_core, while the flat netlist shows the d2 and d4 registers behind
# those pins, and the multicycles would hide their real failures.
# snowbell_ingress_clock.sdc gives the virtual d4 the arrival at the
# partitions' clk_core pins plus the partition's mean d4 insertion, both
# read through the partition's Liberty view. Here d4 is made on the
# partitions' own roots instead (flat_ingress_clock below), and the ingress
# ports count from the register nearest its mean arrival.
set abstract_only {snowbell_partitions.sdc snowbell_ingress_clock.sdc}
set replaced {snowbell_ingress_clock.sdc flat_ingress_clock}
set dropped {}
proc flat_constraints {file} {
  global abstract_only dropped replaced
  set channel [open $file]
  set text [read $channel]
  close $channel
  set lines {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*source\s+(sdc/\S+)\s*$} $line -> part] } {
      if { [dict exists $replaced [file tail $part]] } {
        lappend dropped [file tail $part]
        lappend lines [dict get $replaced [file tail $part]]
      } elseif { [file tail $part] in $abstract_only } {
        lappend dropped [file tail $part]
      } else {
        lappend lines [flat_constraints $part]
      }
      continue
    }
    if { ![regexp {^\s*#} $line] } {
      set line [regsub -all {\mat_mean_arrival\M} $line flat_at_mean_arrival]
      foreach name $abstract_only {
        if { [string first $name $line] >= 0 } {
          stop "$file names $name in a way that cannot be left out"
        }
      }
    }
    lappend lines $line
  }
  return [join $lines "\n"]
}
# Top port references
# Sign-off times the top alone, where the partitions are macros and their
# flops no sinks, so a top port counts from the top register nearest the
# mean arrival at the top's own registers. Flat, at_mean_arrival would pool
# the partition flops too (top run 20: core's reference moved into carrier
# 0, about 30 ps earlier, and scan_in[17] read -12.8 ps of hold at FF
# where sign-off passed), so the ports' references are picked as sign-off
# picks them, from the top's registers alone.
proc flat_at_mean_arrival {clock} {
  global partitions
  lassign [::clock_arrival::measure $clock] name pins means
  if { ![dict size $means] } {
    return [list -clock $name]
  }
  set top_pins {}
  set sums {}
  dict for {pin corners} $pins {
    set pin_name [get_full_name $pin]
    set inside 0
    foreach instance $partitions {
      if { [string match $instance/* $pin_name] } {
        set inside 1
        break
      }
    }
    if { $inside } {
      continue
    }
    dict set top_pins $pin $corners
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  if { ![dict size $top_pins] } {
    stop "$name reaches no register of the top"
  }
  set top_means [dict map {corner values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $top_pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if { ![dict exists $rising $name] } {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $top_means $corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if { ![llength $ranked] } {
    stop "$name reaches every top register inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts "  reference    $name ports count from $label"
  return [list -clock $name -reference_pin $pin]
}

# Partition clocks
# The top's d2 pattern also finds the partitions' divider ICGs in the flat
# netlist, and its rising edges are those of carrier_clocks.sdc. The top's d4
# is virtual and stands for the decoder's clock, so it is made again on the
# partitions' own d4 roots, as the partition's SDC does for the mode, where
# the top's SDC sources snowbell_ingress_clock.sdc. The top's uncertainty on
# d4 is kept, and its port delays on d4 count from at_d4: the register
# nearest the mean d4 arrival, as in the partition's own budgets.
proc flat_ingress_clock {} {
  global partitions mode
  set d4_roots [get_pins -hierarchical */u_gate_d4/u_icg/GCLK]
  if { [llength $d4_roots] != [llength $partitions] } {
    stop "found [llength $d4_roots] d4 divider ICGs for [llength $partitions] partitions"
  }
  set d4_divide [dict get {func 4 shift 1} $mode]
  create_generated_clock -name d4 -source [get_ports clk_core] -master_clock core -divide_by $d4_divide $d4_roots
  uplevel #0 {set at_d4 [at_mean_arrival d4]}
  if { [llength $::at_d4] != 4 } {
    stop "d4 reaches no partition register: at_mean_arrival gave '$::at_d4'"
  }
}
set ::clock_tree_built 1
if { [catch { eval [flat_constraints $mode_sdc] } error] } {
  stop "cannot read $mode_sdc: $error"
}
if { "snowbell_ingress_clock.sdc" ni $dropped } {
  stop "$mode_sdc does not source snowbell_ingress_clock.sdc, so d4 was not made on the partitions' roots"
}

set d2_sources [lmap pin [get_property [get_clocks d2] sources] {get_full_name $pin}]
foreach instance $partitions {
  if { "$instance/u_clocks/u_gate_d2/u_icg/GCLK" ni $d2_sources } {
    stop "d2 does not reach $instance/u_clocks/u_gate_d2/u_icg/GCLK"
  }
}
foreach clock [all_clocks] {
  if { ![get_property $clock is_virtual] } {
    set_propagated_clock $clock
  }
}

# Slack by path group
set failures 0
set clock_groups [lmap clock [all_clocks] {get_name $clock}]
puts ""
puts "Flat timing of snowbell, $mode mode, $corner corner"
puts "  top          $top_netlist, $top_spef"
puts "  partition    $carrier_netlist, $carrier_spef"
puts "  copies       [join $partitions {, }]"
puts "  constraints  $mode_sdc [expr {[llength $dropped] ? "without [join [lsort -unique $dropped] { and }]" : "whole"}], d4 on the partitions' roots"
puts "  liberty      [llength $lib_files] standard cell files, [llength $sram_lib_files] SRAM views"
puts "  annotation   every loaded net, $left_out drivers with no load or input left out; $physical unconnected physical cells"
puts ""
puts "Slack by path group (ps)"
puts [format "  %-11s %9s %12s %7s   %9s %12s %7s" group setup TNS failing hold TNS failing]
foreach group [sta::path_group_names] {
  if { $group eq "unconstrained" } {
    continue
  }
  set row [list $group]
  set empty 0
  foreach check {max min} {
    # A path end is read at once, since the next query frees it.
    set worst [lmap end [find_timing_paths -path_group [list $group] -path_delay $check -group_path_count 1] {
      get_property $end slack
    }]
    if { [llength $worst] == 0 } {
      lappend row - - -
      incr empty
      continue
    }
    set total 0.0
    set count 0
    foreach end [find_timing_paths -path_group [list $group] -path_delay $check \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $end slack]
      if { $slack < 0 } {
        set total [expr {$total + $slack}]
        incr count
      }
    }
    lappend row [format %.1f [lindex $worst 0]] [format %.1f $total] $count
    incr failures $count
  }
  set verdict ""
  if { $empty && $group in $clock_groups } {
    set verdict "EMPTY"
    incr failures
  }
  puts [format "  %-11s %9s %12s %7s   %9s %12s %7s  %s" {*}$row $verdict]
}
foreach group $clock_groups {
  if { $group ni [sta::path_group_names] && ![get_property [get_clocks $group] is_virtual] } {
    puts "  $group has no path group"
    incr failures
  }
}

# Worst paths
puts ""
puts "Worst paths (ps)"
foreach check {max min} {
  set ends [find_timing_paths -path_delay $check -group_path_count 3 -sort_by_slack]
  foreach end [lrange $ends 0 2] {
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    puts [format "  %-5s %8.1f  %-4s -> %-4s  %s -> %s" [dict get {max setup min hold} $check] \
      [get_property $end slack] [expr {$launch eq "" ? "-" : [get_name $launch]}] \
      [expr {$capture eq "" ? "-" : [get_name $capture]}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
puts ""
puts "flat timing took [expr {[clock seconds] - $started}] s from the netlists on"
if { $failures } {
  puts "FAIL: $failures failing endpoints or empty path groups in flat $mode timing at the $corner corner"
} else {
  puts "flat $mode timing at the $corner corner: every path group met"
}

# Clock figures
# The specification sets them for the functional clocks at the slow corner.
if { $mode eq "func" && $corner eq "slow" } {
  source $root/scripts/flat_clock_report.tcl
  incr failures $missed
}
exit [expr {$failures ? 1 : 0}]
