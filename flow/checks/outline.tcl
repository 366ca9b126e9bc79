lassign $argv work placed_report
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source [file join $root flow checks limits.tcl]
set failures 0

proc record {ok message} {
  global failures
  puts "[expr {$ok ? {pass} : {FAIL}}] $message"
  if {!$ok} {
    incr failures
  }
}

proc give_up {message} {
  puts "FAIL $message"
  puts "OUTLINE CHECK FAIL"
  exit 1
}

proc nm {microns} {
  return [expr {round($microns * 1000)}]
}

proc um {nanometres} {
  return [format %.3f [expr {$nanometres / 1000.0}]]
}

# A config's variables as make evaluates them. Variables given on the command line of
# the calling make reach this one through MAKEFLAGS, as they reach the flow.
proc settings {config names args} {
  set text "include $config\nprint:\n"
  foreach name $names {
    append text "\t@echo '$name=\$($name)'\n"
  }
  if {[catch {exec make --no-print-directory -s -f - print {*}$args << $text 2>@1} output]} {
    give_up "make could not evaluate $config: $output"
  }
  set values {}
  foreach line [split $output \n] {
    if {[regexp {^(\w+)=(.*)$} $line -> name value]} {
      dict set values $name [string trim $value]
    }
  }
  foreach name $names {
    if {![dict exists $values $name] || [dict get $values $name] eq ""} {
      give_up "$config sets no $name"
    }
  }
  return $values
}

# The die_area_um2 entry under [[goal]] in a level's locked limits.
proc die_area_goal {design} {
  set limits [file join $::root signoff $design.limits.toml]
  if {![file readable $limits]} {
    give_up "no limits file $limits"
  }
  set goal [die_area_goal_in $limits]
  if {$goal ne ""} {
    return $goal
  }
  give_up "no die_area_um2 goal in $limits"
}

# SLICE
set slice [settings $root/flow/rmu_slice/config.mk {DIE_AREA CORE_AREA UTILIZATION_TARGET}]
lassign [lmap value [dict get $slice DIE_AREA] {nm $value}] x1 y1 x2 y2
set slice_width [expr {$x2 - $x1}]
set slice_height [expr {$y2 - $y1}]
set slice_area [expr {$slice_width * $slice_height / 1e6}]
set goal [die_area_goal rmu_slice]
record [expr {$slice_area <= $goal}] \
  [format "slice die area %.0f um2 (%s x %s um), goal %s um2" $slice_area [um $slice_width] [um $slice_height] $goal]

lassign [lmap value [dict get $slice CORE_AREA] {nm $value}] x1 y1 x2 y2
set core_area [expr {($x2 - $x1) * ($y2 - $y1) / 1e6}]
set target [dict get $slice UTILIZATION_TARGET]
set figures [list "run r06, routed" 888600]
if {[file exists $placed_report]} {
  set stream [open $placed_report]
  set text [read $stream]
  close $stream
  if {![regexp {utilization [0-9.]+% \(cells and SRAMs ([0-9]+) um2} $text -> placed]} {
    give_up "no utilization line in $placed_report"
  }
  lappend figures "placed, $placed_report" $placed
} else {
  puts "no placed slice report at $placed_report, so only the routed figure of run r06 is used"
}
foreach {source area} $figures {
  set utilization [expr {100.0 * $area / $core_area}]
  record [expr {$utilization <= $target}] \
    [format "slice utilization %.3f%% (%s um2 of cells and SRAMs, %s, over a core of %.0f um2), target %s%%" \
    $utilization $area $source $core_area $target]
}

# TOP
# The top config takes the slice's size from the SIZE line of its abstract. An
# abstract that holds only that line is written from the slice's die, so that no
# slice run is needed.
set views [file normalize $work/slice_views]
file mkdir $views
set stream [open $views/rmu_slice.lef w]
puts $stream "MACRO rmu_slice\n  SIZE [um $slice_width] BY [um $slice_height] ;\nEND rmu_slice"
close $stream
set top [settings $root/flow/top/config.mk {DIE_AREA CORE_AREA SLICE_ORIGIN SLICE_CHANNEL NORTH_STRIP_MIN} SLICE_VIEWS=$views]
lassign [lmap value [dict get $top DIE_AREA] {nm $value}] die_x1 die_y1 die_x2 die_y2
lassign [lmap value [dict get $top CORE_AREA] {nm $value}] core_x1 core_y1 core_x2 core_y2
lassign [lmap value [dict get $top SLICE_ORIGIN] {nm $value}] row_x row_y
set channel [nm [dict get $top SLICE_CHANNEL]]
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]

# Four slices from SLICE_ORIGIN, one slice width plus SLICE_CHANNEL apart, as the top's
# macro placement puts them.
set slice_xs [lmap index {0 1 2 3} {expr {$row_x + $index * ($slice_width + $channel)}}]
foreach west [lrange $slice_xs 0 end-1] east [lrange $slice_xs 1 end] index {0 1 2} {
  set gap [expr {$east - $west - $slice_width}]
  record [expr {$gap >= 0 && $gap <= [nm 30]}] "channel [um $gap] um between slices $index and [expr {$index + 1}], limit 30 um"
}
set west_end [expr {[lindex $slice_xs 0] - $core_x1}]
set east_end [expr {$core_x2 - [lindex $slice_xs end] - $slice_width}]
foreach side {west east} gap [list $west_end $east_end] {
  record [expr {$gap >= 0 && $gap <= [nm 50]}] "row end $side [um $gap] um to the core edge, limit 50 um"
}

set ratio [expr {double($die_width) / $die_height}]
record [expr {abs($ratio - 3.5) <= 0.01}] \
  [format "aspect ratio %.4f:1 (%s x %s um), target 3.5:1 within 0.01" $ratio [um $die_width] [um $die_height]]

set top_area [expr {$die_width * $die_height / 1e6}]
set goal [die_area_goal rmu]
record [expr {$top_area <= $goal}] [format "top die area %.0f um2, goal %s um2" $top_area $goal]

set north_strip [expr {$die_y2 - $row_y - $slice_height}]
set north_min [dict get $top NORTH_STRIP_MIN]
record [expr {$north_strip >= [nm $north_min]}] "north strip [um $north_strip] um, at least $north_min um"

if {$failures} {
  puts "OUTLINE CHECK FAIL: $failures"
  exit 1
}
puts "OUTLINE CHECK PASS"
