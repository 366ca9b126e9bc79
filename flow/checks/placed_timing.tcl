source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set period [get_property [get_clocks core_clk] period]
set limit [expr {-0.05 * $period}]
set worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -corner slow -group_path_count 1] {
  get_property $path slack
}]]
set report [open $::env(CHECK_REPORT) w]
puts $report "worst setup slack [format %.3f $worst] ns at slow, limit [format %.3f $limit] ns"
puts $report [format "%-8s  %-50s  %s" slack startpoint endpoint]
set paths [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 2000 -endpoint_path_count 1]
foreach path $paths {
  puts $report [format "%8.3f  %-50s  %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
puts "setup at slow: worst [format %.3f $worst] ns, [llength $paths] failing endpoints, limit [format %.3f $limit] ns"
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew}

if {$worst < $limit} {
  puts "PLACED TIMING FAIL"
  exit 1
}
puts "PLACED TIMING PASS"
