source [file join [file dirname [info script]] common.tcl]

# one mode a session, because the port budgets in each mode's constraints are computed as the
# file is read, against the clock of that mode alone
set mode $::env(HOLD_MODE)
set sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
set ::clock_tree_built 1
read_kit {slow fast}
read_def $::env(HOLD_DEF)

# With scan_en held at 1 by case analysis, this OpenROAD build passes only the falling clock edge
# through the clock gates, so every register loses its clock. The shift constraints are therefore
# read without that line, and scan_en is timed as an input like any other.
if {$mode eq "shift"} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set count [regsub -line {^set_case_analysis 1 \[get_ports scan_en\]$} $text {} text]
  if {$count != 1} {
    error "$sdc: no case analysis line for scan_en to leave out"
  }
  set sdc [file rootname $::env(HOLD_RECORDS)].sdc
  set channel [open $sdc w]
  puts -nonewline $channel $text
  close $channel
}
read_constraints $sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HOLD_SPEF)
}

set block [ord::get_db_block]

# hold buffers, as the repair names them
set hold [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    dict set hold [$inst getName] $inst
  }
}
puts "hold buffers: [dict size $hold]"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the pins each chain of hold buffers ends on, with the chain from its first buffer
proc walk {inst chain} {
  set chain [concat $chain [list [$inst getName]]]
  set net [[$inst findITerm Y] getNet]
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[dict exists $::hold [$load getName]]} {
      lappend found {*}[walk $load $chain]
    } else {
      lappend found [list [pin_name $iterm] $chain]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list [$bterm getName] $chain]
  }
  return $found
}

set terminals {}
dict for {name inst} $hold {
  set driver [driver_of [[$inst findITerm A] getNet]]
  if {$driver ne "NULL" && [dict exists $hold [$driver getName]]} continue
  lappend terminals {*}[walk $inst {}]
}
puts "chain ends: [llength $terminals]"

# the clock gate above a register, or free where the clock reaches it through buffers alone
set gate_of_net [dict create]
proc clock_gate {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    set clock [$inst findITerm clk]
  }
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return none
  }
  set net [$clock getNet]
  set seen {}
  while {1} {
    if {[dict exists $::gate_of_net [$net getName]]} {
      set gate [dict get $::gate_of_net [$net getName]]
      break
    }
    lappend seen [$net getName]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set gate free
      break
    }
    if {[string match $::clock_gate_pattern [[$driver getMaster] getName]]} {
      set gate [$driver getName]
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set gate free
      break
    }
    set net [$input getNet]
  }
  foreach name $seen {
    dict set ::gate_of_net $name $gate
  }
  return $gate
}

proc leaf_net {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return none
  }
  [$clock getNet] getName
}

proc pin_kind {name} {
  set split [string last / $name]
  if {$split < 0} {
    return output_port
  }
  set inst [inst_of $name]
  set pin [string range $name [expr {$split + 1}] end]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro_input
  }
  if {[string match $::clock_gate_pattern [$master getName]]} {
    return gate_enable
  }
  if {$pin eq "SI"} {
    return scan_input
  }
  if {$pin eq "D" && [$master findMTerm CLK] ne "NULL"} {
    return data_input
  }
  return logic
}

# the timer prints bus indices bare, where the database keeps them escaped
proc inst_of {name} {
  set name [string range $name 0 [expr {[string last / $name] - 1}]]
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# both clock sides of a hold check, read off the report: the launch clock at the start register
# and its output, the capture clock, the library hold time and the pessimism removed
proc clock_sides {endpoint start} {
  with_output_to_variable text [list report_checks -to $endpoint -path_delay min -scenes fast \
    -format full_clock_expanded -digits 2]
  set edge {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)}
  set launch ""
  set output ""
  set clock ""
  set hold ""
  set pessimism 0.0
  set previous ""
  set data 1
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      set data 0
    } elseif {[regexp $edge $line -> delay time pin]} {
      if {$data && $pin eq $start && $previous ne ""} {
        set launch $previous
        set output [expr {$time - $previous}]
      }
      set previous $time
      set clock $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> value]} {
      set pessimism $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library hold time} $line -> value]} {
      set hold $value
      break
    }
  }
  if {$data} {
    error "no hold report to [get_full_name $endpoint]"
  }
  list $launch $output $clock $hold $pessimism
}

proc arrival_at {points pin} {
  foreach point $points {
    if {[get_full_name [get_property $point pin]] eq $pin} {
      return [get_property $point arrival]
    }
  }
  return ""
}

set out [open $::env(HOLD_RECORDS) w]
puts $out [join {mode terminal kind chain slack chain_delay start end end_kind start_gate end_gate start_leaf end_leaf
  launch_clock clock_to_output capture_clock hold_time pessimism} \t]
set timed 0
foreach terminal $terminals {
  lassign $terminal pin chain
  set last [lindex $chain end]
  if {[pin_kind $pin] in {logic output_port}} {
    set ends [find_timing_paths -through [get_pins $last/Y] -path_delay min -scenes fast]
  } else {
    set ends [find_timing_paths -to [get_pins $pin] -path_delay min -scenes fast]
  }
  set row [list $mode $pin [pin_kind $pin] [join $chain ,]]
  if {![llength $ends] || [get_property [lindex $ends 0] slack] eq "" ||
      abs([get_property [lindex $ends 0] slack]) > 1e6} {
    puts $out [join [concat $row [lrepeat 14 -]] \t]
    continue
  }
  incr timed
  set end [lindex $ends 0]
  set points [get_property $end points]
  set slack [get_property $end slack]
  set chain_delay [expr {[arrival_at $points $last/Y] - [arrival_at $points [lindex $chain 0]/A]}]
  set start [get_full_name [get_property $end startpoint]]
  set endpoint [get_full_name [get_property $end endpoint]]
  set endpoint_object [get_property $end endpoint]
  if {[string first / $start] >= 0} {
    set start_inst [inst_of $start]
    set start_gate [clock_gate $start_inst]
    set start_leaf [leaf_net $start_inst]
  } else {
    set start_gate port
    set start_leaf port
  }
  if {[string first / $endpoint] >= 0} {
    set end_inst [inst_of $endpoint]
    set end_gate [clock_gate $end_inst]
    set end_leaf [leaf_net $end_inst]
    lassign [clock_sides $endpoint_object $start] launch output capture hold_time pessimism
  } else {
    lassign {port port - - - - -} end_gate end_leaf launch output capture hold_time pessimism
  }
  puts $out [join [concat $row [list [format %.2f $slack] [format %.2f $chain_delay] $start $endpoint [pin_kind $endpoint] \
    $start_gate $end_gate $start_leaf $end_leaf $launch $output \
    $capture $hold_time $pessimism]] \t]
}
close $out
puts "$mode: $timed of [llength $terminals] chain ends timed at FF"
