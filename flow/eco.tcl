# A first round reads the shift-mode constraints and repairs only hold, where the scan ports'
# budgets and scan_en meet registers that functional mode does not time, and slew on the
# extracted wires. A second round, on the first one's extraction, repairs the functional mode.
# It keeps the first round's buffers, so that setup is won back by sizing rather than by
# undoing shift-mode hold. A third round repairs shift-mode hold and slew once more, on the
# second one's extraction: the router also moves the wires of nets that were not touched,
# clock trunks among them, and in run 12 the second round's route took the top's apb_clk
# trunk another way, 17.2 ps later at FF, which left 20 shift-mode hold endpoints at -8.3 ps
# that nothing timed again. ECO_INPUT and ECO_OUTPUT name the databases without .odb.
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set stem $output
set spef $::env(OUT_DIR)/$input.spef
set input $input.odb

# Every corner that sign-off judges is loaded, so that hold repair at FF sees setup at SS. The
# SDC's port budgets still count from one reference register for all three corners, where
# sign-off picks one for each. The per-corner report after the round shows what that leaves.
set corners {SS TT FF}
set keep_case_analysis 1
source flow/load_corners.tcl
set_propagated_clock [all_clocks]
set reports $::env(OUT_DIR)/reports
set block [ord::get_db_block]

# EXTRACTED TIMING
# The worst setup and hold slack of each corner as this session sees them, in ps
proc write_worst {file} {
  set report [open $file w]
  foreach corner $::corners {
    foreach side {max min} {
      set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 3 -sort_by_slack]
      foreach end [lrange $ends 0 2] {
        puts $report [format "%s %s %8.1f %s" $corner $side [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
      }
    }
  }
  close $report
}
write_worst $reports/${stem}_before.txt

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

# HOLD
# The nets and input pins that a net reaches through buffers
proc buffered_loads {net} {
  set nets [list $net]
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      lassign [buffered_loads [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]] more_nets more_pins
      lappend nets {*}$more_nets
      lappend pins {*}$more_pins
    } else {
      lappend pins [get_full_name $pin]
    }
  }
  return [list $nets $pins]
}

# In shift mode the input ports' own nets are left alone, so that hold buffers go on the
# branches that need them. On the core reset's port net they had slowed every functional load.
# A reset port whose net ends only at its own reset synchronizer is left free, since a buffer
# there delays nothing else.
set port_nets {}
set reset_nets {}
if {$mode eq "shift"} {
  foreach port [all_inputs] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} continue
    lassign [buffered_loads $net] nets pins
    if {[llength $pins] && ![llength [lsearch -all -inline -not -regexp $pins {rst_sync\.stage1[^/]*/D$}]]} {
      puts "eco_free_reset_net [get_full_name $port]"
      lappend reset_nets {*}$nets
    } else {
      lappend port_nets $net
    }
  }
  set_dont_touch $port_nets
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# A second pass gives the reset nets 20 ps more hold margin, with every other net held. Port
# budgets in this session count from one reference register for all corners, and on the top
# in shift mode that register is 8.6 ps later at SS than the one sign-off picks there. The
# reset paths keep hundreds of ps of setup slack in both modes, so the extra buffer costs nothing.
if {[llength $reset_nets]} {
  set held {}
  foreach net [get_nets *] {
    if {$net ni $reset_nets} { lappend held $net }
  }
  set_dont_touch $held
  repair_timing -hold -hold_margin [expr {$::env(ECO_HOLD_MARGIN) + 20}]
  unset_dont_touch $held
}
if {[llength $port_nets]} {
  unset_dont_touch $port_nets
}
write_worst $reports/${stem}_repaired.txt

# LEGALIZATION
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
