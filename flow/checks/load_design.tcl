# LIBERTY
# The kit's tables hold timing groups on output ports, which sta skips with a warning each.
suppress_msg 1212
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# NETLISTS
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_DESIGN)

set block_name [expr {[info exists ::env(CHECK_BLOCK)] ? $::env(CHECK_BLOCK) : ""}]
set blocks {}
if {$block_name ne ""} {
  set blocks [get_cells -quiet -filter "ref_name == $block_name" *]
  if {[llength $blocks] == 0} {
    error "no instance of $block_name in $::env(CHECK_DESIGN)"
  }
}

# PARASITICS
# Each copy of the block gets the block's own extraction under its instance name. The SPEF
# divider is taken from the file, since the netlist names keep their dots.
proc read_parasitics {file {instance ""}} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  if {$instance eq ""} {
    read_spef $file
  } else {
    read_spef -path $instance $file
  }
  sta::set_path_divider /
}

# The level's SPEF must come first. A copy's SPEF then adds the block's half of each net
# through a block pin to the level's network of that net, joined at the pin. Read after the
# copies, the level's SPEF would replace those networks and leave the block's half out.
# Every file is read once, because a second read of a copy's SPEF adds its caps again.
if {$::env(CHECK_SPEF) ne ""} {
  read_parasitics $::env(CHECK_SPEF)
}
foreach block $::blocks {
  if {$::env(CHECK_BLOCK_SPEF) ne ""} {
    read_parasitics $::env(CHECK_BLOCK_SPEF) [get_full_name $block]
  }
}

# PORT BUDGET REFERENCE
# The top's sign-off reads each lane as a block, so its port delays count from the mean
# clock arrival at the top's own registers. In the flat netlist the lanes' registers are
# left out of that mean too. Otherwise, in shift mode, every port would count from one of the
# lanes' lane_clk registers, which make up most of the flat netlist.
proc outside_blocks {pin} {
  set name [get_full_name $pin]
  foreach block $::blocks {
    if {[string first "[get_full_name $block]/" $name] == 0} {
      return 0
    }
  }
  return 1
}

if {[llength $blocks]} {
  source /opt/signoff/sdc.tcl
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [all_latencies $skip] {
      dict for {pin corners} $pins {
        if {[::outside_blocks $pin]} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }

  # The SDC sources the same file again, which would restore the full mean.
  rename ::source ::flat_check_source
  proc ::source {file args} {
    if {[file normalize $file] eq "/opt/signoff/sdc.tcl"} return
    uplevel 1 [list ::flat_check_source $file {*}$args]
  }
}

# CONSTRAINTS
# The SDC is read as at sign-off, with the tree built, so that port delays count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
# With the blocks flat, the SDC leaves out the bounds that it writes for a block's pins but
# that would reach inside the block (see the top's functional SDC).
set ::flat_netlist [expr {[llength $blocks] > 0}]
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# BLOCK CROSSINGS
# The top's constraints stop at the block's pins, and in a flat netlist those pins are no
# endpoints, so sta drops the exceptions that end there. Each copy therefore gets the
# block's own exceptions, with its ports read as pins of the copy, a path from a port as a
# path through that pin, and each block clock as the top clock that reaches its pin.
namespace eval block_view {
  variable instance ""
  variable clocks {}

  proc prefixed {patterns} {
    variable instance
    set names {}
    foreach pattern [concat {*}$patterns] {
      lappend names "$instance/$pattern"
    }
    return $names
  }

  proc get_ports {args} { return [::get_pins [prefixed $args]] }
  proc get_pins {args} { return [::get_pins [prefixed $args]] }
  proc get_cells {args} { return [::get_cells [prefixed $args]] }

  proc get_clocks {args} {
    variable clocks
    set names {}
    foreach name [concat {*}$args] {
      if {![dict exists $clocks $name]} {
        error "block clock $name reaches no pin of the copy"
      }
      lappend names [dict get $clocks $name]
    }
    return [::get_clocks $names]
  }
}

proc block_exceptions {sdc instance} {
  set file [open $sdc]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file

  # Block clocks by the port they are created on
  set block_clocks {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*create_clock\s.*-name\s+(\S+).*\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> name ports]} {
      foreach port $ports {
        dict lappend block_clocks $name $port
      }
    }
  }
  set clocks {}
  dict for {name ports} $block_clocks {
    foreach port $ports {
      foreach pin [::get_pins -quiet -of_objects [::get_nets $instance/$port]] {
        foreach clock [get_property $pin clocks] {
          dict set clocks $name [get_name $clock]
        }
      }
    }
  }
  set block_view::instance $instance
  set block_view::clocks $clocks

  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s} $line]} continue
    regsub -all {\-(from|to)\s+\[get_ports\s} $line {-through [get_ports } line
    namespace eval block_view $line
    incr count
  }
  return $count
}

if {[llength $blocks] && $::env(CHECK_BLOCK_SDC) ne ""} {
  foreach block $blocks {
    set count [block_exceptions $::env(CHECK_BLOCK_SDC) [get_full_name $block]]
    puts "block exceptions [get_full_name $block] $count"
  }
}
