source [file dirname [info script]]/../common/extract.tcl
read_db $::env(VIEWS_ODB)

# NETLIST
# Fill cells carry no function and are left out. Antenna diodes and tie cells stay.
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $::env(VIEWS_NETLIST)

# PARASITICS
# One nominal extraction, scaled to each corner as the flow and sign-off do.
set stem $::env(VIEWS_WORK)/[file rootname [file tail $::env(VIEWS_NETLIST)]]
extract_corners {slow typ fast} $stem
foreach corner {slow typ fast} {
  file rename -force ${stem}_$corner.spef $::env(VIEWS_DIR)/[file tail ${stem}_$corner.spef]
}
