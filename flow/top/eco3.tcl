# THE TOP'S LAST ECO ROUND
# The common ECO round (flow/common/eco.tcl) with the top's clock fixes
# (flow/top/clock_eco.tcl) ahead of its repair. The round's first call of
# repair_design, which opens its repair, runs the fixes first, at global level, and
# then the repair itself, so that the round's snapshot, legalization, hold repair and
# routing take the fixes like any repair.
rename repair_design eco_repair_design
proc repair_design {args} {
  rename repair_design {}
  rename eco_repair_design repair_design
  uplevel #0 [list source $::env(TOP_CLOCK_ECO)]
  uplevel 1 [list repair_design {*}$args]
}
source $::env(FLOW_DIR)/common/eco.tcl
if {[info commands eco_repair_design] ne ""} {
  utl::error FLW 969 "The ECO round never reached its repair, so the clock fixes did not run"
}
