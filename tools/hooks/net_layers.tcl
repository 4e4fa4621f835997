# Per-net routing layers
# The router keeps a net to its own layers with set_net_routing, also where
# the net reaches a clock gate, which its clock layer range leaves out.
proc route_nets_on {names layers} {
  set_net_routing -layers [join $layers -] [get_nets $names]
  puts "Router: [llength $names] nets held to [join $layers -]"
}
