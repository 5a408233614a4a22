# keep_net_layers NET LAYERS: the router and the repairs keep NET to LAYERS
# (such as M6-M7) wherever they can, pin access aside
proc keep_net_layers {net layers} {
  set_net_routing -layers $layers $net
}
