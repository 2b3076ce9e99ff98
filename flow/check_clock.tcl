source [file join [file dirname [info script]] settings.tcl]

set corner $::env(CHECK_CORNER)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "parasitics: $::env(CHECK_SPEF)"
} else {
  source $rc_script
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  puts "parasitics: estimated from the placement"
}
report_worst_slack -max

set failures 0

proc verdict {name corners value limit detail} {
  if {$::corner ni $corners} return
  if {$value > $limit} {
    incr ::failures
    puts [format "FAIL %s: %.1f ps, over %s ps at %s; %s" $name $value $limit $::corner $detail]
  } else {
    puts [format "pass %s: %.1f ps, at most %s ps at %s; %s" $name $value $limit $::corner $detail]
  }
}

# register clock pins, memories and clock gates left out, each at the middle of its early and late arrival
set arrival [dict create]
set slew [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_lib_cells -of_objects [$pin instance]] name] in $macro_masters} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || $late > 1e9} {
    error "[get_full_name $pin] has no clock arrival"
  }
  dict set arrival [get_full_name $pin] [expr {($late + $early) / 2.0}]
  dict set slew [get_full_name $pin] [get_property $pin slew_max]
}
if {[dict size $arrival] == 0} {
  error "no register clock pin found"
}
set times [dict values $arrival]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set latest [tcl::mathfunc::max {*}$times]
set earliest [tcl::mathfunc::min {*}$times]
puts [format "registers: %d, clock arrival %.1f to %.1f ps, mean %.1f ps" [llength $times] $earliest $latest $mean]

lassign $clock_insertion_max limit corners
verdict insertion $corners $mean $limit [format "latest register %.1f ps" $latest]
lassign $clock_skew_max limit corners
verdict skew $corners [expr {$latest - $earliest}] $limit "latest less earliest register"

# registers on port paths: those that ports load and those that drive ports, constant ports aside
set inputs [lmap port [all_inputs -no_clocks] {
  if {[get_full_name $port] in $constant_ports} continue
  set port
}]
set at_ports {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
  lappend at_ports [get_full_name [$pin instance]]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
  lappend at_ports [get_full_name [$pin instance]]
}
set spread 0.0
set furthest ""
set counted 0
foreach name [lsort -unique $at_ports] {
  foreach pin [dict keys $arrival] {
    if {[string equal -length [string length $name/] $name/ $pin]} {
      set off [expr {abs([dict get $arrival $pin] - $mean)}]
      incr counted
      if {$off > $spread} {
        set spread $off
        set furthest $pin
      }
    }
  }
}
if {!$counted} {
  error "no register found on a port path"
}
lassign $port_register_spread_max limit corners
verdict port_registers $corners $spread $limit "$counted registers, furthest $furthest"

# read and write clocks of each two-port memory, gated apart
set pairs 0
set gaps {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![llength [get_pins -quiet $name/rclk]] || ![llength [get_pins -quiet $name/wclk]]} continue
  set times [lmap pin [list $name/rclk $name/wclk] {
    set late [get_property [get_pins $pin] arrival_max_rise]
    set early [get_property [get_pins $pin] arrival_min_rise]
    if {$late eq "" || $early eq "" || $late > 1e9} {
      error "$pin has no clock arrival"
    }
    expr {($late + $early) / 2.0}
  }]
  lappend gaps [expr {[lindex $times 1] - [lindex $times 0]}] $name
  incr pairs
}
if {$pairs != $memory_clock_pairs} {
  error "$pairs memories with a read and a write clock, where $memory_clock_pairs are expected"
}
lassign $memory_port_gap low high corners
if {$corner in $corners} {
  set outside [lmap {gap name} $gaps { if {$gap >= $low && $gap <= $high} continue; format "%s %.1f" $name $gap }]
  set values [lmap {gap name} $gaps { set gap }]
  set detail [format "write less read clock %.1f to %.1f ps over %d memories" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $pairs]
  if {[llength $outside]} {
    incr failures
    puts "FAIL memory_ports: outside $low to $high ps at $corner: [join $outside {, }]; $detail"
  } else {
    puts "pass memory_ports: within $low to $high ps at $corner; $detail"
  }
}

set worst_slew 0.0
set slowest ""
dict for {pin value} $slew {
  if {$value > $worst_slew} {
    set worst_slew $value
    set slowest $pin
  }
}
lassign $clock_pin_slew_max limit corners
verdict clock_slew $corners $worst_slew $limit "slowest $slowest"

if {$failures} {
  puts "clock check at $corner: $failures failed"
  exit 1
}
puts "clock check at $corner: every budget met"
