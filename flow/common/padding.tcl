# PIN-DENSE MASTERS
# Five or more signal pins: one free site on each side, before every legalization.
set pin_dense {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals >= 5} {
      lappend pin_dense [$master getName]
    }
  }
}
set_placement_padding -masters $pin_dense -left 1 -right 1
utl::info FLW 930 "Padding one site on each side of [llength $pin_dense] pin-dense masters"
