# Clock hand-off figures on a timed design, for one level or flat
# The caller loads the design, reads its constraints and parasitics, and
# defines stop.

# Limits (ps)
set insertion_limit {core 595 d2 714 d4 714}
set skew_limit 100
set crossing_clocks {core d2 d4}
# A clock net that reaches more register clock pins than this was left
# unbuffered, so the database has no tree.
set tree_fanout_limit 64

# Domains
proc clock_domains {} {
  global crossing_clocks
  set domains {}
  foreach name {core d2 d4 pclk} {
    set clock [get_clocks -quiet $name]
    if { $clock eq "" } {
      if { $name in $crossing_clocks } {
        stop "the SDC defines no clock $name"
      }
      continue
    }
    if { [get_property $clock is_virtual] } {
      puts "note: $name is a virtual clock at this level and reaches no register"
      continue
    }
    lappend domains $name
  }
  return $domains
}

# Register clock pins and their arrivals
# Arrivals are those of the rising edge, from the clock port, at the slow
# corner with the SDC's derates: late for the max path, early for the min.
# Clock pins of SRAMs are left out, and those of partition abstracts are
# kept apart, since their arrival is only the top's share of the insertion.
# blocks holds the names of the macro and partition masters.
proc collect_clock_pins {domains blocks} {
  global late early domain_pins partition_pins clocks_at register_of macro_pins
  set late {}
  set early {}
  set domain_pins {}
  set partition_pins {}
  set clocks_at {}
  set register_of {}
  set macro_pins 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if { [dict exists $blocks $master] && $master ne "carrier" } {
      incr macro_pins
      continue
    }
    dict set late $name [get_property $pin arrival_max_rise]
    dict set early $name [get_property $pin arrival_min_rise]
    foreach clock $clocks {
      if { $clock ni $domains } {
        continue
      }
      if { $master eq "carrier" } {
        dict lappend partition_pins $clock $name
      } else {
        dict lappend domain_pins $clock $name
      }
    }
    if { $master ne "carrier" } {
      dict set clocks_at $name $clocks
      dict set register_of [get_full_name $cell] $name
    }
  }
  foreach name $domains {
    if { ![dict exists $domain_pins $name] } {
      stop "clock $name reaches no register clock pin"
    }
  }
}

# Clock tree present
# Gives the clock net with the most register clock pins and their count.
proc widest_clock_net {} {
  global late
  set fanout {}
  dict for {name arrival} $late {
    dict incr fanout [get_full_name [get_nets -of_objects [get_pins $name]]]
  }
  return [lrange [lsort -integer -stride 2 -index 1 -decreasing $fanout] 0 1]
}

# Clock paths
# Each clock pin's path back to its port, one pin per step, used to find
# the last pin that a launch and a capture path share. An input pin's
# driver is taken from the timing graph, which crosses hierarchy, so the
# path of a register inside a partition of a flat netlist goes on up
# through the top's tree.
proc clock_parent {pin_name} {
  global parent
  if { [dict exists $parent $pin_name] } {
    return [dict get $parent $pin_name]
  }
  set pin [get_pins -quiet $pin_name]
  set found ""
  if { $pin ne "" && [get_property $pin direction] eq "input" } {
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while { [$edges has_next] } {
      set edge [$edges next]
      if { [$edge role] eq "wire" && ![[$edge from_pin] is_top_level_port] } {
        set found [get_full_name [$edge from_pin]]
      }
    }
    $edges finish
  } elseif { $pin ne "" } {
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
      if { [sta::is_clock $input] } {
        set found [get_full_name $input]
        break
      }
    }
  }
  dict set parent $pin_name $found
  return $found
}

proc clock_path {pin_name} {
  global clock_paths
  if { ![dict exists $clock_paths $pin_name] } {
    set path [list $pin_name]
    set step [clock_parent $pin_name]
    while { $step ne "" && [llength $path] < 200 } {
      lappend path $step
      set step [clock_parent $step]
    }
    dict set clock_paths $pin_name [lreverse $path]
  }
  return [dict get $clock_paths $pin_name]
}

# Crossings
# Endpoints come from the timer, one per data pin that a path from the
# other clock reaches. The path ends are read out at once, since
# later arrival queries free them.
# For every capture register, each register of the launch clock in its
# fan-in is a pair. The skew of a pair is the later of launch before
# capture and capture before launch, late arrival against early, less the
# pessimism of the clock path that both share.
proc find_crossings {domains} {
  global crossing_clocks late early clocks_at register_of
  global parent clock_paths tree_late tree_early crossings
  set parent {}
  set clock_paths {}
  set tree_late {}
  set tree_early {}
  dict for {name arrival} $late {
    foreach step [clock_path $name] {
      if { ![dict exists $tree_late $step] } {
        set pin [get_pins $step]
        dict set tree_late $step [get_property $pin arrival_max_rise]
        dict set tree_early $step [get_property $pin arrival_min_rise]
      }
    }
  }

  set endpoints {}
  foreach launch $crossing_clocks {
    foreach capture $crossing_clocks {
      if { $launch eq $capture || $launch ni $domains || $capture ni $domains } {
        continue
      }
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $ends {
        if { ![get_property [$end pin] is_port] } {
          dict set endpoints [list $launch $capture [get_full_name [$end pin]]] 1
        }
      }
    }
  }

  set crossings {}
  foreach key [dict keys $endpoints] {
    lassign $key launch capture data_pin
    set capture_register [get_full_name [get_cells -of_objects [get_pins $data_pin]]]
    if { ![dict exists $register_of $capture_register] } {
      continue
    }
    set capture_pin [dict get $register_of $capture_register]
    if { $capture ni [dict get $clocks_at $capture_pin] } {
      continue
    }
    set capture_path [clock_path $capture_pin]
    set bus [regsub {\[\d+\]$} [regsub {\$_.*$} $capture_register {}] {}]
    foreach start [get_fanin -to [get_pins $data_pin] -startpoints_only -flat] {
      set launch_pin [get_full_name $start]
      if { ![dict exists $clocks_at $launch_pin] || $launch ni [dict get $clocks_at $launch_pin] } {
        continue
      }
      set launch_path [clock_path $launch_pin]
      set common ""
      foreach step $launch_path other $capture_path {
        if { $step ne $other } {
          break
        }
        set common $step
      }
      set pessimism [expr {$common eq "" ? 0.0 : [dict get $tree_late $common] - [dict get $tree_early $common]}]
      set launch_later [expr {[dict get $late $launch_pin] - [dict get $early $capture_pin] - $pessimism}]
      set capture_later [expr {[dict get $late $capture_pin] - [dict get $early $launch_pin] - $pessimism}]
      if { $launch_later >= $capture_later } {
        set skew $launch_later
        set side "launch later"
      } else {
        set skew $capture_later
        set side "capture later"
      }
      set group [list $launch $capture $bus]
      if { ![dict exists $crossings $group] } {
        dict set crossings $group [list 0 -1e9 "" ""]
      }
      lassign [dict get $crossings $group] count worst example worst_side
      incr count
      if { $skew > $worst } {
        set worst $skew
        set worst_side $side
        set example "$launch_pin -> $data_pin"
      }
      dict set crossings $group [list $count $worst $example $worst_side]
    }
  }
}

# Report
# Prints the insertion, skew and crossing tables and gives the number of
# limits missed. partition_pattern picks the partition flops by name.
proc report_clock_figures {domains partition_pattern} {
  global insertion_limit skew_limit crossing_clocks
  global late domain_pins partition_pins macro_pins crossings
  set missed 0
  puts ""
  puts "Insertion delay, late arrival at register clock pins (ps)"
  puts "  The limits hold at the partition flops; the other registers are shown"
  puts "  on a line of their own, without a limit."
  puts [format "  %-6s %-9s %9s %8s %8s %8s %8s  %s" domain registers count min mean max limit ""]
  foreach name $domains {
    set partition_values {}
    set other_values {}
    foreach pin [dict get $domain_pins $name] {
      if { [string match $partition_pattern $pin] } {
        lappend partition_values [dict get $late $pin]
      } else {
        lappend other_values [dict get $late $pin]
      }
    }
    set verdict ""
    set limit -
    if { [dict exists $insertion_limit $name] } {
      set limit [dict get $insertion_limit $name]
      if { [llength $partition_values] == 0 } {
        set verdict "no partition flops at this level"
      } elseif { [tcl::mathfunc::max {*}$partition_values] > $limit } {
        set verdict "MISSED"
        incr missed
      } else {
        set verdict ok
      }
    }
    foreach {group values group_limit group_verdict} [list partition $partition_values $limit $verdict other $other_values - ""] {
      if { [llength $values] == 0 } {
        continue
      }
      set values [lsort -real $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "  %-6s %-9s %9d %8.1f %8.1f %8.1f %8s  %s" $name $group [llength $values] \
        [lindex $values 0] $mean [lindex $values end] $group_limit $group_verdict]
    }
  }
  if { $macro_pins } {
    puts "  $macro_pins SRAM clock pins are left out"
  }

  # Partition pins
  # With partition abstracts, the flat insertion is this arrival plus the
  # partition's own figure, so only an arrival that misses on its own fails.
  if { [dict size $partition_pins] } {
    puts ""
    puts "Arrival at the partitions' clock pins, the top's share of the insertion (ps)"
    puts [format "  %-6s %9s %8s %8s %8s %8s  %s" domain pins min mean max limit ""]
    dict for {name pins} $partition_pins {
      set values [lsort -real [lmap pin $pins {dict get $late $pin}]]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set limit [expr {[dict exists $insertion_limit $name] ? [dict get $insertion_limit $name] : "-"}]
      set verdict "add the partition's own insertion"
      if { $limit ne "-" && [lindex $values end] > $limit } {
        set verdict MISSED
        incr missed
      }
      puts [format "  %-6s %9d %8.1f %8.1f %8.1f %8s  %s" $name [llength $values] \
        [lindex $values 0] $mean [lindex $values end] $limit $verdict]
    }
  }

  puts ""
  puts "Skew within each domain, spread of late arrivals (ps)"
  puts [format "  %-6s %8s %8s  %-9s %s" domain skew limit "" "earliest and latest pins"]
  foreach name $domains {
    set ranked [lsort -real -stride 2 -index 1 [concat {*}[lmap pin [dict get $domain_pins $name] {list $pin [dict get $late $pin]}]]]
    set skew [expr {[lindex $ranked end] - [lindex $ranked 1]}]
    set verdict ok
    if { $skew > $skew_limit } {
      set verdict MISSED
      incr missed
    }
    puts [format "  %-6s %8.1f %8d  %-9s %s" $name $skew $skew_limit $verdict [lindex $ranked 0]]
    puts [format "  %-6s %8s %8s  %-9s %s" "" "" "" "" [lindex $ranked end-1]]
  }

  puts ""
  puts "Crossings, by clock pair and capture register (ps)"
  puts "  A pair is a launch register in the fan-in of a capture register. Its skew"
  puts "  is the late arrival of one clock against the early arrival of the other,"
  puts "  less the pessimism of their shared clock path."
  puts [format "  %-6s %-7s %-44s %6s %7s %6s  %-7s %s" launch capture "capture register" pairs skew limit "" "worst pair"]
  set pairs_total 0
  set groups [lsort -index 0 [lsort -index 1 [lsort -index 2 [dict keys $crossings]]]]
  foreach group $groups {
    lassign $group launch capture bus
    lassign [dict get $crossings $group] count worst example side
    incr pairs_total $count
    set verdict ok
    if { $worst > $skew_limit } {
      set verdict MISSED
      incr missed
    }
    puts [format "  %-6s %-7s %-44s %6d %7.1f %6d  %-7s %s (%s)" $launch $capture $bus $count $worst $skew_limit $verdict $example $side]
  }
  if { [llength $groups] == 0 } {
    stop "no register-to-register crossing between [join $crossing_clocks {, }] was found"
  }
  puts [format "  %d capture registers or buses, %d pairs" [llength $groups] $pairs_total]
  return $missed
}
