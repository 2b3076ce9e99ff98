# hold repair pads the ends that miss its margin and keeps nothing in hand at the others
set ::hold_repair_options {-hold_missed_only}

# the routed repair may spend more area on a near miss, which lets it move a gate's clock too
proc eco_setup_settings {} {
  set_opt_config -area_per_period 10
}
