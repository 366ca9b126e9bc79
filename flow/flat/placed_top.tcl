# LIBERTY
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}
read_liberty $::env(FLAT_SLICE_LIB)
read_db $::env(FLAT_TOP_ODB)

# NETLIST
set physical {}
foreach master [lsort -unique [lmap instance [[ord::get_db_block] getInsts] { $instance getMaster }]] {
  set signals 0
  foreach terminal [$master getMTerms] {
    incr signals [expr {[$terminal getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(FLAT_TOP_NETLIST)

# ESTIMATED PARASITICS
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)
