source [file join [file dirname [info script]] settings.tcl]

read_db $::env(ABSTRACT_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set width [expr {[$die xMax] - $die_x}]
set height [expr {[$die yMax] - $die_y}]
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7 M8}

proc um {dbu} {
  format %.3f [ord::dbu_to_microns $dbu]
}

# reserved tracks: counting the tracks of each layer from the die origin as 1, 2, 3 and so on,
# the fifth, tenth and every fifth after them, each kept clear by a wire's half width and spacing
set reserved [dict create]
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set first [lindex $positions [expr {$reserved_every - 1}]]
  set period [expr {[lindex $positions [expr {2 * $reserved_every - 1}]] - $first}]
  set clear [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  dict set reserved $layer_name [list $horizontal $first $period $clear $positions]
}

proc near_reserved {layer_name x1 y1 x2 y2} {
  lassign [dict get $::reserved $layer_name] horizontal first period clear
  lassign [expr {$horizontal ? [list $y1 $y2] : [list $x1 $x2]}] low high
  set index [expr {max(0, int(ceil(double($low - $clear - $first) / $period)))}]
  set at [expr {$first + $index * $period}]
  expr {$at > $low - $clear && $at < $high + $clear}
}

proc check_box {layer x1 y1 x2 y2 owner} {
  if {$layer eq "NULL" || ![dict exists $::reserved [$layer getName]]} return
  incr ::checked
  if {[near_reserved [$layer getName] $x1 $y1 $x2 $y2]} {
    lappend ::faults "$owner [$layer getName] ([um $x1] [um $y1] [um $x2] [um $y2])"
  }
}

proc check_via {via x y owner} {
  foreach box [$via getBoxes] {
    check_box [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $owner
  }
}

# the openings hold only while the block's own wires, vias and straps keep that clearance
set faults {}
set checked 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getWire] ne "NULL"} {
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        check_box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $name
        continue
      }
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set box [$via getBBox]
      check_via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] $name
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        check_via $via {*}[$sbox getViaXY] $name
      } else {
        check_box [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $name
      }
    }
  }
}
if {[llength $faults]} {
  error "[llength $faults] shapes too near a reserved track to leave it open, such as [lrange $faults 0 4]"
}
puts "abstract: $checked shapes on [join $reserved_layers { and }], none within a spacing of a reserved track"

proc rect {x1 y1 x2 y2} {
  format "        RECT %s %s %s %s ;" [um [expr {$x1 - $::die_x}]] [um [expr {$y1 - $::die_y}]] \
    [um [expr {$x2 - $::die_x}]] [um [expr {$y2 - $::die_y}]]
}

set lef [open $::env(ABSTRACT_LEF) w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "UNITS\n  DATABASE MICRONS [$block getDbUnitsPerMicron] ;\nEND UNITS\n"
puts $lef "MACRO $::env(TOP)"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $::env(TOP) 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [um $width] BY [um $height] ;"

# pins as placed, supply pins with their straps on the top layer
set pins 0
foreach name [lsort [lmap bterm [$block getBTerms] { $bterm getName }]] {
  set bterm [$block findBTerm $name]
  set use [$bterm getSigType]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $shapes]} {
    error "pin $name has no shape"
  }
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  foreach layer [lsort -unique [lmap shape $shapes { lindex $shape 0 }]] {
    puts $lef "      LAYER $layer ;"
    foreach shape $shapes {
      if {[lindex $shape 0] ne $layer} continue
      puts $lef [rect {*}[lrange $shape 1 end]]
    }
  }
  puts $lef "    END"
  puts $lef "  END $name"
  incr pins
}

puts $lef "  OBS"
foreach layer_name $obstructed_layers {
  set layer [$tech findLayer $layer_name]
  puts $lef "    LAYER $layer_name DESIGNRULEWIDTH [um [$layer getWidth]] ;"
  if {$layer_name ni $reserved_layers} {
    puts $lef [rect $die_x $die_y [$die xMax] [$die yMax]]
    continue
  }
  lassign [dict get $reserved $layer_name] horizontal first period clear positions
  set low [expr {$horizontal ? $die_y : $die_x}]
  set end [expr {$horizontal ? [$die yMax] : [$die xMax]}]
  set open 0
  for {set index [expr {$reserved_every - 1}]} {$index < [llength $positions]} {incr index $reserved_every} {
    set at [lindex $positions $index]
    if {$at - $clear > $low} {
      puts $lef [expr {$horizontal ? [rect $die_x $low [$die xMax] [expr {$at - $clear}]] \
        : [rect $low $die_y [expr {$at - $clear}] [$die yMax]]}]
    }
    set low [expr {$at + $clear}]
    incr open
  }
  if {$low < $end} {
    puts $lef [expr {$horizontal ? [rect $die_x $low [$die xMax] $end] : [rect $low $die_y $end [$die yMax]]}]
  }
  puts "abstract: $open reserved tracks open on $layer_name"
}
puts $lef "  END"
puts $lef "END $::env(TOP)\n\nEND LIBRARY"
close $lef
puts "abstract: $pins pins, obstructions on [join $obstructed_layers {, }]"
