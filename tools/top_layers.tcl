# LONG NETS
# The ranges are kept in the database, and nets behind new buffers take them over.
set nets {}
foreach name $::long_nets {
  lappend nets [get_nets [string map {[ \\[ ] \\]} $name]]
}
set_net_routing -layers $::env(LONG_NET_LAYERS) $nets
