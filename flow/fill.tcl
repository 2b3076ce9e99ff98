source [file join [file dirname [info script]] common.tcl]

read_stage $::env(FLOW_DIR)/10_eco.odb

# The blockages on the spare groups' end sites, one row high, would keep fill out of those sites
# as well, and the wells of a row cut there would reach no tap. Fill takes them.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set released 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] || [$box yMax] - [$box yMin] != $row_height} continue
  odb::dbBlockage_destroy $blockage
  incr released
}
set groups [llength [lsort -unique [lmap inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  lindex [split [$inst getName] _] 1
}]]]
if {$released != 2 * $groups * [llength $spare_rows]} {
  error "fill: $released blockages of one row released for $groups spare groups"
}
puts "fill: $released blockages on the spare groups' end sites released"

# plain fillers only: decaps placed after routing can come too close to the wires
filler_placement $fill_cells
global_connect
check_placement
check_supplies
write_stage 11_fill
