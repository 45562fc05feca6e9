# ---------------------------------------------------------------------------
# clock_routing.tcl  Layers of the clock trunk and H-tree nets
# ---------------------------------------------------------------------------

set_net_routing -layers $trunk_layers [get_nets $clock_trunk_nets]
