source [file join [file dirname [info script]] .. .. flow common.tcl]
set ::clock_tree_built 1
read_stage $::env(Q_ODB) {slow fast}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(Q_DIR)/final/chandalar_rxe_${corner}.spef
}
take_shift_hold
take_memory_hold_margin

# the short path from ing_data[50] into the skid register, which shares the decode's branch
report_checks -path_delay min -corner fast -from [get_ports {ing_data\[50\]}] \
  -to [get_pins {u_datapath.u_ingress.skid_data\[50\]$_DFF_P_/D}] -format full_clock_expanded \
  -fields {fanout slew cap input_pin} -digits 1

set block [ord::get_db_block]
set inst [$block findInst {u_datapath.u_ingress.skid_data\[50\]$_DFF_P_}]
if {$inst eq "NULL"} {
  set inst [$block findInst {u_datapath.u_ingress.skid_data[50]$_DFF_P_}]
}
lassign [centre_of $inst] x y
puts [format "skid_data\[50\] register at %.3f, %.3f" $x $y]
