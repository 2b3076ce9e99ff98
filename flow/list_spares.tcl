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

set rows [list [join {instance master group x_um y_um orientation tie_net} \t]]
foreach name $spares {
  set inst [$block findInst $name]
  if {![regexp {^spare_([0-9]+)_} $name -> group]} {
    error "$name names no group"
  }
  set box [$inst getBBox]
  lappend rows [join [list $name [[$inst getMaster] getName] $group \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [dict get $def_orient [$inst getOrient]] [tie_net $inst]] \t]
}

set list [open $::env(SPARE_LIST).partial w]
puts $list [join $rows \n]
close $list
file rename -force $::env(SPARE_LIST).partial $::env(SPARE_LIST)
puts "spare list: [llength $spares] cells in $::env(SPARE_LIST)"
