source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc verdict {rule faults detail} {
  if {[llength $faults]} {
    incr ::failures
    puts "FAIL $rule: [llength $faults] violations, such as [lrange $faults 0 4]"
  } else {
    puts "pass $rule: $detail"
  }
}

proc where {layer box} {
  lassign $box x1 y1 x2 y2
  format "%s (%.3f %.3f %.3f %.3f)" [$layer getName] [um $x1] [um $y1] [um $x2] [um $y2]
}

# every shape of a net: {layer {x1 y1 x2 y2}} for wires, vias and patches, in database units
proc via_shapes {via x y} {
  set shapes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    lappend shapes [list $layer [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
  }
  return $shapes
}

proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point ""
  set width 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set point ""
    } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set next [lrange [$decoder getPoint] 0 1]
      if {$point ne ""} {
        lassign $point x1 y1
        lassign $next x2 y2
        set half [expr {$width / 2}]
        lappend shapes [list $layer [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
          [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]]
      }
      set point $next
    } elseif {$opcode in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lappend shapes {*}[via_shapes $via {*}$point]
      set layer [expr {$layer eq [$via getTopLayer] ? [$via getBottomLayer] : [$via getTopLayer]}]
      set width [$layer getWidth]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      # the decoder's patch offsets cannot be read from Tcl, so a patch counts as a wire end at its point
      lassign $point x y
      set half [expr {$width / 2}]
      lappend shapes [list $layer [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]]
    }
  }
  return $shapes
}

proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        lappend shapes {*}[via_shapes $via {*}[$sbox getViaXY]]
      } else {
        lappend shapes [list [$sbox getTechLayer] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
      }
    }
  }
  return $shapes
}

# reserved tracks: counting the tracks of each layer from the die origin as 1, 2, 3 and so on,
# tracks 5, 10, 15 and every fifth after them
set reserved [dict create]
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set first [lindex $positions [expr {$reserved_every - 1}]]
  set period [expr {[lindex $positions [expr {2 * $reserved_every - 1}]] - $first}]
  dict set reserved $layer [list $horizontal $first $period [expr {[$layer getWidth] / 2}] [llength $positions]]
}

# the reserved track that a box on a reserved layer covers, or -1
proc on_reserved {layer box} {
  if {![dict exists $::reserved $layer]} {
    return -1
  }
  lassign [dict get $::reserved $layer] horizontal first period half count
  lassign $box x1 y1 x2 y2
  lassign [expr {$horizontal ? [list $y1 $y2] : [list $x1 $x2]}] low high
  set index [expr {int(ceil(double($low - $half - $first) / $period))}]
  set position [expr {$first + max(0, $index) * $period}]
  if {$position < $high + $half && $position > $low - $half} {
    return $position
  }
  return -1
}

# rule 1: nothing of any net, and no pin, on a reserved M6 or M7 track
set faults {}
set checked 0
foreach net [$block getNets] {
  set shapes [expr {[$net isSpecial] ? [special_shapes $net] : [wire_shapes $net]}]
  if {[$net isSpecial]} {
    lappend shapes {*}[wire_shapes $net]
  }
  foreach shape $shapes {
    lassign $shape layer box
    incr checked
    if {[on_reserved $layer $box] >= 0} {
      lappend faults "[$net getName] [where $layer $box]"
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[on_reserved [$box getTechLayer] $shape] >= 0} {
        lappend faults "pin [$bterm getName] [where [$box getTechLayer] $shape]"
      }
    }
  }
}
verdict reserved_tracks $faults "$checked shapes, none on the reserved $reserved_layers tracks"

# rule 2: a free site on each side of every flop, clock gate and cell with four or more signal
# inputs. Fillers and taps have no signal pin, so they count as free.
proc signal_pins {master} {
  llength [lmap mterm [$master getMTerms] { if {[$mterm getSigType] in {SIGNAL CLOCK}} { set mterm } else continue }]
}

proc padded {master} {
  set clocked 0
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT"} continue
    switch [$mterm getSigType] {
      CLOCK { set clocked 1 }
      SIGNAL { incr inputs }
    }
  }
  expr {$clocked || $inputs >= $::padded_min_inputs}
}

set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![signal_pins $master]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set site_width 0
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [expr {$padded_sites * [$found getWidth]}]
  }
}
if {!$site_width} {
  error "no site $site in the libraries"
}
set faults {}
set padded_count 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set index 0} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells $index] x1 x2 inst
    if {![padded [$inst getMaster]]} continue
    incr padded_count
    if {$index > 0} {
      lassign [lindex $cells [expr {$index - 1}]] left_x1 left_x2 left
      if {$x1 - $left_x2 < $site_width} {
        lappend faults "[$inst getName] by [$left getName]"
      }
    }
    if {$index < [llength $cells] - 1} {
      lassign [lindex $cells [expr {$index + 1}]] right_x1 right_x2 right
      if {$right_x1 - $x2 < $site_width} {
        lappend faults "[$inst getName] by [$right getName]"
      }
    }
  }
}
verdict padding $faults "$padded_count padded cells, each with $padded_sites free site on either side"

# rule 3: clock nets above the leaf level on M6 and M7 alone. The clock is followed from the
# port through buffers, inverters and gates. A net that reaches a register or memory clock pin is
# a leaf. Elsewhere metal below M6 may only reach down to a pin.
proc follows {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  if {[string match $::clock_gate_pattern [$master getName]]} {
    return 1
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    switch -- [$mterm getSigType],[$mterm getIoType] {
      SIGNAL,INPUT { incr inputs }
      SIGNAL,OUTPUT { incr outputs }
      CLOCK,INPUT { return 0 }
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

set root [[$block findBTerm $clock_port] getNet]
set queue [list $root]
set upper {}
set leaves 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set inst [$iterm getInst]
    if {[follows $inst]} {
      set next [output_net $inst]
      if {$next ne ""} {
        lappend queue $next
      }
    } else {
      set leaf 1
    }
  }
  if {$leaf} {
    incr leaves
  } else {
    lappend upper $net
  }
}
set access [ord::microns_to_dbu $clock_pin_access]
set faults {}
foreach net $upper {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
      [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
      [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
  }
  foreach shape [wire_shapes $net] {
    lassign $shape layer box
    if {[$layer getName] in {M6 M7}} continue
    lassign $box x1 y1 x2 y2
    set reached 0
    foreach pin $pins {
      lassign $pin px1 py1 px2 py2
      if {$x1 >= $px1 && $x2 <= $px2 && $y1 >= $py1 && $y2 <= $py2} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend faults "[$net getName] [where $layer $box]"
    }
  }
}
if {![llength $upper] || !$leaves} {
  error "no clock tree found below $clock_port"
}
verdict clock_layers $faults "[llength $upper] clock nets above $leaves leaf nets, on M6 and M7 but for pin access"

if {$failures} {
  puts "rule check: $failures rules failed"
  exit 1
}
puts "rule check: every rule passed"
