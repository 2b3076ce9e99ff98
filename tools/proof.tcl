proc fail {message} {
  puts stderr "proof: $message"
  exit 1
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc quoted {words} {
  join [lmap word $words { string cat ' $word ' }] {, }
}

proc held {pairs} {
  set held [lmap pair $pairs {
    if {![regexp {^([^=]+)=([01])$} $pair -> name value]} {
      fail "$pair is not NAME=0 or NAME=1"
    }
    string cat $name ": " $value
  }]
  return "{[join $held {, }]}"
}

proc libraries {} {
  uplevel #0 [list source [file join [file dirname [info script]] .. flow settings.tcl]]
  concat $::slow_libs $::macro_libs
}

# the original rtl is the golden and the patched copy, synthesized, the candidate. Both start
# from the same reset, held for the given ticks, and are compared at every tick after it.
proc write_job {folder top clock resets reset_cycles constants budget threads} {
  set lines [list \
    "input_paths:" \
    "  - \['in/ref.v', 'in/ref.v.boxes'\]" \
    "  - \['in/net.v', 'in/ref.v.boxes'\]" \
    "verilog_design1_top: '$top'" \
    "verilog_design2_top: '$top'" \
    "liberty_files: \[[quoted [libraries]]\]" \
    "mode: reset" \
    "golden_x: free" \
    "coarse_cells: true" \
    "no_guess: true" \
    "clock: \['$clock'\]" \
    "reset: [held $resets]" \
    "reset_cycles: $reset_cycles" \
    "constants: [held $constants]" \
    "hints: \['in/stages'\]" \
    "threads: $threads" \
    "budget_wall_s: $budget" \
    "report_json: 'out/report.json'" \
    "log_file: 'out/eqcheck.log'" \
    "trace_vcd: 'out/difference.vcd'"]
  set channel [open [file join $folder job.yaml] w]
  puts $channel [join $lines \n]
  close $channel
}

proc report {path} {
  package require json
  if {[catch {json::json2dict [read_text $path]} result]} {
    fail "$path: $result"
  }
  return $result
}

proc listed_differences {result} {
  if {![dict exists $result comparison differences]} {
    return {}
  }
  return [dict get $result comparison differences]
}

proc print_differences {found} {
  foreach difference $found {
    puts "proof: difference at [dict get $difference golden] in frame [dict get $difference frames]"
  }
}

# why a run did not pass, from its report
proc explain {path} {
  set result [report $path]
  if {[dict exists $result why]} {
    puts "proof: [dict get $result why]"
  }
  if {[dict exists $result reasons]} {
    foreach reason [dict get $result reasons] {
      puts "proof: [dict get $reason code]: [dict get $reason detail]"
    }
  }
  print_differences [listed_differences $result]
}

# a planted fault must come out as at least one difference at an output
proc differences {path} {
  set found [listed_differences [report $path]]
  if {[llength $found] == 0} {
    fail "$path: no difference listed"
  }
  print_differences $found
}

set usage {usage:
  tclsh proof.tcl job FOLDER TOP CLOCK RESETS RESET_CYCLES CONSTANTS BUDGET THREADS
  tclsh proof.tcl explain REPORT
  tclsh proof.tcl differences REPORT}

set arguments [lassign $argv command]
switch -- $command {
  job {
    if {[llength $arguments] != 8} { fail $usage }
    write_job {*}$arguments
  }
  explain {
    if {[llength $arguments] != 1} { fail $usage }
    explain {*}$arguments
  }
  differences {
    if {[llength $arguments] != 1} { fail $usage }
    differences {*}$arguments
  }
  default {
    fail $usage
  }
}
