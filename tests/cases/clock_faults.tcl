source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set db [ord::get_db]

# the first ingress register gets four buffers more in its clock path
set register ""
foreach pin [get_fanout -from [get_ports {ing_data[0]}] -endpoints_only -flat] {
  if {[$pin instance] eq "NULL"} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[$inst findITerm CLK] ne "NULL"} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  error "no register behind ing_data\[0\]"
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getLocation] x y
for {set index 0} {$index < 4} {incr index} {
  set buffer [odb::dbInst_create $block [$db findMaster $clock_delay_cell] planted_delay_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block planted_delay_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net

# the write clock of the first two-port memory gets four buffers more than its read clock
set memory ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm wclk] ne "NULL"} {
    set memory $inst
    break
  }
}
if {$memory eq ""} {
  error "no memory with a write clock"
}
set write_pin [$memory findITerm wclk]
set net [$write_pin getNet]
$write_pin disconnect
lassign [$memory getLocation] x y
for {set index 0} {$index < 4} {incr index} {
  set buffer [odb::dbInst_create $block [$db findMaster $clock_delay_cell] planted_write_delay_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block planted_write_delay_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$write_pin connect $net
global_connect

write_def $::env(BAD_DEF)
puts "planted: four delay cells ahead of [$register getName] and of [$memory getName]/wclk"
