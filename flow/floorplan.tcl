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

# outline from the netlist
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
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set core_width [expr {sqrt(($cell_area + $macro_area) / $utilization * $aspect_ratio)}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_width / $aspect_ratio / $row_height) * $row_height}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $site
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

# taps, with rows cut back from the macros by the halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the stacks from M5 to M8 pass M6 and M7 midway between two reserved tracks. Strap centres
# are therefore put on that grid, and each crossing gets a single column and row of cuts.
proc mid_reserved {layer_name} {
  set positions [track_positions [$::tech findLayer $layer_name]]
  set first [lindex $positions [expr {$::reserved_every - 1}]]
  set period [expr {[lindex $positions [expr {2 * $::reserved_every - 1}]] - $first}]
  return [list [microns [expr {$first + $period / 2}]] [microns $period]]
}
proc strap_offset {centre period origin width pitch} {
  set offset [expr {$centre - $origin - $width / 2.0}]
  set offset [expr {$offset - floor($offset / $period) * $period}]
  return [format %.4f $offset]
}
lassign [mid_reserved M7] m7_mid m7_period
lassign [mid_reserved M6] m6_mid m6_period
set m5_offset [strap_offset $m7_mid $m7_period $core_lx $m5_strap_width $m5_strap_pitch]
set m5_spacing [expr {$m7_period - $m5_strap_width}]
set m8_offset [strap_offset $m6_mid $m6_period $core_ly $mesh_width $m8_strap_pitch]
set m8_spacing [expr {ceil(($mesh_width + $mesh_spacing) / $m6_period) * $m6_period - $mesh_width}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_spacing \
  -pitch $m5_strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $m8_spacing \
  -pitch $m8_strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $m9_strap_pitch -offset [expr {$m9_strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid memories -layers {M4 M5}
pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

report_design_area
write_stage 2_floorplan
