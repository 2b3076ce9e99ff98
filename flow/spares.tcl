# Spare cells for metal-only ECOs, placed by the floorplan ahead of the taps.
#
# Each group holds the cells of spare_rows on three rows, with free sites between the cells and at
# both ends. The tie cell of each row holds every signal input of that row. Outputs stay open.
# A group is fixed in place, its cells and its tie net are barred to the repairs, and hard
# placement blockages on its end sites keep other cells a site away. The flops' clock pins go on
# the clock port's net here; the clock tree stage moves each onto the leaf net of its nearest
# register (spare_flops_to_leaves).
#
# Groups stand on a staggered lattice, a group every 2 * spare_pitch along a line and the lines
# spare_pitch apart, odd lines shifted by spare_pitch, which leaves no point further than
# spare_pitch from a lattice point. A lattice point that falls on a macro, its halo, a pin channel,
# the table underpass or a tap column moves to the nearest place that takes the group. Then every
# point of the area that placement may use, on a 1 um grid, is taken within spare_reach less
# spare_margin of a group's centre, and a group is added at any point left out.

proc spare_name {group cell} {
  format "spare_%02d_%s" $group $cell
}

proc is_spare {inst} {
  string match spare_* [$inst getName]
}

# the function's part of a master name, such as nand2 for NAND2x1_ASAP7_75t_L
proc spare_kind {master_name} {
  # HB3xp67 gives hb3, TIELOx1 tielo
  string tolower [regsub {x[0-9p]+f?_ASAP7.*$} $master_name {}]
}

proc spare_sites {master} {
  expr {[$master getWidth] / $::spare_site_width}
}

# free sites between two neighbours in a group: the padding of both, and at least one
proc spare_gap {left right} {
  if {![info exists ::spare_padded]} {
    set ::spare_padded [padded_masters]
  }
  set padded $::spare_padded
  expr {max(1, (([$left getName] in $padded) + ([$right getName] in $padded)) * $::padded_sites)}
}

# a group's rows as lists of masters, and the width of its widest row in sites, with a free site
# at either end
proc spare_layout {} {
  set rows {}
  set widest 0
  foreach row $::spare_rows {
    set masters {}
    set sites 2
    set previous ""
    foreach {name count} $row {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} {
        error "spares: no master $name"
      }
      for {set i 0} {$i < $count} {incr i} {
        if {$previous ne ""} {
          incr sites [spare_gap $previous $master]
        }
        lappend masters $master
        incr sites [spare_sites $master]
        set previous $master
      }
    }
    lappend rows $masters
    set widest [expr {max($widest, $sites)}]
  }
  list $rows $widest
}

# boxes in microns {x0 y0 x1 y1} that no group may touch: macros with their halo and a clearance,
# the pin channels between the two macros of a pair, and the soft blockages
proc spare_keepouts {} {
  set block [ord::get_db_block]
  set macros [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
  }]]
  set clear [expr {$::macro_halo + $::spare_halo_clear}]
  set boxes {}
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $clear}] [expr {$y0 - $clear}] [expr {$x1 + $clear}] [expr {$y1 + $clear}]]
  }
  foreach channel [pin_channels $macros] {
    lassign $channel x0 mouth x1
    lappend boxes [list $x0 [expr {$mouth - $clear}] $x1 $::core_uy]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  return $boxes
}

# the pin channels: between the two macros of each pair, from the higher of their south edges,
# the mouth, to the core's north edge. The macros stand in pairs from west to east.
proc pin_channels {macros} {
  if {[llength $macros] % 2} {
    error "spares: [llength $macros] macros do not form pairs"
  }
  set channels {}
  foreach {west east} $macros {
    lappend channels [list [lindex $west 2] [expr {max([lindex $west 1], [lindex $east 1])}] [lindex $east 0]]
  }
  return $channels
}

# Placement in each pin channel ends channel_depth north of the mouth, so that a register there
# is within reach of the group south of the mouth. The rows further north in the channel are
# removed, which keeps taps out as well, and the rest of the channel is left to the routes to the
# memory pins.
proc block_channel_depths {} {
  set block [ord::get_db_block]
  set macros [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
  }]]
  set blocked {}
  foreach channel [pin_channels $macros] {
    lassign $channel x0 mouth x1
    set limit [expr {$mouth + $::channel_depth}]
    set lowest $::core_uy
    set removed 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[microns [$box xMin]] < $x0 || [microns [$box xMax]] > $x1} continue
      if {[microns [$box yMin]] < $limit - 1e-6} continue
      set lowest [expr {min($lowest, [microns [$box yMin]])}]
      odb::dbRow_destroy $row
      incr removed
    }
    if {!$removed} {
      error [format "spares: no rows in the pin channel from %.2f to %.2f um" $x0 $x1]
    }
    lappend blocked [list $x0 $lowest $x1 $::core_uy]
    puts [format "pin channel %.2f to %.2f um: mouth at %.2f um, %d rows removed north of %.2f um" \
      $x0 $x1 $mouth $removed $lowest]
  }
  return $blocked
}

# free x ranges for the start of a footprint of the given width on the rows from y0 to y1: inside
# one row piece on every row, clear of the keep-outs, of other groups, and of the taps, which stand
# every tap pitch from the west end of each row piece and at both ends of it
proc spare_free_starts {y0 y1 width taken} {
  set cuts {}
  foreach box [concat $::spare_boxes $taken] {
    lassign $box bx0 by0 bx1 by1
    if {$by1 <= $y0 || $by0 >= $y1} continue
    lappend cuts [list $bx0 $bx1]
  }
  set tap [expr {$::spare_tap_width + $::spare_tap_clear}]
  foreach y [dict keys $::spare_pieces] {
    if {$y < $y0 - 1e-6 || $y >= $y1 - 1e-6} continue
    set from -1e9
    foreach piece [dict get $::spare_pieces $y] {
      lassign $piece x0 x1
      lappend cuts [list $from [expr {$x0 + $::spare_edge_clear}]]
      for {set x $x0} {$x < $x1} {set x [expr {$x + $::spare_tap_pitch}]} {
        lappend cuts [list [expr {$x - $::spare_tap_clear}] [expr {$x + $tap}]]
      }
      set from [expr {$x1 - $::spare_edge_clear}]
    }
    lappend cuts [list $from 1e9]
  }
  set cuts [lsort -real -index 0 $cuts]
  set starts {}
  set from -1e9
  foreach cut $cuts {
    lassign $cut c0 c1
    if {$c0 - $from >= $width} {
      lappend starts [list $from [expr {$c0 - $width}]]
    }
    set from [expr {max($from, $c1)}]
  }
  return $starts
}

# the nearest place to a target for a group: its lowest row and its first site
proc spare_place_near {tx ty width_sites rows taken} {
  set site [microns $::spare_site_width]
  set width [expr {$width_sites * $site}]
  set height [expr {$rows * $::spare_row_height}]
  set best {}
  set row_count [llength $::spare_row_list]
  for {set index 0} {$index + $rows <= $row_count} {incr index} {
    set y0 [lindex $::spare_row_list $index 0]
    set y1 [expr {$y0 + $height}]
    set dy [expr {abs(($y0 + $y1) / 2.0 - $ty)}]
    if {$dy > $::spare_search} continue
    foreach range [spare_free_starts $y0 $y1 $width $taken] {
      lassign $range lo hi
      set lo_site [expr {int(ceil(($lo - $::spare_row_x0) / $site - 1e-6))}]
      set hi_site [expr {int(floor(($hi - $::spare_row_x0) / $site + 1e-6))}]
      if {$lo_site > $hi_site} continue
      set want [expr {int(round(($tx - $width / 2.0 - $::spare_row_x0) / $site))}]
      set start [expr {min(max($want, $lo_site), $hi_site)}]
      set x0 [expr {$::spare_row_x0 + $start * $site}]
      set distance [expr {abs($x0 + $width / 2.0 - $tx) + $dy}]
      if {$distance > $::spare_search} continue
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $index $start]
      }
    }
  }
  return $best
}

proc insert_spares {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set ::spare_site_width [$site getWidth]
  set ::spare_row_height [microns [$site getHeight]]
  set ::spare_tap_width [microns [[$db findMaster $::tap_cell] getWidth]]
  # taps stand every tap_distance, rounded down to the site, from the west end of each row
  set ::spare_tap_pitch [expr {floor($::tap_distance / [microns $::spare_site_width] + 1e-6) * [microns $::spare_site_width]}]
  # the rows are cut round the macros by now: one entry for each row height with its orientation,
  # and the pieces of each, all on one grid of sites from the core's west edge
  set ::spare_row_x0 $::core_lx
  set site_um [microns $::spare_site_width]
  set orients [dict create]
  set ::spare_pieces [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [microns [$box yMin]]
    set x0 [microns [$box xMin]]
    set steps [expr {($x0 - $::spare_row_x0) / $site_um}]
    if {abs($steps - round($steps)) > 1e-6} {
      error "spares: row [$row getName] is off the grid of sites"
    }
    dict set orients $y [$row getOrient]
    dict lappend ::spare_pieces $y [list $x0 [microns [$box xMax]]]
  }
  dict for {y pieces} $::spare_pieces {
    dict set ::spare_pieces $y [lsort -real -index 0 $pieces]
  }
  set ::spare_row_list [lsort -real -index 0 [lmap y [dict keys $orients] { list $y [dict get $orients $y] }]]
  set ::spare_boxes [concat [spare_keepouts] $::spare_channel_blocks]
  # where placement can put no cell: the macros with their halo, and the channels' blocked parts
  set ::spare_hard_boxes $::spare_channel_blocks
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::spare_hard_boxes [list [expr {[microns [$box xMin]] - $::macro_halo}] \
      [expr {[microns [$box yMin]] - $::macro_halo}] [expr {[microns [$box xMax]] + $::macro_halo}] \
      [expr {[microns [$box yMax]] + $::macro_halo}]]
  }
  lassign [spare_layout] layout width_sites
  set rows [llength $layout]
  puts [format "spares: a group is %d cells on %d rows, %.3f by %.3f um" \
    [llength [concat {*}$layout]] $rows [expr {$width_sites * $site_um}] [expr {$rows * $::spare_row_height}]]

  # targets: one south of each pin channel's mouth, on its axis, then the lattice
  set targets {}
  set macros [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
  }]]
  foreach channel [pin_channels $macros] {
    lassign $channel x0 mouth x1
    lappend targets [list [expr {($x0 + $x1) / 2.0}] [expr {$mouth - $::macro_halo - $::spare_halo_clear}] mouth]
  }
  set line 0
  for {set y [expr {$::core_ly + $::spare_pitch / 2.0}]} {$y < $::core_uy} {set y [expr {$y + $::spare_pitch}]} {
    for {set x [expr {$::core_lx + $::spare_pitch / 2.0 + ($line % 2) * $::spare_pitch}]} {$x < $::core_ux} \
        {set x [expr {$x + 2 * $::spare_pitch}]} {
      lappend targets [list $x $y lattice]
    }
    incr line
  }

  set groups {}
  set taken {}
  set skipped 0
  foreach target $targets {
    lassign $target tx ty kind
    set spot [spare_place_near $tx $ty $width_sites $rows $taken]
    if {$spot eq ""} {
      incr skipped
      continue
    }
    lassign $spot distance index start
    set centre [spare_centre $index $start $width_sites $rows]
    # a lattice point whose group would stand near one already placed is left out
    if {$kind eq "lattice" && [spare_nearest $centre $groups] < $::spare_pitch / 2.0} {
      incr skipped
      continue
    }
    lappend groups [list $index $start {*}$centre]
    lappend taken [spare_box $index $start $width_sites $rows]
  }

  # every point that placement may use within reach of a group
  set added 0
  while 1 {
    set far [spare_uncovered $groups]
    if {$far eq ""} break
    lassign $far px py
    set spot [spare_place_near $px $py $width_sites $rows $taken]
    if {$spot eq "" || [incr added] > $::spare_added_max} {
      error [format "spares: no group within reach of (%.1f, %.1f) um" $px $py]
    }
    lassign $spot distance index start
    set centre [spare_centre $index $start $width_sites $rows]
    lappend groups [list $index $start {*}$centre]
    lappend taken [spare_box $index $start $width_sites $rows]
  }
  puts "spares: [llength $targets] targets, $skipped left out, $added groups added for reach"

  # number the groups from south to north, then west to east, and build them
  set groups [lsort -command {apply {{a b} {
    set dy [expr {[lindex $a 3] - [lindex $b 3]}]
    if {abs($dy) > 1e-6} { return [expr {$dy < 0 ? -1 : 1}] }
    expr {[lindex $a 2] < [lindex $b 2] ? -1 : 1}
  }}} $groups]
  set clock_net [[$block findBTerm $::clock_port] getNet]
  set number 0
  set cells 0
  foreach group $groups {
    lassign $group index start cx cy
    incr cells [build_spare_group $number $index $start $width_sites $layout $clock_net]
    incr number
  }
  puts [format "spares: %d groups, %d cells, %.1f um2 with their sites" $number $cells \
    [expr {$number * $width_sites * $site_um * $rows * $::spare_row_height}]]
  return $groups
}

proc spare_centre {index start width_sites rows} {
  set site [microns $::spare_site_width]
  set y0 [lindex $::spare_row_list $index 0]
  list [expr {$::spare_row_x0 + ($start + $width_sites / 2.0) * $site}] [expr {$y0 + $rows * $::spare_row_height / 2.0}]
}

proc spare_box {index start width_sites rows} {
  set site [microns $::spare_site_width]
  set x0 [expr {$::spare_row_x0 + $start * $site}]
  set y0 [lindex $::spare_row_list $index 0]
  # other groups keep a clearance, so that no two footprints touch
  set gap $::spare_group_gap
  list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x0 + $width_sites * $site + $gap}] \
    [expr {$y0 + $rows * $::spare_row_height + $gap}]
}

proc spare_nearest {point groups} {
  lassign $point px py
  set best 1e9
  foreach group $groups {
    set d [expr {abs([lindex $group 2] - $px) + abs([lindex $group 3] - $py)}]
    if {$d < $best} {
      set best $d
    }
  }
  return $best
}

# the first point on a 1 um grid, where placement may put a cell, that is further from every
# group's centre than spare_reach less spare_margin; empty when there is none
proc spare_uncovered {groups} {
  set limit [expr {$::spare_reach - $::spare_margin}]
  set placeable_out $::spare_hard_boxes
  for {set y [expr {$::core_ly + 0.5}]} {$y < $::core_uy} {set y [expr {$y + 1.0}]} {
    for {set x [expr {$::core_lx + 0.5}]} {$x < $::core_ux} {set x [expr {$x + 1.0}]} {
      set inside 0
      foreach box $placeable_out {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
          set inside 1
          break
        }
      }
      if {$inside} continue
      if {[spare_nearest [list $x $y] $groups] > $limit} {
        return [list $x $y]
      }
    }
  }
  return {}
}

# one group: cells row by row from the west, a free site before each, the tie cell's net on every
# signal input and, for now, the clock port's net on every clock pin
proc build_spare_group {number index start width_sites layout clock_net} {
  set block [ord::get_db_block]
  set site $::spare_site_width
  set x0 [expr {[ord::microns_to_dbu $::spare_row_x0] + $start * $site}]
  set counts [dict create]
  set made {}
  set tie_nets {}
  set row 0
  foreach masters $layout {
    lassign [lindex $::spare_row_list [expr {$index + $row}]] y orient
    set tie_net [odb::dbNet_create $block [spare_name $number tie_$row]]
    lappend tie_nets $tie_net
    set tie_cells 0
    set site_index [expr {$start + 1}]
    set previous ""
    foreach master $masters {
      if {$previous ne ""} {
        incr site_index [spare_gap $previous $master]
      }
      set previous $master
      set kind [spare_kind [$master getName]]
      set n [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$n + 1}]
      set inst [odb::dbInst_create $block $master [spare_name $number ${kind}_$n]]
      set x [expr {$::spare_row_x0 + $site_index * [microns $site]}]
      $inst setOrient $orient
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus LOCKED
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        switch -- [$mterm getSigType] {
          CLOCK { $iterm connect $clock_net }
          SIGNAL {
            if {[$mterm getIoType] eq "INPUT"} {
              $iterm connect $tie_net
            } elseif {[string match $::spare_tie [$master getName]]} {
              $iterm connect $tie_net
              incr tie_cells
            }
          }
        }
      }
      lappend made $inst
      incr site_index [spare_sites $master]
    }
    if {$tie_cells != 1} {
      error "spares: row $row of group $number has $tie_cells tie cells"
    }
    set loads [expr {[llength [$tie_net getITerms]] - 1}]
    if {$loads > $::spare_tie_loads_max} {
      error "spares: [$tie_net getName] holds $loads inputs, over $::spare_tie_loads_max"
    }

    # hard blockages on the free sites at the row's ends keep other cells a site away from the
    # group. The gaps between its cells are narrower than any cell that placement uses.
    set y0 [ord::microns_to_dbu $y]
    set y1 [expr {$y0 + [ord::microns_to_dbu $::spare_row_height]}]
    odb::dbBlockage_create $block $x0 $y0 [expr {$x0 + $site}] $y1
    set end [expr {[ord::microns_to_dbu $::spare_row_x0] + $site_index * $site}]
    odb::dbBlockage_create $block $end $y0 [expr {$x0 + $width_sites * $site}] $y1
    incr row
  }
  hold_spares $made $tie_nets
  return [llength $made]
}

# the repairs may neither resize, move nor buffer a spare or its tie nets
proc hold_spares {{insts {}} {nets {}}} {
  if {![llength $insts]} {
    set block [ord::get_db_block]
    set insts [lmap inst [$block getInsts] { if {[is_spare $inst]} { set inst } else continue }]
    set nets [lmap net [$block getNets] { if {[string match spare_* [$net getName]]} { set net } else continue }]
  }
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
}

# after the taps: no tap may overlap a spare
proc check_spares_clear_of_taps {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![is_spare $inst] && ![string match TAP* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set overlaps 0
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells]} {incr i} {
      if {[lindex $cells $i 0] < [lindex $cells [expr {$i - 1}] 1]} {
        puts "spares: [lindex $cells $i 2] overlaps [lindex $cells [expr {$i - 1}] 2]"
        incr overlaps
      }
    }
  }
  if {$overlaps} {
    error "spares: $overlaps overlaps between spares and taps"
  }
}

# ahead of the clock tree: each spare flop's clock pin leaves the clock port's net for the leaf
# net of the nearest register, so that the tree takes it as one more sink of that register's gate.
# The tree builder moves sinks between the copies of a gate and its leaf buffers, so the spare
# flops are free until the tree stands, and hold_spares holds them again.
proc spare_flops_to_leaves {} {
  set block [ord::get_db_block]
  set registers {}
  set spares {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match $::clock_gate_pattern [$master getName]]} continue
    set clock_pins [lmap iterm [$inst getITerms] { if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set iterm } else continue }]
    if {![llength $clock_pins]} continue
    if {[is_spare $inst]} {
      lappend spares [lindex $clock_pins 0]
    } else {
      lappend registers [list {*}[centre_of $inst] [[lindex $clock_pins 0] getNet]]
    }
  }
  set root [[$block findBTerm $::clock_port] getNet]
  set moved 0
  foreach pin $spares {
    lassign [centre_of [$pin getInst]] x y
    set best {}
    foreach register $registers {
      lassign $register rx ry net
      set d [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$best eq "" || $d < [lindex $best 0]} {
        set best [list $d $net]
      }
    }
    lassign $best distance net
    if {$net eq "NULL" || $net eq $root} {
      error "spares: no leaf net near [pin_name $pin]"
    }
    set inst [$pin getInst]
    $inst setDoNotTouch 0
    $pin disconnect
    $pin connect $net
    incr moved
  }
  puts "spares: $moved spare flops moved onto the leaf nets of their nearest registers"
}

# on the routed layout: a leaf buffer that the tree builder gave spare flops alone clocks no
# register, so those flops move onto the leaf net of their nearest register, and a buffer left
# without a load goes with its net. Returns the nets whose wires must change.
proc spare_flops_off_spare_leaves {} {
  set block [ord::get_db_block]
  set register_nets [dict create]
  set registers {}
  set spares {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match $::clock_gate_pattern [$master getName]]} continue
    set clock_pins [lmap iterm [$inst getITerms] { if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set iterm } else continue }]
    if {![llength $clock_pins]} continue
    set pin [lindex $clock_pins 0]
    if {[is_spare $inst]} {
      lappend spares $pin
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    dict set register_nets [$net getName] 1
    lappend registers [list {*}[centre_of $inst] $net]
  }

  set touched {}
  set emptied {}
  foreach pin $spares {
    set net [$pin getNet]
    if {$net ne "NULL" && [dict exists $register_nets [$net getName]]} continue
    lassign [centre_of [$pin getInst]] x y
    set best {}
    foreach register $registers {
      lassign $register rx ry leaf
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $leaf]
      }
    }
    set leaf [lindex $best 1]
    set inst [$pin getInst]
    $inst setDoNotTouch 0
    $pin disconnect
    $pin connect $leaf
    $inst setDoNotTouch 1
    puts [format "spares: %s moved from %s to %s" [pin_name $pin] [expr {$net eq "NULL" ? "no net" : [$net getName]}] \
      [$leaf getName]]
    lappend touched $leaf
    if {$net ne "NULL"} {
      lappend emptied $net
    }
  }

  foreach net [lsort -unique $emptied] {
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || [string match $::clock_gate_pattern [[$driver getMaster] getName]]} {
      lappend touched $net
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && $input ne $net && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend touched $input
      }
    }
    puts "spares: [$driver getName] clocked spare flops alone and is removed"
    $driver setDoNotTouch 0
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  return [lsort -unique $touched]
}
