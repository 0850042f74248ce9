# Clock wires are estimated as M5, which the tree mostly routes on, in place of the platform's
# figure of 51 ohm/um.
set_wire_rc -clock -layer M5
