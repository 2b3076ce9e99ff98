source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage $::env(FLOW_DIR)/7_clock_tree.odb {slow fast}
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
pad_cells

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

source_route_hook

# capacity kept back for pin access. The cells' pins are reached from M2 and M3, and only the
# memories' pins lie on M4. No pin lies on M6 or M7, whose reserved tracks are blockages already,
# so those layers keep nothing back: over the memories M6 carries every east-west route.
foreach {layers adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $::env(FLOW_DIR)/8_congestion_first.rpt -verbose

# demand against free tracks where the plan expects the worst: the payload band's crossing under
# and over the signal table, and the granule rotate between P2 and P3
set segments $::env(FLOW_DIR)/8_global_route.segments
write_global_route_segments $segments

proc free_tracks {layer_name cut from to} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set blocked {}
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # a macro that obstructs a layer anywhere is taken to obstruct it all over, as the memories do
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {$layer in [lmap box [$master getObstructions] { $box getTechLayer }]} {
      set box [$inst getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set free 0
  foreach position $positions {
    if {$position < $from || $position > $to} continue
    lassign [expr {$horizontal ? [list $cut $position] : [list $position $cut]}] x y
    set open 1
    foreach rect $blocked {
      lassign $rect x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set open 0
        break
      }
    }
    incr free $open
  }
  return $free
}

# routes on a layer that cross the line at cut between from and to, each counted once
proc crossings {layer_name cut from to} {
  set horizontal [expr {[[$::tech findLayer $layer_name] getDirection] eq "HORIZONTAL"}]
  set count 0
  set channel [open $::segments]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 6} continue
    lassign $line x1 y1 layer1 x2 y2 layer2
    if {$layer1 ne $layer_name || $layer2 ne $layer_name} continue
    lassign [expr {$horizontal ? [list $x1 $x2 $y1] : [list $y1 $y2 $x1]}] a b along
    if {min($a, $b) <= $cut && max($a, $b) > $cut && $along > $from && $along < $to} {
      incr count
    }
  }
  close $channel
  return $count
}

proc congestion {name layers cut from to} {
  foreach layer $layers {
    set demand [crossings $layer $cut $from $to]
    set free [free_tracks $layer $cut $from $to]
    if {!$free && !$demand} {
      puts [format "congestion %-24s %s: obstructed" $name $layer]
      continue
    }
    if {!$free} {
      puts [format "congestion %-24s %s: %5d routes on no free track" $name $layer $demand]
      continue
    }
    puts [format "congestion %-24s %s: %5d routes on %5d free tracks, %5.1f%%" $name $layer $demand $free \
      [expr {100.0 * $demand / $free}]]
  }
}

proc registers_behind {gate_pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $gate_pattern [$inst getName]]} {
      lappend found {*}[lmap iterm [sinks_of [[$inst findITerm GCLK] getNet]] { $iterm getInst }]
    }
  }
  return $found
}

proc mean_x {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [[$inst getBBox] xMin]}]
  }
  return [expr {int($sum / [llength $insts])}]
}

set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $signal_table_macro} {
    set table [$inst getBBox]
  }
}
set table_x [expr {([$table xMin] + [$table xMax]) / 2}]
# routes in the gcells that straddle the table's edges run past it, so they count as below it
set edge [ord::microns_to_dbu 1.0]
congestion "below the signal table" {M2 M4 M6} $table_x [$core yMin] [expr {[$table yMin] + $edge}]
congestion "over the signal table" {M2 M4 M6} $table_x [expr {[$table yMin] + $edge}] [expr {[$table yMax] - $edge}]

# P2 and P3 are found by the registers behind their clock gates and the gates' copies
set p2 [mean_x [registers_behind $rotator_first_gate]]
set p3 [mean_x [registers_behind $rotator_last_gate]]
set band [expr {([$core yMin] + [$table yMin]) / 2}]
congestion "across the rotator" {M3 M5 M7} $band $p2 $p3
congestion "along the rotator" {M2 M4 M6} [expr {($p2 + $p3) / 2}] [$core yMin] [$table yMin]

# repair on the global routes, then route again from the legal placement, so that the routes
# handed to detailed routing have a congestion report of their own
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_connect
check_placement
# the router writes the report only where some gcell edge is over capacity
set congestion_report $::env(FLOW_DIR)/8_congestion.rpt
file delete -force $congestion_report
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose

# detailed routing starts only from routes that keep within the capacity of every gcell edge
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  set overflow [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  error "global route: $overflow gcell edges over capacity, listed in [file tail $congestion_report]"
}
puts "global route: no gcell edge over capacity"

# the kit has no antenna diode, so any violation is mended by bridges on higher layers
set antennas [check_antennas]
if {$antennas} {
  repair_antennas -jumper_only -ratio_margin $antenna_margin
  set antennas [check_antennas]
}
puts "antenna violations: $antennas"

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -fields {fanout} -digits 1
report_checks -path_delay min -fields {fanout} -digits 1

write_guides $::env(FLOW_DIR)/8_global_route.guide
write_stage 8_global_route
