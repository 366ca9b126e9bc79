# REPEATERS ON FAILING PATHS
# With extracted parasitics repair_timing can resize but not buffer (RSZ-0075), so a
# long wire that the repair before routing left unbuffered stays so through the ECO
# rounds. Run r12's slice path from the union-find table into the node bank's address
# had two such nets among its 45 stages: a nand2_2 driving 214 fF and another driving
# 245 fF, each one load about a millimetre away, 0.83 and 0.87 ns at slow with over
# 1 ns of slew at the next pin. Each net on the worst path of a failing endpoint whose
# driver is a standard cell below drive strength 8 and whose pins span more than the
# given length (half perimeter of their box) gets an sg13g2_buf_8 halfway between the
# driver and the centre of its loads. Drivers of strength 8 and 16, mostly the
# repair's own buffers, keep their nets: on that path they drove 330 to 650 um with
# under 0.3 ns.
# The next round's extraction then times the new nets, and its repair sizes them.

# The nets, as odb nets, on the worst setup path of each endpoint that misses at the
# slow corner, in the order of their paths' slack.
proc failing_path_nets {corner limit} {
  set nets {}
  foreach path_end [find_timing_paths -path_delay max -corner $corner -slack_max 0.0 \
      -group_path_count $limit -endpoint_path_count 1 -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_driver]} continue
      set net [$pin net]
      if {$net eq "NULL" || $net eq ""} continue
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] in {CLOCK POWER GROUND}} continue
      dict set nets [$db_net getName] $db_net
    }
  }
  return [dict values $nets]
}

# The driving instance terminal of a net, or "" for a port or a macro output.
proc cell_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return ""
      }
      return $iterm
    }
  }
  return ""
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Inserts the repeaters and returns their number. With dry set, only logs the nets.
proc insert_path_repeaters {corner span_um limit {dry 0}} {
  set count 0
  foreach net [failing_path_nets $corner $limit] {
    set driver [cell_driver $net]
    if {$driver eq "" || [regexp {_(8|16)$} [[[$driver getInst] getMaster] getName]]} continue
    lassign [iterm_xy $driver] x0 y0
    set loads {}
    set xs [list $x0]
    set ys [list $y0]
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      lassign [iterm_xy $iterm] x y
      lappend loads [list $x $y]
      lappend xs $x
      lappend ys $y
    }
    if {![llength $loads] || [llength [$net getBTerms]]} continue
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$span <= $span_um} continue
    set cx [expr {([tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]]) / double([llength $loads])}]
    set cy [expr {([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]]) / double([llength $loads])}]
    set x [ord::dbu_to_microns [expr {round(($x0 + $cx) / 2.0)}]]
    set y [ord::dbu_to_microns [expr {round(($y0 + $cy) / 2.0)}]]
    set name [string map {[ _ ] _ . _ / _ \\ _} [$net getName]]
    utl::info FLW 982 [format "Net %s spans %.0f um from %s (%s) to %d loads: repeater at %.1f %.1f" \
      [$net getName] $span [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] \
      [llength $loads] $x $y]
    if {!$dry} {
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -location [list $x $y] \
        -buffer_name path_repeater_$name -net_name ${name}_repeated
    }
    incr count
  }
  utl::info FLW 983 "$count repeaters on failing paths"
  return $count
}
