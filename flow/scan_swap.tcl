source [file join [file dirname [info script]] common.tcl]

read_stage $::env(FLOW_DIR)/2_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# every register becomes the scan flop of the same drive and threshold. Its scan input is left
# open until the chains are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clocked [lsearch -exact [lmap mterm [$master getMTerms] { $mterm getSigType }] CLOCK]
  if {$clocked < 0 || [$master isBlock] || [string match ICG* [$master getName]] || [is_spare $inst]} continue
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive threshold]} {
    error "scan swap: [$inst getName] is a [$master getName], which has no scan twin"
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}.plain
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan swap: $swapped registers"

global_connect
check_supplies
write_stage 3_scan
