proc fail {message} {
  puts stderr "equivalence: $message"
  exit 1
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc quoted {words} {
  join [lmap word $words { string cat ' $word ' }] {, }
}

# the libraries that synthesis maps to, macros last
proc libraries {} {
  uplevel #0 [list source [file join [file dirname [info script]] .. flow settings.tcl]]
  concat $::slow_libs $::macro_libs
}

# the netlist without the removed output ports and without cells that connect to nothing, such
# as taps. A removed port becomes an internal wire, so the logic that drove it stays in place.
proc copy_netlist {source copy removed {plant 0}} {
  set text [read_text $source]
  if {![regexp -indices {module\s+([^\s(]+)\s*\(([^;]*)\)\s*;} $text header name ports]} {
    fail "$source: no module header"
  }
  set module [string range $text {*}$name]
  set port_names [regexp -all -inline {[^\s,]+} [string range $text {*}$ports]]
  foreach port $removed {
    if {$port ni $port_names} {
      fail "$source: no port $port"
    }
  }
  set kept [lmap port $port_names { if {$port in $removed} continue; set port }]
  set head "module $module ([join $kept ",\n    "]);"
  set body [split [string range $text [expr {[lindex $header 1] + 1}] end] \n]

  set lines {}
  set declared {}
  set dropped 0
  foreach line $body {
    if {[regexp {^\s*output\s+(\[[^\]]*\]\s*)?([^\s;]+)\s*;\s*$} $line -> range port] && $port in $removed} {
      regsub {output} $line wire line
      lappend declared $port
    } elseif {[regexp {^\s*\S+\s+\S+\s*\(\s*\)\s*;\s*$} $line]} {
      incr dropped
      continue
    }
    lappend lines $line
  }
  foreach port $removed {
    if {$port ni $declared} {
      fail "$source: no declaration of output $port"
    }
  }

  if {$plant} {
    set lines [plant_inverter $source $copy $lines $removed]
  }
  write_text $copy "$head[join $lines \n]"
  puts "$copy: [llength $removed] ports removed, $dropped unconnected cells left out"
}

# the first single-bit output is inverted in front of its port, a fault that no proof can miss,
# while the logic inside still reads the true value
proc plant_inverter {source copy lines removed} {
  set port ""
  foreach line $lines {
    if {[regexp {^\s*output\s+([^\s\[;]+)\s*;\s*$} $line -> name] && $name ni $removed} {
      set port $name
      break
    }
  }
  if {$port eq ""} {
    fail "$source: no single-bit output to plant a fault at"
  }

  set net planted_fault
  set pattern "(\[(\\s,{\])[string map {$ \\$ . \\.} $port](\[)\\s,};\])"
  set planted {}
  set uses 0
  foreach line $lines {
    if {[regexp {^\s*(input|output)\s} $line]} {
      lappend planted $line
      if {[regexp "^\\s*output\\s+$port\\s*;" $line]} {
        lappend planted " wire $net;"
      }
      continue
    }
    if {[string first endmodule $line] >= 0} {
      lappend planted " assign $port = ~$net;"
    }
    incr uses [regsub -all $pattern $line "\\1$net\\2" line]
    lappend planted $line
  }
  if {$uses == 0} {
    fail "$source: nothing drives $port"
  }
  write_text $copy.fault "$port\n"
  puts "fault: $port inverted at its port"
  return $planted
}

proc write_job {folder top clocks constants budget threads} {
  set held [lmap pair $constants {
    if {![regexp {^([^=]+)=([01])$} $pair -> name value]} {
      fail "constant $pair is not NAME=0 or NAME=1"
    }
    string cat $name ": " $value
  }]
  set job [join [list \
    "input_paths:" \
    "  - \['in/ref.v', 'in/ref.v.boxes'\]" \
    "  - \['in/net.v', 'in/ref.v.boxes'\]" \
    "verilog_design1_top: '$top'" \
    "verilog_design2_top: '$top'" \
    "liberty_files: \[[quoted [libraries]]\]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "no_guess: true" \
    "clock: \[[quoted $clocks]\]" \
    "constants: {[join $held {, }]}" \
    "hints: \['in/stages'\]" \
    "threads: $threads" \
    "budget_wall_s: $budget" \
    "report_json: 'out/report.json'" \
    "log_file: 'out/eqcheck.log'"] \n]
  write_text [file join $folder job.yaml] "$job\n"
}

# the planted port must be among the differences that the report lists
proc check_difference {report copy} {
  set port [string trim [read_text $copy.fault]]
  package require json
  if {[catch {json::json2dict [read_text $report]} result]} {
    fail "$report: $result"
  }
  if {![dict exists $result comparison differences]} {
    fail "$report: no list of differences"
  }
  foreach difference [dict get $result comparison differences] {
    if {[dict get $difference golden] eq $port} {
      puts "the difference at $port was found"
      return
    }
  }
  fail "$report: no difference at $port"
}

set usage {usage:
  tclsh equiv.tcl libraries
  tclsh equiv.tcl netlist SOURCE COPY REMOVED_PORTS
  tclsh equiv.tcl fault SOURCE COPY REMOVED_PORTS
  tclsh equiv.tcl job FOLDER TOP CLOCKS CONSTANTS BUDGET THREADS
  tclsh equiv.tcl difference REPORT COPY}

set arguments [lassign $argv command]
switch -- $command {
  libraries {
    puts [join [libraries] \n]
  }
  netlist - fault {
    if {[llength $arguments] != 3} { fail $usage }
    copy_netlist {*}$arguments [expr {$command eq "fault"}]
  }
  job {
    if {[llength $arguments] != 6} { fail $usage }
    write_job {*}$arguments
  }
  difference {
    if {[llength $arguments] != 2} { fail $usage }
    check_difference {*}$arguments
  }
  default {
    fail $usage
  }
}
