source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lmap entry [lsort -integer -index 0 $macros] { lindex $entry 1 }]

# the west macro turned, so that its pins face the west strip
set turned [lindex $macros 0]
set origin [$turned getLocation]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setLocation {*}$origin
$turned setPlacementStatus FIRM

# a flop moved next to a macro, inside its keep-out
set beside [lindex $macros 2]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    $inst setLocation [expr {[[$beside getBBox] xMax] + 54}] [expr {[[$beside getBBox] yMin] - 270}]
    break
  }
}

# a supply strap along a reserved M7 track
set layer [$tech findLayer M7]
set reserved [lindex [[$block findTrackGrid $layer] getGridX] [expr {10 * $reserved_every - 1}]]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $layer [expr {$reserved - 80}] 2000 [expr {$reserved + 80}] 40000 STRIPE

# the two lowest ingress pins change places
set pins {}
foreach name {ing_data[0] ing_data[1]} {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  lappend pins [list [$block findBTerm $name] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBPin_destroy $bpin
}
foreach pin $pins other [lreverse $pins] {
  set bpin [odb::dbBPin_create [lindex $pin 0]]
  odb::dbBox_create $bpin {*}[lrange $other 1 end]
}

# one chain cut in two
foreach inst [lreverse [$block getInsts]] {
  if {[string match spare_* [$inst getName]]} continue
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
    $scan_input disconnect
    break
  }
}

write_def $::env(BAD_DEF)
