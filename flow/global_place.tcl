source [file join [file dirname [info script]] common.tcl]

read_stage $::env(FLOW_DIR)/3_scan.odb
pad_cells

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_stage 4_global_place
