# Clock tree settings

# Estimate clock wires on M5, which has about a third of the resistance that
# the platform's default clock wire estimate assumes
set_wire_rc -clock -layer M5
