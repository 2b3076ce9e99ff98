source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage $::env(FLOW_DIR)/11_fill.odb {slow fast}
set_propagated_clock [all_clocks]
set final $::env(FLOW_DIR)/final/$::env(TOP)

# database and DEF come before extraction, which drops the router's patches
write_db $final.odb
write_def $final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $final.v
write_abstract_lef -bloat_occupied_layers $final.lef

extract_corners $final.spef
write_sdc $final.sdc

report_design_area
report_cell_usage
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -fields {fanout} -digits 1
report_checks -path_delay min -fields {fanout} -digits 1
