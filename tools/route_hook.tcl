set_net_routing -layers $::clock_trunk_layers [lmap net $::clock_upper_nets { $net getName }]

# detailed routing takes these nets first, and they give way last
set ::detail_route_options [list -first_nets [lmap net $::clock_upper_nets { $net getName }]]
