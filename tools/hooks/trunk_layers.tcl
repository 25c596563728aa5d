# Trunk layers in the router's terms

set_net_routing -layers $clock_trunk_layers [lmap net $trunk_nets {$net getName}]
