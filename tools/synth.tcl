source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
set_dont_use $synth_dont_use

# registers keep their names and polarity, so that sign-off and equivalence can pair them with the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(TOP) -parameter WINDOW_BITS=$::env(WINDOW_BITS) {*}$::env(RTL_FILES)
link_design $::env(TOP)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# the stages guide the equivalence check and leave the netlist as it is
file delete -force $::env(SYNTH_STAGES)
synthesize -stages $::env(SYNTH_STAGES)
report_results
report_cell_usage
write_netlist $::env(SYNTH_NETLIST)
