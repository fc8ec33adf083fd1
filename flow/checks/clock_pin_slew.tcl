source [file join [file dirname [info script]] load_design.tcl]

# LANES
set lanes [get_cells -quiet -filter "ref_name == $::env(CHECK_LANE)" *]
if {![llength $lanes]} {
  error "no instance of $::env(CHECK_LANE) in $::env(CHECK_DESIGN)"
}

# SLEWS
# Timing update with the clocks propagated
worst_slack -max

set output [open $::env(CHECK_REPORT) w]
puts $output "corner $::env(CHECK_CORNER)"
puts $output "mode $::env(CHECK_MODE)"
foreach lane [lsort [lmap cell $lanes {get_full_name $cell}]] {
  foreach pin [get_pins -of_objects [get_cells $lane] -filter "direction == input"] {
    if {![get_property [$pin liberty_port] is_clock]} continue
    set slews {}
    foreach property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {
      lappend slews [get_property $pin $property]
    }
    puts $output [format "slew %s %s rise %.2f %.2f fall %.2f %.2f" $lane [get_property $pin lib_pin_name] {*}$slews]
  }
}
puts $output "complete"
close $output
