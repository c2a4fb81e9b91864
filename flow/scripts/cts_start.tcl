# The clock trunks route on M4 to M7, at 12 to 20 ohm/um, so the tree is estimated
# with M5's values in place of the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] port_buffers.tcl]
buffer_input_ports input
