# FLAT HOLD AT THE LANES' INPUTS
# The top's timing rounds read each lane through its Liberty view, whose hold times on the
# data inputs are scalar: they cannot show what the slew of the top's clock wire at a lane's
# clock pin does to the lane's own tree. With the lanes flat, 1.0.1 missed shift-mode hold by
# 2.4 ps at FF on paths from host_sym through the lane pins (see signoff/pending). This session
# reads the ECO's top with the lanes' routed netlists and parasitics, as the flat check does,
# and writes for every lane input pin the worst hold slack of the paths through it, and its
# worst setup slack where this corner judges setup. The slack of a lane pin is that of the
# worst of the leaf pins that its net reaches inside the lane.
# FLAT_HOLD_TABLE names the table: lane pin, mode, corner, hold slack and setup slack in ps
# ("-" where setup is not judged).
source [file join [file dirname [info script]] checks/load_design.tcl]

set setup [expr {"setup" in $::env(CHECK_CHECKS)}]
set table [open $::env(FLAT_HOLD_TABLE).part w]
set pins 0
set unread 0
foreach block $::blocks {
  foreach pin [get_pins -of_objects $block -filter "direction == input"] {
    set term [$pin term]
    if {$term eq "NULL"} {
      incr unread
      continue
    }
    set inner [$term net]
    if {$inner eq "NULL"} {
      incr unread
      continue
    }
    set hold ""
    set late ""
    foreach load [get_pins -quiet -of_objects $inner -filter "direction == input"] {
      if {[get_property $load is_hierarchical]} continue
      # A clock pin's slack is its clock checks', not a path's through the lane pin.
      if {[llength [get_property $load clocks]]} continue
      set slack [get_property $load slack_min]
      if {$slack ne "" && ($hold eq "" || $slack < $hold)} { set hold $slack }
      if {$setup} {
        set slack [get_property $load slack_max]
        if {$slack ne "" && ($late eq "" || $slack < $late)} { set late $slack }
      }
    }
    # A pin whose loads are all untimed (a clock, or a pin held by case analysis) has no slack.
    if {$hold eq "" || abs($hold) > 1e6} continue
    incr pins
    # The properties are in the user's unit, ps.
    puts $table [format "%s %s %s %.1f %s" [get_full_name $pin] $::env(CHECK_MODE) $::env(CHECK_CORNER) \
      $hold [expr {$late eq "" || abs($late) > 1e6 ? "-" : [format %.1f $late]}]]
  }
}
close $table
puts "lane input pins timed: $pins, without a net inside the lane: $unread"
if {$pins == 0} {
  error "no lane input pin is timed"
}
file rename -force $::env(FLAT_HOLD_TABLE).part $::env(FLAT_HOLD_TABLE)
