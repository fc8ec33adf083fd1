# CLOCK-TREE ARCS
# write_timing_model picks each clock's earliest and latest sink by the whole latency, which
# includes the clock-tree arcs of a lane's clock pin, but writes only the delay up to that
# pin. At the top the lanes' own insertion is therefore left out, and at SS core_clk got a
# max arc of 175.2 ps under a min of 214.0 ps. The arcs are written again from the same
# latencies, with the derates off as the writer has them. Arcs that already agree keep
# the writer's text.
proc rewrite_clock_tree_arcs {view} {
  unset_timing_derate
  with_output_to_variable latency_report { report_clock_latency -include_internal_latency -digits 5 }
  set latencies {}
  foreach line [split $latency_report "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      continue
    }
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      continue
    }
    if {[regexp {^\s*(\S+)\s+(\S+)\s+latency$} $line -> early late]} {
      dict set latencies $clock $from $to min $early
      dict set latencies $clock $from $to max $late
    }
  }

  # The tool's latency search reads only clock pins with a clock-to-output arc, which leaves
  # out an SRAM's write clock (the obs SRAM's is the latest obs_clk sink). Every SRAM clock
  # pin is added from its own arrivals.
  foreach cell [all_registers -cells] {
    if {![get_property [get_lib_cells -of_objects $cell] is_memory]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property [$pin liberty_port] is_clock]} continue
      foreach clock [get_property $pin clocks] {
        set waveform [$clock waveform]
        foreach {edge index} {rise 0 fall 1} {
          set edge_time [sta::time_sta_ui [lindex $waveform $index]]
          foreach side {min max} {
            set latency [expr {[get_property $pin arrival_${side}_$edge] - $edge_time}]
            set path [list [get_name $clock] $edge $edge $side]
            if {![dict exists $latencies {*}$path]} {
              dict set latencies {*}$path $latency
            } elseif {$side eq "min"} {
              dict set latencies {*}$path [expr {min([dict get $latencies {*}$path], $latency)}]
            } else {
              dict set latencies {*}$path [expr {max([dict get $latencies {*}$path], $latency)}]
            }
          }
        }
      }
    }
  }

  set file [open $view]
  set lines [split [read $file] "\n"]
  close $file
  set rewritten 0
  set pin ""
  set port_clock ""
  set side ""
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
      set port_clock ""
      foreach clock [all_clocks] {
        if {[lsearch -exact [get_property [get_property $clock sources] full_name] $pin] >= 0} {
          set port_clock [get_name $clock]
        }
      }
    }
    if {[regexp {^\s*timing\(\) \{} $line]} {
      set side ""
    }
    regexp {timing_sense : (\S+)_unate;} $line -> sense
    regexp {timing_type : (min|max)_clock_tree_path;} $line -> side
    if {$port_clock eq "" || $side eq "" || ![regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> to]} {
      continue
    }
    set from [expr {$sense eq "positive" ? $to : ($to eq "rise" ? "fall" : "rise")}]
    if {![dict exists $latencies $port_clock $from $to $side]} {
      error "no $from -> $to latency of $port_clock for its $side clock-tree arc"
    }
    set latency [dict get $latencies $port_clock $from $to $side]
    set values_line [lindex $lines [expr {$index + 1}]]
    if {![regexp {values\("([^"]+)"\)} $values_line -> written]} {
      error "no values after $line"
    }
    if {abs($written - $latency) > 0.01} {
      puts [format "clock-tree arc %s %s %s: written %.3f, latency %.3f" $pin $side $to $written $latency]
      lset lines [expr {$index + 1}] [regsub {values\("[^"]+"\)} $values_line [format {values("%.5f")} $latency]]
      incr rewritten
    }
  }
  if {$rewritten} {
    set file [open $view w]
    puts -nonewline $file [join $lines "\n"]
    close $file
  }
  puts "clock-tree arcs rewritten: $rewritten"
}
