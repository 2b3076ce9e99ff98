source flow/settings.tcl

# a plan for a sparser start than the netlist gives, an outline that is not the frozen one,
# and a signal layer above M7
set utilization 0.40
set die_area {0 0 250.0 125.28}
set signal_layers M2-M8
