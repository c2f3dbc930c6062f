# Clock wire estimate for the tree builder and the repair after it
# The platform's clock estimate is an average of 51 ohm/um. The tree runs on
# M4 to M6, so we take M5 (19 ohm/um), or the tree is sized for wires far
# slower than the router gives it.
set_wire_rc -clock -layer M5
