# Wire RC fitted to the kit's extraction, per corner, in place of the platform's.
source $::env(FLOW_DIR)/common/layer_rc.tcl
source $::env(FLOW_DIR)/common/padding.tcl

# ORFS reads FASTROUTE_TCL only at the floorplan, so the layers are set again here.
source $::env(FLOW_DIR)/common/routing_layers.tcl

# Antennas are repaired in the global-route hook, where a diode that legalization
# cannot place is reported by name, rather than by the stage's own placement check,
# which stops the stage.
set ::env(MAX_REPAIR_ANTENNAS_ITER_GRT) ""

# CLOCK SPACING RULE
# The tree builder gives the upper nets of each tree a rule of double spacing
# (CTS_NDR_*). Their pin vias on Metal1 then stand closer than that to the pins of the
# neighbouring cells. The detailed router accepts them while it routes, but marks them
# as violations each time it reads the routed database again, as every ECO round does,
# and reroutes those nets on whole GCells with Metal2 and Metal3 wire, which the
# manufacturability rule forbids above the leaf buffers. One router pass on run r15's
# databases before ECO round 3 marked 496 violations at the top with the rule, and 278
# in the slice by 60% of the pass, and none at either level with it taken off. The nets
# route at the default width and spacing. Run r16, the first with the rule taken off,
# had 34 clock segments below Metal4 in the slice and 147 at the top (r15: 82 and 468).
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 906 "Double-spacing rule taken off $cleared clock nets"

# CLOCK CELLS
source $::env(FLOW_DIR)/common/clock_abutment.tcl
abut_clock_cells
