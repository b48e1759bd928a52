source [file join [file dirname [info script]] padding.tcl]

# LAYER CAPACITY
# met1 keeps the usual fifth of its tracks for pin access and vias.
set_global_routing_layer_adjustment met1 0.2

# met2 and met4 carry every vertical wire through the 39 um partition channels, where the
# register port alone brings 75 wires and the channel holds about 120 tracks. met2 keeps 15% for
# pin access and met4, which has pins only at the partition and SRAM edges, keeps none. With a
# fifth and a tenth kept back, the east channel ended short of real tracks on one in three
# layouts at density 0.42.
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met4 0.0

# met3 carries most of the strips' east-west wires and has pins only at the SRAM edges. With a
# fifth kept back it ended over capacity on 125 gcell edges, with a tenth on 2. A tenth closed on
# the track grid only because the router then dropped the tree's rule on the four root nets and
# routed on: under the trunk's rule, which fits met5, no net has a rule to drop, and with a tenth
# the route stopped with 128 gcell edges short of tracks (GRT-0116, GRT-0704). A twentieth closed
# on one gated layout and stopped on the next with no edge short of real tracks, so met3 keeps
# nothing back. The route stage still fails on any edge with more wires than real tracks.
set_global_routing_layer_adjustment met3 0.0

# A 6.9 um gcell holds two met5 tracks, so any reserve there rounds a whole track away. met5 has
# no pins, and its straps are already taken out as blockages.
set_global_routing_layer_adjustment met5 0.0
