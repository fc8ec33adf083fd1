set_thread_count $::env(THREADS)
read_db $::env(OUT_DIR)/$::env(ABSTRACT_SOURCE).odb
set routed [expr {$::env(ABSTRACT_SOURCE) eq "6_final"}]

# LIBERTY
# One corner a session. With several loaded, every view takes the slow clock-to-output.
set corner $::env(CORNER)
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIB)] {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_LIB)]} {
  foreach lib $::env(BLOCK_LIB) {
    read_liberty [string map [list CORNER $corner] $lib]
  }
}

# CONSTRAINTS
# The SDC's view setting drops the ports' driving cells, which would be counted into every
# arc, and leaves scan_en free, so that one view serves both modes at the top.
set ::timing_view 1
set ::clock_tree_built $routed
read_sdc $::env(SDC_FILE)
if {$routed} {
  read_spef $::env(OUT_DIR)/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  source $::env(SET_RC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
