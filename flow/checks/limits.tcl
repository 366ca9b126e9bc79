# The max of the die_area_um2 entry under [[goal]] in a locked limits file, or an
# empty string where the file or the entry is missing. Only key = value lines are read.
proc die_area_goal_in {limits} {
  if {![file readable $limits]} {
    return ""
  }
  set tables {}
  set stream [open $limits]
  while {[gets $stream line] >= 0} {
    set line [string trim [regsub {#.*} $line {}]]
    if {[string match {\[*} $line]} {
      lappend tables [list $line {}]
    } elseif {[llength $tables] && [regexp {^(\w+)\s*=\s*"?([^"]*)"?$} $line -> key value]} {
      lset tables end 1 [dict replace [lindex $tables end 1] $key $value]
    }
  }
  close $stream
  foreach table $tables {
    lassign $table header entries
    if {$header eq {[[goal]]} && [dict exists $entries figure] && [dict get $entries figure] eq "die_area_um2" \
        && [dict exists $entries max] && [string is double -strict [string map {_ {}} [dict get $entries max]]]} {
      return [string map {_ {}} [dict get $entries max]]
    }
  }
  return ""
}
