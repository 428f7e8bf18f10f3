# Global route settings

# Estimate clock wires on M5 for the repairs after global routing
set_wire_rc -clock -layer M5
