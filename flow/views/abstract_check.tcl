# SETTINGS
# Metal5 tracks run every 0.42 um from the top die origin, and every fifth one is
# reserved. Its blockage is a minimum wire (0.2 um), and a pin shape must keep the
# Metal5 spacing of 0.21 um from it.
set track_pitch 0.42
set reserved_every 5
set blockage_width 0.2
set spacing 0.21

set faults {}
set supplies {}
proc fault {text} {
  lappend ::faults $text
  puts "fault: $text"
}

read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster $::env(CHECK_DESIGN)]
if {$master eq "NULL"} {
  error "$::env(CHECK_LEF) has no macro $::env(CHECK_DESIGN)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set pitch [expr {round($track_pitch * $dbu)}]
set half [expr {round($blockage_width * $dbu / 2)}]
set keep [expr {$half + round($spacing * $dbu)}]

# RESERVED TRACKS
set expected {}
for {set k $reserved_every} {$k * $pitch < $height} {incr k $reserved_every} {
  dict set expected [expr {$k * $pitch}] 0
}
set outline_layers {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    dict set outline_layers $layer 1
    continue
  }
  if {$layer ne "Metal5"} continue
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![dict exists $expected $centre]} {
    fault "Metal5 blockage at y [expr {$centre / double($dbu)}] is on no reserved track"
  } elseif {[$box xMin] > 0 || [$box xMax] < $width || [$box yMax] - [$box yMin] != 2 * $half} {
    fault "Metal5 blockage at y [expr {$centre / double($dbu)}] does not span the outline as a minimum wire"
  } else {
    dict incr expected $centre
  }
}
set blocked 0
dict for {y count} $expected {
  if {$count != 1} {
    fault "reserved track at y [expr {$y / double($dbu)}] has $count Metal5 blockages"
  } else {
    incr blocked
  }
}
puts "reserved tracks: $blocked of [dict size $expected] with exactly one blockage across the outline"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {![dict exists $outline_layers $layer]} {
    fault "no $layer obstruction over the outline"
  }
}

# PINS
# Edges as the floorplan gives them: the configured groups with their centre pins,
# then the slice chains' scan_in ports on the north edge and scan_out ports on the south.
proc literal {pattern} {
  return [string map {[ \\[ ] \\]} $pattern]
}
set rules {}
foreach edge {NORTH SOUTH} {
  foreach pattern [concat $::env(CHECK_PINS_$edge) $::env(CHECK_PIN_CENTRE_$edge)] {
    lappend rules [literal $pattern] [string tolower $edge]
  }
}
lappend rules {scan_in\[*\]} north {scan_out\[*\]} south
set matched {}
set signal_pins 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {![llength $boxes]} {
    fault "pin $name has no shape"
    continue
  }
  if {$type in {POWER GROUND}} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} {
        fault "supply pin $name has a shape on [[$box getTechLayer] getName]"
      }
    }
    dict set supplies $type $name
    continue
  }
  incr signal_pins
  set edge ""
  foreach {pattern side} $rules {
    if {[string match $pattern $name]} {
      set edge $side
      dict set matched $pattern 1
      break
    }
  }
  if {$edge eq ""} {
    fault "pin $name is in no pin group of the floorplan"
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$layer ne $::env(CHECK_PIN_LAYER)} {
      fault "pin $name is on $layer, not $::env(CHECK_PIN_LAYER)"
    }
    if {($edge eq "north" && [$box yMax] != $height) || ($edge eq "south" && [$box yMin] != 0)} {
      fault "pin $name is not on the $edge edge"
    }
    if {$layer eq "Metal5"} {
      dict for {y count} $expected {
        if {[$box yMin] < $y + $keep && [$box yMax] > $y - $keep} {
          fault "pin $name is on the reserved track at y [expr {$y / double($dbu)}]"
        }
      }
    }
  }
}
foreach {pattern side} $rules {
  if {![dict exists $matched $pattern]} {
    fault "pin pattern $pattern of the $side edge matches no pin"
  }
}
foreach type {POWER GROUND} {
  if {![dict exists $supplies $type]} {
    fault "no $type pin"
  }
}
puts "pins: $signal_pins signal pins, supplies [dict values $supplies]"

if {[llength $faults]} {
  puts "ABSTRACT CHECK FAIL: [llength $faults] faults"
  exit 1
}
puts "ABSTRACT CHECK PASS"
