source $::env(FLOW_DIR)/common/pre_global_route.tcl

# NETS ACROSS THE SLICE ROW
# The clock nets were buffered at a channel after the tree was built (post_cts.tcl).
# This catches the nets that repair has made since.
source $::env(FLOW_DIR)/top/channels.tcl
detailed_placement
global_connect

# CLOCK LEAVES
# The FIFO's sixteen gated word clocks fill the middle of the south strip with leaf
# nets, and with every clock net held to Metal4 and Metal5 they overflowed Metal5 there
# by a track a tile (34 tiles, first global route of run r10). Leaf nets may use any
# layer, and trim_clock_guides (post_global_route.tcl) still keeps the nets above the
# leaf buffers on Metal4 and Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Channel buffers and legalization may have moved clock cells apart again.
abut_clock_cells
