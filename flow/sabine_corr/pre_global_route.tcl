source [file join [file dirname [info script]] padding.tcl]

# LAYER CAPACITY
# met1 and met2 keep the usual fifth of their tracks for pin access and vias.
set_global_routing_layer_adjustment met1-met2 0.2

# met3 carries most of the strips' east-west wires and has pins only at the SRAM edges. With a
# fifth kept back it ended over capacity on 125 gcell edges, with a tenth on 2.
set_global_routing_layer_adjustment met3 0.1

# met4 has pins only at the partition and SRAM edges.
set_global_routing_layer_adjustment met4 0.1

# A 6.9 um gcell holds two met5 tracks, so any reserve there rounds a whole track away. met5 has
# no pins, and its straps are already taken out as blockages.
set_global_routing_layer_adjustment met5 0.0
