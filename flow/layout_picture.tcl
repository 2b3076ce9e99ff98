source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set units {u_ingress u_translate u_payload u_write_issue u_scoreboard u_signal u_event u_completion}
set bin [ord::microns_to_dbu $::env(PICTURE_BIN)]

proc sequential {master} {
  expr {[$master findMTerm CLK] ne "NULL" || [$master isBlock]}
}

# registers, memories and clock gates carry their unit in the name. The deepest unit named wins,
# so a cell of u_completion.u_event counts to u_event.
proc unit_of_name {name} {
  set found ""
  foreach part [lrange [split $name .] 0 end-1] {
    if {$part in $::units} {
      set found $part
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc kind_of {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  if {$cell in $::fill_cells || $cell eq $::tap_cell} {
    return skip
  }
  if {[$master isBlock]} {
    return macro
  }
  if {[string match $::clock_gate_pattern $cell] || [regexp {^(clkbuf|clkload|clock_)} $name]} {
    return clock
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold
  }
  if {[string match spare_* $name]} {
    return spare
  }
  if {[regexp {^(input|output)[0-9]+$} $name]} {
    return other
  }
  return cell
}

# cells with a flat name take the unit of the nearest register or memory they feed, found by a
# search backwards from every named input pin at once
set unit [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[kind_of $inst] ne "cell" && [kind_of $inst] ne "macro"} continue
  set name [unit_of_name [$inst getName]]
  if {$name eq ""} continue
  dict set unit [$inst getName] $name
  if {[sequential [$inst getMaster]]} {
    lappend queue $inst
  }
}
while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    set name [dict get $unit [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [driver_of [$iterm getNet]]
      if {$driver eq "NULL" || [dict exists $unit [$driver getName]]} continue
      if {[kind_of $driver] ne "cell" || [sequential [$driver getMaster]]} continue
      dict set unit [$driver getName] $name
      lappend next $driver
    }
  }
  set queue $next
}

# the most common colour of each bin, as rectangles along each row of bins
set counts [dict create]
set macros {}
foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  if {$kind eq "skip"} continue
  set box [$inst getBBox]
  if {$kind eq "macro"} {
    lappend macros [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  if {$kind eq "cell"} {
    set kind [expr {[dict exists $unit [$inst getName]] ? [dict get $unit [$inst getName]] : "other"}]
  }
  set column [expr {([$box xMin] + [$box xMax]) / 2 / $bin}]
  set row [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  dict incr counts $row,$column,$kind [expr {[$box getDX] * [$box getDY] / 1000}]
}
set best [dict create]
dict for {key area} $counts {
  lassign [split $key ,] row column kind
  if {![dict exists $best $row,$column] || [lindex [dict get $best $row,$column] 1] < $area} {
    dict set best $row,$column [list $kind $area]
  }
}

set out [open $::env(PICTURE_DATA) w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach macro $macros {
  puts $out "macro [join $macro]"
}
set rows [lsort -integer -unique [lmap key [dict keys $best] { lindex [split $key ,] 0 }]]
foreach row $rows {
  set columns [lsort -integer [lmap key [dict keys $best] {
    lassign [split $key ,] r c
    if {$r != $row} continue
    set c
  }]]
  set start ""
  foreach column [concat $columns end] {
    set kind [expr {$column eq "end" ? "" : [lindex [dict get $best $row,$column] 0]}]
    if {$start ne "" && ($kind ne $run_kind || $column != $last + 1)} {
      puts $out "bin $run_kind [expr {$start * $bin}] [expr {$row * $bin}] [expr {($last + 1) * $bin}] [expr {($row + 1) * $bin}]"
      set start ""
    }
    if {$column eq "end"} break
    if {$start eq ""} {
      set start $column
      set run_kind $kind
    }
    set last $column
  }
}

# wires of the clock nets above the leaf level
set decoder [odb::dbWireDecoder]
foreach net [upper_clock_nets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  set previous ""
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set previous ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $point ne $previous} {
        puts $out "clock $previous $point"
      }
      set previous $point
    }
  }
}
close $out
