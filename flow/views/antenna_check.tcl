source [file dirname [info script]]/antenna.tcl

read_db $::env(CHECK_ODB)
set unused [unused_inputs [ord::get_db_block]]
lassign [block_input_nets [ord::get_db_block]] nets protected
puts "nets into blocks: $nets, $protected of them with antenna diodes"
set faults [antenna_figure_faults $::env(CHECK_LEF) $::env(CHECK_DESIGN) $unused]
foreach fault $faults {
  puts "fault: $fault"
}
if {[llength $faults]} {
  puts "ANTENNA FIGURES FAIL: [llength $faults] faults"
  exit 1
}
puts "ANTENNA FIGURES PASS"
