# Clock wire estimate before the tree

# The platform estimates clock wires at the signal average, about 51 ohm/um,
# while the tree runs on M5 at 19. The tree builder sizes its buffers by
# that estimate, so it is set to the layer that the tree uses.
set_wire_rc -clock -layer M5
