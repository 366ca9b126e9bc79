set corner $::env(VIEWS_CORNER)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# CONSTRAINTS
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_DIR)/rmu_$corner.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# MODEL
# The tool's model goes to a file of its own, so that no model without the derated
# figures below is left under the view's name.
set model $::env(VIEWS_DIR)/rmu_$corner.lib
set tool_model $::env(VIEWS_DIR)/rmu_${corner}_no_derate.lib
write_timing_model -library_name rmu_$corner $tool_model

# DERATED CHECKS AND INSERTION
# write_timing_model sets the SDC's derate aside, and its insertion delay ends at the
# slices' clock pins. A chip's STA derates the model's delay arcs but neither its
# setup and hold checks nor its clock tree paths. Those figures are therefore taken
# again from the routed top with the derate in force, and written over the tool's.
# The checks use the tool's own margin, data delay minus capture clock delay plus
# check time for setup, and the reverse for hold, worst over the endpoints.
proc port_checks {} {
  set checks {}
  foreach port [all_inputs -no_clocks] {
    foreach delay {max min} {
      foreach edge {rise fall} {
        set path_ends [find_timing_paths -${edge}_from $port -path_delay $delay \
          -group_path_count 100000 -endpoint_path_count 1]
        foreach path_end $path_ends {
          if {[$path_end is_unconstrained] || [$path_end is_output_delay]} continue
          set capture [$path_end target_clk_edge]
          if {$capture eq "NULL"} continue
          set start [lindex [get_property $path_end points] 0]
          set data [expr {[$path_end data_arrival_time] - [get_property $start arrival] * 1e-9}]
          set clock_delay [$path_end target_clk_delay]
          if {$delay eq "max"} {
            set margin [expr {$data - $clock_delay + [$path_end margin]}]
            set type setup
          } else {
            set margin [expr {$clock_delay - $data + [$path_end margin]}]
            set type hold
          }
          append type [expr {[$capture transition] eq "^" ? "_rising" : "_falling"}]
          set key [list [get_name $port] [get_name [$capture clock]] $type $edge]
          if {![dict exists $checks $key] || $margin > [dict get $checks $key]} {
            dict set checks $key $margin
          }
        }
      }
    }
  }
  return [dict map {key margin} $checks {expr {$margin * 1e9}}]
}

# Insertion down to every register, inside the slices too, as report_clock_latency
# gives it.
proc clock_insertion {} {
  set insertion {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    sta::redirect_string_begin
    report_clock_latency -clock $name -include_internal_latency -digits 6
    set text [sta::redirect_string_end]
    foreach edge {rise fall} {
      if {![regexp "$edge -> $edge.*?\n\\s*(\\S+)\\s+(\\S+)\\s+latency\n" $text -> early late]} {
        error "no $edge latency for $name in report_clock_latency:\n$text"
      }
      dict set insertion [list $name min_clock_tree_path $edge] $early
      dict set insertion [list $name max_clock_tree_path $edge] $late
    }
  }
  return $insertion
}

set figures [dict merge [port_checks] [clock_insertion]]

# Every check and clock tree path of the model must get a figure, and every figure
# must find its place.
set in [open $tool_model]
set lines [split [read $in] "\n"]
close $in
set written {}
set pin ""
set related ""
set type ""
set key ""
set patched {}
foreach line $lines {
  if {[regexp {^\s*pin\("(.*)"\) \{} $line -> pin]} {
    set key ""
  }
  if {[regexp {^\s*timing\(\) \{} $line]} {
    set related ""
    set type ""
    set key ""
  }
  regexp {^\s*related_pin : "(.*)";} $line -> related
  regexp {^\s*timing_type : (\w+);} $line -> type
  if {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    set key [list $pin $related $type $edge]
  }
  if {[string match *_clock_tree_path $type] && [regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> edge]} {
    set key [list $pin $type $edge]
  }
  if {$key ne "" && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
    if {![dict exists $figures $key]} {
      error "no derated figure for $key in $tool_model"
    }
    set line [format "%s%.5f%s" $head [dict get $figures $key] $tail]
    lappend written $key
    set key ""
  }
  lappend patched $line
}
foreach key [dict keys $figures] {
  if {$key ni $written} {
    error "$key has a derated figure but no arc in $tool_model"
  }
}
set out [open $model w]
puts -nonewline $out [join $patched "\n"]
close $out
file delete $tool_model
puts "Derated figures: [llength $written] written into $model"
