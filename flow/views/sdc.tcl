# A mode's constraints as read on the final database, written out with the port
# delays' reference registers chosen over the slow and fast corners, so that the
# written file needs no project script.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(VIEWS_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VIEWS_SPEF)_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)
