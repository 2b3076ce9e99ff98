source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(SPARE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}

# the tie net of a spare is the one net on its signal inputs, or for a tie cell on its output
proc tie_net {inst} {
  set tie_cell [expr {[[$inst getMaster] getName] eq $::spare_tie}]
  set nets {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] ne [expr {$tie_cell ? "OUTPUT" : "INPUT"}]} continue
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  set nets [lsort -unique $nets]
  if {[llength $nets] != 1 || $nets eq ""} {
    error "[$inst getName] is on no single tie net: $nets"
  }
  return $nets
}

set spares [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  $inst getName
}]]
if {![llength $spares]} {
  error "no spare cells in $::env(SPARE_DEF)"
}

# after a metal-only ECO, the spares that it used are marked, and have no tie net
set used [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set channel [open $::env(SPARE_USED)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(spare_[^\t ]+)[\t ]} $line -> name]} {
      if {[$block findInst $name] eq "NULL"} {
        error "$::env(SPARE_USED) lists $name, which is no spare here"
      }
      dict set used $name 1
    }
  }
  close $channel
}

set columns {instance master group x_um y_um orientation tie_net}
if {[dict size $used]} {
  lappend columns state
}
set rows [list [join $columns \t]]
foreach name $spares {
  set inst [$block findInst $name]
  if {![regexp {^spare_([0-9]+)_} $name -> group]} {
    error "$name names no group"
  }
  set box [$inst getBBox]
  set row [list $name [[$inst getMaster] getName] $group \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [dict get $def_orient [$inst getOrient]]]
  if {[dict exists $used $name]} {
    lappend row - used
  } else {
    lappend row [tie_net $inst]
    if {[dict size $used]} {
      lappend row free
    }
  }
  lappend rows [join $row \t]
}

set list [open $::env(SPARE_LIST).partial w]
puts $list [join $rows \n]
close $list
file rename -force $::env(SPARE_LIST).partial $::env(SPARE_LIST)
puts "spare list: [llength $spares] cells, [dict size $used] of them used, in $::env(SPARE_LIST)"
