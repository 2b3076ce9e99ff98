source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
read_constraints $::env(FUNC_SDC)
source $rc_script
set_dont_use $place_dont_use

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]

# frozen outline, and the utilization the netlist gives it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $die_area die_lx die_ly die_ux die_uy
lassign $core_area core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $track_script
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

proc track_positions {layer} {
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

# macros by master, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# the completion group runs west to east from the tag memory through the register files to the
# signal table. The table is the tallest macro and goes to the east end, nearest the atomic port.
set translation [macros_of fakeram_256x64]
set completion [concat [macros_of fakeregfile_64x64] [macros_of fakeregfile_128x64] [macros_of fakeram_256x128]]
set every_macro [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
if {[llength $every_macro] != [llength $translation] + [llength $completion]} {
  error "floorplan: a macro of another master is not in the plan"
}

proc group_width {macros} {
  if {[llength $macros] % 2} {
    error "floorplan: [llength $macros] macros do not form pairs"
  }
  set width [expr {($::pin_channel + $::back_gap) * [llength $macros] / 2 - $::back_gap}]
  foreach inst $macros {
    set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
  }
  return $width
}

# the pins of every macro lie on its west edge. In each pair the west macro is mirrored, so
# that both face the channel between them, and the backs of neighbouring pairs nearly touch.
set pin_pitch [microns [[$tech findLayer M4] getPitch]]

# the column of pins goes midway between two tracks of the layer above, so that every pin is
# reached along its own layer from the channel. A via dropped onto a pin has a patch that comes
# within spacing of the memory's supply pins, which end 24 nm behind the signal pins.
proc pin_column {master} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
      }
    }
  }
  return [microns [expr {round($sum / $count)}]]
}

proc between_tracks {master orientation x} {
  set column [pin_column $master]
  if {$orientation eq "MY"} {
    set column [expr {[microns [$master getWidth]] - $column}]
  }
  set positions [track_positions [$::tech findLayer $::macro_pin_access_layer]]
  set first [microns [lindex $positions 0]]
  set pitch [expr {[microns [lindex $positions 1]] - $first}]
  return [expr {$first + (round(($x + $column - $first) / $pitch - 0.5) + 0.5) * $pitch - $column}]
}

proc place_pairs {macros x} {
  foreach {west east} $macros {
    foreach inst [list $west $east] orientation {MY R0} {
      set master [$inst getMaster]
      set height [microns [$master getHeight]]
      set y [expr {floor(($::core_uy - $height) / $::pin_pitch + 1e-6) * $::pin_pitch}]
      set x [between_tracks $master $orientation $x]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
      $inst setPlacementStatus FIRM
      set x [expr {$x + [microns [$master getWidth]] + ($orientation eq "MY" ? $::pin_channel : $::back_gap)}]
    }
  }
}

# the two groups stand either side of a centre gap, which takes the clock trunk and the
# north pins. What is left at each end is the strip for the port registers.
set centre_x [expr {$die_ux / 2.0}]
set translation_x [expr {$centre_x - $centre_gap / 2.0 - [group_width $translation]}]
set completion_x [expr {$centre_x + $centre_gap / 2.0}]
set west_strip [expr {$translation_x - $core_lx}]
set east_strip [expr {$core_ux - $completion_x - [group_width $completion]}]
puts [format "macro row: west strip %.2f um, east strip %.2f um" $west_strip $east_strip]
if {$west_strip < $west_strip_min || $east_strip < $east_strip_min} {
  error "floorplan: the core is too narrow for the macro row"
}
place_pairs $translation $translation_x
place_pairs $completion $completion_x

# keep-outs: rows are cut back by the halo below, and a blockage keeps global placement out too
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [concat $translation $completion] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Every route from the payload to the write port passes under the signal table or over it on M6,
# and the gcells under the table ran out of tracks where cells stood among those routes. A soft
# blockage keeps global placement out from under the table, so that the tracks there serve the
# routes that pass.
if {[llength $table_keepout]} {
  lassign $table_keepout keepout_west keepout_east
  set table_box [[lindex [macros_of $signal_table_macro] 0] getBBox]
  set underpass [odb::dbBlockage_create $block \
    [expr {[$table_box xMin] - [ord::microns_to_dbu $keepout_west]}] [ord::microns_to_dbu $core_ly] \
    [expr {[$table_box xMax] + [ord::microns_to_dbu $keepout_east]}] [expr {[$table_box yMin] - $halo}]]
  $underpass setSoft
}

# reserved tracks

proc is_reserved {index} {
  expr {($index + 1) % $::reserved_every == 0}
}

set die [$block getDieArea]
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set positions [track_positions $layer]
  set count 0
  for {set index 0} {$index < [llength $positions]} {incr index} {
    if {![is_reserved $index]} continue
    set at [lindex $positions $index]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$at - $half}] [$die xMax] [expr {$at + $half}]
    } else {
      odb::dbObstruction_create $block $layer [expr {$at - $half}] [$die yMin] [expr {$at + $half}] [$die yMax]
    }
    incr count
  }
  puts "reserved tracks: $count on $layer_name"
}

# pins on the free tracks of a layer
set taken [dict create]
proc free_track {layer_name target} {
  set layer [$::tech findLayer $layer_name]
  set reserved [expr {$layer_name in $::reserved_layers}]
  set positions [track_positions $layer]
  set first [lindex $positions 0]
  set pitch [expr {[lindex $positions 1] - $first}]
  set nearest [expr {round(([ord::microns_to_dbu $target] - $first) / double($pitch))}]
  for {set step 0} {$step < 64} {incr step} {
    foreach index [list [expr {$nearest + $step}] [expr {$nearest - $step}]] {
      if {$index < 0 || $index >= [llength $positions]} continue
      if {$reserved && [is_reserved $index]} continue
      if {[dict exists $::taken $layer_name,$index]} continue
      dict set ::taken $layer_name,$index 1
      return [microns [lindex $positions $index]]
    }
  }
  error "floorplan: no free $layer_name track near $target"
}

proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return -1
}

proc ports_like {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -command {apply {{a b} {
    set base [string compare [regsub {\[\d+\]$} $a ""] [regsub {\[\d+\]$} $b ""]]
    expr {$base != 0 ? $base : [bit_of $a] - [bit_of $b]}
  }}} $found]
}

# side pins are spread evenly from south to north over the core height, alternating between
# the two horizontal layers.
proc place_side {names x} {
  set count [llength $names]
  set span [expr {$::core_uy - $::core_ly}]
  set index 0
  foreach name $names {
    set layer [lindex $::pin_layers_side [expr {$index % [llength $::pin_layers_side]}]]
    set y [free_track $layer [expr {$::core_ly + ($index + 0.5) * $span / $count}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# west edge: the ingress beat from bit 0 at the south, then its handshake
suppress_message PPL 70
set west [concat [ports_like ing_data*] [ports_like ing_first] [ports_like ing_last] \
  [ports_like ing_valid] [ports_like ing_ready]]
place_side $west 0

# east edge: each write data byte beside its strobe, then the write handshake, the address
# channel, the response channel, atomics and events
set east {}
for {set byte 0} {$byte < [llength [ports_like axi_wstrb*]]} {incr byte} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend east "axi_wdata\[[expr {8 * $byte + $bit}]\]"
  }
  lappend east "axi_wstrb\[$byte\]"
}
foreach pattern {axi_wlast axi_wvalid axi_wready axi_aw* axi_b* atom_* evt_*} {
  lappend east {*}[ports_like $pattern]
}
place_side $east $die_ux

# north edge: the clock at the centre, with the scan port pair of each chain side by side so
# that chains stitched from west to east start and end near their own ports
set clock_x [free_track $pin_layer_clock $centre_x]
place_pin -pin_name clk_core -layer $pin_layer_clock -location [list $clock_x $die_uy] -force_to_die_boundary
set pairs [lmap in [ports_like $scan_in_port*] out [ports_like $scan_out_port*] { list $in $out }]
set half [expr {[llength $pairs] / 2}]
set north_west [concat {*}[lrange $pairs 0 [expr {$half - 1}]] [ports_like rst_core_n] [ports_like test_mode]]
set north_east [concat [ports_like $scan_enable_port] {*}[lrange $pairs $half end]]
foreach names [list [lreverse $north_west] $north_east] direction {-1 1} {
  set step 1
  foreach name $names {
    set x [free_track $pin_layer_north [expr {$clock_x + $direction * $step * $pin_step_north}]]
    place_pin -pin_name $name -layer $pin_layer_north -location [list $x $die_uy] -force_to_die_boundary
    incr step
  }
}

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "floorplan: ports without a side: [lrange $unplaced 0 9]"
}

# rows cut back from the macros by the halo. Placement in each pin channel ends channel_depth north
# of its mouth, and the spare groups are placed and fixed ahead of the taps.
cut_rows -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo
set spare_channel_blocks [block_channel_depths]
insert_spares

# taps, with rows cut back from the macros by the halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

check_spares_clear_of_taps

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 and M7 carry no straps: the stacks from M5 to M8 pass them on the free tracks round the
# midpoints between two reserved tracks, built below at each crossing of an M5 and an M8 strap.
# The strap offsets aim at those midpoints; pdngen may shift a strap, and each stack takes the
# midpoint nearest its strap.
proc reserved_midpoints {layer_name} {
  set positions [track_positions [$::tech findLayer $layer_name]]
  set first [lindex $positions [expr {$::reserved_every - 1}]]
  set period [expr {[lindex $positions [expr {2 * $::reserved_every - 1}]] - $first}]
  return [list [expr {$first + $period / 2}] $period]
}
proc strap_offset {centre period origin width} {
  set offset [expr {$centre - $origin - $width / 2.0}]
  set offset [expr {$offset - floor($offset / $period) * $period}]
  return [format %.4f $offset]
}
lassign [reserved_midpoints M7] m7_mid m7_period
lassign [reserved_midpoints M6] m6_mid m6_period
set m5_offset [strap_offset [microns $m7_mid] [microns $m7_period] $core_lx $m5_strap_width]
set m8_offset [strap_offset [microns $m6_mid] [microns $m6_period] $core_ly $m8_strap_width]
set m8_spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# The router takes the tracks of a stack from every gcell edge that crosses it, and in the payload
# band straps whose stacks stood across an edge overflowed it. The VDD and VSS straps therefore
# alternate at half the pitch, and each moves by whole periods of the reserved M7 tracks until
# its stacks lie inside one column of gcells.
proc stack_span {centre} {
  set period [microns $::m7_period]
  set mid [microns $::m7_mid]
  set column [expr {$mid + round(($centre - $mid) / $period) * $period}]
  set side [expr {$period / 2 - $period / $::reserved_every}]
  set reach [microns $::via_reach]
  list [expr {min($centre - $::m5_strap_width / 2, $column - $side - $reach)}] \
    [expr {max($centre + $::m5_strap_width / 2, $column + $side + $reach)}]
}
proc gcell_clearance {centre} {
  lassign [stack_span $centre] west east
  set line [expr {floor($west / $::route_gcell) * $::route_gcell}]
  expr {min($west - $line, $line + $::route_gcell - $east)}
}
set via_reach 27
set moved 0
set m5_count 0
foreach net {VDD VSS} start [list $m5_offset [expr {$m5_offset + $m5_strap_pitch / 2}]] {
  for {set nominal [expr {$core_lx + $start}]} {$nominal + $m5_strap_width / 2 <= $core_ux} \
      {set nominal [expr {$nominal + $m5_strap_pitch}]} {
    set best {}
    for {set step 0} {$step <= 2 * $strap_shift_max} {incr step} {
      set shift [expr {($step + 1) / 2 * ($step % 2 ? 1 : -1)}]
      set centre [expr {$nominal + $shift * [microns $m7_period]}]
      if {$centre - $m5_strap_width / 2 < $core_lx || $centre + $m5_strap_width / 2 > $core_ux} continue
      set clearance [gcell_clearance $centre]
      if {$best eq "" || $clearance > [lindex $best 1]} {
        set best [list $centre $clearance]
      }
      if {$clearance >= $strap_gcell_clearance} break
    }
    lassign $best centre clearance
    if {$clearance < $strap_gcell_clearance} {
      error "floorplan: no place for the $net strap near [format %.3f $nominal] um inside a column of gcells"
    }
    if {abs($centre - $nominal) > 1e-6} {
      incr moved
    }
    incr m5_count
    add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -nets $net -pitch $m5_strap_pitch \
      -offset [format %.4f [expr {$centre - $core_lx}]] -number_of_straps 1
  }
}
puts "power grid: $m5_count M5 straps, $moved of them moved into a column of gcells"
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_spacing \
  -pitch $m8_strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $m9_strap_pitch -offset [expr {$m9_strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# each memory draws several times the current of the logic under the same area. It gets M5
# straps of its own over its M4 supply pins, clear of its edges.
# define_pdn_grid finds no instance whose name holds brackets, so each memory carries a plain
# name until the grid is built.
set memory_index 0
set memory_names [dict create]
foreach inst [concat $translation $completion] {
  set box [$inst getBBox]
  set first_centre [expr {[$box xMin] + [ord::microns_to_dbu [expr {$memory_strap_clear + $memory_strap_width / 2}]]}]
  set first_centre [expr {$m7_mid + int(ceil(($first_centre - $m7_mid) / double($m7_period))) * $m7_period}]
  set last_centre [expr {[$box xMax] - [ord::microns_to_dbu [expr {$memory_strap_clear + $memory_strap_width / 2}]]}]
  set pitch [ord::microns_to_dbu $memory_strap_pitch]
  # a pair is one strap of each net, the second half a pitch after the first
  set pairs [expr {int(floor(($last_centre - $first_centre - $pitch / 2) / double($pitch))) + 1}]
  set grid memory_[incr memory_index]
  dict set memory_names $inst [$inst getName]
  $inst rename $grid
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances $grid -halo $macro_halo
  add_pdn_stripe -grid $grid -layer M5 -width $memory_strap_width \
    -spacing [expr {$memory_strap_pitch / 2 - $memory_strap_width}] -pitch $memory_strap_pitch \
    -offset [format %.4f [microns [expr {$first_centre - [$box xMin]}]]] -number_of_straps $pairs
  add_pdn_connect -grid $grid -layers {M4 M5}
}
pdngen
dict for {inst name} $memory_names {
  $inst rename $name
}

# stacks from M5 to M8 at each crossing of two straps of one net, drawn as minimum-width wires on
# the free tracks next to the reserved ones, so that they keep the spacing of routing. Two M7 wires
# stand either side of the M7 midpoint nearest the M5 strap, under the middle of the M8 strap, with
# single cuts up to M8 along them, and are shorter than the limit for M6 and M7 shapes. Each free M6
# track beside a midpoint under them gets an M6 wire from the M5 strap to both M7 wires, with cuts
# down to M5 and up to M7.
proc straps_of {net layer_name} {
  set found {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      if {[[$sbox getTechLayer] getName] ne $layer_name} continue
      lappend found [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  return $found
}

# the free tracks next to the two reserved tracks round a midpoint, in dbu from the midpoint
proc free_beside {period} {
  return [expr {$period / 2 - $period / $::reserved_every}]
}

set m6_layer [$tech findLayer M6]
set m7_layer [$tech findLayer M7]
set m6_half [expr {[$m6_layer getWidth] / 2}]
set m7_half [expr {[$m7_layer getWidth] / 2}]
set v5 [$tech findVia VIA56]
set v6 [$tech findVia VIA67]
set v7 [$tech findVia VIA78]
set cut_step [ord::microns_to_dbu $stack_cut_pitch]
set wide_strap [ord::microns_to_dbu 0.2]
set stack_half [expr {[ord::microns_to_dbu $stack_length] / 2}]
set m7_side [free_beside $m7_period]
set m6_side [free_beside $m6_period]
# a via's metal reaches 27 nm from its cut centre along the wire, as set above
set stack_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set m8_straps [straps_of $net M8]
  # over a memory, M6 is the only layer left for east-west routes, so only every few of the
  # memory's straps of each net get stacks
  set memory_index [dict create]
  foreach m5 [lsort -command {apply {{a b} {
      expr {[lindex $a 1] != [lindex $b 1] ? [lindex $a 1] - [lindex $b 1] : [lindex $a 0] - [lindex $b 0]}
    }}} [straps_of $net M5]] {
    lassign $m5 x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set width [expr {$x1 - $x0}]
    if {$width >= $wide_strap} {
      set index [expr {[dict exists $memory_index $y0] ? [dict get $memory_index $y0] + 1 : 0}]
      dict set memory_index $y0 $index
      if {$index % $memory_stack_every} continue
    }
    set v5_columns [expr {$width >= $wide_strap ? [list [expr {$x - $cut_step / 2}] [expr {$x + $cut_step / 2}]] : [list $x]}]
    set column [expr {$m7_mid + int(round(($x - $m7_mid) / double($m7_period))) * $m7_period}]
    set m7_wires [list [expr {$column - $m7_side}] [expr {$column + $m7_side}]]
    foreach m8 $m8_straps {
      lassign $m8 u0 v0 u1 v1
      set y [expr {($v0 + $v1) / 2}]
      if {$x0 < $u0 || $x1 > $u1 || $y - $stack_half < $y0 || $y + $stack_half > $y1} continue
      # M7 wires with cuts up to M8 along them
      foreach wire_x $m7_wires {
        odb::dbSBox_create $swire $m7_layer [expr {$wire_x - $m7_half}] [expr {$y - $stack_half}] \
          [expr {$wire_x + $m7_half}] [expr {$y + $stack_half}] STRIPE
        for {set at [expr {$y - $stack_half + $via_reach}]} {$at <= $y + $stack_half - $via_reach} {incr at $cut_step} {
          odb::dbSBox_create $swire $v7 $wire_x $at STRIPE
        }
      }
      # M6 wires on the free tracks beside each M6 midpoint under the M7 wires
      set west [expr {min($x0, [lindex $m7_wires 0] - $via_reach)}]
      set east [expr {max($x1, [lindex $m7_wires 1] + $via_reach)}]
      set lowest [expr {$m6_mid + int(floor(($y - $stack_half - $m6_mid) / double($m6_period))) * $m6_period}]
      for {set mid $lowest} {$mid <= $y + $stack_half} {incr mid $m6_period} {
        foreach track [list [expr {$mid - $m6_side}] [expr {$mid + $m6_side}]] {
          if {$track - $via_reach < $y - $stack_half || $track + $via_reach > $y + $stack_half} continue
          odb::dbSBox_create $swire $m6_layer $west [expr {$track - $m6_half}] $east [expr {$track + $m6_half}] STRIPE
          foreach wire_x $m7_wires {
            odb::dbSBox_create $swire $v6 $wire_x $track STRIPE
          }
          foreach cut_x $v5_columns {
            odb::dbSBox_create $swire $v5 $cut_x $track STRIPE
          }
        }
      }
      incr stack_count
    }
  }
}
puts "power grid: $stack_count stacks from M5 to M8"

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

report_design_area
write_stage 2_floorplan
