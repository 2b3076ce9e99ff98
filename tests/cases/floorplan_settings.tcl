source flow/settings.tcl

# a denser start and a signal layer above M7
set utilization 0.55
set signal_layers M2-M8
