source [file join [file dirname [info script]] .. .. flow common.tcl]
set ::clock_tree_built 1
read_stage $::env(Q_ODB) {slow fast}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(Q_DIR)/final/chandalar_rxe_${corner}.spef
}

# hold as the routed repair saw it: inputs at the shift mode's least delay, memories with their margin
take_shift_hold
take_memory_hold_margin

set release [file tail [file dirname [file dirname $::env(Q_DIR)]]]
set block [ord::get_db_block]
set fields {fanout slew cap input_pin}

proc exact {name} {
  string map {[ \\[ ] \\]} $name
}

# loads of the inverted ing_data[50]
set driver [$block findInst _064814_]
set net [[$driver findITerm Y] getNet]
puts "== loads of _064814_/Y ([$net getName])"
foreach iterm [$net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  lassign [centre_of $inst] x y
  set pin [get_pins [exact [$inst getName]/[[$iterm getMTerm] getName]]]
  puts [format "  %s/%s %s at %.1f, %.1f: setup %.1f ps, hold %.1f ps" [$inst getName] [[$iterm getMTerm] getName] \
    [[$inst getMaster] getName] $x $y [get_property $pin slack_max] [get_property $pin slack_min]]
}

# the hold ends behind the padded branch
if {[$block findInst hold27000] ne "NULL"} {
  puts "== hold paths through hold27000 at FF"
  report_checks -path_delay min -corner fast -through [get_pins hold27000/Y] -fields $fields -digits 1
  set channel [open $::env(FLOW_DIR)/hold_ends_$release.tsv w]
  foreach path_end [find_timing_paths -path_delay min -through [get_pins hold27000/Y] -group_path_count 40 \
      -endpoint_path_count 1 -sort_by_slack] {
    puts $channel [format "%.1f\t%s\t%s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $channel
}

# the same ends in either layout
set ends {
  {u_datapath.u_ingress.i1_decode[6]$_DFF_P_/D}
  {u_datapath.u_ingress.ready_hold[0]$_DFF_P_/D}
  {u_datapath.u_ingress.skid_decode[6]$_DFF_P_/D}
  {u_datapath.u_ingress.i1_decode[8]$_DFF_P_/D}
}
if {[info exists ::env(HOLD_ENDS)]} {
  set channel [open $::env(HOLD_ENDS)]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    lappend ends [lindex [split $line \t] 2]
  }
  close $channel
}
puts "== hold from ing_data\[50\] at FF, by end"
foreach end [lsort -unique $ends] {
  set pin [get_pins -quiet [exact $end]]
  if {![llength $pin]} {
    puts "  $end: not in this layout"
    continue
  }
  set paths [find_timing_paths -path_delay min -from [get_ports {ing_data\[50\]}] -to $pin]
  set setup [find_timing_paths -path_delay max -from [get_ports {ing_data\[50\]}] -to $pin]
  if {![llength $paths]} {
    puts "  $end: no path from ing_data\[50\]"
    continue
  }
  puts [format "  %s: hold %.1f ps, setup %.1f ps from ing_data\[50\]" $end [get_property [lindex $paths 0] slack] \
    [get_property [lindex $setup 0] slack]]
}

foreach end {{u_datapath.u_ingress.i1_decode[6]$_DFF_P_/D} {u_datapath.u_ingress.ready_hold[0]$_DFF_P_/D}} {
  puts "== hold from ing_data\[50\] to $end at FF"
  report_checks -path_delay min -corner fast -from [get_ports {ing_data\[50\]}] -to [get_pins [exact $end]] \
    -fields $fields -digits 1
}

# the other west input that lost most
puts "== worst setup path from ing_data\[96\] at SS"
report_checks -path_delay max -corner slow -from [get_ports {ing_data\[96\]}] -fields $fields -digits 1

# the registers at the ends of the two traced paths
foreach name {{u_datapath.u_ingress.i1_decode[6]$_DFF_P_} {u_datapath.u_ingress.ready_hold[0]$_DFF_P_}} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [exact $name]]
  }
  lassign [centre_of $inst] x y
  puts [format "%s %s at %.3f, %.3f" $name [[$inst getMaster] getName] $x $y]
}
