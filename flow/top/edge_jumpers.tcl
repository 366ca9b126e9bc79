# The strips' TopMetal1 straps stop at the slice halo, short of the rail of each net
# nearest the slice row, which is then left without a stack (run r08 put 1.8% of VSS
# drop on the north strip's first row). Each such rail is joined at every stack column
# to the next rail of its net further into the strip by a Metal2 jumper, beside the
# column as in pdn_jumpers.tcl.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set metal2 [$tech findLayer Metal2]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set jumper_offset [expr {round(0.6 * $dbu)}]
set jumper_half_width [expr {[$metal2 getWidth] / 2}]

# SLICE ROW
set row_bottom ""
set row_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rmu_slice"} continue
  set box [$inst getBBox]
  set row_bottom [expr {$row_bottom eq "" ? [$box yMin] : min($row_bottom, [$box yMin])}]
  set row_top [expr {$row_top eq "" ? [$box yMax] : max($row_top, [$box yMax])}]
}

# RAILS AND STACKS
set stacks {}
set upper {}
set rail_via ""
set edge_rails {}
foreach net_name {VDD VSS} {
  set below ""
  set above ""
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {[$sbox isVia]} {
        set centre [list $net_name [expr {([$sbox xMin] + [$sbox xMax]) / 2}] $y]
        switch [[[$sbox getBlockVia] getBottomLayer] getName] {
          Metal1 {
            dict set stacks $centre 1
            set rail_via [$sbox getBlockVia]
          }
          Metal4 {
            dict set upper $centre 1
          }
        }
      } elseif {[[$sbox getTechLayer] getName] eq "Metal1" && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
        if {$y < $row_bottom && ($below eq "" || $y > $below)} {
          set below $y
        }
        if {$y > $row_top && ($above eq "" || $y < $above)} {
          set above $y
        }
      }
    }
  }
  dict set edge_rails $net_name [list $below -1 $above 1]
}

# Only full stacks count, not the Via1 ends of other jumpers.
dict for {centre found} $stacks {
  if {![dict exists $upper $centre]} {
    dict unset stacks $centre
  }
}

# JUMPERS
set jumpers 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set side [expr {$net_name eq "VDD" ? -1 : 1}]
  foreach {rail direction} [dict get $edge_rails $net_name] {
    if {$rail eq ""} continue
    set columns {}
    foreach centre [dict keys $stacks] {
      lassign $centre name x y
      if {$name ne $net_name} continue
      foreach step {2 4} {
        if {$y == $rail + $direction * $step * $row_height} {
          dict lappend columns $x $y
        }
      }
    }
    dict for {x targets} $columns {
      if {[dict exists $stacks [list $net_name $x $rail]]} continue
      set target [lindex [lsort -integer -index 0 [lmap y $targets {list [expr {abs($y - $rail)}] $y}]] 0 1]
      set jumper_x [expr {$x + $side * $jumper_offset}]
      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire $metal2 [expr {$jumper_x - $jumper_half_width}] [expr {min($rail, $target)}] \
        [expr {$jumper_x + $jumper_half_width}] [expr {max($rail, $target)}] STRIPE
      odb::dbSBox_create $swire $rail_via $jumper_x $rail STRIPE
      odb::dbSBox_create $swire $rail_via $jumper_x $target STRIPE
      incr jumpers
    }
  }
}
utl::info FLW 942 "$jumpers jumpers on the rails beside the slice row"
if {!$jumpers} {
  utl::error FLW 943 "No rail beside the slice row was found without its stacks"
}
