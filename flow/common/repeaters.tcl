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

# FAILING ENDPOINTS PULLED TO THEIR DRIVERS
# Run r18's slice missed setup at u_engine.bank_write_word[35] by 0.131 ns. Its D net
# runs 399 um from a nand2_2 at 95 fF: 0.32 ns in the gate, and a slew of 0.40 ns
# that raised the scan flop's setup time to 0.447 ns, against about 0.33 ns behind a
# short net. The flop's output, into an SRAM's data input, had 8.2 ns to spare, and a
# repeater on the net cost more in its own delay than it saved (0.24 ns for a
# buf_8). An endpoint flop within the given slack whose D net has a cell driver more
# than the given distance away, and at least the given slack on its output, is set
# onto its driver, where legalization finds it a site; sg13g2_sdfrbpq_1 becomes _2 to
# drive the longer output wire. Its clock stays on its leaf net. With dry set, only
# logs and counts them.
proc pull_failing_endpoints {corner min_um q_slack_min slack_max limit {dry 0}} {
  set block [ord::get_db_block]
  set count 0
  set seen {}
  # The endpoints are read first: a later timing query invalidates the path ends.
  # A path's pins run back from its endpoint.
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -corner $corner -slack_max $slack_max \
      -group_path_count $limit -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [lindex [[$path_end path] pins] 0] [expr {[$path_end slack] * 1e9}]]
  }
  foreach item $ends {
    lassign $item end slack
    set d [sta::sta_to_db_pin $end]
    set inst [$d getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match sg13g2_sdf* [$master getName]]} continue
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set net [$d getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver [cell_driver $net]
    if {$driver eq ""} continue
    lassign [iterm_xy $driver] x0 y0
    lassign [iterm_xy $d] x1 y1
    set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$distance <= $min_um} continue
    set q_slack ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set q_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      }
    }
    if {$q_slack eq "" || $q_slack < $q_slack_min} continue
    utl::info FLW 979 [format "Endpoint %s at %.3f ns with its driver %s (%s) %.0f um away and %.3f ns on its output: moved onto the driver" \
      [get_full_name $end] $slack [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] $distance $q_slack]
    if {!$dry} {
      lassign [[$driver getInst] getLocation] x y
      $inst setLocation $x $y
      if {[$master getName] eq "sg13g2_sdfrbpq_1"} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
      }
    }
    incr count
  }
  utl::info FLW 978 "$count failing endpoints moved onto their drivers"
  return $count
}
