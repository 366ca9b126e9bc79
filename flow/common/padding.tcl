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

# DETAILED PLACEMENT OPTIMIZER
# improve_placement ignores the padding and moved one cell into a neighbour's padding in
# run r10 (u_histogram.bucket[24][6]), which the detailed placement stage's check then
# stopped on. Each call is followed by a legalization with the padding, which moves only
# the cells that break it.
if {[info commands ::improve_placement] ne "" && [info commands ::improve_placement_unpadded] eq ""} {
  rename ::improve_placement ::improve_placement_unpadded
  proc ::improve_placement {args} {
    ::improve_placement_unpadded {*}$args
    detailed_placement
    utl::info FLW 931 "Legalized again with the padding after the detailed placement optimizer"
  }
}
