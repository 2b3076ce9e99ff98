source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage $::env(ECO_START) {slow fast}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set changes [open $::env(FLOW_DIR)/13_eco_changes.txt w]

source_route_hook

lassign [split $signal_layers -] bottom top
set spef $::env(FLOW_DIR)/13_eco.spef

# the start's own worst slacks, as the release left them
extract_corners $spef
take_shift_hold
take_memory_hold_margin
set start_setup [worst_slack -max]
set start_hold [worst_slack -min]

# wires of the start, to prove at the end that only the touched nets were routed again
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set boxes {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $boxes
}
set start_wires [dict create]
foreach net [$block getNets] {
  dict set start_wires [$net getName] [wire_shapes $net]
}

# start cells and their places, to prove at the end that none has moved
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# a new cell sits on fill, within this many microns of its place, with no signal wire on M1 or M2
# within the clearance of it
set eco_pin_layers {M1 M2}
set eco_search_reach 20.0
set eco_wire_clearance 0.1

# the registers of the change, found by their RTL names
proc register {pattern} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
    set inst
  }]
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern, where one register was expected"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no connected QN"
  }
  return [$iterm getNet]
}

set result [register *u_translate.t3_flag_ok*]
set flags [lmap bit {0 1 2} { register "*u_translate.t2_flag\\\[$bit\\\]*" }]
set data [$result findITerm D]
set old_net [$data getNet]
puts $changes "register [$result getName] ([[$result getMaster] getName]), data net [$old_net getName]"
foreach flag $flags {
  puts $changes "register [$flag getName] ([[$flag getMaster] getName]), QN net [[output_net $flag] getName]"
}

# free sites for a new cell: fill cells that it replaces whole, in a run of fill that keeps a site
# to spare at each end, so that no padded neighbour loses its gap and no new fill is needed
proc fill_runs {} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::fill_cells} continue
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
  set runs {}
  dict for {y cells} $rows {
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
      if {[llength $run] && [lindex $run end 1] == [lindex $cell 0]} {
        lappend run $cell
      } else {
        if {[llength $run]} {
          lappend runs [list $y $run]
        }
        set run [list $cell]
      }
    }
    lappend runs [list $y $run]
  }
  return $runs
}

# shapes of signal wires on the pin layers and their vias near a point. A new cell goes where none
# lies over it, so that its pins are reached without moving a neighbour's wires.
proc pin_layer_shapes {x y reach} {
  set found {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set bounds [$wire getBBox]
    if {$bounds eq "NULL" || $bounds eq ""} continue
    if {[$bounds xMax] < $x - $reach || [$bounds xMin] > $x + $reach ||
        [$bounds yMax] < $y - $reach || [$bounds yMin] > $y + $reach} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $::eco_pin_layers} continue
      } elseif {[[[$shape getTechVia] getBottomLayer] getName] ni $::eco_pin_layers} continue
      lappend found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $found
}

proc free_slot {master x y} {
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set width [$master getWidth]
  set height [$master getHeight]
  set candidates {}
  foreach run [fill_runs] {
    lassign $run row_y cells
    set low [expr {[lindex $cells 0 0] + $site}]
    set high [expr {[lindex $cells end 1] - $site}]
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      set at [lindex $cells $first 0]
      if {$at < $low} continue
      for {set last $first} {$last < $count && [lindex $cells $last 1] < $at + $width} {incr last} {}
      if {$last >= $count || [lindex $cells $last 1] != $at + $width || $at + $width > $high} continue
      set distance [expr {abs($at + $width / 2 - $x) + abs($row_y - $y)}]
      lappend candidates [list $distance $at $row_y [lmap cell [lrange $cells $first $last] { lindex $cell 2 }]]
    }
  }
  set reach [ord::microns_to_dbu $::eco_search_reach]
  set clear [ord::microns_to_dbu $::eco_wire_clearance]
  set shapes [pin_layer_shapes $x $y [expr {$reach + $clear}]]
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance at row_y fillers
    if {$distance > $reach} break
    set x1 [expr {$at - $clear}]
    set y1 [expr {$row_y - $clear}]
    set x2 [expr {$at + $width + $clear}]
    set y2 [expr {$row_y + $height + $clear}]
    set free 1
    foreach box $shapes {
      lassign $box sx1 sy1 sx2 sy2
      if {$sx2 > $x1 && $sx1 < $x2 && $sy2 > $y1 && $sy1 < $y2} {
        set free 0
        break
      }
    }
    if {$free} {
      return [list $at $row_y $fillers]
    }
  }
  error "no free sites for [$master getName] within $::eco_search_reach um"
}

# a new cell on free sites near a point, in place of the fill cells there
proc place_new {name master x y} {
  lassign [free_slot $master $x $y] at row_y fillers
  set orient [[lindex $fillers 0] getOrient]
  set removed [lmap filler $fillers { $filler getName }]
  foreach filler $fillers {
    odb::dbInst_destroy $filler
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient $orient
  $inst setLocation $at $row_y
  $inst setPlacementStatus PLACED
  puts $::changes [format "added %s (%s) at %.3f %.3f, in place of fill cells %s" $name [$master getName] \
    [microns $at] [microns $row_y] [join $removed {, }]]
  return [list $inst $removed]
}

proc centre {insts} {
  set xs 0
  set ys 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
    incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

# the flops keep only QN, so the aligned term is the AND of the three inverted flag bits, and the
# new data input is the AND of that term and the old one. Neither cell has four inputs, so
# neither needs padding.
global_route -start_incremental
set and3 [[ord::get_db] findMaster AND3x1_ASAP7_75t_L]
set and2 [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
lassign [centre [list $result]] result_x result_y
lassign [centre $flags] flags_x flags_y
lassign [place_new eco_flag_aligned_gate $and3 [expr {($flags_x + $result_x) / 2}] [expr {($flags_y + $result_y) / 2}]] \
  aligned_cell removed_first
lassign [place_new eco_flag_ok_gate $and2 $result_x $result_y] result_cell removed_second

set aligned_net [odb::dbNet_create $block eco_flag_aligned]
set result_net [odb::dbNet_create $block eco_flag_ok]
foreach pin {A B C} flag $flags {
  connect $aligned_cell $pin [output_net $flag]
}
connect $aligned_cell Y $aligned_net
connect $result_cell A $old_net
connect $result_cell B $aligned_net
connect $result_cell Y $result_net
$data disconnect
$data connect $result_net
global_connect
check_supplies

# The touched nets keep their wires. The incremental global route takes off the parts that no
# longer serve, and detailed routing goes on from the rest. Nets whose wires were destroyed were
# routed anew in full, and the router then moved a neighbour's wires to clear a via.
set touched [concat [list $old_net $aligned_net $result_net] [lmap flag $flags { output_net $flag }]]
set touched_names [lmap net $touched { $net getName }]
foreach name $touched_names {
  puts $changes "net routed again: $name"
}
global_route -end_incremental

# a call that ends with violations leaves its wires, and the next call goes on from them
for {set call 1} {$call <= 3} {incr call} {
  set report $::env(FLOW_DIR)/13_eco_drc_$call.rpt
  detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 \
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

global_connect
check_placement
check_supplies

set moved {}
set removed {}
foreach name [dict keys $start] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
    continue
  }
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [dict get $start $name]} {
    lappend moved $name
  }
}
set fillers [concat $removed_first $removed_second]
foreach name $removed {
  if {$name ni $fillers} {
    error "start cell $name was removed"
  }
}
if {[llength $moved]} {
  error "[llength $moved] start cells moved or changed, such as [lrange $moved 0 4]"
}
puts $changes "start cells removed: [llength $removed], all fill cells under the new cells; moved or resized: 0"

set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in $touched_names} continue
  if {![dict exists $start_wires $name] || [wire_shapes $net] ne [dict get $start_wires $name]} {
    lappend rerouted $name
  }
}
if {[llength $rerouted]} {
  error "[llength $rerouted] nets that the ECO does not touch were routed again, such as [lrange $rerouted 0 4]"
}
set faults [check_wiring]
if {$faults} {
  error "the ECO's wiring has $faults opens, dead ends or rings"
}
puts $changes "other nets routed again: 0; wiring faults: 0"

# timing as sign-off reads it: the inputs at their shift mode hold, the memories with their margin
extract_corners $spef
take_shift_hold
take_memory_hold_margin
set setup [worst_slack -max]
set hold [worst_slack -min]
proc slack_through {pins delay} {
  set worst ""
  foreach path [find_timing_paths -through [get_pins $pins] -path_delay $delay -group_path_count 100] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set new_pins {eco_flag_aligned_gate/Y eco_flag_ok_gate/Y}
set new_setup [slack_through $new_pins max]
set new_hold [slack_through $new_pins min]
puts $changes [format "new paths: setup %.1f ps, hold %.1f ps (flow margins %s and %s ps)" \
  $new_setup $new_hold $eco_setup_margin $eco_hold_margin]
puts $changes [format "worst slack: setup %.1f ps and hold %.1f ps, against %.1f and %.1f ps at the start" \
  $setup $hold $start_setup $start_hold]
foreach delay {max min} {
  report_checks -path_delay $delay -through [get_pins eco_flag_ok_gate/Y] -fields {fanout slew cap} -digits 1
  report_checks -path_delay $delay -through [get_pins eco_flag_aligned_gate/Y] -fields {fanout slew cap} -digits 1
}
report_checks -path_delay max -fields {fanout} -digits 1
report_checks -path_delay min -fields {fanout} -digits 1
close $changes

# the new paths keep the flow's margins, and no other path may lose slack to the rerouted nets
if {$new_setup < $eco_setup_margin || $new_hold < $eco_hold_margin} {
  error "the new paths leave setup at $new_setup ps or hold at $new_hold ps, under the flow's margins"
}
if {$setup < min($start_setup, $eco_setup_margin) - 0.5 || $hold < min($start_hold, $eco_hold_margin) - 0.5} {
  error "the ECO leaves the worst setup at $setup ps or hold at $hold ps, below the start's"
}

check_antennas
report_design_area
write_db $::env(ECO_ODB)
