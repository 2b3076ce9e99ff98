# Replays a release's own clock tree stage from its placed database through its setup repair,
# and stops there. Nothing is written. After each command below, the port buffers of the west
# inputs are measured from their pins.
proc port_buffers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match ing_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set distance [ord::dbu_to_microns [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]]
      lappend found [list [$bterm getName] [$inst getName] [[$inst getMaster] getName] $distance]
    }
  }
  return $found
}

proc measure {step} {
  set far 0
  foreach entry [port_buffers] {
    lassign $entry port inst master distance
    if {$distance > 5.0} {
      incr far
    }
    if {$port in {ing_data[50] ing_data[97]}} {
      puts [format "after %s: %s %s %s %.1f um from its pin" $step $port $inst $master $distance]
    }
  }
  puts "after $step: $far west port buffers more than 5 um from their pin"
}

set step_count 0
foreach command {detailed_placement clock_tree_synthesis repair_design repair_timing} {
  rename $command flow_$command
  proc $command {args} [string map [list COMMAND $command] {
    incr ::step_count
    flow_COMMAND {*}$args
    measure "$::step_count COMMAND"
    if {"COMMAND" eq "repair_timing" && "-setup" in $args} {
      exit
    }
  }]
}

source $::env(RELEASE_FLOW)/clock_tree.tcl
