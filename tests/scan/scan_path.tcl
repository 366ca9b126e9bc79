proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_scan_flop {inst} {
  expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}
}

proc is_latch {inst} {
  expr {[$inst findITerm GATE_N] ne "NULL" && [$inst findITerm D] ne "NULL"}
}

# SCAN PATH STEP
# From a net, through buffers, delay cells and inverters, to every pin that takes
# scan data: SCD, the D pin of a lockup latch, a slice's scan_in or a scan_out port.
# Each entry is {kind object inversions}.
proc scan_sinks {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst]} {
      if {$pin eq "SCD"} {
        lappend found [list flop $iterm $inversions]
      }
    } elseif {[is_latch $inst]} {
      if {$pin eq "D"} {
        lappend found [list latch $iterm $inversions]
      }
    } elseif {[[$inst getMaster] isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list block $iterm $inversions]
      }
    } elseif {[regexp {^sg13g2_(buf|dly|inv)} $master -> kind]} {
      set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_sinks [$output getNet] [expr {$inversions + ($kind eq "inv")}]]
      }
    }
  }
  return $found
}
