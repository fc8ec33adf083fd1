# CLOCK PIN SLEW WINDOW OF THE 1125 MHZ GRADE
# The slew, in ps, that the top may deliver at a lane's clock pins at each corner, smallest
# and largest over rise and fall (doc/plan.rst, 1125 MHz grade: clock pin slew window).
# core_clk: a BUFx12_ASAP7_75t_L at the pin, input slew 5 to 150 ps, 2.5 to 5 fF of pin and
# wire; lane_clk: the chip's BUFx4_ASAP7_75t_R at the top's port (the SDC's driver), 11 to
# 14 fF of wire and pin. Each window is the kit's tables over those ranges, extrapolated below
# their smallest load as the timer does, with about 2 ps more below and 4 to 5 ps more above
# for the wire at the pin. The lane's SDCs apply it to
# its clock ports, and the top's clock pin slew check (flow/checks/clock_pin_slew.py) reads the same
# lines and fails where a lane clock pin's slew leaves it.
# Each row: pin, corner, smallest, largest.
set ::clock_pin_slew_1125 {
  core_clk SS 10 28
  core_clk TT 6 21
  core_clk FF 5 18
  lane_clk SS 36 64
  lane_clk TT 24 41
  lane_clk FF 17 31
}

# The corner of the session: the sign-off command's, or that of a flow or check session that
# loads one corner. A session that loads several corners takes, at each of them, the union of
# their windows, which holds each corner's window.
proc clock_pin_slew_corner {} {
  foreach name {SIGNOFF_CORNER CORNER CHECK_CORNER} {
    if {[info exists ::env($name)] && $::env($name) in {SS TT FF}} {
      return $::env($name)
    }
  }
  return ""
}

# Late clock paths take the largest slew and early ones the smallest. $ports pairs each clock
# port with the pin whose window it takes.
proc clock_pin_slew_window {ports} {
  set corner [clock_pin_slew_corner]
  foreach {port pin} $ports {
    set low ""
    set high ""
    foreach {window_pin window_corner smallest largest} $::clock_pin_slew_1125 {
      if {$window_pin ne $pin || ($corner ne "" && $window_corner ne $corner)} continue
      set low [expr {$low eq "" ? $smallest : min($low, $smallest)}]
      set high [expr {$high eq "" ? $largest : max($high, $largest)}]
    }
    if {$low eq ""} {
      error "no clock pin slew window for $pin at corner '$corner'"
    }
    set_input_transition -min $low [get_ports $port]
    set_input_transition -max $high [get_ports $port]
  }
}
