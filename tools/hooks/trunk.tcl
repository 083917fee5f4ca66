# Clock trunk layer

# Keep the trunk's nets on their own layer, which the router and the repairs respect
set_net_routing -layers $::trunk_layer [get_nets $::trunk_nets]
puts "hook: [llength $::trunk_nets] trunk nets held to $::trunk_layer"
