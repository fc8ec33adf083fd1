# FLAT VIEW OF THE TOP
# The top with the lanes flat, their routed netlists and SPEF read as the flat timing check
# reads them (load_design.tcl), but with the view writer's own settings: the SDC's view
# setting (no driving cell on any port, clock ports included, and scan_en free), no clock
# source latency, derates off, and one corner a session. write_timing_model then gives every
# port check and clock-tree arc of the top from flat timing, and the clock-tree arcs are
# written again from this session's latencies as the view writer's are. make handoff compares
# the top's views with this file and holds them to it.
#
# The flat check's own sessions are no reference for the views: they drive the clock ports
# with the SDC's BUFx4, which puts the top's earliest core_clk sink at SS 34.8 ps later.
set ::timing_view 1
source [file join [file dirname [info script]] load_design.tcl]

# The view writer's session enables neither recovery and removal nor clock-gating checks.
sta::set_recovery_removal_checks_enabled 0
sta::set_gated_clk_checks_enabled 0
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

set corner $::env(CHECK_CORNER)
set view $::env(CHECK_REPORT)
write_timing_model -library_name $::env(CHECK_DESIGN)_$corner -cell_name $::env(CHECK_DESIGN) $view
source [file join [file dirname [info script]] .. clock_tree_arcs.tcl]
rewrite_clock_tree_arcs $view
