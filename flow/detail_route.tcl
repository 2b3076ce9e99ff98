source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage $::env(FLOW_DIR)/8_global_route.odb {slow fast}
set_propagated_clock [all_clocks]
read_guides $::env(FLOW_DIR)/8_global_route.guide

source_route_hook

lassign [split $signal_layers -] bottom top
detailed_route -output_drc $::env(FLOW_DIR)/9_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -verbose 1 {*}$::detail_route_options

set antennas [check_antennas]
puts "antenna violations: $antennas"
check_wiring
report_design_area
report_wire_length -summary -detailed_route

# a route that leaves violations goes no further, since the ECO stage mends timing alone
set report [open $::env(FLOW_DIR)/9_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "router violations: $violations"
if {$violations} {
  error "detailed routing left $violations violations"
}

extract_corners $::env(FLOW_DIR)/9_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage 9_route
