source $::env(PLATFORM_DIR)/setRC.tcl

# clock trunks route on M5, whose resistance is well under the platform's mean clock wire value
set_wire_rc -clock -layer M5
