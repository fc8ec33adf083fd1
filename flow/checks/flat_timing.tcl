source [file join [file dirname [info script]] load_design.tcl]

set report [open $::env(CHECK_REPORT) w]
set paths $::env(CHECK_PATHS)
file delete $paths
puts $report "design $::env(CHECK_DESIGN)"
puts $report "mode $::env(CHECK_MODE)"
puts $report "corner $::env(CHECK_CORNER)"

# PARASITIC COVERAGE
# Drivers without parasitics are counted at the level and inside the blocks, so that a
# SPEF whose names missed the netlist shows. A driver whose network misses some of its
# loads is listed with those loads indented below it, and both are counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set counts {level 0 block 0 partial 0 missed 0 unloaded 0}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[string trim $line] ne "" && $section eq "unannotated"} {
    # A driver with no load, such as an unread input or an unused SRAM output bit, has no wire.
    set name [string trim $line]
    set net ""
    if {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    }
    # A name that resolves to nothing is counted as missing.
    set resolved [expr {[get_pins -quiet $name] ne "" || [get_ports -quiet $name] ne ""}]
    if {$resolved && ($net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0)} {
      dict incr counts unloaded
      continue
    }
    set where level
    foreach block $blocks {
      if {[string first "[get_full_name $block]/" [string trim $line]] == 0} {
        set where block
      }
    }
    dict incr counts $where
  } elseif {$section eq "partial" && [regexp {^  \S} $line]} {
    dict incr counts missed
  } elseif {$section eq "partial" && [regexp {^ \S} $line]} {
    dict incr counts partial
  }
}
puts $report "level_parasitics [expr {$::env(CHECK_SPEF) eq "" ? "none" : $::env(CHECK_SPEF)}]"
puts $report "unannotated_level_drivers [dict get $counts level]"
puts $report "unannotated_block_drivers [dict get $counts block]"
puts $report "partially_annotated_drivers [dict get $counts partial]"
puts $report "loads_outside_parasitics [dict get $counts missed]"
puts $report "unloaded_drivers [dict get $counts unloaded]"

# SLACK
# Setup is judged at the slow corner alone, hold at every corner.
foreach check $::env(CHECK_CHECKS) {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  puts $report "${check}_wns_ps [format %.1f [worst_slack -$side]]"
  puts $report "${check}_tns_ps [format %.1f [total_negative_slack -$side]]"
  puts $report "${check}_violations [sta::endpoint_violation_count $side]"

  set file [open $paths a]
  puts $file "\n[string totitle $check] at $::env(CHECK_CORNER) in $::env(CHECK_MODE) mode"
  close $file
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end \
    -digits 1 >> $paths
  report_checks -path_delay $side -group_path_count 3 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $paths
}

puts $report "complete"
close $report
