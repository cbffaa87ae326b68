# Crossing trim: the launch registers that set the worst core/d2 crossings
# Sourced by the routed skew ECO (flow/snowbell/skew_eco.tcl) on extracted
# parasitics, and by flow/snowbell/skew_estimate.tcl (SKEW_TRIM) as a trial
# on a tree database with placement parasitics, once the clocks are
# propagated.
#
# The specification holds the skew of every core/d2 crossing to 100 ps: the
# late arrival of one register against the early arrival of the other, less
# the pessimism of their shared clock path. Below the shared trunk the two
# trees run apart for about 420 ps at SS, so the derates alone take some
# 40 ps of it. On top run 20's tree database (flow/snowbell/skew_estimate.tcl,
# placement parasitics) 266 of the 304 crossing groups over the limit had
# one launch register in their worst pair, the core reset synchronizer's
# last stage u_clocks/u_sync_core/stages[1] (late 641.1 ps, the latest core
# register), which fans out to every d2 register with a synchronous reset.
# The routed run's worst pairs were that register and u_count/free_busy,
# an early one.
#
# A launch register that sets a missed group's worst pair is moved, one
# clock stage at a time, towards the arrival that balances its own
# crossings: late = (earliest early capture + latest late capture + its
# own late-early gap) / 2, over the registers of the other clock that it
# reaches. Earlier: its clock pin moves up to the net that feeds its leaf
# buffer, never past a clock gate, so it keeps its gating. Later: a buffer
# goes in front of its clock pin alone. A move is made only where its
# predicted arrival comes closer to the balance point (trim_register).
#
# Sets trim_moves to the number of moves kept and trim_registers to the
# registers moved. trim_retime is the command that times the design again
# after a move: placement parasitics at the tree stage; on the routed block
# (flow/snowbell/skew_eco.tcl) nothing, since the extracted parasitics
# stand and a moved pin or a new net is timed on its pin loads alone.
global trim_moves trim_registers trim_retime
set trim_moves 0
set trim_registers {}
if { ![info exists trim_retime] } {
  set trim_retime {estimate_parasitics -placement}
}

proc stop {message} {
  utl::error FLW 1140 "crossing trim: $message"
}
# ORFS sources its hooks inside a procedure: the figures' limits are
# globals, so the file is read at the global level.
uplevel #0 [list source [file join [file dirname [file normalize [info script]]] .. .. scripts clock_figures.tcl]]

# The other clock's registers that a launch register reaches: their clock
# pins
proc trim_captures {launch_pin clock} {
  global register_of clocks_at crossing_clocks
  set captures {}
  set cell [get_cells -of_objects [get_pins $launch_pin]]
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach end [get_fanout -from $output -endpoints_only -flat] {
      set register [get_full_name [get_cells -of_objects $end]]
      if { ![dict exists $register_of $register] } {
        continue
      }
      set pin [dict get $register_of $register]
      foreach other [dict get $clocks_at $pin] {
        if { $other ne $clock && $other in $crossing_clocks } {
          dict set captures $pin 1
        }
      }
    }
  }
  return [dict keys $captures]
}

proc trim_arrivals {pin_name} {
  set pin [get_pins $pin_name]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Balance point of a launch register against its captures
proc trim_target {launch_pin captures} {
  lassign [trim_arrivals $launch_pin] late early
  set earliest 1e9
  set latest -1e9
  foreach pin $captures {
    lassign [trim_arrivals $pin] capture_late capture_early
    set earliest [expr {min($earliest, $capture_early)}]
    set latest [expr {max($latest, $capture_late)}]
  }
  return [expr {($earliest + $latest + $late - $early) / 2.0}]
}

# The database pin of a clock pin name
proc trim_iterm {pin_name} {
  return [lindex [sta::sta_to_db_pin [get_pins $pin_name]] 0]
}

# One stage earlier: the clock pin moves to the net that feeds the buffer
# driving its net. Returns the old net, or "" if the driver is no buffer.
proc trim_up {iterm} {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    return ""
  }
  foreach input [[$driver getInst] getITerms] {
    if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
      $iterm disconnect
      $iterm connect [$input getNet]
      return $net
    }
  }
  return ""
}

# Hold that a move would take (ps, at the corner loaded): a later clock
# takes it from the paths into the register, an earlier one from the paths
# out of it. A move goes ahead only with trim_hold_room times its step to
# spare, since the step at FF is smaller but so is the slack. A buffer on a
# register's clock pin takes it trim_buffer_step (ps) later: 22 ps on top
# run 20's tree database, 30 on its routed block.
set ::trim_hold_room 1.2
set ::trim_direction {}
if { ![info exists ::trim_buffer_step] } {
  set ::trim_buffer_step 22.0
}
proc trim_hold_slack {inst later} {
  set name [$inst getName]
  if { $later } {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if { [sta::is_clock $pin] } {
        continue
      }
      set slack [get_property $pin slack_min]
      if { $slack ne "" && $slack < $worst } {
        set worst $slack
      }
    }
    return $worst
  }
  set paths [find_timing_paths -from [get_cells $name] -path_delay min -group_path_count 1]
  if { [llength $paths] == 0 } {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Late arrival at the input of the buffer that drives a clock pin's net,
# where the pin would hang one stage up ("" if no buffer drives the net)
proc trim_up_arrival {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    return ""
  }
  foreach input [[$driver getInst] getITerms] {
    if { [$input isInputSignal] } {
      return [get_property [get_pins [[$driver getInst] getName]/[[$input getMTerm] getName]] arrival_max_rise]
    }
  }
  return ""
}

# A register moves in one direction only, and only where the move's
# predicted arrival (one stage up: the arrival at the leaf buffer's input;
# behind a buffer: trim_buffer_step later) comes closer to its balance
# point by 3 ps or more.
proc trim_register {launch_pin clock} {
  global trim_moves trim_registers trim_retime trim_buffer_step
  set captures [trim_captures $launch_pin $clock]
  if { [llength $captures] == 0 } {
    return
  }
  set iterm [trim_iterm $launch_pin]
  set inst [$iterm getInst]
  for {set step 0} {$step < 3} {incr step} {
    set target [trim_target $launch_pin $captures]
    set late [lindex [trim_arrivals $launch_pin] 0]
    set off [expr {$late - $target}]
    set direction [expr {$off > 0 ? "earlier" : "later"}]
    if { [dict exists $::trim_direction [$inst getName]] && [dict get $::trim_direction [$inst getName]] ne $direction } {
      break
    }
    if { $off > 0 } {
      set predicted [trim_up_arrival $iterm]
      if { $predicted eq "" } {
        break
      }
    } else {
      set predicted [expr {$late + $trim_buffer_step}]
    }
    if { abs($predicted - $target) > abs($off) - 3.0 } {
      break
    }
    set hold [trim_hold_slack $inst [expr {$off < 0}]]
    if { $hold < $::trim_hold_room * abs($predicted - $late) } {
      utl::info FLW 1144 [format "crossing trim: %s at %.1f ps, balance %.1f ps, left: %.1f ps of hold for a %.1f ps move" \
        $launch_pin $late $target $hold [expr {abs($predicted - $late)}]]
      break
    }
    if { $off > 0 } {
      trim_up $iterm
      set how "up one stage"
    } else {
      lassign [$inst getLocation] x y
      insert_buffer -load_pins [list $launch_pin] -buffer_cell BUFx2_ASAP7_75t_L \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_trim -net_name clock_trim_net
      set how "behind a buffer"
    }
    {*}$trim_retime
    set now [lindex [trim_arrivals $launch_pin] 0]
    incr trim_moves
    dict set trim_registers [$inst getName] $inst
    dict set ::trim_direction [$inst getName] $direction
    utl::info FLW 1141 [format "crossing trim: %s at %.1f ps, balance %.1f ps over %d captures; %s, now %.1f ps" \
      $launch_pin $late $target [llength $captures] $how $now]
  }
}

# Up to rounds rounds of moves, and the crossings measured once more after
# the last
proc trim_crossings {rounds} {
  global crossings skew_limit late
  for {set round 0} {$round <= $rounds} {incr round} {
    sta::find_timing_cmd 0
    set domains [clock_domains]
    collect_clock_pins $domains [dict create carrier 1 fakeram_256x64 1 fakeregfile_128x64 1]
    find_crossings $domains
    # Launch registers in the missed groups' worst pairs, most groups first
    set named {}
    set missed 0
    set worst -1e9
    dict for {group value} $crossings {
      lassign $value count skew example side
      set worst [expr {max($worst, $skew)}]
      if { $skew > $skew_limit } {
        incr missed
        regexp {^(\S+) -> } $example -> launch_pin
        dict lappend named $launch_pin [lindex $group 0]
      }
    }
    utl::info FLW 1142 [format "crossing trim: round %d, %d crossing groups, %d over %d ps, worst %.1f ps, %d launch registers named" \
      $round [dict size $crossings] $missed $skew_limit $worst [dict size $named]]
    if { $missed == 0 || $round == $rounds } {
      break
    }
    foreach launch_pin [dict keys $named] {
      trim_register $launch_pin [lindex [dict get $named $launch_pin] 0]
    }
  }
}
