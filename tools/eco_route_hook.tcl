# ==============================================================================
# eco_route_hook.tcl  Layer range of the ECO's long nets in laypnr
# ==============================================================================

# laypnr keeps a net to a range of layers with set_net_routing, which the
# global and detailed router both honour
foreach name $eco_long_nets {
  set_net_routing -layers $long_layers [get_nets $name]
}
