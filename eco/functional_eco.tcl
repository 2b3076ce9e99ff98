source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
read_stage $::env(ECO_START) {slow fast}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set changes [open $::env(FLOW_DIR)/13_eco_changes.txt w]

source_route_hook
if {![info exists ::env(ECO_HOOK)] || $::env(ECO_HOOK) eq ""} {
  error "no ECO hook named: the stage needs its wiring check"
}
source $::env(ECO_HOOK)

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
    set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
    lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $boxes
}
set start_wires [dict create]
foreach net [$block getNets] {
  dict set start_wires [$net getName] [wire_shapes $net]
}

# every instance with its master, place, orientation and connections
proc pins_of {inst} {
  lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
}
set start [dict create]
set start_pins [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
  dict set start_pins [$inst getName] [pins_of $inst]
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc signal_inputs {inst} {
  lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    set iterm
  }
}

proc loads_of {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# the register of the change, found by its RTL name
set found [lmap inst [$block getInsts] {
  if {![string match *u_scoreboard.b1_error* [string map {\\ {}} [$inst getName]]]} continue
  set inst
}]
if {[llength $found] != 1} {
  error "[llength $found] instances match u_scoreboard.b1_error, where one register was expected"
}
set register [lindex $found 0]
set data [$register findITerm D]
if {$data eq "NULL" || [$data getNet] eq "NULL"} {
  error "[$register getName] has no connected D"
}
puts $changes "register [$register getName] ([[$register getMaster] getName]), data net [[$data getNet] getName]"

# the path from axi_bresp[1] to the register: its port buffer, then single-load buffers to D.
# The new term joins it at the port buffer's output.
set response_port [$block findBTerm {axi_bresp[1]}]
set exokay_port [$block findBTerm {axi_bresp[0]}]
if {$response_port eq "NULL" || $exokay_port eq "NULL"} {
  error "the B response ports are missing"
}
set loads [loads_of [$response_port getNet]]
if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  error "axi_bresp\[1\] does not end at one port buffer"
}
set port_buffer [[lindex $loads 0] getInst]
set joined_net [[$port_buffer findITerm Y] getNet]
set net $joined_net
set chain {}
while 1 {
  set loads [loads_of $net]
  if {[llength $loads] != 1} {
    error "[$net getName] on the way from axi_bresp\[1\] to D has [llength $loads] loads"
  }
  set load [lindex $loads 0]
  if {$load eq $data} break
  set inst [$load getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    error "axi_bresp\[1\] reaches [pin_name $load] on the way to D"
  }
  lappend chain [$inst getName]
  set net [[$inst findITerm Y] getNet]
}
set joined_load [lindex [loads_of $joined_net] 0]
puts $changes "path: axi_bresp\[1\], port buffer [$port_buffer getName], net [$joined_net getName],\
  buffers [join $chain {, }], to D"
if {[$exokay_port getNet] eq "NULL" || [llength [loads_of [$exokay_port getNet]]]} {
  error "axi_bresp\[0\] has no net, or loads already"
}

# the spares: the complete group nearest the pin of axi_bresp[0], whose cells are all still on
# their tie nets
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> number]} {
    dict lappend groups $number $inst
  }
}
proc unused {inst} {
  foreach iterm [signal_inputs $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"
        && ![string match spare_*_tie_* [[$iterm getNet] getName]]} {
      return 0
    }
  }
  return 1
}
lassign [centre [$exokay_port getBBox]] pin_x pin_y
set best {}
dict for {number cells} $groups {
  set whole 1
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach inst $cells {
    if {![unused $inst]} {
      set whole 0
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {!$whole} continue
  set distance [expr {abs(($x0 + $x1) / 2 - $pin_x) + abs(($y0 + $y1) / 2 - $pin_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $number]
  }
}
if {$best eq ""} {
  error "no complete spare group"
}
lassign $best distance number
set group [format spare_%s $number]
proc spare {group kind} {
  set inst [[ord::get_db_block] findInst ${group}_${kind}_0]
  if {$inst eq "NULL"} {
    error "$group has no ${kind}_0"
  }
  return $inst
}
set gate [spare $group or2]
set buffer [spare $group buf]
puts $changes [format "spares: group %s, %.2f um from the pin of axi_bresp\[0\]: %s (%s), %s (%s)" $group \
  [microns $distance] [$buffer getName] [[$buffer getMaster] getName] [$gate getName] [[$gate getMaster] getName]]

# the spares found must be the ones that eco/ lists
set listed {}
set channel [open $::env(ECO_SPARES)]
foreach line [split [read $channel] \n] {
  if {[regexp {^(spare_[0-9]+_[a-z0-9]+_[0-9]+)\t} $line -> name]} {
    lappend listed $name
  }
}
close $channel
if {[lsort $listed] ne [lsort [list [$buffer getName] [$gate getName]]]} {
  error "the stage found [$buffer getName] and [$gate getName], and $::env(ECO_SPARES) lists $listed"
}

# off their tie nets, then into the path: axi_bresp[0] through the spare buffer, which is the
# pin's port cell, and the OR of both bits ahead of the buffers to D
global_route -start_incremental
set tie_nets {}
foreach inst [list $buffer $gate] {
  $inst setDoNotTouch 0
  foreach iterm [signal_inputs $inst] {
    set tie [$iterm getNet]
    if {[lsearch -exact $tie_nets $tie] < 0} {
      lappend tie_nets $tie
    }
    $tie setDoNotTouch 0
    $iterm disconnect
  }
}
foreach net [list [$exokay_port getNet] $joined_net] {
  $net setDoNotTouch 0
}

set exokay_net [odb::dbNet_create $block eco_bresp_exokay]
set error_net [odb::dbNet_create $block eco_bresp_error]
[$buffer findITerm A] connect [$exokay_port getNet]
[$buffer findITerm Y] connect $exokay_net
[$gate findITerm B] connect $exokay_net
$joined_load disconnect
[$gate findITerm A] connect $joined_net
[$gate findITerm Y] connect $error_net
$joined_load connect $error_net
foreach inst [list $buffer $gate] {
  $inst setDoNotTouch 1
}
foreach net [concat $tie_nets [list [$exokay_port getNet] $joined_net]] {
  $net setDoNotTouch 1
}
global_connect
check_supplies

# The touched nets keep their wires. The incremental global route takes off the parts that no
# longer serve, and detailed routing goes on from the rest.
set touched [concat [list [$exokay_port getNet] $exokay_net $joined_net $error_net] $tie_nets]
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

# no instance added, removed, moved or given another master, fill included, and no pin of an
# instance but those of the two spares and the joined load connected anew
set moved {}
set added {}
set rewired {}
set edited [list [$buffer getName] [$gate getName] [[$joined_load getInst] getName]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend added $name
    continue
  }
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne
      [dict get $start $name]} {
    lappend moved $name
  }
  if {$name ni $edited && [pins_of $inst] ne [dict get $start_pins $name]} {
    lappend rewired $name
  }
}
set removed [expr {[dict size $start] - ([llength [$block getInsts]] - [llength $added])}]
if {[llength $added] || $removed} {
  error "[llength $added] instances added and $removed removed, such as [lrange $added 0 4]"
}
if {[llength $moved]} {
  error "[llength $moved] instances moved or changed, such as [lrange $moved 0 4]"
}
if {[llength $rewired]} {
  error "[llength $rewired] instances connected anew, such as [lrange $rewired 0 4]"
}
puts $changes "instances added, removed, moved or resized: 0, fill and spares included"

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
set faults [count_wiring_faults]
if {$faults} {
  error "the ECO's wiring has $faults opens, dead ends or rings"
}
puts $changes "other nets routed again: 0; wiring faults: 0"

# layers of the touched nets' wires, before and after, and their length along each segment
proc wire_length {shapes} {
  set length 0
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {[string match VIA* $layer]} continue
    incr length [expr {max($x1 - $x0, $y1 - $y0) - min($x1 - $x0, $y1 - $y0)}]
  }
  return [microns $length]
}
foreach net $touched {
  set name [$net getName]
  set before [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : {}}]
  set after [wire_shapes $net]
  set layers [lsort -unique [lmap shape [concat $before $after] {
    if {[lsearch -exact $before $shape] >= 0 && [lsearch -exact $after $shape] >= 0} continue
    lindex $shape 0
  }]]
  puts $changes [format "net %s: %d shapes and %.1f um of wire before, %d and %.1f um after, changed on %s" \
    $name [llength $before] [wire_length $before] [llength $after] [wire_length $after] \
    [expr {[llength $layers] ? [join $layers {, }] : "no layer"}]]
}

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
set new_pins [list [$buffer getName]/Y [$gate getName]/Y]
set new_setup [slack_through $new_pins max]
set new_hold [slack_through $new_pins min]
foreach port {axi_bresp[0] axi_bresp[1]} {
  set port_setup [lindex [lmap path [find_timing_paths -from [get_ports $port] -path_delay max] {
    get_property $path slack }] 0]
  set port_hold [lindex [lmap path [find_timing_paths -from [get_ports $port] -path_delay min] {
    get_property $path slack }] 0]
  puts $changes [format "path from %s to D: setup %.1f ps at the slow corner, hold %.1f ps at the fast one" \
    $port $port_setup $port_hold]
}
puts $changes [format "new paths: setup %.1f ps, hold %.1f ps (flow margins %s and %s ps)" \
  $new_setup $new_hold $eco_setup_margin $eco_hold_margin]
puts $changes [format "worst slack: setup %.1f ps and hold %.1f ps, against %.1f and %.1f ps at the start" \
  $setup $hold $start_setup $start_hold]
foreach delay {max min} {
  foreach port {axi_bresp[0] axi_bresp[1]} {
    report_checks -path_delay $delay -from [get_ports $port] -fields {fanout slew cap input_pin} -digits 1
  }
}
report_checks -path_delay max -fields {fanout} -digits 1
report_checks -path_delay min -fields {fanout} -digits 1
close $changes

# the new paths keep the flow's margins, and no other path may lose slack to the rerouted nets
if {$new_setup < $eco_setup_margin || $new_hold < $eco_hold_margin} {
  error "the new paths leave setup at $new_setup ps or hold at $new_hold ps, under the flow's margins"
}
if {$setup < $start_setup - 0.1 || $hold < $start_hold - 0.1} {
  error "the ECO leaves the worst setup at $setup ps or hold at $hold ps, below the start's"
}

check_antennas
report_design_area
write_db $::env(ECO_ODB)
