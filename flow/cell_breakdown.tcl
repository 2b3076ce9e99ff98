source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_kit slow
read_def $::env(BREAKDOWN_DEF)
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BREAKDOWN_SPEF)

set block [ord::get_db_block]
set slack_limit $::env(BREAKDOWN_SLACK)

# instance names of the synthesized netlist, without the escapes that each format adds
set synthesized [dict create]
set channel [open $::env(SYNTH_NETLIST)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9_]+)\s+\\?(\S+)\s*\(} $line -> master name] && [string match *_ASAP7_* $master]} {
    dict set synthesized [string map {\\ {}} $name] 1
  }
}
close $channel
puts "synthesized instances: [dict size $synthesized]"

set clock_buffer_names {clkbuf* clkload* clock_trunk* clock_spine* clock_rib* clock_memory*}
proc group_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return macros
  }
  if {$master in $::fill_cells} {
    return fill
  }
  if {$master eq $::tap_cell} {
    return taps
  }
  if {[string match spare_* $name]} {
    return spares
  }
  if {[string match TIE* $master]} {
    return ties
  }
  if {[string match $::clock_gate_pattern $master]} {
    return [expr {[regexp {_copy[0-9]+$} $name] ? "clock_gate_copies" : "clock_gates"}]
  }
  if {[string match clock_delay* $name]} {
    return clock_delay_cells
  }
  foreach pattern $::clock_buffer_names {
    if {[string match $pattern $name]} {
      return clock_buffers
    }
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold_buffers
  }
  if {[regexp {^(input|output)[0-9]+$} $name]} {
    return port_buffers
  }
  if {[dict exists $::synthesized [string map {\\ {}} $name]]} {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        return registers
      }
    }
    return logic
  }
  return repair
}

# the stage that put each cell in: the first saved stage of the last unbroken run of stages that
# hold its name, since a repair may take a name out and a later one use it again
set stage_names {}
set origin [dict create]
foreach path $::env(BREAKDOWN_STAGES) {
  set stage [file rootname [file tail $path]]
  lappend stage_names $stage
  set present [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    dict set present [lindex $line 0] 1
  }
  close $channel
  if {![dict size $present]} {
    error "$path: no cells"
  }
  dict for {name stage_before} $origin {
    if {![dict exists $present $name]} {
      dict unset origin $name
    }
  }
  dict for {name one} $present {
    if {![dict exists $origin $name]} {
      dict set origin $name $stage
    }
  }
}
proc origin_of {inst} {
  set name [$inst getName]
  expr {[dict exists $::origin $name] ? [dict get $::origin $name] : "final"}
}

proc area_of {inst} {
  set master [$inst getMaster]
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# repair cells by the prefix the repair gave them, with the setup slack through each at SS
set counts [dict create]
set areas [dict create]
set by_origin [dict create]
set slack_bands [dict create]
set groups_file [open $::env(BREAKDOWN_GROUPS) w]
puts $groups_file "instance\tgroup\tstage"
foreach inst [$block getInsts] {
  set group [group_of $inst]
  puts $groups_file "[$inst getName]\t$group\t[origin_of $inst]"
  dict incr counts $group
  dict set areas $group [expr {([dict exists $areas $group] ? [dict get $areas $group] : 0.0) + [area_of $inst]}]
  if {$group ni {repair hold_buffers port_buffers}} continue
  regsub {[0-9_]+$} [$inst getName] {} prefix
  set key [list $group [origin_of $inst] $prefix]
  dict incr by_origin $key
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [get_pins [pin_name $iterm]] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst > 1e6} {
    set band untimed
  } elseif {$worst < 0} {
    set band missed
  } elseif {$worst <= 50} {
    set band 0-50
  } elseif {$worst <= $slack_limit} {
    set band 50-$slack_limit
  } else {
    set band over
  }
  dict incr slack_bands [concat $key $band]
}

close $groups_file

set titles {
  registers "registers from synthesis"
  logic "logic from synthesis, resized cells included"
  port_buffers "port buffers"
  clock_buffers "clock tree buffers"
  clock_gates "clock gates from synthesis"
  clock_gate_copies "copies of clock gates"
  clock_delay_cells "clock delay cells"
  repair "setup and design repair cells"
  hold_buffers "hold buffers"
  ties "tie cells"
  spares "spare cells, tie cells included"
  taps "tap cells"
  macros "memories"
  fill "fill"
}
foreach group [dict keys $counts] {
  if {![dict exists $titles $group]} {
    error "cell breakdown: no title for the group $group"
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [expr {[$core xMax] - [$core xMin]}]] * [microns [expr {[$core yMax] - [$core yMin]}]]}]
puts "placed cells of $::env(BREAKDOWN_DEF)"
puts [format "%-44s %8s %12s %7s" group cells "area (um2)" core]
set cells 0
foreach {group title} $titles {
  if {![dict exists $counts $group]} continue
  set area [dict get $areas $group]
  puts [format "%-44s %8d %12.1f %6.2f%%" $title [dict get $counts $group] $area [expr {100.0 * $area / $core_area}]]
  if {$group ni {fill macros}} {
    incr cells [dict get $counts $group]
  }
}
puts [format "%-44s %8d" "placed cells without fill and memories" $cells]
puts ""
puts "repair, hold and port cells by the stage that put them in and by name, with the setup slack"
puts "at SS of the worst path through each"
set bands [list missed 0-50 50-$slack_limit over untimed]
puts [format "  %-12s %-16s %-18s %6s %7s %6s %7s %6s %7s" group stage name cells {*}$bands]
foreach key [lsort [dict keys $by_origin]] {
  set row [lmap band $bands {
    expr {[dict exists $slack_bands [concat $key $band]] ? [dict get $slack_bands [concat $key $band]] : 0}
  }]
  puts [format "  %-12s %-16s %-18s %6d %7d %6d %7d %6d %7d" {*}$key [dict get $by_origin $key] {*}$row]
}
