source [file join [file dirname [info script]] common.tcl]

read_stage $::env(FLOW_DIR)/5_stitch.odb
pad_cells

# port buffers, and a buffer tree for the scan enable, which case analysis holds constant
estimate_parasitics -placement
# The inputs take a delay cell, since scan shift gives them no hold time at all and a buffer of
# its own would need hold cells behind it.
unset_dont_use $input_port_buffer
buffer_ports -inputs -buffer_cell $input_port_buffer
set_dont_use $input_port_buffer
buffer_ports -outputs -buffer_cell $port_buffer

# An input with setup slack to spare takes the larger delay cell, which gives scan shift the hold
# time that a delay cell of its own would otherwise add behind the port.
estimate_parasitics -placement
set slow_master [[ord::get_db] findMaster $input_port_slow_buffer]
set slowed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $input_port_buffer} continue
  set slack [get_property [get_pins [$inst getName]/Y] slack_max]
  if {$slack eq "" || $slack < $input_port_slow_slack} continue
  $inst swapMaster $slow_master
  incr slowed
}
puts "input ports: $slowed of their delay cells swapped for $input_port_slow_buffer"
repair_design -case_ports

detailed_placement
global_connect
check_placement
check_supplies
check_constraints
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -fields {fanout} -digits 1

# ten worst setup paths with their logic depth
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
  set levels -1
  foreach point [get_property $path_end points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr levels
    }
  }
  puts [format "path %8.1f ps %3d levels  %s -> %s" [get_property $path_end slack] $levels \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

write_stage 6_detail_place
write_def $::env(FLOW_DIR)/6_detail_place.def
write_verilog $::env(FLOW_DIR)/6_detail_place.v
