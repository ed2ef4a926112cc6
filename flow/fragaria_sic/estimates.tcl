# the top routes up to M7, and its long nets run on M6 and M7, whose
# resistance is about a third of the platform's average wire
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -signal -layers {M6 M7}

# the clock trunks run on M5 to M7 too, far below the platform's clock wire
# value of 51 ohm/um
set_wire_rc -clock -layers {M5 M6 M7}
