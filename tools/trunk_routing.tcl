# The flow lists the trunk nets in ::clock_trunk_nets and their two layers in
# ::clock_trunk_layers. Ways into pins may still leave those layers.
set_net_routing -layers [join $::clock_trunk_layers -] {*}$::clock_trunk_nets

# The main pass, with the trunks held, leaves the antenna cure to the flow's
# own route, which runs once the trunks are released.
set ::main_pass_args {-skip_antennas}
