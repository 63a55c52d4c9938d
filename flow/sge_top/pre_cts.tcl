# Before the clock tree

# The platform estimates clock wires at about 51 ohm/um, while the trunks
# along the spine run on M5 and above at about 19.
set_wire_rc -clock -layer M5
