set corner $::env(CORNER)
set mode $::env(ECO_MODE)
set_thread_count $::env(THREADS)

# LIBERTY
# One corner a session, as sign-off times it. The SRAM view is typical only.
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIB)] {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_LIB)]} {
  foreach lib $::env(BLOCK_LIB) {
    read_liberty [string map [list CORNER $corner] $lib]
  }
}
read_db $::env(OUT_DIR)/5_3_eco.odb

# PARASITICS AND CONSTRAINTS
# The SPEF goes in ahead of the SDC, whose port budgets count from the mean clock arrival that
# it measures while it is read, and again after it, since its arrival queries keep each net's
# reduced model. The mode's case analysis stays.
set spef $::env(OUT_DIR)/5_3_eco.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# WORST PATHS
# Ten endpoints a check, each with the startpoint of its worst path and its slack in ps
set table [open $::env(OUT_DIR)/reports/5_3_eco_timing_${mode}_${corner}.txt w]
puts $table [format "%-6s %-60s %-60s %9s" check endpoint startpoint slack_ps]
foreach {side check} {max setup min hold} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack] {
    set endpoint [get_full_name [$end pin]]
    if {[dict exists $worst $endpoint]} continue
    dict set worst $endpoint [list [get_full_name [get_property $end startpoint]] [sta::time_sta_ui [$end slack]]]
  }
  set rows {}
  dict for {endpoint path} $worst {
    lappend rows [list $endpoint {*}$path]
  }
  foreach row [lrange [lsort -real -index 2 $rows] 0 9] {
    lassign $row endpoint startpoint slack
    puts $table [format "%-6s %-60s %-60s %9.2f" $check $endpoint $startpoint $slack]
  }
}
close $table
