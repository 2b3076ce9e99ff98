source [file join [file dirname [info script]] .. .. flow common.tcl]
set ::clock_tree_built 1
read_stage $::env(Q_ODB) {slow fast}
set_propagated_clock [all_clocks]

# the constraints pick their reference register as they are read, before the wires are
set reference_unrouted [get_full_name [lindex [at_mean_arrival $clock_port] end]]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(Q_DIR)/final/chandalar_rxe_${corner}.spef
}

set release [file tail [file dirname [file dirname $::env(Q_DIR)]]]
set out $::env(FLOW_DIR)
set block [ord::get_db_block]
set fields {fanout slew cap input_pin}

proc exact {name} {
  string map {[ \\[ ] \\]} $name
}

proc odb_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [exact $name]]
  }
  return $inst
}

proc port_centre {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# launch reference
puts "reference pin, unrouted choice: $reference_unrouted"
puts [format "reference pin arrival at SS (late): %.1f ps" [get_property [get_pins [exact $reference_unrouted]] arrival_max_rise]]
puts "reference pin, routed choice: [get_full_name [lindex [at_mean_arrival $clock_port] end]]"
foreach corner {slow fast} {
  puts [format "mean register clock arrival at %s: %.1f ps" $corner [mean_clock_arrival $clock_port $corner]]
}

# worst paths
puts "== worst setup path at SS"
report_checks -path_delay max -corner slow -format full_clock_expanded -fields $fields -digits 1
report_worst_slack -max
report_tns

puts "== fifty worst setup endpoints"
report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -format end -digits 1
set channel [open $out/ends_$release.tsv w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
  puts $channel [format "%.1f\t%s\t%s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $channel

# worst slack through every input and output port
set channel [open $out/ports_$release.tsv w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $constant_ports} continue
  if {[catch {get_property $port slack_max} slack] || ![string is double -strict $slack]} continue
  lassign [port_centre $name] x y
  puts $channel [format "%s\t%s\t%.1f\t%.3f\t%.3f" $name [get_property $port direction] $slack $x $y]
}
close $channel

# one path stage by stage
proc trace_path {label from to} {
  set from_pin [get_ports [exact $from]]
  set to_pin [get_pins [exact $to]]
  puts "== $label: $from to $to"
  with_output_to_variable text {
    report_checks -path_delay max -corner slow -from $from_pin -to $to_pin -format full_clock_expanded \
      -fields $::fields -digits 1
  }
  puts $text

  lassign [port_centre $from] px py
  set channel [open $::out/path_${label}_$::release.tsv w]
  puts $channel [format "port\t%s\t-\t%.3f\t%.3f\t0.0\t%s" $from $px $py [[[$::block findBTerm $from] getNet] getName]]
  set section launch
  foreach line [split $text \n] {
    if {[string match "*input external delay*" $line]} {
      set section data
    } elseif {[string match "*data arrival time*" $line]} {
      set section capture
    } elseif {[string match "*clock uncertainty*" $line]} {
      break
    }
    if {![regexp {([-0-9.]+) ([v^]) (\S+)/([^/\s]+) \((\S+)\)\s*$} $line -> time edge inst pin master]} continue
    set odb [odb_inst $inst]
    if {$odb eq "NULL"} {
      error "$inst is not in the database"
    }
    set iterm [$odb findITerm $pin]
    if {[$iterm isInputSignal] && $section eq "data"} continue
    lassign [centre_of $odb] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f\t%.1f\t%s\t%s\t%s\t%s" $section $inst $master $x $y \
      $distance $net_name $pin [$odb getPlacementStatus] $time]
  }
  close $channel
}

set paths {
  ing50 ing_data[50] {u_datapath.u_ingress.i1_decode[6]$_DFF_P_/D}
  ing97 ing_data[97] {u_datapath.u_ingress.ready_hold[0]$_DFF_P_/D}
}
foreach {label from to} $paths {
  trace_path $label $from $to
}

# the cells on each path and what stands around them
set spare_groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
  lassign [centre_of $inst] x y
  dict lappend spare_groups $group [list $x $y]
}
puts "spare groups: [dict size $spare_groups]"
set channel [open $out/spares_$release.tsv w]
dict for {group points} $spare_groups {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  puts $channel [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%d" $group [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] [llength $points]]
}
close $channel

set channel [open $out/rows_$release.tsv w]
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $channel [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" [$row getName] [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}
close $channel

set channel [open $out/macros_$release.tsv w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $channel [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}
close $channel

# every placed cell west of x = 60 um, for the density by the west pins
set channel [open $out/west_cells_$release.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lassign [centre_of $inst] x y
  if {$x > 60.0} continue
  puts $channel [format "%s\t%s\t%.3f\t%.3f\t%.3f" [$inst getName] [$master getName] $x $y \
    [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]]
}
close $channel

# capture clock: every cell from the port to each register's pin
foreach {label from to} $paths {
  set register [odb_inst [file dirname $to]]
  set net [[$register findITerm CLK] getNet]
  set levels {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    lassign [centre_of $cell] x y
    set levels [linsert $levels 0 [format "%s (%s) at %.1f, %.1f, %d loads" [$cell getName] \
      [[$cell getMaster] getName] $x $y [expr {[llength [$net getITerms]] - 1}]]]
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    set net [$input getNet]
  }
  puts "== capture clock of [file dirname $to]: [llength $levels] cells"
  foreach level $levels {
    puts "  $level"
  }
  puts [format "clock pin arrival at SS (late): %.1f ps" [get_property [get_pins [exact [file dirname $to]/CLK]] arrival_max_rise]]
}
