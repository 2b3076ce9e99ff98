source [file join [file dirname [info script]] common.tcl]

read_stage $::env(FLOW_DIR)/3_scan.odb
pad_cells

# the placer's own repairs, made on a rough placement, are not kept: most of their buffers sat on
# paths with setup slack to spare at the end of the flow
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_stage 4_global_place
