# Settings before the clock tree

# Estimate clock wires on M5
# The platform's clock wire value (51 ohm a micron) is that of the lowest layers. The tree's long
# nets go to M5 and up, where a micron has about 19 ohm.
set_wire_rc -clock -layer M5
