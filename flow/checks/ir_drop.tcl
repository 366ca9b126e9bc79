source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
# ACTIVITY AND SUPPLY
# An estimate before the workload's activity exists: 0.2 everywhere, the clock at its
# period, slow corner. The grid is fed over the TopMetal1 block pins.
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2
set supply 1.08
set limit [expr {$::env(IR_DROP_PCT) / 100.0 * $supply}]
set failures 0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  if {[catch {check_power_grid -net $net} connected] || !$connected} {
    puts "FAIL $net grid is not connected"
    incr failures
    continue
  }
  set voltages $::env(CHECK_REPORT).$net.csv
  analyze_power_grid -net $net -corner slow -source_type FULL -voltage_file $voltages

  set worst 0.0
  set stream [open $voltages]
  gets $stream
  while {[gets $stream line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $stream
  set ok [expr {$worst <= $limit}]
  puts "[expr {$ok ? {pass} : {FAIL}}] $net worst static drop [format %.2f [expr {$worst * 1000}]] mV\
    ([format %.3f [expr {100 * $worst / $supply}]]% of $supply V, limit $::env(IR_DROP_PCT)%)"
  if {!$ok} {
    incr failures
  }
}

if {$failures} {
  puts "IR DROP FAIL"
  exit 1
}
puts "IR DROP PASS"
