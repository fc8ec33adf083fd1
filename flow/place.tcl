set input 3_2_place_scan.odb
source flow/load.tcl
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design -slew_margin 20 -cap_margin 20

# LEGALIZATION
# Repair puts buffers on the straight path of a net, which may lie over a lane or an SRAM. The
# displacement allowed reaches the edge of the largest macro, so that such a buffer finds its channel.
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement -max_displacement [split $::env(DPL_MAX_DISPLACEMENT)]
optimize_mirroring
estimate_parasitics -placement

# SETUP REPAIR
# Hold waits for the clock tree.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
detailed_placement -max_displacement [split $::env(DPL_MAX_DISPLACEMENT)]
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $::env(OUT_DIR)/reports
report_worst_slack -max > $reports/3_place_slack.txt
report_tns >> $reports/3_place_slack.txt
report_design_area
report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end > $reports/3_place_paths.txt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 >> $reports/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.txt

# Cell count and Vt mix, taps left out
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
    dict incr counts $vt
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set report [open $reports/3_place_cells.txt w]
puts $report "cells $cells"
dict for {vt count} $counts {
  puts $report [format "vt_%s_pct %.1f" $vt [expr {100.0 * $count / $cells}]]
}
close $report

# Cells added by repair take their supplies from the rules stored with the grid
global_connect
write_db $::env(OUT_DIR)/3_place.odb
write_def $::env(OUT_DIR)/3_place.def
