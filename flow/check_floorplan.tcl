if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
} else {
  source [file join [file dirname [info script]] settings.tcl]
}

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

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc verdict {rule faults detail} {
  if {[llength $faults]} {
    incr ::failures
    puts "FAIL $rule: [llength $faults] faults, such as [lrange $faults 0 4]"
  } else {
    puts "pass $rule: $detail"
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]

# the flow's settings against the targets
set faults {}
foreach {name target} {
  utilization 0.48 aspect_ratio 2.0 reserved_every 5 reserved_layers {M6 M7} padded_sites 1
  padded_min_inputs 4 clock_trunk_layers M6-M7 scan_chains 16
} {
  if {[set ::$name] != $target && [set ::$name] ne $target} {
    lappend faults "$name=[set ::$name]"
  }
}
if {[lindex [split $signal_layers -] 1] ne "M7"} {
  lappend faults "signal_layers=$signal_layers"
}
if {$tap_distance > 30} {
  lappend faults "tap_distance=$tap_distance"
}
verdict settings $faults "targets as specified"

# outline, as frozen in the settings
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set core_size [expr {[um $width] * [um $height]}]
set faults {}
foreach {name box} [list die $die core $core] {
  set drawn [lmap edge {xMin yMin xMax yMax} { um [$box $edge] }]
  foreach value $drawn planned [set ::${name}_area] {
    if {abs($value - $planned) > 0.0005} {
      lappend faults "$name $drawn, planned [set ::${name}_area]"
      break
    }
  }
}
if {abs(double($width) / $height - $aspect_ratio) > 0.01} {
  lappend faults "core [um $width] x [um $height] um"
}
verdict outline $faults [format "die %s and core %.3f x %.3f um as frozen, long axis west to east" \
  [lrange $die_area 2 3] [um $width] [um $height]]

# starting utilization, from the synthesized netlist that the outline was sized for
set area_of [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set area_of [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set netlist [open $::env(SYNTH_NETLIST)]
set synth_area 0.0
set synth_cells 0
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(\w+)\s+\S+\s*\($} $line -> cell] && [dict exists $area_of $cell]} {
    set synth_area [expr {$synth_area + [dict get $area_of $cell]}]
    incr synth_cells
  }
}
close $netlist
set start [expr {$synth_area / $core_size}]
set faults {}
if {$synth_cells == 0 || $start > $utilization + $utilization_tolerance} {
  lappend faults [format "%.1f%% from %d cells, over the planned %.0f%%" [expr {100 * $start}] $synth_cells \
    [expr {100 * $utilization}]]
}
verdict start_utilization $faults [format "%.1f%% of the core from %d synthesized cells and macros, at most %.1f%%" \
  [expr {100 * $start}] $synth_cells [expr {100 * ($utilization + $utilization_tolerance)}]]

# placed utilization, taps and macros included
set placed_area 0.0
set placed_cells 0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [dict get $area_of [$master getName]]}]
  if {![$master isBlock]} {
    incr placed_cells
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
set placed [expr {$placed_area / $core_size}]
set faults $unplaced
if {$placed > $placed_utilization_max} {
  lappend faults [format "%.1f%%" [expr {100 * $placed}]]
}
verdict placed_utilization $faults [format "%.1f%% with %d cells placed" [expr {100 * $placed}] $placed_cells]

# macros: one row flush with the north edge, groups in their halves, pins facing the channels
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lmap entry [lsort -integer -index 0 $macros] { lindex $entry 1 }]
set counts [dict create]
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
set faults {}
foreach {master expected} {fakeram_256x64 4 fakeram_256x128 1 fakeregfile_128x64 4 fakeregfile_64x64 1} {
  if {![dict exists $counts $master] || [dict get $counts $master] != $expected} {
    lappend faults "$master count"
  }
}
set pitch [[$tech findLayer M4] getPitch]
set channel [dbu $pin_channel]
set site_width [dbu 0.054]
foreach inst $macros next [lrange $macros 1 end] {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name [$inst getPlacementStatus]"
  }
  if {$orient ni {R0 MY}} {
    lappend faults "$name $orient"
  }
  if {[$core yMax] - [$box yMax] >= $pitch || [$box yMax] > [$core yMax]} {
    lappend faults "$name not flush north"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin]} {
    lappend faults "$name outside the core"
  }
  set west_half [expr {[$box xMax] <= $centre_x}]
  set translation [expr {[[$inst getMaster] getName] eq "fakeram_256x64"}]
  if {$west_half != $translation} {
    lappend faults "$name in the wrong half"
  }
  if {$next eq ""} continue
  set gap [expr {[[$next getBBox] xMin] - [$box xMax]}]
  if {$gap < 0} {
    lappend faults "$name overlaps [$next getName]"
  }
  if {$orient eq "MY" && ([$next getOrient] ne "R0" || abs($gap - $channel) > $site_width)} {
    lappend faults "$name does not face [$next getName] across a channel"
  }
}
if {[llength $macros] && [[lindex $macros 0] getOrient] ne "MY"} {
  lappend faults "[[lindex $macros 0] getName] opens its pins west"
}
verdict macros $faults "[llength $macros] macros in one row, pairs facing their channels"

# keep-outs round the macros, by cell centre, since global placement leaves cells overlapping
set halo [dbu $macro_halo]
set faults {}
foreach macro $macros {
  set box [$macro getBBox]
  set keep [odb::Rect]
  $keep init [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
    [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > [$keep xMin] && $x < [$keep xMax] && $y > [$keep yMin] && $y < [$keep yMax]} {
      lappend faults "[$inst getName] by [$macro getName]"
    }
  }
}
verdict keepouts $faults "[format %.2f $macro_halo] um clear round every macro"

# reserved tracks: an obstruction over the whole die on each, and no supply shape or pin near one
proc reserved_tracks {layer} {
  set grid [$::block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no tracks on [$layer getName]"
  }
  set positions [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set found {}
  for {set index [expr {$::reserved_every - 1}]} {$index < [llength $positions]} {incr index $::reserved_every} {
    lappend found [lindex $positions $index]
  }
  return $found
}

# rect is {xMin yMin xMax yMax} of one shape on the layer
proc near_reserved {layer rect tracks} {
  set clear [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  lassign $rect x_min y_min x_max y_max
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set low $y_min
    set high $y_max
  } else {
    set low $x_min
    set high $x_max
  }
  foreach at $tracks {
    if {$at > $low - $clear && $at < $high + $clear} {
      return $at
    }
  }
  return ""
}

proc rect_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the shapes of a supply wire or via on one layer; a via's shapes are those of its definition
# on that layer, moved to its origin
proc shapes_on {sbox layer} {
  if {![$sbox isVia]} {
    return [expr {[$sbox getTechLayer] eq $layer ? [list [rect_of $sbox]] : {}}]
  }
  set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
  lassign [$sbox getViaXY] x y
  set rects {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne $layer} continue
    lappend rects [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $rects
}

set faults {}
set blocked 0
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set tracks [reserved_tracks $layer]
  set covered [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set full [expr {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]}]
      set at [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set full [expr {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]}]
      set at [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {$full} {
      dict set covered $at 1
    }
  }
  foreach at $tracks {
    if {[dict exists $covered $at]} {
      incr blocked
    } else {
      lappend faults "$layer_name track at [um $at] open"
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set rects [shapes_on $sbox $layer]
        foreach rect $rects {
          if {[set at [near_reserved $layer $rect $tracks]] ne ""} {
            lappend faults "[$net getName] on $layer_name track at [um $at]"
          }
          lassign $rect x_min y_min x_max y_max
          if {max($x_max - $x_min, $y_max - $y_min) > [dbu 1.0]} {
            lappend faults "[$net getName] strap on $layer_name"
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer && [set at [near_reserved $layer [rect_of $box] $tracks]] ne ""} {
          lappend faults "[$bterm getName] on $layer_name track at [um $at]"
        }
      }
    }
  }
}
verdict reserved_tracks $faults "$blocked tracks blocked, no supply or pin shape on them"

# pins: sides, layers and order
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
    return ""
  }
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  if {[llength $boxes] != 1} {
    return ""
  }
  return [lindex $boxes 0]
}

set routing_top [[$tech findLayer M7] getRoutingLevel]
set faults {}
set sides [dict create west 0 east 0 north 0]
set west_order {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [pin_box $name]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "M9"} {
          lappend faults "$name on [[$shape getTechLayer] getName]"
        }
      }
    }
    continue
  }
  if {$box eq ""} {
    lappend faults "$name has no single pin shape"
    continue
  }
  set layer [[$box getTechLayer] getName]
  if {[[$box getTechLayer] getRoutingLevel] > $routing_top} {
    lappend faults "$name on $layer"
  }
  switch -glob $name {
    ing_* { set side west }
    axi_* - atom_* - evt_* { set side east }
    default { set side north }
  }
  switch $side {
    west { set edge [expr {[$box xMin] == [$die xMin]}] }
    east { set edge [expr {[$box xMax] == [$die xMax]}] }
    north { set edge [expr {[$box yMax] == [$die yMax]}] }
  }
  if {!$edge} {
    lappend faults "$name off the $side edge"
  }
  if {$side ne "north" && $layer ni $pin_layers_side} {
    lappend faults "$name on $layer"
  }
  if {$side eq "west"} {
    lappend west_order [list [$box yMin] $name $layer]
  }
  dict incr sides $side
}
set west_order [lsort -integer -index 0 $west_order]
set previous ""
set bit 0
foreach entry $west_order {
  lassign $entry y name layer
  if {$layer eq $previous} {
    lappend faults "$name repeats $layer"
  }
  set previous $layer
  if {[string match {ing_data*} $name]} {
    if {$name ne "ing_data\[$bit\]"} {
      lappend faults "$name where ing_data\[$bit\] belongs"
    }
    incr bit
  }
}
set clock [pin_box clk_core]
if {$clock eq "" || abs(([$clock xMin] + [$clock xMax]) / 2 - $centre_x) > [dbu 1.0]} {
  lappend faults "clk_core away from the north centre"
}
verdict pins $faults "west [dict get $sides west], east [dict get $sides east], north [dict get $sides north]"

# scan chains, traced through buffers and inverters from each scan input to its scan output
proc scan_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

proc next_in_chain {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[scan_flop $inst]} {
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      }
    } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach step [next_in_chain [$output getNet]] {
            lappend found $step
          }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

set faults {}
set seen [dict create]
set lengths {}
set total 0
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  if {[scan_flop $inst]} {
    incr total
  } elseif {"CLOCK" in [lmap mterm [$master getMTerms] { $mterm getSigType }]} {
    incr plain
    lappend faults "[$inst getName] is no scan flop"
  }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in [$block findBTerm "$scan_in_port\[$chain\]"]
  if {$in eq "NULL" || [$in getNet] eq "NULL"} {
    lappend faults "chain $chain has no input"
    continue
  }
  set net [$in getNet]
  set length 0
  while 1 {
    set steps [next_in_chain $net]
    if {[llength $steps] != 1} {
      lappend faults "chain $chain splits or stops after $length flops"
      break
    }
    lassign [lindex $steps 0] kind object
    if {$kind eq "port"} {
      if {$object ne "$scan_out_port\[$chain\]"} {
        lappend faults "chain $chain ends at $object"
      }
      break
    }
    if {[dict exists $seen [$object getName]]} {
      lappend faults "chain $chain meets [$object getName] again"
      break
    }
    dict set seen [$object getName] $chain
    incr length
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $chain stops at [$object getName]"
      break
    }
  }
  lappend lengths $length
}
if {[dict size $seen] != $total} {
  lappend faults "[expr {$total - [dict size $seen]}] scan flops outside the chains"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend faults "lengths $lengths"
}
verdict chains $faults "$scan_chains chains of [lsort -unique -integer $lengths] flops, $total scan flops"

if {$failures} {
  puts "floorplan check: $failures rules failed"
  exit 1
}
puts "floorplan check: every rule passed"
