set_thread_count $::env(THREADS)
read_db $::env(OUT_DIR)/$input

# LIBERTY
# Slow and fast corners in one session, so that hold is repaired where it is shortest. A
# caller may name its own list in corners. The SRAM view is typical only and goes into each.
if {![info exists corners]} {
  set corners {SS FF}
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIB)] {
    read_liberty -corner $corner $lib
  }
  if {[info exists ::env(BLOCK_LIB)]} {
    foreach lib $::env(BLOCK_LIB) {
      read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
  }
}

# EXTRACTED PARASITICS
# Read ahead of the SDC when the caller gives them, because the SDC measures the mean clock
# arrival for its port budgets while it is read. Without wires there, the top's shift-mode
# budgets counted from a register 27 ps later at SS than the one that sign-off picks.
if {[info exists spef]} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# CONSTRAINTS
# Scan enable is freed as in placement, so that shift paths get hold repair too. A caller
# with its own shift-mode round keeps the SDC's case analysis.
read_sdc $::env(SDC_FILE)
if {![info exists keep_case_analysis] || !$keep_case_analysis} {
  unset_case_analysis [get_ports scan_en]
}

# MACRO INPUT SLEW
# As in flow/load.tcl: lane and SRAM inputs are held to the cells' own limit at the top.
if {[info exists ::env(MACRO_PIN_SLEW)]} {
  set_max_transition $::env(MACRO_PIN_SLEW) [current_design]
}

# The SDC's arrival queries keep each net's reduced model, so the wires are read once more.
if {[info exists spef]} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# PARASITIC ESTIMATES
source $::env(SET_RC)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
