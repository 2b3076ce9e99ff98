source [file join [file dirname [info script]] common.tcl]

set corner $::env(SPEF_CORNER)
set final $::env(FLOW_DIR)/final/$::env(TOP)

# the kit's rules hold a single model, so every corner takes model 0 and the three files carry
# the same parasitics, as in sign-off
set models {slow 0 typical 0 fast 0}
set model [dict get $models $corner]
set source [open $rcx_rules]
set found [regexp -all -line "^DensityModel $model\\s*$" [read $source]]
close $source
if {!$found} {
  error "$rcx_rules has no model $model for the $corner corner"
}

read_kit $corner
read_db $final.odb
define_process_corner -ext_model_index $model $corner
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF_FILE)
