source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage $::env(FLOW_DIR)/9_route.odb {slow fast}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source_route_hook

lassign [split $signal_layers -] bottom top
set spef $::env(FLOW_DIR)/10_eco.spef
set round 0

# cells as they stand, to find what an edit adds, resizes or moves
proc cells_now {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# every net at a changed cell loses its wires and is routed again, from what the others leave
proc route_again {before {extra {}}} {
  global bottom top spef round
  set touched [dict create]
  foreach net $extra {
    dict set touched [$net getName] $net
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco round $round: [dict size $touched] nets to route again"
  global_route -end_incremental
  # a call that ends with violations leaves its wires, and the next call goes on from them
  for {set call 1} {$call <= 3} {incr call} {
    set report $::env(FLOW_DIR)/10_eco_drc_${round}_$call.rpt
    detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 \
      -droute_end_iter $::eco_route_iterations \
      {*}$::detail_route_options
    set channel [open $report]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    puts "router violations: $violations"
    if {!$violations} break
  }
  if {$violations} {
    error "the ECO route left $violations violations"
  }
  extract_corners $spef
  incr round
}

extract_corners $spef
set gates [lmap inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
  set inst
}]

# The two gates of a two-port memory are one branch, which takes its delay cells ahead of both, so
# that its read and write clocks stay on one net up to the gates.
set branches [dict create]
foreach gate $gates {
  set sinks [sinks_of [[$gate findITerm GCLK] getNet]]
  set branch [$gate getName]
  if {[llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
    set branch [[[lindex $sinks 0] getInst] getName]
  }
  dict lappend branches $branch $gate
}

# the tree was balanced on estimated wires. Branches that end early on the routed wires get delay
# cells ahead of their gates, until all end within the window below the latest.
for {set pass 0} {$pass < $eco_balance_rounds} {incr pass} {
  set ends [measure_branches $gates]
  set latest [tcl::mathfunc::max {*}[dict values $ends]]
  set earliest [tcl::mathfunc::min {*}[dict values $ends]]
  puts [format "routed branches end %.1f to %.1f ps" $earliest $latest]
  if {$latest - $earliest <= $eco_clock_window} break

  set before [cells_now]
  pad_cells
  global_route -start_incremental
  unset_dont_touch $gates
  set added 0
  dict for {branch members} $branches {
    set end [tcl::mathfunc::min {*}[lmap gate $members { dict get $ends $gate }]]
    set count [expr {int(floor(($latest - $eco_clock_window / 2.0 - $end) / $clock_delay_estimate + 0.5))}]
    if {$count <= 0} continue
    delay_ahead [lmap gate $members { $gate findITerm CLK }] $count
    incr added $count
  }
  set_dont_touch $gates
  puts "eco: $added delay cells ahead of early branches"
  detailed_placement
  global_connect
  check_placement
  route_again $before
}

take_shift_hold
take_memory_hold_margin
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "routed: setup %.1f ps, hold %.1f ps, inputs at their shift mode hold" $setup $hold]
report_checks -path_delay max -fields {fanout} -digits 1
report_checks -path_delay min -fields {fanout} -digits 1

if {$setup < $eco_setup_margin || $hold < $eco_hold_margin} {
  set before [cells_now]
  pad_cells
  global_route -start_incremental
  # The scan enable is held constant by case analysis, so no repair since its tree was built has
  # seen the slews in it. On the routed wires the constants are lifted while design repair runs,
  # and set again as the functional constraints give them.
  unset_case_analysis [get_ports $constant_ports]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  set_case_analysis 0 [get_ports $constant_ports]
  if {$setup < $eco_setup_margin} {
    if {[llength [info procs eco_setup_settings]]} {
      eco_setup_settings
    }
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$hold < $eco_hold_margin} {
    # An input's nets up to its first fanout are held, so that hold repair pads only the branches
    # that miss hold. Padded ahead of the fanout, a port delays its long decode paths too, and at
    # 909 ps those have no time for a delay cell (runs/19).
    set port_nets [input_port_nets]
    hold_nets $port_nets 1
    puts "eco: [llength $port_nets] input nets held for hold repair"
    repair_hold $eco_hold_margin
    hold_nets $port_nets 0
  }
  detailed_placement
  global_connect
  check_placement
  route_again $before
}
# a clock net above the leaf level stays on M6 and M7 but for the last micron to each pin. Where
# the router left those layers elsewhere, the net loses its wires and is routed again.
proc pin_reach {net} {
  set access [ord::microns_to_dbu $::clock_pin_access]
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
      [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
  }
  return $boxes
}

# points where a net's wire runs below the clock layers away from its pins, with the routing level
# of the layer at each
proc detour_points {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set reach [pin_reach $net]
  set lowest [[[ord::get_db_tech] findLayer [lindex [split $::clock_trunk_layers -] 0]] getRoutingLevel]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set level 0
  set points {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set level [[$decoder getLayer] getRoutingLevel]
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT] && $level < $lowest} {
      lassign [$decoder getPoint] x y
      set near 0
      foreach box $reach {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend points [list $x $y $level]
      }
    }
  }
  return $points
}

# signal nets with wires on the given layers inside any of the boxes, which a blockage there
# would leave in violation unless they are routed again
proc nets_through {boxes layer_names} {
  set found {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set bounds [$wire getBBox]
    if {$bounds eq "NULL" || $bounds eq ""} continue
    set near 0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {[$bounds xMax] >= $x1 && [$bounds xMin] <= $x2 && [$bounds yMax] >= $y1 && [$bounds yMin] <= $y2} {
        set near 1
        break
      }
    }
    if {!$near} continue
    $shapes begin $wire
    set inside 0
    while {!$inside && [$shapes next $shape]} {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $layer_names} continue
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {[$shape xMax] >= $x1 && [$shape xMin] <= $x2 && [$shape yMax] >= $y1 && [$shape yMin] <= $y2} {
          set inside 1
          break
        }
      }
    }
    if {$inside} {
      lappend found $net
    }
  }
  return $found
}

# spare flops that the tree builder left on a leaf of their own join their nearest register's leaf
set before [cells_now]
global_route -start_incremental
set spare_nets [spare_flops_off_spare_leaves]
if {[llength $spare_nets]} {
  route_again $before $spare_nets
} else {
  global_route -end_incremental
}

# the parts of a box outside a hole, as up to four boxes
proc box_minus {box hole} {
  lassign $box x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
    return [list $box]
  }
  set parts {}
  if {$hx1 > $x1} {
    lappend parts [list $x1 $y1 $hx1 $y2]
  }
  if {$hx2 < $x2} {
    lappend parts [list $hx2 $y1 $x2 $y2]
  }
  set mx1 [expr {max($x1, $hx1)}]
  set mx2 [expr {min($x2, $hx2)}]
  if {$hy1 > $y1} {
    lappend parts [list $mx1 $y1 $mx2 $hy1]
  }
  if {$hy2 < $y2} {
    lappend parts [list $mx1 $hy2 $mx2 $y2]
  }
  return $parts
}

proc detour_nets {} {
  lmap net $::clock_upper_nets { expr {[llength [detour_points $net]] ? $net : [continue]} }
}

set detours [detour_nets]
puts "eco: [llength $detours] clock nets above the leaf level leave [string map {- { and }} $clock_trunk_layers] away from their pins"
if {[llength $detours]} {
  global_route -start_incremental
  route_again [cells_now] $detours
  set detours [detour_nets]
  puts "eco: [llength $detours] such clock nets after routing them again"
}

# Where a net keeps its detour, the layers below the clock layers are blocked for a while round
# each point, so that the router has to change tracks on M6 and M7 elsewhere. The stacks of the
# power grid take the M6 and M7 tracks beside the reserved ones, and a clock net that meets one
# where it changes tracks otherwise drops to M4 and M5. Only the detour's own layer and those
# between it and the clock layers are blocked, since blockages on M3 and M4 round a jog on M5
# crowd the cells' pins below and left the router with violations on M2. Each attempt blocks
# round every point of the attempts before it as well, since a jog that is blocked in one place
# tends to move a little along the same wire. The blockages leave out the micron round each of the
# net's pins where it may leave the clock layers, or a descent just beyond it could only move
# further away.
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set seen_points {}
for {set attempt 1} {$attempt <= $eco_detour_rounds && [llength $detours]} {incr attempt} {
  set reach [ord::microns_to_dbu [expr {$attempt * $eco_detour_block}]]
  set blocks {}
  set boxes {}
  set blocked_layers {}
  foreach net $detours {
    foreach point [detour_points $net] {
      lappend seen_points [list {*}$point [$net getName]]
    }
  }
  foreach point [lsort -unique $seen_points] {
    lassign $point x y level name
    set box [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    # the memories' pins lie on M4 at their edges, so no blockage comes near a memory
    set clear 1
    foreach macro $macros {
      lassign $macro x1 y1 x2 y2
      if {[lindex $box 2] >= $x1 - $reach && [lindex $box 0] <= $x2 + $reach &&
          [lindex $box 3] >= $y1 - $reach && [lindex $box 1] <= $y2 + $reach} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    set parts [list $box]
    foreach hole [pin_reach [$block findNet $name]] {
      set parts [concat {*}[lmap part $parts { box_minus $part $hole }]]
    }
    foreach part $parts {
      lappend boxes $part
      foreach layer $eco_detour_layers {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {[$tech_layer getRoutingLevel] < $level} continue
        lappend blocks [odb::dbObstruction_create $block $tech_layer {*}$part]
        lappend blocked_layers $layer
      }
    }
  }
  if {![llength $boxes]} break
  # other nets' wires under the blockages go too, or they would stand in violation of them
  set crossing [nets_through $boxes [lsort -unique $blocked_layers]]
  puts "eco: [llength $blocks] blockages round the detours of [llength $detours] clock nets, over [llength $crossing] other nets"
  set rerouted [lsort -unique [concat $detours $crossing]]
  global_route -start_incremental
  set failed [catch {route_again [cells_now] $rerouted} message]
  foreach obstruction $blocks {
    odb::dbObstruction_destroy $obstruction
  }
  # where the blockages leave the router no clean way, the same nets are routed without them
  if {$failed} {
    puts "eco: $message round the blockages, so the nets are routed again without them"
    global_route -start_incremental
    route_again [cells_now] $rerouted
  }
  set detours [detour_nets]
  puts "eco: [llength $detours] such clock nets after routing them round the blockages"
}

# the detour rounds route clock nets again, and a clock arrival moved there can take a short path,
# such as a scan shift between units, below the hold margin. Hold is repaired once more on the
# final clock wires.
if {$round && [worst_slack -min] < $eco_hold_margin} {
  set before [cells_now]
  global_route -start_incremental
  set port_nets [input_port_nets]
  hold_nets $port_nets 1
  repair_hold $eco_hold_margin
  hold_nets $port_nets 0
  detailed_placement
  global_connect
  check_placement
  route_again $before
  set detours [detour_nets]
  puts [format "eco: hold %.1f ps after its repair on the final clock wires, %d clock nets with a detour" \
    [worst_slack -min] [llength $detours]]
}

if {!$round} {
  puts "eco: timing and clock are met, nothing to mend"
}

check_antennas
check_wiring
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  error [format "eco: setup %.1f ps and hold %.1f ps after the repairs" [worst_slack -max] [worst_slack -min]]
}
write_stage 10_eco
