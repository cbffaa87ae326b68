# Carrier LEF and Liberty from the outline, the RTL ports and the port budgets
# Usage: tclsh provisional_abstract.tcl OUTLINE_MK CARRIER_V OUTPUT_DIR
# Pins follow the partition's own pin rules. The arcs are the budgets counted
# against clk_core, so every figure that rests on them is an estimate.

lassign $argv outline_file rtl_file output_dir
file mkdir $output_dir

# Outline
set outline [open $outline_file]
while { [gets $outline line] >= 0 } {
  if { [regexp {^\s*(\w+)\s*=\s*([0-9.]+)} $line -> name value] } {
    set size($name) $value
  }
}
close $outline
set width $size(CARRIER_WIDTH)
set height $size(CARRIER_HEIGHT)
set margin_x $size(CARRIER_MARGIN_X)
set margin_y $size(CARRIER_MARGIN_Y)

# Ports, in RTL order
set ports {}
set source [open $rtl_file]
while { [gets $source line] >= 0 } {
  if { [regexp {^\s*(input|output)\s+wire\s*(\[(\d+):0\])?\s*(\w+)} $line -> direction range msb name] } {
    set bits [expr {$range eq "" ? 1 : $msb + 1}]
    lappend ports [list $name $direction $bits]
    set direction_of($name) $direction
  }
  if { [regexp {^\s*\);} $line] } {
    break
  }
}
close $source

proc bit_names {port} {
  lassign $port name direction bits
  if { $bits == 1 } {
    return [list $name]
  }
  set names {}
  for {set i 0} {$i < $bits} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc port_class {name} {
  switch -glob $name {
    clk_core - div_sync - rst_n - scan_en - test_mode { return north }
    relay_in_* { return west }
    line_* - cfg_* - relay_out_* { return east }
    default { return south }
  }
}

# Pin positions
# M4 tracks run every 0.048 um from 0.012, M5 likewise in x.
set track 0.048
set track_offset 0.012
set core_bottom $margin_y
set core_top [expr {$height - $margin_y}]

set slots {}
set south {}
foreach port $ports {
  set name [lindex $port 0]
  switch [port_class $name] {
    east {
      if { ![string match relay_out_* $name] } {
        lappend slots {*}[bit_names $port]
      }
    }
    south {
      lappend south {*}[bit_names $port]
    }
  }
}
set slots [lsort -dictionary $slots]
set south [lsort -dictionary $south]

set span [expr {$core_top - $core_bottom - 2.0}]
set slot_tracks [expr {int($span / $track / [llength $slots])}]
set first_track [expr {int(ceil(($core_top - 1.0 - $track_offset) / $track)) - $slot_tracks}]
set index 0
foreach name $slots {
  set y [expr {$track_offset + ($first_track - $index * $slot_tracks) * $track}]
  set place($name) [list M4 $width $y]
  set place(relay_in_$name) [list M4 0 $y]
  set place(relay_out_$name) [list M4 $width [expr {$y + 2 * $track}]]
  incr index
}

set south_tracks [expr {int(($width - 2 * $margin_x) / $track / [llength $south])}]
set index 0
foreach name $south {
  set x [expr {$track_offset + (int($margin_x / $track) + $index * $south_tracks) * $track}]
  set place($name) [list M5 $x 0]
  incr index
}

set middle_track [expr {round(($width / 2.0 - $track_offset) / $track)}]
set offset -2
foreach name {rst_n div_sync clk_core scan_en test_mode} {
  set x [expr {$track_offset + ($middle_track + $offset * 20) * $track}]
  set place($name) [list M5 $x $height]
  incr offset
}

# LEF
set lef [open [file join $output_dir carrier.lef] w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO carrier\n  FOREIGN carrier 0 0 ;\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]
foreach port $ports {
  lassign $port name direction
  foreach bit [bit_names $port] {
    lassign $place($bit) layer x y
    if { $layer eq "M4" } {
      set x0 [expr {$x == 0 ? 0 : $x - 0.24}]
      set rect [format "%.3f %.3f %.3f %.3f" $x0 [expr {$y - 0.012}] [expr {$x0 + 0.24}] [expr {$y + 0.012}]]
    } else {
      set y0 [expr {$y == 0 ? 0 : $y - 0.24}]
      set rect [format "%.3f %.3f %.3f %.3f" [expr {$x - 0.012}] $y0 [expr {$x + 0.012}] [expr {$y0 + 0.24}]]
    }
    puts $lef "  PIN $bit\n    DIRECTION [string toupper $direction] ;\n    USE [expr {$bit eq {clk_core} ? {CLOCK} : {SIGNAL}}] ;"
    puts $lef "    PORT\n      LAYER $layer ;\n        RECT $rect ;\n    END\n  END $bit"
  }
}

# Supply pins on M6, as the partition's grid lays them: one pair of straps
# every 5.4 um, 0.288 um wide and 0.096 um apart, starting 1.35 um into the
# core.
foreach {supply use shift} {VDD POWER 0 VSS GROUND 0.384} {
  puts $lef "  PIN $supply\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  for {set y [expr {$core_bottom + 1.35 + $shift}]} {$y + 0.288 < $core_top} {set y [expr {$y + 5.4}]} {
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $margin_x $y [expr {$width - $margin_x}] [expr {$y + 0.288}]]
  }
  puts $lef "    END\n  END $supply"
}
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5} {
  puts $lef [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;" $layer $width $height]
}
puts $lef "  END\nEND carrier\n\nEND LIBRARY"
close $lef

# Liberty
# Budgets in ps from the partition's constraints, with the period of each
# pin's own clock. An input must arrive its budget after the launch edge, so
# its setup before the capture edge is the period less the budget. An output
# is valid the period less its budget after the launch edge.
array set period {core 1017.25 d2 2034.5 d4 4069}
proc budget {name direction} {
  switch -glob $name {
    in_ready { return {d4 2300} }
    in_* { return {d4 2000} }
    ce_* - seg_* { return {d2 1100} }
    line_* - relay_out_line_* - relay_in_line_* { return {d2 1200} }
    cfg_* - relay_in_cfg_* - relay_out_cfg_* { return {core 600} }
    div_sync - scan_en - test_mode { return {core 550} }
    default { return {} }
  }
}

set lib [open [file join $output_dir carrier.lib] w]
puts $lib "library (carrier) {
  comment : \"provisional view from the partition's port budgets\";
  delay_model : table_lookup;
  time_unit : \"1ps\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : \"1kohm\";
  leakage_power_unit : \"1nW\";
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  lu_table_template (load) {
    variable_1 : total_output_net_capacitance;
    index_1 (\"1, 50\");
  }"
foreach bits [lsort -integer -unique [lmap port $ports {lindex $port 2}]] {
  if { $bits > 1 } {
    puts $lib "  type (bus_$bits) {\n    base_type : array;\n    data_type : bit;\n    bit_width : $bits;\n    bit_from : [expr {$bits - 1}];\n    bit_to : 0;\n    downto : true;\n  }"
  }
}
puts $lib [format "  cell (carrier) {\n    area : %.3f;\n    is_macro_cell : true;\n    dont_touch : true;\n    dont_use : true;" [expr {$width * $height}]]
puts $lib "    pin (clk_core) {\n      direction : input;\n      clock : true;\n      capacitance : 2.0;\n    }"
foreach port $ports {
  lassign $port name direction bits
  if { $name eq "clk_core" } {
    continue
  }
  if { $bits == 1 } {
    puts $lib "    pin ($name) \{\n      direction : $direction;"
  } else {
    puts $lib "    bus ($name) \{\n      bus_type : bus_$bits;\n      direction : $direction;"
  }
  if { $direction eq "input" } {
    puts $lib "      capacitance : 1.0;"
  } else {
    puts $lib "      max_capacitance : 50;"
  }
  set rule [budget $name $direction]
  if { $rule ne "" } {
    lassign $rule clock budget
    set value [expr {$period($clock) - $budget}]
    if { $direction eq "input" } {
      foreach {type figure} [list setup_rising $value hold_rising 0] {
        puts $lib "      timing () \{\n        related_pin : \"clk_core\";\n        timing_type : $type;"
        puts $lib "        rise_constraint (scalar) \{ values (\"$figure\"); \}\n        fall_constraint (scalar) \{ values (\"$figure\"); \}\n      \}"
      }
    } else {
      # An output pin drives like a BUFx4 over its 1 to 50 fF range.
      set late [expr {$value + 49 * 1.5}]
      puts $lib "      timing () \{\n        related_pin : \"clk_core\";\n        timing_type : rising_edge;"
      foreach group {cell_rise cell_fall} {
        puts $lib "        $group (load) \{ values (\"$value, $late\"); \}"
      }
      foreach group {rise_transition fall_transition} {
        puts $lib "        $group (load) \{ values (\"12, 80\"); \}"
      }
      puts $lib "      \}"
    }
  }
  puts $lib "    \}"
}
puts $lib "  }\n}"
close $lib

puts "provisional carrier abstract: [llength $ports] ports, [format %.3f $width] x [format %.3f $height] um, in $output_dir"
