source [file join [file dirname [info script]] view_session.tcl]

# VIEWS
set view $::env(OUT_DIR)/$::env(TOP)_$corner.lib
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $view

# CLOCK-TREE ARCS
# Written again from the latencies of this session (flow/clock_tree_arcs.tcl).
source [file join [file dirname [info script]] clock_tree_arcs.tcl]
rewrite_clock_tree_arcs $view

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$::env(TOP).lef
}
