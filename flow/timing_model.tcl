source [file join [file dirname [info script]] common.tcl]

set corner $::env(MODEL_CORNER)
set final $::env(FLOW_DIR)/final/$::env(TOP)

# the view is written from the constraints without the port drivers, or the clock port's driver
# counts into every arc of the model
set source [open $::env(FUNC_SDC)]
set lines [lmap line [split [read $source] \n] { if {[string match set_driving_cell* $line]} continue; set line }]
close $source
set sdc $::env(FLOW_DIR)/12_final_$corner.sdc
set copy [open $sdc w]
puts $copy [join $lines \n]
close $copy

set ::clock_tree_built 1
read_kit $corner
read_db $final.odb
read_constraints $sdc
set_propagated_clock [all_clocks]
source $rc_script
read_spef ${final}_$corner.spef
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(MODEL_LIB)
