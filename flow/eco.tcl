# A first round reads the shift-mode constraints and repairs only hold, where the scan ports'
# budgets and scan_en meet registers that functional mode does not time, and slew on the
# extracted wires. A second round, on the first one's extraction, repairs the functional mode.
# It keeps the first round's buffers, so that setup is won back by sizing rather than by
# undoing shift-mode hold.
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
set input [expr {$mode eq "shift" ? "5_route" : "5_3_eco_shift"}]
set output [expr {$mode eq "shift" ? "5_3_eco_shift" : "5_3_eco"}]
set stem $output
set input $input.odb
source flow/load_corners.tcl
set_propagated_clock [all_clocks]
set reports $::env(OUT_DIR)/reports
set block [ord::get_db_block]

# EXTRACTED TIMING
foreach corner {SS FF} {
  read_spef -corner $corner $::env(OUT_DIR)/[file rootname $input].spef
}
report_worst_slack -max -digits 1 > $reports/${stem}_before.txt
report_tns -max -digits 1 >> $reports/${stem}_before.txt
report_worst_slack -min -digits 1 >> $reports/${stem}_before.txt
report_tns -min -digits 1 >> $reports/${stem}_before.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end >> $reports/${stem}_before.txt

# REPAIR
# Cells already placed are locked, so that legalization moves only the new and resized ones.
set placed {}
set movable {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} { dict set movable [$inst getName] 1 }
}
global_route -start_incremental
if {$::env(ECO_REPAIR_DESIGN)} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {$mode eq "func"} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
}

# In shift mode the input ports' own nets are left alone, so that hold buffers go on the
# branches that need them. On the core reset's port net they had slowed every functional load.
set port_nets {}
foreach port [all_inputs] {
  lappend port_nets {*}[get_nets -quiet [get_full_name $port]]
}
if {$mode eq "shift"} {
  set_dont_touch $port_nets
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
if {$mode eq "shift"} {
  unset_dont_touch $port_nets
}
foreach inst [$block getInsts] {
  if {[dict exists $movable [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement -max_displacement [split $::env(DPL_MAX_DISPLACEMENT)]
foreach inst [$block getInsts] {
  if {[dict exists $movable [$inst getName]]} { $inst setPlacementStatus PLACED }
}

# New cells may stand closer to locked ones than the padding asks, which is legal, so only
# legality is checked here.
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# The wires of every net on a new, moved or resized cell are routed again.
set changed 0
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] &&
      [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  incr changed
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -verbose
puts "eco_changed_cells $changed"
puts "eco_rerouted_nets [dict size $rerouted]"

# DETAILED ROUTE
global_connect
if {$changed > 0} {
  detailed_route -output_drc $reports/${stem}_drc.rpt -verbose 1
}
set report [open $reports/${stem}_changes.txt w]
puts $report "changed_cells $changed\nrerouted_nets [dict size $rerouted]"
close $report
write_db $::env(OUT_DIR)/$output.odb
