# Every wire segment and via box of a net: {layer x1 y1 x2 y2 via}.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  set layer ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous ""
      set layer [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$previous ne "" && $point ne $previous} {
        set half [expr {[$layer getWidth] / 2}]
        lassign $previous x1 y1
        lassign $point x2 y2
        lappend shapes [list [$layer getName] [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
          [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}] 0]
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $previous x y
      foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 1]
      }
      set layer [$decoder getLayer]
    }
  }
  if {[info exists ::patches] && [dict exists $::patches [$net getName]]} {
    lappend shapes {*}[dict get $::patches [$net getName]]
  }
  return $shapes
}

# The router's patches (RECT in a wire) can't be decoded from Tcl, so they are read
# from a DEF of the same database.
proc load_patches {} {
  set ::patches {}
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} return
  set def [file tempfile path .def]
  close $def
  write_def $path
  set stream [open $path]
  set in_nets 0
  set net ""
  set point {\(\s*(-?\d+)\s+(-?\d+)[^)]*\)}
  while {[gets $stream line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      break
    } elseif {$in_nets && [regexp {^\s*-\s+(\S+)} $line -> name]} {
      set net $name
    } elseif {$in_nets && [regexp "(?:ROUTED|NEW|FIXED|COVER)\\s+(\\S+)\\s+$point\\s+RECT\\s+\\(\\s*(-?\\d+)\\s+(-?\\d+)\\s+(-?\\d+)\\s+(-?\\d+)" \
        $line -> layer x y dx1 dy1 dx2 dy2]} {
      dict lappend ::patches $net [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] 0]
    }
  }
  close $stream
  file delete $path
  puts "router patches read from DEF: [llength [concat {*}[dict values $::patches]]]"
}
