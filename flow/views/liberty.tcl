set corner $::env(VIEWS_CORNER)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# CONSTRAINTS
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_DIR)/rmu_$corner.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# MODEL
write_timing_model -library_name rmu_$corner $::env(VIEWS_DIR)/rmu_$corner.lib
