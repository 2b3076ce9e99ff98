set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/spares.tcl

# the memories have one view, so each corner reads the same file for them
proc read_kit {{corners slow}} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib [concat [set ::${corners}_libs] $::macro_libs] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [set ::${corner}_libs] $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# a query in the constraints that matches nothing stops the run. The timer would only warn and
# drop the line, which leaves its ports or paths unconstrained.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::strict_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [::strict_QUERY {*}$args]
      if {![llength $found]} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename $query {}
    rename ::strict_$query $query
  }
  if {$failed} {
    error "$sdc: $message"
  }
}

proc read_stage {odb {corners slow}} {
  read_kit $corners
  read_db $odb
  read_constraints $::env(FUNC_SDC)
  source $::rc_script
  set_dont_use $::place_dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_trunk_layers
  source_repair_hook
}

# the repair's own hook, where the environment names one, may steer the repairs and add options of
# its own to hold repair in hold_repair_options
proc source_repair_hook {} {
  set ::hold_repair_options {}
  if {![info exists ::env(REPAIR_HOOK)] || $::env(REPAIR_HOOK) eq ""} return
  uplevel #0 [list source $::env(REPAIR_HOOK)]
}

# masters that take one site of padding on each side: flops, clock gates and any cell with
# four or more signal inputs. The router needs the free sites to reach their pins.
proc padded_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCoreAutoPlaceable]} continue
      set clocked 0
      set inputs 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT"} continue
        switch [$mterm getSigType] {
          CLOCK { set clocked 1 }
          SIGNAL { incr inputs }
        }
      }
      if {$clocked || $inputs >= $::padded_min_inputs} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

proc pad_cells {} {
  set_placement_padding -masters [padded_masters] -left $::padded_sites -right $::padded_sites
}

# stop on any endpoint, port or clock pin that the constraints leave untimed
proc check_constraints {} {
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops
  }
  if {[string trim $report] ne ""} {
    puts $report
    error "constraints leave parts of the design untimed"
  }
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
}

# the router's own hook, where the environment names one, can hold the clock nets above the
# leaf level to their layers in detailed routing too. It finds them in clock_upper_nets, and may
# add options of its own to detailed routing in detail_route_options.
proc source_route_hook {} {
  set ::detail_route_options {}
  if {![info exists ::env(ROUTE_HOOK)] || $::env(ROUTE_HOOK) eq ""} return
  set ::clock_upper_nets [upper_clock_nets]
  uplevel #0 [list source $::env(ROUTE_HOOK)]
}

# The stages time the functional mode alone, where scan shift gives the inputs less hold time.
# Before hold repair the inputs therefore take the shift mode's least delay. Sign-off picks the register that the inputs count from at one corner, the flow at two, and it
# read the inputs' hold up to 5.5 ps below the flow's, so the inputs keep a margin of their own.
proc take_shift_hold {} {
  set inputs [lmap port [all_inputs -no_clocks] {
    if {[get_full_name $port] in $::constant_ports} continue
    set port
  }]
  set_input_delay -min [expr {$::shift_input_min - $::input_hold_margin}] {*}[at_mean_arrival $::clock_port] $inputs
}

# the nets from each data and control input through its single-load chain of buffers and
# inverters. The first net with more than one load, or with a load of another kind, is left free.
proc input_port_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    if {$name eq $::clock_port || $name in $::constant_ports} continue
    set net [$bterm getNet]
    set first 1
    while {$net ne "NULL"} {
      set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        if {$first} {
          error "input $name: its own net ends at [pin_name [lindex $loads 0]], not at a port buffer"
        }
        break
      }
      lappend nets $net
      set net [[$inst findITerm Y] getNet]
      set first 0
    }
  }
  if {![llength $nets]} {
    error "no input port nets found"
  }
  return $nets
}

# holds or frees the resizer's hands on odb nets
proc hold_nets {nets held} {
  foreach net $nets {
    $net setDoNotTouch $held
  }
}

# Sign-off read hold at the memories' data pins up to 3.5 ps below the flow (runs/16, trial E), so
# the paths into the memories keep a margin of their own in the flow.
proc take_memory_hold_margin {} {
  set memories [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set memories [string map {\\ {}} [$inst getName]] 1
    }
  }
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[dict exists $memories [file dirname $name]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] < [dict size $memories]} {
    error "[llength $pins] clock pins found on [dict size $memories] memories"
  }
  set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::memory_hold_margin}] $pins
}

# Hold repair takes the kit's larger delay cells, which the placement otherwise leaves out, in
# place of the small buffers, so that a path that needs tens of ps gets one cell, not a chain.
proc repair_hold {margin} {
  unset_dont_use $::hold_delay_cells
  set_dont_use $::hold_barred_cells
  repair_timing -hold -hold_margin $margin -setup_margin $::eco_setup_margin {*}$::hold_repair_options
  unset_dont_use $::hold_barred_cells
  set_dont_use $::hold_delay_cells
}

# clock nets above the leaf level: from the clock port through buffers, inverters and clock gates,
# every net that reaches no register or memory clock pin
proc upper_clock_nets {} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $::clock_port] getNet]]
  set upper {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set gate [string match $::clock_gate_pattern [$master getName]]
      set output [$inst findITerm [expr {$gate ? "GCLK" : "Y"}]]
      if {$gate || (![$master isBlock] && $output ne "NULL" && [[$iterm getMTerm] getSigType] ne "CLOCK")} {
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } else {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend upper $net
    }
  }
  return $upper
}

# clock pins behind a net, through any buffers on it, and their mean arrival. With both corners
# loaded, the late arrival is the slow corner's and the early one the fast corner's.
proc sinks_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match {[BI][UN][FV]*} [[$inst getMaster] getName]]} {
      lappend found {*}[sinks_of [[$inst findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc arrival {pin {edge max}} {
  if {$edge eq "both"} {
    return [expr {([arrival $pin max] + [arrival $pin min]) / 2.0}]
  }
  get_property [get_pins $pin] arrival_${edge}_rise
}

proc mean_arrival {sinks {edge max}} {
  set sum 0.0
  foreach sink $sinks {
    set sum [expr {$sum + [arrival [pin_name $sink] $edge]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# branches are balanced on the late arrival at the slow corner, the early one at the fast corner,
# or the mean of both
proc measure_branches {gates} {
  set ends [dict create]
  foreach gate $gates {
    dict set ends $gate [mean_arrival [sinks_of [[$gate findITerm GCLK] getNet]] $::clock_balance_edge]
  }
  return $ends
}

# delay cells ahead of one or more clock pins of one net, which all take every cell
proc delay_ahead {iterms count} {
  if {[llength [lsort -unique [lmap iterm $iterms { [$iterm getNet] getName }]]] != 1} {
    error "delay_ahead: [join [lmap iterm $iterms { pin_name $iterm }] {, }] are not on one net"
  }
  lassign [[lindex $iterms 0] getAvgXY] found x y
  for {set cell 0} {$cell < $count} {incr cell} {
    insert_buffer -load_pins [get_pins [lmap iterm $iterms { pin_name $iterm }]] -buffer_cell $::clock_delay_cell \
      -location [list [microns $x] [microns $y]] -buffer_name clock_delay -net_name clock_delay_output
  }
}

# one extraction serves every corner, but each corner needs the file read for it, or the
# corners after the first are timed without wires
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    read_spef -corner $corner $spef
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc write_stage {name} {
  write_db $::env(FLOW_DIR)/$name.odb
}
