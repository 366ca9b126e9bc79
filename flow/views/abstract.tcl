source [file dirname [info script]]/../checks/wires.tcl
source [file dirname [info script]]/antenna.tcl
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set design [$block getName]

proc rect {x1 y1 x2 y2} {
  set dbu $::dbu
  return [format "        RECT %.3f %.3f %.3f %.3f ;" \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}

proc box_rect {box} {
  return [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set lef [open $::env(VIEWS_LEF) w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n    DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $lef "  SYMMETRY X Y ;"

# SIGNAL PINS
# Antenna figures count what each net reaches inside the top, the slices' own pins
# included (flow/views/antenna.tcl).
set antenna_table [lef_antenna_table $::env(VIEWS_LEFS)]
load_patches
set signal_pins 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  puts $lef "  PIN [$bterm getName]"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE SIGNAL ;"
  puts $lef [join [antenna_statements [pin_antenna_figures $bterm $antenna_table] [bterm_layer $bterm]] "\n"]
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      puts $lef [box_rect $box]
    }
    puts $lef "    END"
  }
  puts $lef "  END [$bterm getName]"
  incr signal_pins
}

# SUPPLY PINS
# Only the TopMetal2 stripes are pins. The TopMetal1 straps of the strips and the
# slices lie under the obstruction.
set supply_layer [$tech findLayer TopMetal2]
set pin_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set rects {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $supply_layer} continue
      lappend rects [box_rect $box]
      dict set pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
  }
  if {![llength $rects]} {
    utl::error FLW 970 "Supply [$bterm getName] has no pin on TopMetal2"
  }
  puts $lef "  PIN [$bterm getName]"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE [$bterm getSigType] ;"
  puts $lef "    PORT\n      LAYER TopMetal2 ;"
  puts $lef [join $rects "\n"]
  puts $lef "    END"
  puts $lef "  END [$bterm getName]"
}

# OBSTRUCTIONS
# Signals and the grid fill Metal1 to TopMetal1 everywhere, the slices included, so
# those layers are blocked over the whole outline.
puts $lef "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  puts $lef "    LAYER $layer ;"
  puts $lef [rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}

# Reserved Metal5 tracks, one blockage each, as the floorplan placed them.
set metal5 [$tech findLayer Metal5]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal5 && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
    lappend reserved [list [$box yMin] [$box yMax]]
  }
}
if {![llength $reserved]} {
  utl::error FLW 971 "The database has no reserved-track blockage on Metal5"
}
puts $lef "    LAYER Metal5 ;"
foreach track [lsort -integer -index 0 $reserved] {
  puts $lef [rect [$die xMin] [lindex $track 0] [$die xMax] [lindex $track 1]]
}

# TopMetal2 supply wires that are not pins.
set extra {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $supply_layer} continue
      if {![dict exists $pin_boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]} {
        lappend extra [box_rect $wire]
      }
    }
  }
}
if {[llength $extra]} {
  puts $lef "    LAYER TopMetal2 ;"
  puts $lef [join $extra "\n"]
}
puts $lef "  END"
puts $lef "END $design\n\nEND LIBRARY"
close $lef
utl::info FLW 972 "Abstract: $signal_pins signal pins, [llength $reserved] reserved tracks, [llength $extra] TopMetal2 obstructions"
