source [file join [file dirname [info script]] settings.tcl]
lassign $argv func_records shift_records report_file layout

proc read_records {file} {
  set channel [open $file]
  gets $channel header
  set header [split $header \t]
  set records [dict create]
  while {[gets $channel line] >= 0} {
    set row [dict create]
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    dict set records [dict get $row terminal] $row
  }
  close $channel
  return $records
}

set modes {func shift}
set records(func) [read_records $func_records]
set records(shift) [read_records $shift_records]
if {[dict size $records(func)] != [dict size $records(shift)]} {
  error "the two modes found [dict size $records(func)] and [dict size $records(shift)] chain ends"
}

proc timed {row} {
  expr {[dict get $row slack] ne "-"}
}

# the gate behind a copy is the gate itself
proc gate_name {name} {
  regsub {_copy[0-9]+$} $name {} name
  return $name
}

# class of one chain end, from the path through it that has the least slack
proc classify {func shift} {
  set kind [dict get $func kind]
  set rows [lmap row [list $func $shift] { if {[timed $row]} { set row } else continue }]
  if {![llength $rows]} {
    return [list other "untimed in both modes"]
  }
  set worst [lindex [lsort -real -index 1 [lmap row $rows { list $row [dict get $row slack] }]] 0 0]
  if {$kind eq "scan_input" && [timed $shift]} {
    set worst $shift
  }
  if {[dict get $worst start_gate] eq "port"} {
    return [list input ""]
  }
  set end_kind [dict get $worst end_kind]
  switch $end_kind {
    scan_input {
      set launch [dict get $worst start_gate]
      set capture [dict get $worst end_gate]
      if {$launch eq $capture} {
        set detail [expr {[dict get $worst start_leaf] eq [dict get $worst end_leaf] ? "one leaf net" : "one gate, two leaf nets"}]
        return [list scan_within $detail]
      }
      if {$launch eq "free" || $capture eq "free"} {
        return [list scan_across "one gated, one free"]
      }
      if {[gate_name $launch] eq [gate_name $capture]} {
        return [list scan_across "two copies of one gate"]
      }
      return [list scan_across "two gates"]
    }
    data_input - macro_input {
      return [list functional [expr {$end_kind eq "macro_input" ? "macro input" : "register D"}]]
    }
    gate_enable {
      return [list other "clock gate enable"]
    }
    output_port {
      return [list other "output port"]
    }
  }
  return [list other "ends at $end_kind"]
}

proc median {values} {
  set values [lsort -real $values]
  if {![llength $values]} {
    return ""
  }
  lindex $values [expr {[llength $values] / 2}]
}

proc ps {value} {
  if {$value eq ""} {
    return "-"
  }
  format %.1f $value
}

set classes {scan_within scan_across functional input other}
set titles {
  scan_within "scan data within one clock branch"
  scan_across "scan data across clock-gate branches"
  functional "functional data"
  input "input ports"
  other "other"
}

# every chain end, and each buffer in the classes of the ends its chain reaches
set buffer_classes [dict create]
dict for {terminal func} $records(func) {
  set shift [dict get $records(shift) $terminal]
  lassign [classify $func $shift] class detail
  set chain [split [dict get $func chain] ,]
  dict lappend ends $class [dict create func $func shift $shift detail $detail depth [llength $chain]]
  foreach buffer $chain {
    dict set buffer_classes $buffer $class 1
  }
}

# a buffer whose chain reaches ends of different classes is counted under other
set buffers [dict create]
set shared 0
dict for {buffer seen} $buffer_classes {
  if {[dict size $seen] > 1} {
    dict incr buffers other
    incr shared
  } else {
    dict incr buffers [lindex [dict keys $seen] 0]
  }
}

set lines {}
set usage {}
lappend lines "hold buffers of $layout, FF corner, both modes"
lappend lines [format "%d hold buffers in chains to %d ends, %d of the buffers shared by ends of different classes" \
  [dict size $buffer_classes] [dict size $records(func)] $shared]
lappend lines ""
lappend lines [format "%-38s %7s %7s %6s %5s  %-14s %-14s  %-24s" class buffers ends "per" "max" \
  "func worst/med" "shift worst/med" "ends needing the chain in func/shift/both/margin/neither"]
foreach class $classes {
  if {![dict exists $ends $class]} {
    if {[dict exists $buffers $class]} {
      lappend lines [format "%-38s %7d %7d" [dict get $titles $class] [dict get $buffers $class] 0]
    }
    continue
  }
  set group [dict get $ends $class]
  set depths [lmap end $group { dict get $end depth }]
  set slacks [dict create func {} shift {}]
  set needs [dict create func 0 shift 0 both 0 margin 0 neither 0]
  set need_buffers $needs
  foreach end $group {
    set needed {}
    set short 0
    foreach mode $modes {
      set row [dict get $end $mode]
      if {![timed $row]} continue
      dict lappend slacks $mode [dict get $row slack]
      set without [expr {[dict get $row slack] - [dict get $row chain_delay]}]
      if {$without < 0} {
        lappend needed $mode
      } elseif {$without < $eco_hold_margin} {
        set short 1
      }
    }
    if {[llength $needed] == 2} {
      set need both
    } elseif {[llength $needed]} {
      set need $needed
    } else {
      set need [expr {$short ? "margin" : "neither"}]
    }
    dict incr needs $need
    dict incr need_buffers $need [dict get $end depth]
  }
  set columns {}
  foreach mode $modes {
    set values [dict get $slacks $mode]
    lappend columns [expr {[llength $values] ? "[ps [tcl::mathfunc::min {*}$values]]/[ps [median $values]]" : "untimed"}]
  }
  lappend lines [format "%-38s %7d %7d %6.2f %5d  %-14s %-14s  %s" [dict get $titles $class] \
    [expr {[dict exists $buffers $class] ? [dict get $buffers $class] : 0}] [llength $group] \
    [expr {double([tcl::mathop::+ {*}$depths]) / [llength $depths]}] [tcl::mathfunc::max {*}$depths] \
    {*}$columns [join [dict values $needs] /]]
  lappend usage [format "%-38s %s" [dict get $titles $class] [join [dict values $need_buffers] /]]
}

lappend lines ""
lappend lines "buffers on those chains, counted once for each end they reach, in func/shift/both/margin/neither"
foreach line $usage {
  lappend lines "  $line"
}

# what each class holds
lappend lines ""
lappend lines "ends by kind and chain length (buffers: count of ends)"
foreach class $classes {
  if {![dict exists $ends $class]} continue
  set details [dict create]
  set lengths [dict create]
  foreach end [dict get $ends $class] {
    set detail [dict get $end detail]
    if {$detail eq ""} {
      set detail [dict get $end func end_kind]
      if {$detail eq "-"} {
        set detail [dict get $end shift end_kind]
      }
    }
    dict incr details $detail
    dict incr lengths [expr {min([dict get $end depth], 4)}]
  }
  set lengths [lmap key [lsort -integer [dict keys $lengths]] {
    string cat [expr {$key == 4 ? "4+" : $key}] ": " [dict get $lengths $key]
  }]
  set details [lmap {key value} $details { string cat $key ": " $value }]
  lappend lines [format "  %-38s %s" [dict get $titles $class] [join $details ", "]]
  lappend lines [format "  %-38s %s" "" [join $lengths ", "]]
}

if {$shared} {
  lappend lines [format "  %-38s %d buffers on chains that branch to ends of different classes" [dict get $titles other] $shared]
}

# the hold requirement at the capture pin of the scan classes, shift mode at FF, medians over the
# ends. The delay that QN to SI must add is the skew, the library hold time and the uncertainty,
# less the pessimism removed and the clock to QN delay.
set channel [open [file join [file dirname [info script]] .. constraints shift.sdc]]
if {![regexp {set_clock_uncertainty -hold ([0-9.]+)} [read $channel] -> uncertainty]} {
  error "no hold uncertainty in the shift constraints"
}
close $channel
lappend lines ""
lappend lines "scan classes at FF, shift mode, medians over the ends (ps, hold uncertainty $uncertainty)"
lappend lines [format "  %-38s %8s %8s %8s %8s %8s %8s %8s %8s" class launch clk-QN capture skew "lib hold" crpr "QN to SI" chain]
foreach class {scan_within scan_across} {
  if {![dict exists $ends $class]} continue
  set values [dict create]
  foreach end [dict get $ends $class] {
    set row [dict get $end shift]
    if {![timed $row] || [dict get $row hold_time] in {"" -}} continue
    dict lappend values launch [dict get $row launch_clock]
    dict lappend values output [dict get $row clock_to_output]
    dict lappend values capture [dict get $row capture_clock]
    dict lappend values skew [expr {[dict get $row capture_clock] - [dict get $row launch_clock]}]
    dict lappend values hold [dict get $row hold_time]
    dict lappend values pessimism [dict get $row pessimism]
    dict lappend values chain [dict get $row chain_delay]
    dict lappend values need [expr {[dict get $row capture_clock] - [dict get $row launch_clock] + [dict get $row hold_time] \
      + $uncertainty + [dict get $row pessimism] - [dict get $row clock_to_output]}]
  }
  if {![dict size $values]} continue
  lappend lines [format "  %-38s %8s %8s %8s %8s %8s %8s %8s %8s" [dict get $titles $class] \
    {*}[lmap key {launch output capture skew hold pessimism need chain} { ps [median [dict get $values $key]] }]]
}

set text [join $lines \n]
puts $text
set channel [open $report_file w]
puts $channel $text
close $channel
