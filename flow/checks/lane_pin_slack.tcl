set started [clock milliseconds]

# SESSION KIND
# A flat session reads the lanes' netlists and parasitics as the flat check does. A view
# session reads each lane as its Liberty cell, as the top's sign-off does.
set kind $::env(LANE_PIN_KIND)
set master $::env(LANE_PIN_BLOCK)
if {$kind ni {flat view}} {
  error "LANE_PIN_KIND must be flat or view, not $kind"
}

# In openroad /opt/signoff/sdc.tcl leaves the database's block masters (the lanes and the SRAMs) out
# of the mean clock arrival that port budgets count from. sta has no database, so the view
# session names them, or the lanes' clock pins would become the DAC outputs' reference.
if {$kind eq "view"} {
  source /opt/signoff/sdc.tcl
  proc ::clock_arrival::macros {} {
    return $::env(LANE_PIN_MACROS)
  }
  rename ::source ::lane_pin_source
  proc ::source {file args} {
    if {[file normalize $file] eq "/opt/signoff/sdc.tcl"} return
    uplevel 1 [list ::lane_pin_source $file {*}$args]
  }
}

source [file join [file dirname [info script]] load_design.tcl]

if {$kind eq "flat" && $block_name ne $master} {
  error "a flat session needs CHECK_BLOCK=$master"
}
if {$kind eq "view"} {
  if {$block_name ne ""} {
    error "a view session reads $master as a Liberty cell, without CHECK_BLOCK"
  }
  # Sign-off reads the top's SPEF again after the SDC, whose arrival queries keep each net's
  # reduced model. In a flat session a second read would drop the lanes' halves of the nets.
  read_parasitics $::env(CHECK_SPEF)
}

set lanes [lsort [lmap cell [get_cells -filter "ref_name == $master" *] { get_full_name $cell }]]
if {[llength $lanes] == 0} {
  error "no instance of $master in $::env(CHECK_DESIGN)"
}

# LEAF PINS OF A LANE PIN
# In a view session a lane pin is a leaf pin of the macro. In a flat session it is
# hierarchical, and every path through it passes exactly one leaf load on its far side:
# inside the lane for an input, outside for an output. The driver of an output is not used,
# because it may also feed registers inside the lane, whose paths never leave it.
proc is_load {pin} {
  if {[$pin is_top_level_port]} {
    return [expr {[get_property $pin direction] eq "output"}]
  }
  return [expr {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"}]
}

proc far_leaves {pin lane} {
  set input [expr {[get_property $pin direction] eq "input"}]
  set leaves {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {![is_load $other]} continue
    set inside [expr {[string first "$lane/" [get_full_name $other]] == 0}]
    if {$inside == $input} {
      lappend leaves $other
    }
  }
  $connected finish
  return $leaves
}

# PATH SEARCH
# Each pin gets a search of its own. A pin's slack property takes its required time from the
# worst path at each endpoint, with that path's clock reconvergence credit, and read up to
# 34 ps high on lane pins whose paths get less credit (cap_window into the capture controller).
proc worst_through {pins check} {
  if {[llength $pins] == 0} {
    return unconstrained
  }
  set worst ""
  foreach end [find_timing_paths -through $pins -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "unconstrained" : [format %.2f $worst]}]
}

# PIN SLACK
# Setup is judged at the setup corner alone, hold at every corner. Clock pins are left out,
# since their slack is that of the clock network and not of a path through the pin. A pin
# with no net at the top carries nothing (the view's supply pins).
set report [open $::env(CHECK_REPORT) w]
puts $report "kind $kind"
puts $report "design $::env(CHECK_DESIGN)"
puts $report "mode $::env(CHECK_MODE)"
puts $report "corner $::env(CHECK_CORNER)"
puts $report "checks $::env(CHECK_CHECKS)"
puts $report "lanes $lanes"

# Each clock's port budget reference, with its rising edge's latency midway between early and
# late. The path iterators read arrivals that only a full timing update has found.
set loaded [clock milliseconds]
worst_slack -max
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set pin $::clock_arrival::chosen($key)
  set latency [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
  puts $report [format "reference %s %s %.2f" $clock $label [sta::time_sta_ui [lindex [dict values $latency] 0]]]
}

set slacks {}
foreach lane $lanes {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $lane] -filter "direction == input || direction == output"] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach name [lsort -dictionary [dict keys $pins]] {
    set pin [dict get $pins $name]
    if {[$pin net] eq "NULL"} continue
    set leaves [expr {$kind eq "view" ? [list $pin] : [far_leaves $pin $lane]}]
    set clocked 0
    foreach leaf $leaves {
      if {[llength [get_property $leaf clocks]]} {
        set clocked 1
      }
    }
    if {$clocked} continue

    set line [list pin $name [get_property $pin direction]]
    foreach check $::env(CHECK_CHECKS) {
      set slack [worst_through $leaves $check]
      dict set slacks $name $check $slack
      lappend line $check $slack
    }
    puts $report [join $line]
  }
}
puts $report [format "load_seconds %.1f" [expr {($loaded - $started) / 1000.0}]]
puts $report [format "slack_seconds %.1f" [expr {([clock milliseconds] - $loaded) / 1000.0}]]

# CROSS-CHECK
# For the pins in LANE_PIN_THROUGH, a search through the lane pin as named (in a flat session the
# hierarchical pin itself) beside the figure above, and the worst slack property of its leaf pins.
proc worst_property {pins check} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin [expr {$check eq "setup" ? "slack_max" : "slack_min"}]]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "unconstrained" : [format %.2f $worst]}]
}

if {[info exists ::env(LANE_PIN_THROUGH)]} {
  foreach name $::env(LANE_PIN_THROUGH) {
    set pin [get_pins $name]
    set lane [lindex [split $name /] 0]
    set leaves [expr {$kind eq "view" ? [list $pin] : [far_leaves $pin $lane]}]
    foreach check $::env(CHECK_CHECKS) {
      puts $report [join [list through $name $check [dict get $slacks $name $check] [worst_through $pin $check] \
        [worst_property $leaves $check]]]
    }
  }
}

puts $report "complete"
close $report
