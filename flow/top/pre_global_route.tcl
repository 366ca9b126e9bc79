source $::env(FLOW_DIR)/common/pre_global_route.tcl

# DIODES ON SLICE OUTPUTS
# A slice output whose driver reaches the pin through a higher metal has its diffusion
# on that metal in the slice abstract (flow/views/antenna.tcl). check_antennas takes a
# pin's diffusion on every layer, so it counts the top's wire below that metal as
# protected, which it is not until that metal is made. On run r21's top the kit's
# antenna deck found five such nets at ratios of 207 to 226 against 200. Each top gate
# on these nets gets a diode beside it, which legalization then places.
source $::env(FLOW_DIR)/views/antenna.tcl
set slice_pins [dict get [lef_antenna_table $::env(ADDITIONAL_LEFS)] rmu_slice]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rmu_slice"} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![dict exists $slice_pins $name] || [$iterm getNet] eq "NULL"} continue
    set pin [dict get $slice_pins $name]
    if {[dict get $pin direction] ne "OUTPUT" || [dict get $pin diff_layer] eq ""} continue
    set joined [[$tech findLayer [dict get $pin diff_layer]] getRoutingLevel]
    if {$joined <= [[$tech findLayer [dict get $pin layer]] getRoutingLevel]} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
      set diode [odb::dbInst_create $block $diode_master slice_diode_$diodes]
      $diode setLocation {*}[[$sink getInst] getLocation]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect [$iterm getNet]
      incr diodes
    }
  }
}
utl::info FLW 917 "Diodes beside $diodes top gates on slice outputs that the slice drives through a higher metal"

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
