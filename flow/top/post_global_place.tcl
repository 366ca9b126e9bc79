# The stage flops and the south anchors were fixed only for global placement. From
# here on the resizer and the legalizer may size and shift them like any other cell.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

source $::env(FLOW_DIR)/top/scan_stitch.tcl
