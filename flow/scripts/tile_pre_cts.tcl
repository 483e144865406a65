# Tile clock tree estimates

# The platform routes clock nets on M4 to M6 (MIN_CLK_ROUTING_LAYER), so the tree builder and
# the repair after it estimate clock wires as M5 rather than at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
