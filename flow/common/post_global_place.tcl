source $::env(FLOW_DIR)/common/scan_stitch.tcl

# Port buffers from buffer_ports come without supply connections.
global_connect
