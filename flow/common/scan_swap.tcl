# Every flop becomes a scan flop before the power grid exists, since scan_replace
# crashes on IHP once the grid is built. SCD loops back to the flop's own Q until the
# chains are stitched after global placement, and SCE joins scan_en.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster $::env(SCAN_FLOP)]
set plain_master [$db findMaster [string map {sdf df} $::env(SCAN_FLOP)]]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne [$plain_master getName]} {
    if {[string match sg13g2_*df* [$master getName]] && $master ne $scan_master} {
      utl::error FLW 910 "Flop [$inst getName] is a [$master getName], which the scan swap does not handle"
    }
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  if {[dict get $nets Q] eq "NULL"} {
    dict set nets Q [odb::dbNet_create $block ${name}_q]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect [dict get $nets Q]
  incr swapped
}
utl::info FLW 911 "Swapped $swapped flops to $::env(SCAN_FLOP)"
