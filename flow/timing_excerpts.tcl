set_thread_count $::env(THREADS)
read_db $::env(OUT_DIR)/6_final.odb

# LIBERTY
# One corner a session, as at sign-off. The kit's tables hold timing groups on output ports,
# which are skipped with a warning each.
set corner $::env(CORNER)
suppress_message STA 1212
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIB)] {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_LIB)]} {
  foreach lib $::env(BLOCK_LIB) {
    read_liberty [string map [list CORNER $corner] $lib]
  }
}

# PARASITICS
# The divider is taken from the file, since the instance names keep their dots.
set spef $::env(OUT_DIR)/6_final_$corner.spef
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# CONSTRAINTS
# Read with the tree built, so that port delays count from the registers' mean clock arrival.
# The ECO's top is timed under the 1.0.1 top's name with the patched constraints
# (TIMING_LEVEL, TIMING_SDC and SDC_DIR, flow/negate.mk).
set level [expr {[info exists ::env(TIMING_LEVEL)] ? $::env(TIMING_LEVEL) : $::env(LEVEL)}]
set sdc [expr {[info exists ::env(TIMING_SDC)] ? $::env(TIMING_SDC) : "constraints/${level}_$::env(MODE).sdc"}]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# SELF-CONTAINED SDC
# Every pattern and every mean clock arrival is resolved here, so the file needs neither the
# sign-off helper nor the SDC's variables. Port delays refer to the register nearest the mean
# arrival, which is not the same register at every corner, so each corner has its own file.
set handoff $::env(HANDOFF)
set mode $::env(MODE)
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "$handoff/$level"}]
set written $sdc_dir/${level}_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 4 $written.part
set file [open $written.part]
set text [read $file]
close $file
set file [open $written w]
puts $file "# Written by flow/timing_excerpts.tcl from $sdc, read on $::env(OUT_DIR)/6_final.odb at $corner with $spef"
puts $file "# Times in ps, capacitances in fF"
puts -nonewline $file $text
close $file
file delete $written.part

# PATH ENDS ON VIEWS
# A path that starts or ends on an SRAM rests on its typical-only view, and one on a
# hardened block on that block's timing view.
proc view_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set master [[[$pin instance] cell] name]
  if {$master in $::env(MACRO_NAMES)} {
    return sram
  }
  if {[info exists ::env(LANE_MASTER)] && $master eq $::env(LANE_MASTER)} {
    return block
  }
  return ""
}

proc path_view {end} {
  set views [list [view_of [get_property $end startpoint]] [view_of [get_property $end endpoint]]]
  foreach view {sram block} {
    if {$view in $views} {
      return $view
    }
  }
  return "-"
}

# EXCERPTS
# Setup at the slow corner alone, hold at every corner. For each path group, the worst
# path, and the total and count of its failing endpoints.
set excerpt [open $handoff/timing/${level}_${mode}_$corner.tsv.part w]
puts $excerpt "session\t$level\t$mode\t$corner\t$sdc\t$spef"
set checks [expr {$corner in $::env(SETUP_CORNERS) ? {setup hold} : {hold}}]
foreach check $checks {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set worst [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1]
    if {![llength $worst]} continue
    set end [lindex $worst 0]
    set worst_path [list [format %.1f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] [path_view $end]]

    # The next search frees the path ends of the last one.
    set failing 0
    set total 0.0
    set on_views 0
    set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    foreach path $ends {
      set slack [get_property $path slack]
      if {$slack >= 0} continue
      incr failing
      set total [expr {$total + $slack}]
      if {[path_view $path] ne "-"} {
        incr on_views
      }
    }
    lassign $worst_path slack startpoint endpoint view
    puts $excerpt [join [list group $check $group $slack [format %.1f $total] $failing $on_views \
      $startpoint $endpoint $view] "\t"]
  }
  puts $excerpt [join [list all $check [format %.1f [worst_slack -$side]] [format %.1f [total_negative_slack -$side]] \
    [sta::endpoint_violation_count $side]] "\t"]
}
puts $excerpt "complete"
close $excerpt
file rename -force $handoff/timing/${level}_${mode}_$corner.tsv.part $handoff/timing/${level}_${mode}_$corner.tsv
