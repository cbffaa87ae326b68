# Clock hand-off report of one level: insertion, skew and crossing skew
# Run from the project root as:
#   ODB_FILE=<db with a clock tree> openroad -no_init -exit scripts/clock_report.tcl
set root [file normalize [file join [file dirname [info script]] ..]]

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

# Shared figures and limits
source $root/scripts/clock_figures.tcl

# Inputs
set odb_file [setting ODB_FILE]
if { $odb_file eq "" } {
  stop "set ODB_FILE to a database with a built clock tree"
}
if { ![file isfile $odb_file] } {
  stop "no database at $odb_file"
}
# SDC_FILE, SPEF_FILE and LIB_FILES replace the defaults below, and
# EXTRA_LIB_FILES adds the SRAM and partition views at the top.
set lib_files [setting LIB_FILES]
set lib_note "LIB_FILES"
if { $lib_files eq "" } {
  set lib_note "the kit's SS NLDM files for R, L and SL"
  set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      lappend lib_files {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
  }
  if { [llength $lib_files] != 15 } {
    stop "found [llength $lib_files] of the kit's 15 SS NLDM files in $lib_dir"
  }
}
lappend lib_files {*}[setting EXTRA_LIB_FILES]
foreach file $lib_files {
  if { ![file isfile $file] } {
    stop "no Liberty file $file"
  }
}
set spef_file [setting SPEF_FILE]
if { $spef_file ne "" && ![file isfile $spef_file] } {
  stop "no SPEF at $spef_file"
}
if { $spef_file ne "" } {
  set spef_file [file normalize $spef_file]
}
set sdc_file [setting SDC_FILE]
if { $sdc_file ne "" } {
  set sdc_file [file normalize $sdc_file]
}

# Load
suppress_message STA 1212
foreach file $lib_files {
  if { [catch { read_liberty $file } error] } {
    stop "cannot read $file: $error"
  }
}
if { [catch { read_db $odb_file } error] } {
  stop "cannot read $odb_file: $error"
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  stop "$odb_file holds no block"
}
set design [$block getName]

# Every cell that carries signals needs a slow-corner view
set unmapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
    continue
  }
  if { [get_lib_cells -quiet [$master getName]] eq "" } {
    dict set unmapped [$master getName] 1
  }
}
if { [dict size $unmapped] } {
  stop "no Liberty view of [join [lrange [dict keys $unmapped] 0 4] {, }]; add it to EXTRA_LIB_FILES"
}

# Constraints
# The SDC sources its parts by paths from the project root.
cd $root
if { $sdc_file eq "" } {
  set sdc_file sdc/${design}_func.sdc
}
if { ![file isfile $sdc_file] } {
  stop "no SDC at $sdc_file"
}
if { [catch { read_sdc $sdc_file } error] } {
  stop "cannot read $sdc_file: $error"
}

# Parasitics
# Clocks are propagated first, because the estimate leaves ideal clock nets
# without wires.
foreach clock [all_clocks] {
  if { ![get_property $clock is_virtual] } {
    set_propagated_clock $clock
  }
}
if { $spef_file ne "" } {
  if { [catch { read_spef $spef_file } error] } {
    stop "cannot read $spef_file: $error"
  }
  set parasitics "read from [setting SPEF_FILE]"
} else {
  source [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/setRC.tcl
  # The platform's clock wire RC is 51 ohm/um, while the trees run on M5 at
  # about 19, as in the flow's own stage settings.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement (estimate_parasitics -placement, no SPEF), clock wires on M5"
}

# Domains
set domains [clock_domains]

# Register clock pins and their arrivals
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] } {
      dict set blocks [$master getName] 1
    }
  }
}
collect_clock_pins $domains $blocks

# Clock tree present
lassign [widest_clock_net] widest_net widest
if { $widest > $tree_fanout_limit } {
  stop "net $widest_net drives $widest register clock pins, so $odb_file has no built clock tree"
}

find_crossings $domains

# Report
puts ""
puts "Clock hand-off report of $design"
puts "  database     $odb_file"
puts "  constraints  $sdc_file"
puts "  liberty      $lib_note, [llength $lib_files] files in all"
puts "  parasitics   $parasitics"
if { $design eq "carrier" } {
  puts "  arrivals     from the partition's clk_core pin; the flat figure adds the top's trunk"
  set partition_pattern *
} else {
  puts "  arrivals     from the clk_core port"
  set partition_pattern u_carrier*
}
puts "  limits       insertion at partition flops core [dict get $insertion_limit core] ps, d2 and d4 [dict get $insertion_limit d2] ps; skew $skew_limit ps"
set missed [report_clock_figures $domains $partition_pattern]

puts ""
if { $missed } {
  puts "FAIL: $missed limits missed in the clock hand-off report of $design"
  exit 1
}
puts "clock report of $design: every limit met"
