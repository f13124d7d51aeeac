# Clock trunk layers for laypnr

# set_routing_layers -clock covers only nets that reach no register or macro clock pin, and laypnr counts a
# clock gate's CLK pin as one, so the nets into clock gates get their layers net by net
set_net_routing -layers $clock_layer_bottom-$clock_layer_top [get_nets $trunk_nets]
puts "route hook: $clock_layer_bottom-$clock_layer_top kept by [llength $trunk_nets] clock nets"
