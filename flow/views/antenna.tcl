# LIBRARY FIGURES
# OpenROAD's Tcl interface doesn't return a pin's antenna areas, so they are read from
# the LEF files that the database was built from: master -> pin -> figures.
proc lef_antenna_table {lefs} {
  set table {}
  foreach path $lefs {
    set stream [open $path]
    set master ""
    set pin ""
    set model OXIDE1
    while {[gets $stream line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      set key [lindex $words 0]
      if {$key eq "MACRO"} {
        set master [lindex $words 1]
        set pin ""
        dict set table $master {}
      } elseif {$key eq "PIN" && $master ne ""} {
        set pin [lindex $words 1]
        set model OXIDE1
        dict set table $master $pin {direction "" use SIGNAL layer "" gate 0 diff 0 diff_layer "" metal {} cut {}}
      } elseif {$key in {DIRECTION USE} && $pin ne ""} {
        dict set table $master $pin [string tolower $key] [lindex $words 1]
      } elseif {$key eq "LAYER" && $pin ne "" && [dict get $table $master $pin layer] eq ""} {
        dict set table $master $pin layer [lindex $words 1]
      } elseif {$key eq "END" && $pin ne "" && [lindex $words 1] eq $pin} {
        set pin ""
      } elseif {$key eq "END" && [lindex $words 1] eq $master} {
        set master ""
      } elseif {$pin ne "" && [string match ANTENNA* $key]} {
        set value [lindex $words 1]
        set layer [expr {[lindex $words 2] eq "LAYER" ? [lindex $words 3] : ""}]
        switch -- $key {
          ANTENNAMODEL {
            set model [string trimright $value ";"]
          }
          ANTENNAGATEAREA {
            if {$model eq "OXIDE1"} {
              dict set table $master $pin gate [expr {max([dict get $table $master $pin gate], $value)}]
            }
          }
          ANTENNADIFFAREA {
            dict set table $master $pin diff [expr {max([dict get $table $master $pin diff], $value)}]
            dict set table $master $pin diff_layer $layer
          }
          ANTENNAPARTIALMETALAREA {
            set figures [dict get $table $master $pin]
            dict set figures metal [area_add [dict get $figures metal] $layer $value]
            dict set table $master $pin $figures
          }
          ANTENNAPARTIALCUTAREA {
            set figures [dict get $table $master $pin]
            dict set figures cut [area_add [dict get $figures cut] $layer $value]
            dict set table $master $pin $figures
          }
        }
      }
    }
    close $stream
  }
  return $table
}

proc area_add {areas layer value} {
  if {[dict exists $areas $layer]} {
    dict set areas $layer [expr {[dict get $areas $layer] + $value}]
  } else {
    dict set areas $layer $value
  }
  return $areas
}

# PIN FIGURES
# The kit's rules are cumulative on the metals and per layer on the cuts, so a pin
# carries the gate and diffusion area that its net reaches inside the block, and the
# net's metal and cut area there layer by layer. The diffusion is given on the highest
# metal of the net inside, since a driver that reaches the pin through a higher metal
# protects the outside wire only once that metal is made; the gate area stays on the
# pin's layer. Wire segments and via boxes are summed, so that their overlaps at bends count twice
# and the metal area comes out a little high. A block pin that the net reaches (a
# slice at the top, or an SRAM) adds its own partial areas.
proc pin_antenna_figures {bterm table} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set scale [expr {1.0 / $dbu / $dbu}]
  set net [$bterm getNet]
  set figures [dict create gate 0 diff 0 metal {} cut {} join [bterm_layer $bterm]]
  if {$net eq "NULL"} {
    return $figures
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $table $name]} {
      utl::error FLW 912 "No LEF among the views' inputs holds master $name"
    }
    if {![dict exists $table $name $pin]} continue
    set own [dict get $table $name $pin]
    dict set figures gate [expr {[dict get $figures gate] + [dict get $own gate]}]
    dict set figures diff [expr {[dict get $figures diff] + [dict get $own diff]}]
    foreach kind {metal cut} {
      dict for {layer value} [dict get $own $kind] {
        dict set figures $kind [area_add [dict get $figures $kind] $layer $value]
      }
    }
  }
  set shapes [wire_shapes $net]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
    }
  }
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    set kind [expr {[[$tech findLayer $layer] getType] eq "CUT" ? "cut" : "metal"}]
    dict set figures $kind [area_add [dict get $figures $kind] $layer [expr {($x2 - $x1) * ($y2 - $y1) * $scale}]]
    if {$kind eq "metal" && [[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer [dict get $figures join]] getRoutingLevel]} {
      dict set figures join $layer
    }
  }
  return $figures
}

# LEF STATEMENTS
# In the order of the kit's own LEF files, ahead of the pin's first PORT.
proc antenna_statements {figures pin_layer} {
  set lines {}
  foreach {kind keyword} {metal ANTENNAPARTIALMETALAREA cut ANTENNAPARTIALCUTAREA} {
    dict for {layer value} [dict get $figures $kind] {
      lappend lines [format "    %s %.4f LAYER %s ;" $keyword $value $layer]
    }
  }
  if {[dict get $figures diff] > 0} {
    lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" [dict get $figures diff] [dict get $figures join]]
  }
  if {[dict get $figures gate] > 0} {
    lappend lines "    ANTENNAMODEL OXIDE1 ;"
    lappend lines [format "      ANTENNAGATEAREA %.4f LAYER %s ;" [dict get $figures gate] $pin_layer]
  }
  return $lines
}

proc bterm_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  utl::error FLW 913 "Pin [$bterm getName] has no shape"
}

# ABSTRACT
# Adds the antenna figures to each signal pin of an abstract that OpenROAD wrote.
proc add_antenna_figures {lef_path lefs} {
  set block [ord::get_db_block]
  set table [lef_antenna_table $lefs]
  load_patches
  set stream [open $lef_path]
  set text [split [read $stream] "\n"]
  close $stream
  set out {}
  set bterm NULL
  set pending 0
  set direction 0
  set pins 0
  foreach line $text {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        utl::error FLW 914 "Abstract pin $name is no pin of [$block getName]"
      }
      set pending [expr {[$bterm getSigType] ni {POWER GROUND}}]
      set direction 0
    } elseif {$pending && [regexp {^    DIRECTION } $line]} {
      set direction 1
    } elseif {$pending && [regexp {^    PORT} $line]} {
      if {!$direction} {
        utl::error FLW 915 "Abstract pin [$bterm getName] has no DIRECTION"
      }
      lappend out {*}[antenna_statements [pin_antenna_figures $bterm $table] [bterm_layer $bterm]]
      set pending 0
      incr pins
    }
    lappend out $line
  }
  set stream [open $lef_path w]
  puts -nonewline $stream [join $out "\n"]
  close $stream
  utl::info FLW 916 "Antenna figures written on $pins signal pins of $lef_path"
}

# CHECK
# Every signal pin of a block's abstract needs the figures that the kit's rules use:
# an input its gate area, an output its diffusion area, and both the metal that the
# net has inside the block. Only an input that reaches no gate in the block's
# database (unused) may go without a gate area.
proc antenna_figure_faults {lef design unused} {
  set table [lef_antenna_table [list $lef]]
  if {![dict exists $table $design]} {
    return [list "$lef has no macro $design"]
  }
  set faults {}
  set pins 0
  dict for {pin figures} [dict get $table $design] {
    if {[dict get $figures use] in {POWER GROUND}} continue
    incr pins
    set direction [dict get $figures direction]
    set gate [dict get $figures gate]
    if {$direction eq "INPUT" && $gate <= 0 && $pin ni $unused} {
      lappend faults "input $pin has no ANTENNAGATEAREA"
    } elseif {$direction eq "INPUT" && $gate > 0 && $pin in $unused} {
      lappend faults "input $pin reaches no gate but has ANTENNAGATEAREA $gate"
    } elseif {$direction eq "OUTPUT" && [dict get $figures diff] <= 0} {
      lappend faults "output $pin has no ANTENNADIFFAREA"
    } elseif {$direction ni {INPUT OUTPUT}} {
      lappend faults "pin $pin has direction '$direction'"
    }
    if {![dict size [dict get $figures metal]]} {
      lappend faults "pin $pin has no ANTENNAPARTIALMETALAREA"
    }
  }
  puts "antenna figures: $pins signal pins of $design, [llength $unused] unused inputs, [llength $faults] faults"
  return $faults
}

# Inputs of the block in the database whose net reaches no cell input.
proc unused_inputs {block} {
  set unused {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    set used 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set used 1
          break
        }
      }
    }
    if {!$used} {
      lappend unused [$bterm getName]
    }
  }
  return $unused
}

# Nets that reach an input of a block inside (a slice or an SRAM), and how many of
# them carry antenna diodes.
proc block_input_nets {block} {
  set nets 0
  set protected 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set into_block 0
    set diodes 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] && [$iterm isInputSignal]} {
        set into_block 1
      } elseif {[string match sg13g2_antenna* [$master getName]]} {
        set diodes 1
      }
    }
    incr nets $into_block
    incr protected [expr {$into_block && $diodes}]
  }
  return [list $nets $protected]
}
