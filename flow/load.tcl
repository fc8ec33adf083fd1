set_thread_count $::env(THREADS)
read_db $::env(OUT_DIR)/$input

# LIBERTY
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIB)] {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_LIB)]} {
  foreach lib $::env(BLOCK_LIB) {
    read_liberty [string map [list CORNER $corner] $lib]
  }
}

# CONSTRAINTS
# Scan enable is freed after the functional SDC: repair never buffers a constant net, though
# sign-off holds it to the slew limit, and the shift paths get repaired too.
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

# MACRO INPUT SLEW
# The lanes' and SRAMs' views give their inputs no slew limit, so repair left the table-load
# broadcast at 489 ps and a scan-in wire at 405 ps on lane pins. At the top every pin is held to
# the cells' own limit.
if {[info exists ::env(MACRO_PIN_SLEW)]} {
  set_max_transition $::env(MACRO_PIN_SLEW) [current_design]
}

# PARASITIC ESTIMATES
# Clock wires are estimated on M5, where the tree is routed, instead of the kit's average layer.
source $::env(SET_RC)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
