source [file join [file dirname [info script]] .. flow settings.tcl]
lassign $argv top window_bits thread_count stages netlist
set sources [lrange $argv 5 end]
set_thread_count $thread_count

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
set_dont_use $synth_dont_use

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -parameter WINDOW_BITS=$window_bits {*}$sources
link_design $top
create_clock -name clk_core -period 1000 [get_ports clk_core]

synthesize -stages $stages
report_cell_usage
write_netlist $netlist
