source [file join [file dirname [info script]] common.tcl]

read_stage $::env(FLOW_DIR)/6_detail_place.odb {slow fast}
pad_cells
set_wire_rc -clock -layer $clock_wire_layer

set db [ord::get_db]
set block [ord::get_db_block]
set root [[$block findBTerm $clock_port] getNet]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set spine_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]

spare_flops_to_leaves

# what the port drives: clock gates alone. A gate whose output reaches a memory clock pin is a
# memory gate; the others are register gates.
set gates {}
set memory_gates {}
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![string match $clock_gate_pattern [$master getName]]} {
    error "clock tree: the clock port drives [$inst getName], a [$master getName]"
  }
  set loads [[$inst findITerm GCLK] getNet]
  set memory_loads [lmap load [$loads getITerms] {
    if {![$load isInputSignal] || ![[[$load getInst] getMaster] isBlock]} continue
    set load
  }]
  if {![llength $memory_loads]} {
    lappend gates $inst
  } elseif {[llength $memory_loads] == 1 && [llength [$loads getITerms]] == 2} {
    lappend memory_gates $inst
  } else {
    error "clock tree: [$inst getName] drives a memory clock pin and [expr {[llength [$loads getITerms]] - 2}] other loads"
  }
}
set memories [lsort -unique [lmap gate $memory_gates { [lindex [sinks_of [[$gate findITerm GCLK] getNet]] 0] getInst }]]
puts "clock tree: [llength $gates] register gates and [llength $memory_gates] memory gates on $clock_port, for [llength $memories] memories"
set memory_clock_pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach mterm [$master getMTerms] {
    set port [get_lib_pins -quiet */[$master getName]/[$mterm getName]]
    if {[llength $port] && [get_property [lindex $port 0] is_clock]} {
      incr memory_clock_pins
    }
  }
}
if {[llength $memory_gates] != $memory_clock_pins} {
  error "clock tree: [llength $memory_gates] memory gates, where the memories have $memory_clock_pins clock pins"
}

# sign-off wants a buffer between every port and the logic, so the repairs keep the port buffers
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    lappend port_buffers [$inst getName]
  }
}
set_dont_touch $port_buffers
puts "clock tree: [llength $port_buffers] port buffers kept"


proc place_at {inst x y} {
  set x [expr {$x - [microns [[$inst getMaster] getWidth]] / 2.0}]
  set y [expr {$y - [microns [[$inst getMaster] getHeight]] / 2.0}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc span_of {sinks} {
  set xs [lsort -real [lmap sink $sinks { lindex [centre_of [$sink getInst]] 0 }]]
  set ys [lsort -real [lmap sink $sinks { lindex [centre_of [$sink getInst]] 1 }]]
  list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]
}

# registers in groups of at most the gate span, cut across the longer side. The cut goes at the
# widest gap between neighbours where that gap is half the span or more, and at the median
# otherwise, so that a few registers far from the rest take a copy of their own.
proc split_sinks {sinks} {
  lassign [span_of $sinks] width height
  if {$width + $height <= $::clock_gate_span || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index 0 [lmap sink $sinks { list [lindex [centre_of [$sink getInst]] $axis] $sink }]]
  set half [expr {[llength $sorted] / 2}]
  set widest 0.0
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index 0] - [lindex $sorted [expr {$index - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  if {$widest >= $::clock_gate_span / 2.0} {
    set half $cut
  }
  set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] { lindex $entry 1 }]
  set second [lmap entry [lrange $sorted $half end] { lindex $entry 1 }]
  concat [split_sinks $first] [split_sinks $second]
}

# a gate whose registers spread wide gets a copy for each group of them. One branch across the
# core needs two or three levels more than the others, and every branch would wait for it.
set copies 0
foreach gate $gates {
  set groups [split_sinks [sinks_of [[$gate findITerm GCLK] getNet]]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$index]
    foreach pin {ENA SE CLK} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set branch [odb::dbNet_create $block [$copy getName]_gated]
    $branch setSigType CLOCK
    [$copy findITerm GCLK] connect $branch
    foreach sink $group {
      $sink disconnect
      $sink connect $branch
    }
    lappend gates $copy
    incr copies
  }
}
puts "clock tree: $copies copies of clock gates for registers spread wide"

# each gate goes to the middle of its registers, so that its branch is as short as it can be.
# Placement left the gates near the clock port, which pulled them all towards the centre.
foreach gate $gates {
  set sinks [sinks_of [[$gate findITerm GCLK] getNet]]
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [centre_of [$sink getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  place_at $gate [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
}

# each buffer's output net takes its name with a suffix, since a net and an instance of one
# name are taken for each other in SPEF
set trunk_cells {}
proc clock_buffer {name cell x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $cell] $name]
  place_at $inst $x $y
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_output]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $name
  return $output
}

# trunk on M7 from the port down the gap between the macro groups to the core centre, where one
# buffer for each half of the spine drives the ribs of that half on M6
lassign $clock_trunk_cells port_cell centre_cell
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set trunk_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set trunk [clock_buffer clock_trunk $port_cell $trunk_x [expr {$core_uy - 2.0}] $root]

# each rib is two nets on M7, one to the north of the spine and one to the south, so that no
# driver carries more than a quarter of the core height
set span [expr {($core_ux - $core_lx) / $clock_ribs}]
set ribs [dict create]
foreach side {west east} offset {-1.0 1.0} {
  set spine [clock_buffer clock_spine_$side $centre_cell [expr {$trunk_x + $offset}] $spine_y $trunk]
  for {set rib 0} {$rib < $clock_ribs / 2} {incr rib} {
    set index [expr {$side eq "west" ? $rib : $rib + $clock_ribs / 2}]
    set x [expr {$core_lx + ($index + 0.5) * $span}]
    foreach half {north south} shift {0.6 -0.6} {
      set net [clock_buffer clock_rib_${index}_$half $clock_rib_cell $x [expr {$spine_y + $shift}] $spine]
      dict set ribs $index,$half $net
    }
  }
}

proc nearest_rib {x y} {
  set index [expr {min($::clock_ribs - 1, max(0, int(($x - $::core_lx) / $::span)))}]
  dict get $::ribs $index,[expr {$y >= $::spine_y ? "north" : "south"}]
}

foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [nearest_rib {*}[centre_of $gate]]
}

# a memory clock pin loads as much as forty registers, so each memory gate drives its pin alone,
# from the cell named for it, beside the pin in the channel by the memory's edge. The gates hang on
# the ribs before the branches are balanced, so that each rib carries its final load.
foreach gate $memory_gates {
  set pin [lindex [sinks_of [[$gate findITerm GCLK] getNet]] 0]
  set memory [$pin getInst]
  lassign [$pin getAvgXY] found x y
  set x [microns $x]
  set y [microns $y]
  set box [$memory getBBox]
  set channel [expr {$x - [microns [$box xMin]] < [microns [$box xMax]] - $x ? -1.0 : 1.0}]
  $gate swapMaster [$db findMaster $memory_clock_gate_cell]
  place_at $gate [expr {$x + $channel * ($macro_halo + 1.0)}] $y
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [nearest_rib $x $y]
  puts [format "%s: beside %s at (%.2f, %.2f)" [$gate getName] [pin_name $pin] $x $y]
}
dict for {name rib} $ribs {
  puts "[$rib getName]: [expr {[llength [$rib getITerms]] - 1}] clock gates"
}

global_connect
detailed_placement
foreach name $trunk_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch $trunk_cells

# leaf trees below every gate
set leaf_nets [lmap gate $gates { [[$gate findITerm GCLK] getNet] getName }]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $clock_tree_cells -max_skew $clock_max_skew \
  -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]

# the tree builder balances each gate's branch alone. Gates with short branches get delay cells
# ahead of them, until every branch ends within a window below the latest. The first round stays
# short of the target, and later rounds measure what a delay cell adds.
proc branch_ends {gates} {
  detailed_placement
  estimate_parasitics -placement
  measure_branches $gates
}

set branch [branch_ends $gates]
set latest [tcl::mathfunc::max {*}[dict values $branch]]
set target [expr {$latest - $clock_balance_window}]
set cell_delay $clock_delay_estimate
set delay_cells 0
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
  set added {}
  foreach gate $gates {
    set count [expr {($target - [dict get $branch $gate]) / $cell_delay}]
    set count [expr {$round ? int(floor($count + 0.5)) : int(floor($count))}]
    if {$count <= 0} continue
    delay_ahead [$gate findITerm CLK] $count
    dict set added $gate $count
  }
  if {![dict size $added]} break
  set before $branch
  set branch [branch_ends $gates]
  set gains [lsort -real [lmap {gate count} $added {
    expr {([dict get $branch $gate] - [dict get $before $gate]) / $count}
  }]]
  set cell_delay [lindex $gains [expr {[llength $gains] / 2}]]
  set count [tcl::mathop::+ {*}[dict values $added]]
  incr delay_cells $count
  puts [format "balance round %d: %d delay cells of %.1f ps, branches end %.1f to %.1f ps against %.1f" \
    $round $count $cell_delay [tcl::mathfunc::min {*}[dict values $branch]] \
    [tcl::mathfunc::max {*}[dict values $branch]] $target]
}

set registers {}
foreach gate $gates {
  lappend registers {*}[sinks_of [[$gate findITerm GCLK] getNet]]
}
set register_mean [mean_arrival $registers]
puts [format "clock tree: %d delay cells, registers at %.1f ps on average" $delay_cells $register_mean]

# delay cells ahead of each memory gate, up to the registers' mean arrival less the lead set for
# memories. A memory's two gates share every delay cell, so that its read and write clocks split
# only at the gates and rise together.
foreach memory $memories {
  set own [lmap gate $memory_gates {
    if {[[lindex [sinks_of [[$gate findITerm GCLK] getNet]] 0] getInst] ne $memory} continue
    set gate
  }]
  set target [expr {$register_mean - $memory_clock_lead}]
  set count 0
  while {1} {
    estimate_parasitics -placement
    set early [tcl::mathfunc::min {*}[lmap gate $own { arrival [pin_name [lindex [sinks_of [[$gate findITerm GCLK] getNet]] 0]] }]]
    if {$early > $target - $cell_delay / 2.0} break
    lassign [[[lindex $own 0] findITerm CLK] getAvgXY] found x y
    insert_buffer -load_pins [get_pins [lmap gate $own { pin_name [$gate findITerm CLK] }]] \
      -buffer_cell $::clock_delay_cell -location [list [microns $x] [microns $y]] \
      -buffer_name clock_delay -net_name clock_delay_output
    incr count
  }
  if {[llength [lsort -unique [lmap gate $own { [$gate findITerm CLK] getNet }]]] != 1} {
    error "clock tree: the clock gates of [$memory getName] are not on one net"
  }
  set arrivals [lmap gate $own { format %.1f [arrival [pin_name [lindex [sinks_of [[$gate findITerm GCLK] getNet]] 0]]] }]
  puts "[$memory getName]: $count delay cells ahead of its [llength $own] gates, clock at [join $arrivals {, }] ps"
}

detailed_placement
check_placement

# the repairs that follow leave the gates and delay cells where the balance put them
set balanced {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_delay* $name] || [string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    lappend balanced $name
  }
}
set_dont_touch $balanced

# scan chains in clock branches. Placement stitched each chain by location alone, so neighbours
# behind different leaf nets follow each other and the skew between their branches costs hold
# delay. Each chain keeps its registers, its first and its last, and takes the registers of one
# leaf net in a run, the runs in the order in which the old chain first reached them.

# the scan input that a net reaches, directly or through buffers
proc scan_load {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set found [scan_load [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

proc chain_from {net} {
  set order {}
  while {[set si [scan_load $net 3]] ne ""} {
    set inst [$si getInst]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $order
}

set runs_before 0
set runs_after 0
set removed 0
set old_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set order [chain_from $head]
  set leaf_of [dict create]
  set runs {}
  set previous ""
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne $previous} {
      incr runs_before
    }
    set previous $leaf
    if {$inst eq [lindex $order 0] || $inst eq [lindex $order end]} continue
    if {![dict exists $leaf_of $leaf]} {
      lappend runs $leaf
    }
    dict lappend leaf_of $leaf $inst
  }
  set middle {}
  foreach leaf $runs {
    lappend middle {*}[dict get $leaf_of $leaf]
  }
  set new_order [concat [list [lindex $order 0]] $middle [list [lindex $order end]]]
  if {[llength $new_order] != [llength $order]} {
    error "scan chains: chain $chain has [llength $order] registers, reordered [llength $new_order]"
  }

  # the old links between scan inputs
  foreach inst [lrange $order 1 end] {
    set si [$inst findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
  }
  set previous [[lindex $new_order 0] findITerm QN]
  foreach inst [lrange $new_order 1 end] {
    [$inst findITerm SI] connect [$previous getNet]
    set previous [$inst findITerm QN]
  }

  set previous ""
  foreach inst $new_order {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne $previous} {
      incr runs_after
    }
    set previous $leaf
  }
}
# buffers that served the old links alone
foreach name $old_nets {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
puts "scan chains: $runs_before runs of one leaf net before, $runs_after after, $removed buffers removed"

# port budgets count from the registers' mean arrival once the tree stands
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

hold_spares

# repair at both corners. Hold waits for the routed wires, since buffers put in on estimated
# wires padded many paths that the routed layout did not need padded.
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_connect
check_placement
check_supplies
estimate_parasitics -placement

report_design_area
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -fields {fanout} -digits 1
report_checks -path_delay min -fields {fanout} -digits 1

write_stage 7_clock_tree
