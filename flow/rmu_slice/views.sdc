# The slice's views are written without input drivers, since write_timing_model
# would count the driving cell into every arc. Scan enable and test mode stay free.
set scan_free 1
set views 1
source $::env(FLOW_DIR)/rmu_slice/func.sdc
