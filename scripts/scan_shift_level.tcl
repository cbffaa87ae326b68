# Per-level files for the scan shift bench (tb/scan_shift_tb.v)
# Usage: tclsh scripts/scan_shift_level.tcl WORK MODELS NETLIST CHAINS ?PARTITION_NETLIST PARTITION_CHAINS?
# MODELS lists the files of the SRAM models.

proc fail { message } {
  puts stderr "scan_shift: $message"
  exit 1
}

proc read_lines { path } {
  if { ![file isfile $path] } {
    fail "missing input $path"
  }
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  return $lines
}

# Ports and cells of a flat netlist
# Each file written by OpenROAD holds one module. Its first module is the
# level, and every instance line gives a cell type.
proc read_netlist { path } {
  set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
  set name ""
  set ports {}
  set types {}
  set instances {}
  foreach line [read_lines $path] {
    if { $name eq "" } {
      regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $line -> name
      continue
    }
    if { [regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_$]*)\s*;} $line -> direction - high low port] } {
      set width 1
      if { $high ne "" } {
        set width [expr {abs($high - $low) + 1}]
      }
      lappend ports $port $direction $width
      continue
    }
    if { [regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> type instance] } {
      if { $type in $keywords } {
        continue
      }
      dict incr types $type
      lappend instances $type [string trimleft $instance "\\"]
    }
    if { [regexp {^\s*endmodule} $line] } {
      break
    }
  }
  if { $name eq "" } {
    fail "no module in $path"
  }
  return [dict create name $name ports $ports types $types instances $instances]
}

proc port_width { netlist port } {
  foreach {name direction width} [dict get $netlist ports] {
    if { $name eq $port } {
      return $width
    }
  }
  return 0
}

# Chains of a chain file
# The header gives each chain's length, and the flop lines must agree with it.
proc read_chains { path } {
  set lengths {}
  set flops {}
  foreach line [read_lines $path] {
    if { [regexp {^# chain (\d+) (\S+) (\d+)$} $line -> bit domain length] } {
      dict set lengths $bit $length
      dict set flops $bit {}
    } elseif { [regexp {^(\d+) \S+ (\S+)$} $line -> bit instance] } {
      if { ![dict exists $flops $bit] } {
        fail "$path lists a flop of chain $bit, which has no header line"
      }
      dict lappend flops $bit [string map {\\ {}} $instance]
    }
  }
  if { [dict size $lengths] == 0 } {
    fail "$path holds no chain"
  }
  dict for {bit length} $lengths {
    set listed [llength [dict get $flops $bit]]
    if { $listed != $length || $length == 0 } {
      fail "$path: chain $bit has $length flops in its header and $listed listed"
    }
  }
  return [dict create lengths $lengths flops $flops]
}

lassign $argv work models netlist_path chains_path partition_path partition_chains_path
if { $chains_path eq "" } {
  fail "usage: scan_shift_level.tcl WORK MODELS NETLIST CHAINS ?PARTITION_NETLIST PARTITION_CHAINS?"
}
set level [read_netlist $netlist_path]
set chains [read_chains $chains_path]

# Chains seen at the level's ports
# A partition's chain j comes out at bit k * width + j of the level, where k
# is the last digit run of the instance name (u_carrier2 has bits 11:8).
set width [port_width $level scan_in]
if { $width == 0 || [port_width $level scan_out] != $width } {
  fail "[dict get $level name] has no scan_in and scan_out of one width"
}
if { $width > 32 } {
  fail "the bench draws at most 32 chains a cycle, [dict get $level name] has $width"
}
set lengths {}
set probes {}
dict for {bit length} [dict get $chains lengths] {
  dict set lengths $bit $length
  set index 0
  foreach flop [dict get $chains flops $bit] {
    lappend probes [list $bit [incr index] "" $flop]
  }
}
set partition_name ""
if { $partition_path ne "" } {
  set partition [read_netlist $partition_path]
  set partition_chains [read_chains $partition_chains_path]
  set partition_name [dict get $partition name]
  set partition_width [port_width $partition scan_in]
  set placed 0
  foreach {type instance} [dict get $level instances] {
    if { $type ne $partition_name } {
      continue
    }
    if { ![regexp {(\d+)$} $instance -> number] } {
      fail "partition instance $instance has no number"
    }
    incr placed
    dict for {bit length} [dict get $partition_chains lengths] {
      set level_bit [expr {[scan $number %d] * $partition_width + $bit}]
      if { [dict exists $lengths $level_bit] } {
        fail "scan_in\[$level_bit\] has a chain of the level and one of $instance"
      }
      dict set lengths $level_bit $length
      set index 0
      foreach flop [dict get $partition_chains flops $bit] {
        lappend probes [list $level_bit [incr index] $instance $flop]
      }
    }
  }
  if { $placed == 0 } {
    fail "[dict get $level name] holds no instance of $partition_name"
  }
} elseif { [llength [dict get $level instances]] == 0 } {
  fail "$netlist_path holds no cells"
}
for {set bit 0} {$bit < $width} {incr bit} {
  if { ![dict exists $lengths $bit] } {
    fail "scan_in\[$bit\] of [dict get $level name] has no chain in the chain files"
  }
}
dict for {bit length} $lengths {
  if { $bit >= $width } {
    fail "chain $bit lies outside scan_in\[[expr {$width - 1}]:0\]"
  }
}

# Cell models
# The ICG's statetable gives no function that Yosys reads from Liberty, so
# its latch is written here, and cells without logic (taps, fillers, decaps)
# get empty modules. Every other cell must come from Liberty.
set known {}
foreach path $models {
  foreach line [read_lines $path] {
    if { [regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $line -> module] } {
      dict set known $module 1
    }
  }
}
set types [dict get $level types]
if { $partition_name ne "" } {
  dict set known $partition_name 1
  dict for {type count} [dict get $partition types] {
    dict incr types $type $count
  }
}
set extra {}
set liberty_cells {}
foreach type [lsort [dict keys $types]] {
  if { [dict exists $known $type] } {
    continue
  }
  if { [string match ICG*_ASAP7_* $type] } {
    append extra "module $type (GCLK, ENA, SE, CLK);\n"
    append extra "  output GCLK;\n  input ENA;\n  input SE;\n  input CLK;\n\n"
    append extra "  reg enable;\n\n"
    append extra "  always @(CLK or ENA or SE)\n    if (!CLK)\n      enable <= ENA | SE;\n\n"
    append extra "  assign GCLK = CLK & enable;\n\nendmodule\n\n"
  } elseif { [regexp {^(TAPCELL|FILLER|DECAP)} $type] } {
    append extra "module $type;\nendmodule\n\n"
  } else {
    lappend liberty_cells $type
  }
}
set stream [open $work/cells_used.txt w]
puts $stream [join $liberty_cells "\n"]
close $stream

# Bench includes
proc escaped { name } {
  return "\\$name "
}

set stream [open $work/scan_shift_width.vh w]
set longest 0
dict for {bit length} $lengths {
  set longest [expr {max($longest, $length)}]
}
puts $stream "localparam WIDTH = $width;"
puts $stream "localparam LONGEST = $longest;"
puts $stream "localparam FLOPS = [llength $probes];"
close $stream

set stream [open $work/scan_shift_level.vh w]
set special {
  clk_core clock pclk clock rst_n reset_n presetn reset_n
  scan_en scan_en test_mode test_mode div_sync div_sync scan_in scan_in scan_out scan_out
}
foreach required {clk_core rst_n scan_en test_mode} {
  if { [port_width $level $required] == 0 } {
    fail "[dict get $level name] has no $required port"
  }
}
set connections {}
foreach {port direction port_width} [dict get $level ports] {
  if { [dict exists $special $port] } {
    lappend connections "    .$port ([dict get $special $port])"
  } elseif { $direction eq "input" } {
    lappend connections "    .$port (${port_width}'d0)"
  } else {
    lappend connections "    .$port ()"
  }
}
puts $stream "[dict get $level name] dut (\n[join $connections ",\n"]\n  );\n"
puts $stream "task load_chains;\n  begin"
dict for {bit length} $lengths {
  puts $stream "    length\[$bit\] = $length;"
}
puts $stream "  end\nendtask\n"
puts $stream "task check_flops;\n  begin"
foreach probe $probes {
  lassign $probe bit index instance flop
  set path "dut."
  set label $flop
  if { $instance ne "" } {
    append path "[escaped $instance]."
    set label "$instance/$flop"
  }
  append path "[escaped $flop].QN"
  puts $stream "    check_flop($bit, $index, $path, \"$label\");"
}
puts $stream "  end\nendtask"
close $stream

set stream [open $work/scan_shift_cells.v w]
puts -nonewline $stream $extra
close $stream

puts "scan_shift: [dict get $level name], [dict size $lengths] chains, longest $longest, [llength $probes] flops"
