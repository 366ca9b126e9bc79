# repair_timing can string dozens of rebuffer cells one after another on a side path
# and then fail on it. Strings of four or more are removed by name (remove_buffers
# with no names would strip every buffer, the clock tree too).
proc remove_rebuffer_strings {} {
  set block [ord::get_db_block]
  set next {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
        dict set next [$inst getName] [[[lindex $loads 0] getInst] getName]
      }
    }
  }
  set heads [dict keys $next]
  foreach follower [dict values $next] {
    set heads [lsearch -all -inline -not -exact $heads $follower]
  }
  set names {}
  foreach head $heads {
    set string [list $head]
    while {[dict exists $next [lindex $string end]]} {
      lappend string [dict get $next [lindex $string end]]
    }
    if {[llength $string] >= 4} {
      lappend names {*}$string
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  utl::info FLW 960 "Removed [llength $names] buffers in strings of rebuffer cells"
  return [llength $names]
}
