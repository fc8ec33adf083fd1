source [file join [file dirname [info script]] load_design.tcl]

# The nominal arrival of a clock's rising edge at a pin, in ps, as {clock arrival} pairs. It
# is taken midway between the early and the late arrival, where the derates cancel.
proc rising_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
        dict lappend found $clock [sta::time_sta_ui [$path arrival]]
      }
      $paths finish
    }
    if {[dict size $found]} break
  }
  set arrivals {}
  dict for {clock times} $found {
    lappend arrivals $clock [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  }
  return $arrivals
}

# A net hangs on a register tree when it reaches a register's clock pin directly or through
# cells that pass the clock on (buffers, inverters and clock gates) at this level.
proc reaches_register {net depth} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} continue
    set name [get_full_name $pin]
    if {[dict exists $::registers $name] && [dict get $::registers $name] eq "register"} {
      return 1
    }
    if {$depth == 0} continue
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[llength [get_property $output clocks]] && [reaches_register [get_nets -of_objects $output] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# ARRIVALS
# The path iterators read arrivals that only a full timing update has found.
worst_slack -max

# SINKS
# Every clock pin of a flop, latch or SRAM. Clock gates are no sinks, and the registers
# behind them are.
set latches {}
foreach cell [all_registers -level_sensitive -cells] {
  dict set latches [get_full_name $cell] 1
}
set registers {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  set kind [expr {[get_property [get_lib_cells -of_objects $cell] is_memory] ? "macro" : "register"}]
  if {[dict exists $latches $name]} {
    set kind "latch"
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property [$pin liberty_port] is_clock]} {
      dict set registers [get_full_name $pin] $kind
    }
  }
}

set output [open $::env(CHECK_ARRIVALS) w]
puts $output "corner $::env(CHECK_CORNER)"
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach {name arrival} [rising_arrivals $source] {
      if {$name eq [get_name $clock]} {
        puts $output [format "port %s %s %.2f" $name [get_full_name $source] $arrival]
      }
    }
  }
}
set block_names {}
foreach block $blocks {
  lappend block_names [get_full_name $block]
}
dict for {name kind} $registers {
  set pin [get_pins $name]
  set level $::env(CHECK_DESIGN)
  foreach block $block_names {
    if {[string first "$block/" $name] == 0} {
      set level $block
    }
  }
  set arrivals [rising_arrivals $pin]
  if {![llength $arrivals]} {
    puts $output "unclocked $kind $name"
  }
  foreach {clock arrival} $arrivals {
    puts $output [format "sink %s %s %s %s %.2f" $clock $kind $level $name $arrival]
  }

  # SRAM clock pins on the register tree
  # An SRAM may have a clock buffer of its own, whose input must then share a net with a
  # register leaf buffer or with registers.
  if {$kind eq "macro"} {
    set net [get_nets -of_objects $pin]
    set tree [reaches_register $net 8]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {!$tree && [llength $drivers] == 1 && ![get_property $drivers is_hierarchical]} {
      set inputs {}
      foreach input [get_pins -quiet -of_objects [get_cells -of_objects $drivers] -filter "direction == input"] {
        if {[llength [get_property $input clocks]]} { lappend inputs $input }
      }
      if {[llength $inputs] == 1} {
        set tree [reaches_register [get_nets -of_objects $inputs] 1]
      }
    }
    puts $output "macro_tree $name [expr {$tree ? "register" : "own"}]"

    # Launching registers of the pins that this clock pin samples
    set sram [get_cells -of_objects $pin]
    set port [get_property $pin lib_pin_name]
    set patterns [dict get {rclk {raddr_in* ren_in} wclk {waddr_in* wdata_in* wmask_in* wen_in} clk *} $port]
    set data_pins {}
    foreach pattern $patterns {
      foreach data_pin [get_pins -quiet -of_objects $sram -filter "direction == input"] {
        if {[string match $pattern [get_property $data_pin lib_pin_name]] && $data_pin ne $pin} {
          lappend data_pins $data_pin
        }
      }
    }
    set launch {}
    set starts {}
    foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
      if {[get_full_name [get_cells -quiet -of_objects $start]] eq [get_full_name $sram]} continue
      foreach clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $start] -filter "direction == input"] {
        if {[dict exists $::registers [get_full_name $clock_pin]]} { dict set starts [get_full_name $clock_pin] $clock_pin }
      }
    }
    dict for {start_name start} $starts {
      foreach {clock arrival} [rising_arrivals $start] {
        lappend launch $arrival
      }
    }
    if {[llength $launch]} {
      puts $output [format "macro_launch %s %d %.2f %.2f" $name [llength $launch] \
        [tcl::mathfunc::min {*}$launch] [tcl::mathfunc::max {*}$launch]]
    } else {
      puts $output "macro_launch $name 0"
    }
  }
}
puts $output "complete"
close $output
