# CORNER EXTRACTION
# The kit ships nominal extraction rules only. Slow takes their capacitance times 1.12
# and fast times 0.88, as sign-off does, so that views and repairs see its numbers.
# The nominal SPEF is scaled as text, because adjust_rc stays in force for later
# extractions in the same session.
proc extract_corners {corners stem} {
  if {![info exists ::extract_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::extract_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  foreach corner $corners {
    scale_spef $stem.spef ${stem}_$corner.spef [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  }
}

proc scale_spef {source target scale} {
  set in [open $source]
  set out [open $target w]
  set in_caps 0
  while {[gets $in line] >= 0} {
    if {$line eq "*CAP"} {
      set in_caps 1
    } elseif {[string match {\**} $line] && ![string match {\*D_NET *} $line]} {
      set in_caps 0
    }
    if {($in_caps || [string match {\*D_NET *} $line]) && [regexp {^(.*\s)(\S+)$} $line -> head value]
        && [string is double -strict $value]} {
      set line "$head[format %.6g [expr {$value * $scale}]]"
    }
    puts $out $line
  }
  close $in
  close $out
}
