# hold repair pads the ends that miss its margin and keeps nothing in hand at the others
set ::hold_repair_options {-hold_missed_only}
