# Slack of the paths out of and into the memories on the routed layout, at one corner: setup at
# the slow corner, hold at the fast one. MEMORY_CORNER names the corner and MEMORY_SPEF its
# parasitics. Each memory's clock pins are compared with the registers' mean arrival.
source [file join [file dirname [info script]] settings.tcl]

set corner $::env(MEMORY_CORNER)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}
read_def $::env(MEMORY_DEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MEMORY_SPEF)

set block [ord::get_db_block]
set outputs {}
set inputs {}
set clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} {
      error "memory paths: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    if {[get_property $pin is_clock]} {
      lappend clocks $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $pin
    } else {
      lappend inputs $pin
    }
  }
}
if {![llength $outputs] || ![llength $inputs] || ![llength $clocks]} {
  error "memory paths: [llength $outputs] outputs, [llength $inputs] inputs, [llength $clocks] clock pins"
}

set edge [expr {$corner eq "fast" ? "min" : "max"}]
proc worst {edge args} {
  set paths [find_timing_paths -path_delay $edge {*}$args -group_path_count 1]
  if {![llength $paths]} {
    error "memory paths: no path $args"
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}
foreach {name selection} [list "out of the memories" [list -from $clocks] "into the memories" [list -to $inputs]] {
  lassign [worst $edge {*}$selection] slack from to
  puts [format "memory paths %s, %s at %s: %.1f ps, %s to %s" $name \
    [expr {$edge eq "max" ? "setup" : "hold"}] $corner $slack $from $to]
}

# clock arrival at the memory pins against the registers' mean
set memory_clocks [lmap pin $clocks { get_full_name $pin }]
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  if {$name in $memory_clocks || [string match spare_* $name]} continue
  set sum [expr {$sum + [get_property $pin arrival_${edge}_rise]}]
  incr count
}
set mean [expr {$sum / $count}]
set arrivals [lmap pin $clocks { get_property $pin arrival_${edge}_rise }]
puts [format "memory clock pins at %s: %.1f to %.1f ps, registers' mean %.1f ps over %d" $corner \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $count]
