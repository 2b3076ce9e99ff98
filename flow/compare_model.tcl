source [file join [file dirname [info script]] settings.tcl]

set corner $::env(COMPARE_CORNER)
set final $::env(FLOW_DIR)/final/$::env(TOP)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}
read_def $final.def

# the model's context: no port drivers, and neither port delays nor uncertainty, which the
# chip's constraints give
set source [open $::env(FUNC_SDC)]
set lines [lmap line [split [read $source] \n] {
  if {[regexp {^\s*set_(driving_cell|input_delay|output_delay|clock_uncertainty)\M} $line]} continue
  set line
}]
close $source
set sdc $::env(FLOW_DIR)/compare_$corner.sdc
set copy [open $sdc w]
puts $copy [join $lines \n]
close $copy

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef ${final}_$corner.spef
puts "parasitics: ${final}_$corner.spef"

set clock [get_clocks $clock_port]
set period [get_property $clock period]
set inputs [lmap port [all_inputs -no_clocks] {
  if {[get_full_name $port] in $constant_ports} continue
  set port
}]
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock [all_outputs]

set table [open $::env(COMPARE_TABLE) w]
puts $table "kind\tport\tlate\tearly\tload"

# inputs: setup and hold that the port's worst path asks at the clock pin
foreach port $inputs {
  set setup ""
  set hold ""
  foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1] {
    set setup [expr {$period - [get_property $path slack]}]
  }
  foreach path [find_timing_paths -from $port -path_delay min -group_path_count 1] {
    set hold [expr {-[get_property $path slack]}]
  }
  puts $table "input\t[get_full_name $port]\t$setup\t$hold\t"
}

# outputs: clock pin to port, latest and earliest
proc port_arrival {port delay} {
  foreach path [find_timing_paths -to $port -path_delay $delay -group_path_count 1] {
    return [get_property [lindex [get_property $path points] end] arrival]
  }
  return ""
}

foreach port [all_outputs] {
  set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
  puts $table "output\t[get_full_name $port]\t[port_arrival $port max]\t[port_arrival $port min]\t$load"
}

# clock pin to the registers and to the memories
foreach group {registers memories} {
  set late ""
  set early ""
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set memory [expr {[get_property [get_lib_cells -of_objects [$pin instance]] name] in $macro_masters}]
    if {$memory != ($group eq "memories")} continue
    set pin_late [get_property $pin arrival_max_rise]
    set pin_early [get_property $pin arrival_min_rise]
    if {$late eq "" || $pin_late > $late} {
      set late $pin_late
    }
    if {$early eq "" || $pin_early < $early} {
      set early $pin_early
    }
  }
  puts $table "clock\t$group\t$late\t$early\t"
}
close $table
