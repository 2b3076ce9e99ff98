set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

proc read_kit {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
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

proc read_stage {odb} {
  read_kit
  read_db $odb
  read_constraints $::env(FUNC_SDC)
  source $::rc_script
  set_dont_use $::place_dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_trunk_layers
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

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc write_stage {name} {
  write_db $::env(FLOW_DIR)/$name.odb
}
