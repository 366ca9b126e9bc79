# A mode's constraints as read on the final database at one corner, written out
# with the port delays counted from the reference registers that this corner's
# clock arrivals give, so that the written file needs no project script. One
# corner a session: with several loaded, one reference register would serve all
# of them, and sign-off picks one for each corner.
set corner $::env(VIEWS_CORNER)
define_corners $corner
foreach lib $::env(VIEWS_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(VIEWS_ODB)
read_spef -corner $corner $::env(VIEWS_SPEF)_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)
