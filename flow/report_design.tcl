source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
proc area {box} {
  expr {[ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]] * [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]}
}

# cells, taps and macros over the core, fill left out; the share of SLVT among the cells
set core [area [$block getCoreArea]]
set used 0.0
set cells 0
set slvt 0
set macros 0
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $fill_cells} continue
  set used [expr {$used + [area [$inst getBBox]]}]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {$name eq $tap_cell} continue
  incr cells
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + [area [$inst getBBox]]}]
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set share [expr {double($slvt) / $cells}]
puts [format "utilization: %.1f%% of %.0f um2, %d cells and %d macros" [expr {100.0 * $used / $core}] $core $cells $macros]
puts [format "placed cells: %d of the function and %d spares (%.1f um2)" [expr {$cells - $spares}] $spares $spare_area]
if {$share > $slvt_share_max} {
  puts [format "FAIL slvt: %d of %d cells, %.1f%%, over %.0f%%" $slvt $cells [expr {100.0 * $share}] [expr {100.0 * $slvt_share_max}]]
  exit 1
}
puts [format "pass slvt: %d of %d cells, %.1f%%, at most %.0f%%" $slvt $cells [expr {100.0 * $share}] [expr {100.0 * $slvt_share_max}]]
