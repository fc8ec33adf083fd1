Release 1.0.1: the views' clock-tree arcs, a check of every view, and flat parasitics
=====================================================================================

Release 1.0.1 changes no layout. Its sources differ from release 1.0 (commit 58e36ae) only in the view
writer's session, the hand-off rules and the project's own checks, so we built it on a copy of run 13's build
from the release commit (86951f7). make's content stamps found every layout stage up to date and redid the lane's
and the top's views, the view checks, the own checks and both sign-off runs. This run record is run 14.

Clock-tree arcs
---------------

The top's SS view of release 1.0 gave core_clk a max clock-tree arc of 175.2 ps under its min of 214.0 ps.
A session with the view writer's settings (flow/abstract.tcl) showed the cause in the installed timing tool.
write_timing_model takes each clock's earliest and latest sink from the tool's clock latency search
(report_clock_latency -include_internal_latency), which ranks sinks by their whole latency, a lane pin's own
clock-tree arc included, but it writes only the delay up to the chosen pin. With the writer's derates off::

    Clock core_clk  (SS, no derate, with internal latency)
      214.0         network latency acc_rdata[5]$_DFFE_PP_/CLK
              175.2 network latency u_lane1/core_clk
        0.0   107.1 internal clock latency
      214.0   282.3 latency

So the max arc was lane 1's pin (175.2 ps) without the lane's own 107.1 ps. The same search made every
lane_clkN arc the wire to the lane pin (1.4 to 1.9 ps at every corner, against 181 to 206 ps at SS), and it
reads only pins with a clock-to-output arc, which left the obs SRAM's write clock out of obs_clk (max 89.5 ps,
where that pin is the latest sink at 104.5 ps). TT and FF kept their order only because a top register is the
latest core_clk sink there. No setting of the command avoids this, because it never adds the internal latency
that it ranks by. The view writer now writes the arcs again in the same session from the search's whole
latencies and from every SRAM clock pin's own arrival, with the derates off as the writer has them, and leaves
arcs that agree as the tool wrote them. Lines from the top's sessions::

    clock-tree arc core_clk max rise: written 175.186, latency 282.287
    clock-tree arc lane_clk0 min rise: written 1.896, latency 181.039
    clock-tree arc obs_clk max rise: written 89.544, latency 104.493

The lane has no block and no SRAM, so its views came out byte for byte as before (sha256 of build/dpd_lane)::

    dpd_lane.lef     d542cef4e7f57586a59ae25f62f0eeef61787239f5fea2c770402372a27691e9  before and after
    dpd_lane_SS.lib  f31539bc25452fcda385b2f8146418e054380405a7ddd6a93d4a6f500e2274bb  before and after
    dpd_lane_TT.lib  1384fb7192e95039d400b2b630ce5d1736714fa01ac45f3bb852fb4ec275aeb5  before and after
    dpd_lane_FF.lib  2d521bfbee287f3c426c4a53ac4ccb9a4b1bc7076c858d30434bb21fd699ad00  before and after

The top's sign-off reads only the lane's views, which did not change, so no level had to be signed off again.

View check
----------

make handoff now reads every view back (flow/checks/view_check.tcl and .py). A session loads the final layout
with the writer's own settings, lists every flop, latch, SRAM and lane clock pin with the early and late
arrival of both edges (a lane pin adds its view's arcs), and models a few inputs of each interface as the
writer does. Each min and max arc must be its clock's earliest and latest sink, and each setup and hold arc
must match the session's, within 0.5 ps. The two sides read the same arrivals, and the largest difference
over all views was 0.0012 ps (72 comparisons a corner at the top, 28 in the lane), so the tolerance only covers
rounding. The check passed on all six views. Its self-test fails on the release 1.0 SS view, kept as an
excerpt in tests/cases::

    core_clk     rise     214.03    214.03    175.19    282.29  FAIL: min above max, max is not the latest sink
    lane_clk0    rise       1.90    181.04      1.90    206.19  FAIL: min is not the earliest sink, max is not the latest sink
    obs_clk      rise      77.16     77.16     89.54    104.49  FAIL: max is not the latest sink
    result FAIL (12 failed)

.. list-table:: Clock-tree arcs of the top's view, rising edge, ps
   :header-rows: 1

   * - clock
     - release 1.0, SS
     - release 1.0.1, SS
     - TT
     - FF
   * - core_clk
     - min 214.0, max 175.2
     - 214.0 to 282.3
     - 164.7 to 222.0
     - 136.8 to 190.9
   * - lane_clk0
     - 1.9 to 1.9
     - 181.0 to 206.2
     - 136.7 to 158.4
     - 110.9 to 130.8
   * - obs_clk
     - 77.2 to 89.5
     - 77.2 to 104.5
     - 60.0 to 77.0
     - 50.1 to 61.3
   * - apb_clk
     - 209.4 to 228.0
     - 209.4 to 228.0
     - 171.2 to 186.5
     - 149.5 to 162.9

Flat parasitics
---------------

Every flat session had printed "2396 drivers have parasitics on part of their net". The flat session links
both netlists and reads two SPEFs: the top's, which ends each net at the lane's pin, and the lane's, read
once a copy under its instance name, which starts each port net at that pin. OpenSTA keeps one parasitic
network for a net through a lane pin, under the top's net. A lane SPEF read with -path adds its half to that
network at the shared pin, but a top SPEF read afterwards replaces the network with the top's half alone. The
check read the lanes first and the top twice after them, so each of the 1176 nets through a lane pin had only
the top's half. These are 288 top drivers into lane pins (sym_in, sym_valid, cap_slot, the table-load pins,
both resets, scan_in, scan_en, core_clk and lane_clk) and 888 lane drivers out of them (dac_code, cap_window,
scan_out, cap_valid, the status pins and tload_ack). The 2396 counted those drivers with the 1220 loads that
their networks missed.

On these nets the delay calculator saw less than either level sees alone. A lane's output driver, which is
no node of the top's network, was timed into its load's pin capacitance with no wire, and every wire to a
load inside a lane had no delay. lane_clk reached each lane's root buffers with 17 to 19 ps of slew instead of
58 to 69 ps at SS, and core_clk reached u_lane3 at FF with no wire delay and 9 ps of slew instead of 26.7 ps
and 86 ps. The check now reads the top's SPEF first and each copy's after it, each file once, and a driver with
parasitics on part of its net is a miss. Afterwards no driver is partial, and each such net's total is the
top's wire plus the lane view's pin capacitance (within 0.02 fF on every net probed).

.. list-table:: Flat timing on run 13's layout, worst slack, ps
   :header-rows: 1

   * - check
     - release 1.0 reading
     - release 1.0.1 reading
   * - setup SS, func
     - 68.0
     - 71.7
   * - hold SS, TT, FF, func
     - 15.5, 10.9, 5.1
     - 11.1, 7.8, 4.7
   * - setup SS, shift
     - 3635.1
     - 3636.3
   * - hold SS, TT, FF, shift
     - 3.8, 7.5, 5.1
     - -0.6 (1 endpoint), 2.5, -2.4 (9 endpoints, -8.7 in all)
   * - drivers with parasitics on part of their net
     - 1176 (printed as 2396)
     - 0
   * - core_clk skew across the levels, SS, TT, FF
     - 69.3, 67.0, 65.9
     - 64.7, 50.7, 48.6
   * - lane_clk insertion from the top's pins, SS
     - 178.3 to 195.7
     - 215.1 to 233.7

The shift-mode misses run from host_sym3 and host_sym1 through the lane pins into the u_fifo.memory D pins of
u_lane3 and u_lane1. The top's core_clk wire to u_lane3 takes 26.7 ps and arrives with 85 ps of slew at FF, as
the top's own run also reads, but the lane's view gives sym_in scalar hold times, so the top's run cannot see
that this slew slows the lane's root clock buffer by 13 ps. The FIFO registers then clock 40.6 ps later than
the earlier flat reading. Release 1.0's flat pass rested on the missing halves. Release 1.0.1 changes no layout,
so the miss stays in signoff/pending, and the block is not signed off by the project's own flat check until a
layout change adds hold on these paths. The lane_clk insertion from the top's pins rose from 178.3 to 195.7 ps
to 215.1 to 233.7 ps at SS, within 3.5 to 4.7 ps of the lane's own check, which explains the 33.3 ps that the
integration notes had left untraced.

Sign-off and own checks
-----------------------

One ``make signoff`` of the release commit on this build took 37 minutes on 8 threads (its figures equal
run 13's, since the layout is the same)::

    SIGNOFF PASS dpd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS kauai_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat timing FAIL (2 misses)
    make: *** [flow/signoff.mk:24: signoff] Error 2

Every other own check passed: the clock checks of each level and across the levels, the ECO agreement, the
cell checks, the scan flush of all 20 chains and the four-state reset check, and every self-test failed on its
broken input. ``signoff run --release`` on the same build then gave SIGNOFF PASS for dpd_lane (28 passed) and
for kauai_dpd (30 passed), with the flat row in signoff/pending, which is the project's own. ``make handoff``
took 9 minutes, and every view check passed. The layout picture is run 13's (runs/13_kauai_dpd_final.png), and
the three-corner timing tables of the hand-off are in runs/14_timing.rst.

Not run: a rebuild of release 1.0.1 from an empty build folder. Its layout stages have the same inputs as
release 1.0's, which run 13 built from an empty folder.
