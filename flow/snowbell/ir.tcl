# Static drop of the top grid, fed at the chip's bumps
# Each rail's bumps stand on a rectangular lattice at most 45 um apart, VSS
# half a column from VDD. A bump is modelled as feed points every 2 um along
# each M9 strap of its rail under its 16 um pad. The points also go to
# sign-off's power sources, in POWER_SOURCES_FILE or else beside the
# reports.
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(ODB_FILE)
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
source $platform/setRC.tcl

# M8 and M9 have no resistance in the platform, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set report_dir $::env(REPORT_DIR)

# Bump lattice
set bump_limit 45.0
set pad 16.0
set columns [expr {int(ceil($die_width / $bump_limit))}]
set column_pitch [expr {$die_width / $columns}]
set rows [expr {int(ceil($die_height / $bump_limit))}]
set row_pitch [expr {$die_height / $rows}]
set row_first [expr {$row_pitch / 2.0}]
proc bumps {rail} {
  global columns column_pitch rows row_pitch row_first
  set shift [expr {$rail eq "VDD" ? 0.25 : 0.75}]
  set found {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend found [list [expr {($column + $shift) * $column_pitch}] [expr {$row_first + $row * $row_pitch}]]
    }
  }
  return $found
}

# Feed points on the rail's M9 straps under each pad
proc feed_points {rail} {
  global pad
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M9" } {
        continue
      }
      lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  set points {}
  foreach bump [bumps $rail] {
    lassign $bump bump_x bump_y
    foreach strap $straps {
      lassign $strap x0 x1 y0 y1
      set x [expr {($x0 + $x1) / 2.0}]
      if { abs($x - $bump_x) > $pad / 2.0 } {
        continue
      }
      for {set y [expr {$bump_y - $pad / 2.0}]} {$y <= $bump_y + $pad / 2.0 + 1e-6} {set y [expr {$y + 2.0}]} {
        if { $y > $y0 && $y < $y1 } {
          lappend points [list $x $y]
        }
      }
    }
  }
  return $points
}

# SRAM power
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 1.8e-3 }
    fakeregfile_128x64 { set_pdnsim_inst_power -inst [$inst getName] -power 1.2e-3 }
  }
}

# Analysis, one rail at a time, at the typical corner's 0.7 V
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
set sources_file $report_dir/power_sources.toml
if { [info exists ::env(POWER_SOURCES_FILE)] } {
  set sources_file $::env(POWER_SOURCES_FILE)
}
set sources [open $sources_file w]
puts $sources "# Supply feed points under the bumps, written by flow/snowbell/ir.tcl"
puts $sources "\[power\]"
foreach rail {VDD VSS} volts {0.7 0.0} {
  set points [feed_points $rail]
  set vsrc_file $report_dir/bumps_$rail.vsrc
  set vsrc [open $vsrc_file w]
  foreach point $points {
    puts $vsrc [format "%.3f,%.3f,0.1,%.2f" {*}$point $volts]
  }
  close $vsrc
  puts $sources "sources.$rail = \["
  foreach point $points {
    puts $sources [format "  \[\"M9\", %.3f, %.3f\]," {*}$point]
  }
  puts $sources "\]"
  utl::info FLW 940 "ir: $rail fed at [llength [bumps $rail]] bumps, [llength $points] points"
  analyze_power_grid -net $rail -vsrc $vsrc_file -voltage_file $report_dir/ir_$rail.csv
}
close $sources
