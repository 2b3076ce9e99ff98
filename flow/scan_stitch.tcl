source [file join [file dirname [info script]] common.tcl]

read_stage $::env(FLOW_DIR)/4_global_place.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName].scan]
    $iterm connect $net
  }
  return $net
}

proc fed_by_port {inst} {
  set net [[$inst findITerm D] getNet]
  expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

# scan flops from west to east. The spare flops stay off the chains until an ECO takes them.
set flops {}
foreach inst [$block getInsts] {
  if {[is_spare $inst]} continue
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] findMTerm SE] ne "NULL"} {
    lappend flops [list {*}[centre $inst] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $scan_chains} {
  error "scan stitch: $total scan flops for $scan_chains chains"
}

# each chain takes a stripe of equal count, west to east, and runs south along the west half
# of its stripe and back north along the east half. Both ends then lie at the north edge,
# where the scan ports are.
set first 0
set dropped {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set last [expr {($chain + 1) * $total / $scan_chains}]
  set stripe [lrange $flops $first [expr {$last - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 1 [lrange $stripe $half end]]
  set order [lmap entry [concat $down $up] { lindex $entry 2 }]
  set first $last

  # a chain never ends on a register loaded straight from a port, such as the reset's first stage
  if {[fed_by_port [lindex $order end]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  set previous [port_net "$scan_in_port\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set out [$block findBTerm "$scan_out_port\[$chain\]"]
  set tied [$out getNet]
  $out disconnect
  $out connect $previous
  if {$tied ne "NULL"} {
    lappend dropped $tied
  }
  puts "chain $chain: [llength $order] flops"
}

# the scan outputs were tied low until now, so the ties and buffers left without loads go
while {[llength $dropped]} {
  set net [lindex $dropped 0]
  set dropped [lrange $dropped 1 end]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend dropped [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

check_constraints
check_supplies
estimate_parasitics -placement
report_worst_slack -max
write_stage 5_stitch
write_def $::env(FLOW_DIR)/5_stitch.def
write_verilog $::env(FLOW_DIR)/5_stitch.v
