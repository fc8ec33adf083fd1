source [file join [file dirname [info script]] .. view_session.tcl]

# The writer takes the derates off while it runs, so the reference does too.
unset_timing_derate
worst_slack -max

set output [open $::env(VIEW_REFERENCE) w]
puts $output "level $::env(TOP)"
puts $output "corner $corner"

# CLOCK SINKS
# Every clock pin of a flop, latch, SRAM or lane, with the arrival of both edges of its clock
# on the early and the late path. A lane's own insertion is added from its view.
proc edge_arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp "^\\S+ \\S+ \\S+ $clock (\\^|v) \\(clock prop" [$path tag] -> edge]} continue
        dict lappend found [expr {$edge eq "^" ? "rise" : "fall"}] $side [sta::time_sta_ui [$path arrival]]
      }
      $paths finish
    }
  }
  return $found
}

set block_master [expr {[info exists ::env(LANE_MASTER)] ? $::env(LANE_MASTER) : ""}]
foreach cell [all_registers -cells] {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  set kind register
  if {$master eq $block_master} {
    set kind block
  } elseif {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    set kind macro
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property [$pin liberty_port] is_clock]} continue
    foreach clock [get_property $pin clocks] {
      set clock_name [get_name $clock]
      set waveform [$clock waveform]
      dict for {edge sides} [edge_arrivals $pin $clock_name] {
        set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
        dict for {side times} $sides {
          set value [expr {($side eq "min" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]) - $edge_time}]
          puts $output [format "sink %s %s %s %s %s %s %.4f" $clock_name $kind [get_full_name $pin] \
            [get_property $pin lib_pin_name] $edge $side $value]
        }
      }
    }
  }
}

# CLOCK PORTS
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts $output "clock [get_name $clock] [get_full_name $source]"
  }
}

# PORT CHECKS
# For each listed input, as the writer models it: the latest data delay from the port less
# the capture clock's latency plus the setup time, and the capture clock's latency less the
# earliest data delay plus the hold time, over every register that the input reaches. The
# SDC's input delay, which counts from a reference pin, is taken off at the port.
foreach port [get_ports $::env(VIEW_PORTS)] {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set ends [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 10000 \
        -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_path_delay] || ![$end is_check]} {
          puts $output "excepted $name [get_full_name [$end pin]]"
          continue
        }
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
        puts $output [format "port %s %s %s %s %.4f %s" $name [get_name [$end target_clk]] $transition $check \
          $value [get_full_name [$end pin]]]
      }
    }
  }
}
puts $output "complete"
close $output
