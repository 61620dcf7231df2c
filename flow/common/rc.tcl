source $::env(PLATFORM_DIR)/setRC.tcl

# clock wires are routed on m4 and m5; the platform's estimate is for a higher resistance
set_wire_rc -clock -layer M5
