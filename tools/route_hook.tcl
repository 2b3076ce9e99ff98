set_net_routing -layers $::clock_trunk_layers [lmap net $::clock_upper_nets { $net getName }]
