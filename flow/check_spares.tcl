source [file join [file dirname [info script]] settings.tcl]

foreach name {spare_rows spare_tie spare_tie_loads_max spare_reach macro_halo} {
  if {![info exists $name]} {
    error "spare check: no setting $name"
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set failures 0

# spares that a metal-only ECO has used, where a list names them: the first column of each row
set used [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set channel [open $::env(SPARE_USED)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(spare_[^\t ]+)[\t ]} $line -> name]} {
      dict set used $name 1
    }
  }
  close $channel
  if {![dict size $used]} {
    error "spare check: $::env(SPARE_USED) lists no spare"
  }
}

# centres fall on half units
proc um {dbu} {
  expr {$dbu / double([$::block getDbUnitsPerMicron])}
}

proc verdict {rule faults detail} {
  if {[llength $faults]} {
    incr ::failures
    puts "FAIL $rule: [llength $faults] violations, such as [lrange $faults 0 4]"
  } else {
    puts "pass $rule: $detail"
  }
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# nand2 for NAND2x1_ASAP7_75t_L, tielo for TIELOx1_ASAP7_75t_L
proc kind_of {master_name} {
  string tolower [regsub {x[0-9p]+f?_ASAP7.*$} $master_name {}]
}

# one group's cells, from the settings
set expected [dict create]
foreach row $spare_rows {
  foreach {name count} $row {
    dict incr expected $name $count
  }
}
set group_size [tcl::mathop::+ {*}[dict values $expected]]
set group_rows [llength $spare_rows]

# spares by group, and the function registers
set groups [dict create]
set registers {}
set register_names [dict create]
set stray {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^spare_([0-9]+)_(.+)$} $name -> number cell]} {
    dict lappend groups $number $inst
    continue
  }
  if {[string match spare_* $name]} {
    lappend stray $name
    continue
  }
  if {[$master isBlock] || [string match $clock_gate_pattern [$master getName]]} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      lappend registers $inst
      dict set register_names $name 1
      break
    }
  }
}

# groups: complete and fixed
set faults [lmap name $stray { string cat $name " outside the naming of groups" }]
set complete [dict create]
dict for {number cells} $groups {
  set group spare_$number
  set counts [dict create]
  set rows [dict create]
  set whole 1
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    dict incr counts $master
    dict set rows [[$inst getBBox] yMin] 1
    set cell [string range [$inst getName] [string length ${group}_] end]
    if {![regexp "^[kind_of $master]_\[0-9\]+\$" $cell]} {
      set whole 0
      lappend faults "[$inst getName] is a $master"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "[$inst getName] [$inst getPlacementStatus]"
    }
  }
  foreach master [lsort -unique [concat [dict keys $expected] [dict keys $counts]]] {
    set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
    set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$have != $want} {
      set whole 0
      lappend faults "$group has $have $master of $want"
    }
  }
  if {[dict size $rows] != $group_rows} {
    set whole 0
    lappend faults "$group on [dict size $rows] rows"
  }
  foreach inst $cells {
    if {[dict exists $used [$inst getName]]} {
      set whole 0
    }
  }
  if {$whole} {
    dict set complete $number 1
  }
}
if {![dict size $groups]} {
  lappend faults "no spare groups"
}
verdict groups $faults "[dict size $groups] groups of $group_size cells on $group_rows rows as spare_rows,\
  every cell fixed"

# reach: every register to the bounding box centre of a complete group
set centres {}
foreach number [dict keys $complete] {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst [dict get $groups $number] {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] spare_$number]
}
set reach [ord::microns_to_dbu $spare_reach]
set reach_rows [list [join {register group distance_um} \t]]
set faults {}
set furthest {0 ""}
foreach inst $registers {
  if {![$inst isPlaced]} {
    lappend faults "[$inst getName] unplaced"
    continue
  }
  lassign [centre [$inst getBBox]] x y
  set best {}
  foreach group $centres {
    lassign $group gx gy name
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $name]
    }
  }
  if {$best eq ""} {
    lappend faults "[$inst getName] with no complete group"
    continue
  }
  lassign $best distance name
  lappend reach_rows [format "%s\t%s\t%.2f" [$inst getName] $name [um $distance]]
  if {$distance > $reach} {
    lappend faults [format "%s %.2f um from %s" [$inst getName] [um $distance] $name]
  }
  if {$distance > [lindex $furthest 0]} {
    set furthest [list $distance "[$inst getName] to $name"]
  }
}
if {![llength $registers]} {
  lappend faults "no registers"
}
foreach fault $faults {
  puts "beyond reach: $fault"
}
if {[info exists ::env(SPARE_REACH_TABLE)] && $::env(SPARE_REACH_TABLE) ne ""} {
  set table [open $::env(SPARE_REACH_TABLE) w]
  puts $table [join $reach_rows \n]
  close $table
}
set detail [format "%d registers within %g um of one of %d complete groups, the furthest %.2f um (%s)" \
  [expr {[llength $registers] - [llength $faults]}] $spare_reach [llength $centres] [um [lindex $furthest 0]] \
  [lindex $furthest 1]]
# A used spare leaves its group incomplete, so registers round it can fall out of reach. After an
# ECO they are listed for the next one, where the floorplan's promise was release 1.5's.
if {[dict size $used]} {
  set unplaced [concat [lsearch -all -inline $faults {* unplaced}] \
    [lsearch -all -inline $faults {* with no complete group}]]
  verdict reach $unplaced "$detail; after the ECO [expr {[llength $faults] - [llength $unplaced]}] registers\
    beyond it, listed"
} else {
  verdict reach $faults $detail
}

# ties: each row of a group has one tie cell, whose net holds every signal input of the row and
# nothing else
proc net_name {net} {
  expr {$net eq "NULL" ? "no net" : [$net getName]}
}

set faults {}
set tie_nets 0
set flops 0
set most_loads 0
dict for {number cells} $groups {
  set group spare_$number
  set rows [dict create]
  foreach inst $cells {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  dict for {y row} $rows {
    set ties [lmap inst $row { if {[[$inst getMaster] getName] eq $spare_tie} { set inst } else continue }]
    set tie "NULL"
    if {[llength $ties] != 1} {
      lappend faults [format "%s has %d tie cells on its row at %.3f um" $group [llength $ties] [um $y]]
    } else {
      set output [lindex [lmap iterm [[lindex $ties 0] getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set iterm } else continue
      }] 0]
      set tie [$output getNet]
      if {$tie eq "NULL" || ![string match ${group}_tie* [$tie getName]]} {
        lappend faults "[pin_name $output] on [net_name $tie]"
        set tie "NULL"
      }
    }
    foreach inst $row {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT"} continue
        set net [$iterm getNet]
        switch -- [$mterm getSigType] {
          SIGNAL {
            if {[dict exists $used [$inst getName]]} continue
            if {$tie ne "NULL" && $net ne $tie} {
              lappend faults "[pin_name $iterm] on [net_name $net], not [$tie getName]"
            }
          }
          CLOCK {
            incr flops
            set leaf 0
            if {$net ne "NULL"} {
              foreach other [$net getITerms] {
                if {[dict exists $register_names [[$other getInst] getName]]} {
                  set leaf 1
                  break
                }
              }
            }
            if {!$leaf} {
              lappend faults "[pin_name $iterm] on [net_name $net], which clocks no register"
            }
          }
        }
      }
    }
    if {$tie eq "NULL"} continue
    incr tie_nets
    set loads 0
    foreach iterm [$tie getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        if {[$iterm getInst] ne [lindex $ties 0]} {
          lappend faults "[$tie getName] driven by [pin_name $iterm] too"
        }
      } else {
        incr loads
        if {[$iterm getInst] ni $row} {
          lappend faults "[$tie getName] reaches [pin_name $iterm] off its row"
        }
      }
    }
    foreach bterm [$tie getBTerms] {
      lappend faults "[$tie getName] on port [$bterm getName]"
    }
    if {$loads > $spare_tie_loads_max} {
      lappend faults "[$tie getName] has $loads loads"
    }
    set most_loads [expr {max($most_loads, $loads)}]
  }
}
verdict ties $faults "every input on the tie net of its row, $tie_nets tie nets of at most $most_loads loads\
  (limit $spare_tie_loads_max), $flops flops on leaf nets"

# outputs of all but the tie cells: open, or alone on their net
set faults {}
set outputs 0
dict for {number cells} $groups {
  foreach inst $cells {
    if {[[$inst getMaster] getName] eq $spare_tie || [dict exists $used [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] ne "SIGNAL"} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend faults "[pin_name $iterm] reaches [pin_name $other]"
        }
      }
      foreach bterm [$net getBTerms] {
        lappend faults "[pin_name $iterm] reaches port [$bterm getName]"
      }
    }
  }
}
verdict outputs $faults "$outputs outputs open"

# used spares: off every tie net, with every signal input driven and the output loaded
if {[dict size $used]} {
  set faults {}
  foreach name [dict keys $used] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name listed, and no such spare"
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL" || [string match spare_*_tie* [$net getName]]} {
          lappend faults "[pin_name $iterm] of a used spare on [net_name $net]"
        }
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getBTerms]]}]
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {$other ne $iterm} {
              incr loads
            }
          }
        }
        if {!$loads} {
          lappend faults "[pin_name $iterm] of a used spare drives nothing"
        }
      }
    }
  }
  verdict used $faults "[dict size $used] spares used, each off its tie net with its output loaded"
}

# keep-outs: macro halos, and the pin channel between the two macros of each pair
set halo [ord::microns_to_dbu $macro_halo]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
set macros [lsort -integer -index 0 $macros]
if {[llength $macros] % 2} {
  error "[llength $macros] macros do not stand in pairs"
}
set keepouts {}
foreach macro $macros {
  lassign $macro x0 y0 x1 y1 name
  lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}] \
    "halo of $name"]
}
set core_top [[$block getCoreArea] yMax]
foreach {west east} $macros {
  set x0 [lindex $west 2]
  set x1 [lindex $east 0]
  set mouth [expr {max([lindex $west 1], [lindex $east 1])}]
  lappend keepouts [list $x0 [expr {$mouth - $halo}] $x1 $core_top \
    [format "pin channel %.3f to %.3f um" [um $x0] [um $x1]]]
}
set faults {}
set spares 0
dict for {number cells} $groups {
  foreach inst $cells {
    incr spares
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1 what
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend faults "[$inst getName] in the $what"
      }
    }
  }
}
verdict keepouts $faults "$spares spares clear of [llength $macros] macro halos of $macro_halo um and\
  [expr {[llength $macros] / 2}] pin channels"

# count, for the record
set by_master [dict create]
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match FILLER* $name] || [string match TAPCELL* $name]} continue
  incr placed
  if {[string match spare_* [$inst getName]]} {
    dict incr by_master [$master getName]
    if {[dict exists $used [$inst getName]]} {
      dict incr used_by_master [$master getName]
    }
  }
}
foreach master [lsort [dict keys $by_master]] {
  set taken [expr {[info exists used_by_master] && [dict exists $used_by_master $master] ?
    [dict get $used_by_master $master] : 0}]
  if {[dict size $used]} {
    puts [format "spares %-22s %5d left of %5d" $master [expr {[dict get $by_master $master] - $taken}] \
      [dict get $by_master $master]]
  } else {
    puts [format "spares %-22s %5d" $master [dict get $by_master $master]]
  }
}
set total [tcl::mathop::+ 0 {*}[dict values $by_master]]
verdict count {} [format "%d spares, %.2f%% of %d placed cells" $total \
  [expr {$placed ? 100.0 * $total / $placed : 0}] $placed]

if {$failures} {
  puts "spare check: $failures rules failed"
  exit 1
}
puts "spare check: every rule passed"
