source [file join [file dirname [info script]] common.tcl]

read_stage $::env(FLOW_DIR)/10_eco.odb

# plain fillers only: decaps placed after routing can come too close to the wires
filler_placement $fill_cells
global_connect
check_placement
check_supplies
write_stage 11_fill
