source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's values for signal wires, 32.3 ohm and 0.173 fF a micron, stand for a mix of all layers
# from M1 up. The top's own logic is short, and its long nets run along the strips on M4 and M6 and
# cross the banks on M7, the only layer the top has there, so estimates take M4 to M7 in each direction.
set_wire_rc -signal -layers {M4 M5 M6 M7}
