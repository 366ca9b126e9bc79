# Clock nets above the leaf buffers: from each clock input, every net that drives a
# buffer, an inverter, a clock gate or a partition. SRAM clock pins and flops are
# leaves, and so are the tree builder's dummy loads, whose outputs drive nothing.
proc clock_nets_above_leaves {} {
  set block [ord::get_db_block]
  set pending {}
  foreach bterm [$block getBTerms] {
    if {([$bterm getSigType] eq "CLOCK" || [string match *clk [$bterm getName]]) \
        && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  set seen {}
  set upper {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set tree_loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[string match *buf* $name] || [string match *inv* $name] || [string match *gcp* $name] \
          || ([$master isBlock] && ![string match RM_IHPSG13* $name])} {
        set driven 0
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
            set driven 1
          }
        }
        if {$driven || [$master isBlock]} {
          lappend tree_loads $iterm
        }
      }
    }
    if {![llength $tree_loads]} continue
    lappend upper $net
    foreach iterm $tree_loads {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $upper
}
