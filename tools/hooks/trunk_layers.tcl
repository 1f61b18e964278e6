# The routers and repairs keep the trunk nets on the clock layers, pin access aside.
set_net_routing -layers $::clock_layers [get_nets [lmap net $::trunk { $net getName }]]
