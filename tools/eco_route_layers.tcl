# Layer range of the nets that a metal-only change routes, for the router's own per-net command.
set_net_routing -layers $eco_layers [get_nets $eco_nets]
