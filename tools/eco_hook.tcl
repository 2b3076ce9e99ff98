# opens, dead ends, rings and joints by metal alone in the whole wiring, from the router's own check
proc count_wiring_faults {} {
  check_wiring -verbose
}
