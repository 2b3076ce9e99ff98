source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc first_net {pattern} {
  foreach net [$::block getNets] {
    if {[string match $pattern [$net getName]] && [$net getWire] ne "NULL"} {
      return $net
    }
  }
  error "no routed net like $pattern"
}

# a wire added to a routed net, from x1 y1 to x2 y2 on one layer
proc add_wire {net layer_name x1 y1 x2 y2} {
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [$::tech findLayer $layer_name] ROUTED
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
  $encoder end
}

# a signal wire along the tenth reserved M6 track
set track [lindex [[$block findTrackGrid [$tech findLayer M6]] getGridY] [expr {10 * $reserved_every - 1}]]
set signal [first_net _*]
add_wire $signal M6 20000 $track 24000 $track

# a flop pushed against the cell to its right
set rows [dict create]
foreach inst [$block getInsts] {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set moved ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set right ""
  foreach other [dict get $rows [$box yMin]] {
    set other_x [[$other getBBox] xMin]
    set pins [lmap mterm [[$other getMaster] getMTerms] { if {[$mterm getSigType] eq "SIGNAL"} { set mterm } else continue }]
    if {$other_x >= [$box xMax] && [llength $pins] &&
        ($right eq "" || $other_x < [[$right getBBox] xMin])} {
      set right $other
    }
  }
  if {$right ne "" && [[$right getBBox] xMin] - [$box xMax] > 0} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[[$right getBBox] xMin] - ([$box xMax] - [$box xMin])}] [$box yMin]
    set moved [$inst getName]
    break
  }
}
if {$moved eq ""} {
  error "no flop to move"
}

# the clock trunk dropped to M3 away from every pin
set trunk [$block findNet clock_trunk_output]
if {$trunk eq "NULL"} {
  error "no clock trunk net"
}
set box [[lindex [$trunk getITerms] 0] getBBox]
set x [expr {[$box xMin] - 20000}]
add_wire $trunk M3 $x [expr {[$box yMin] - 10000}] $x [$box yMin]

write_def $::env(BAD_DEF)
puts "planted: [$signal getName] on a reserved M6 track, $moved against its neighbour, clock trunk on M3"
