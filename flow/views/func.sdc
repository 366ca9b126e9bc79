# The model is written without input drivers, because write_timing_model counts a
# driving cell into every arc. The functional constraints are therefore read with
# set_driving_cell turned into a no-op for the length of the file.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file dirname [info script]]/../sdc/rmu_func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
