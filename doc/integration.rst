============================
Kauai-DPD integration notes
============================

Kauai-DPD carries the four PAM4 transmit lanes of the module DSP from the host SerDes to
the DAC slices, in ASAP7 at 1062.5 MHz. The top ``kauai_dpd`` is a hard macro of 326.16
x 163.08 um with its long side on the DAC row. It contains four copies of the lane
partition ``dpd_lane`` (63.07 x 143.64 um), each under its DAC slice, and a tower of six
SRAMs with the adaptation logic at the west end. Ports, registers, resets and their
effects are specified in the Kauai-DPD interface, and the floorplan and clocking in the
Kauai-DPD plan.

Chip integration takes the block from this repository alone (see Hand-off views).
Figures below are from run 13, a rebuild of both levels by one uninterrupted ``make
signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 58e36ae, with the build folder
empty at the start. They come from its sign-off reports
(``build/signoff/LEVEL/report.json`` and the path reports beside it), from the checks of
``make checks`` (``clock_check.txt`` and ``cell_checks.txt`` of each level,
``build/flat/clock_hierarchy.txt`` and ``build/flat/flat_timing.txt``), from the scan
reports (``scan_chains.txt`` and ``scan_flush.txt`` of each level) and from the LEF and
Liberty views. The views, the flat timing run and the clock checks of the top are from
run 14, which built release 1.0.1 (commit 86951f7) on a copy of run 13's build with
the layout unchanged, and the tables that carry them say so.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 24 36

   * - Clock
     - Frequency
     - Pin
     - Source
     - Condition
   * - ``core_clk``
     - 1062.5 MHz
     - north
     - module PLL, host edge
     - same frequency as every lane_clk
   * - ``lane_clk0`` to ``lane_clk3``
     - 1062.5 MHz
     - south
     - DAC slice of each lane
     - same PLL as core_clk, any phase
   * - ``obs_clk``
     - 531.25 MHz
     - west
     - monitor ADC
     - same reference, with a phase to core_clk that stays fixed after reset
   * - ``apb_clk``
     - 100 MHz
     - east
     - system controller
     - none
   * - tester clock
     - 100 MHz
     - every clock pin
     - tester
     - scan shift only, with ``scan_en`` high

Every crossing between these clocks is synchronized inside the block, so the chip may
run them with any phase. We rely on two relations that timing does not use:

- The lane FIFOs have the same rate on both sides. A lane_clk stop long enough to fill
  the FIFO shows up as an overflow in FLAGS. A shorter stop, or a slip, moves the lane's
  FIFO residence and shows nowhere.
- The record-to-sample alignment holds only while obs_clk keeps its phase to core_clk. A
  phase step needs a new calibration, as a reset does.

Pins and layers
===============

Pins are placed by interface, each group facing the block it talks to. Every signal pin
is 0.024 um wide and reaches 0.192 um into the outline, on M5 along the north and south
edges and on M4 along the east and west edges. Buses run in bit order, bit 0 at the west
end of a horizontal edge and at the south end of a vertical one. Positions below are pin
centres in um from the lower left corner, as the LEFs of run 13 give them.

.. list-table:: ``kauai_dpd`` (1153 signal pins)
   :header-rows: 1
   :widths: 10 8 40 8 34

   * - Edge
     - Layer
     - Ports
     - Pins
     - Position
   * - north
     - M5
     - ``host_symK[49:0]``, ``host_validK``
     - 204
     - above lane K: x = 46.0 to 107.8, 117.3 to 179.1, 188.1 to 249.9 and 259.4 to
       321.2 for K = 0 to 3, with ``host_validK`` in the middle of its lane's bits
   * - north
     - M5
     - ``scan_in[4K+3:4K]``, ``scan_out[4K+3:4K]``
     - 32
     - above lane K's own scan pins: x = 46.1 to 49.7, 117.4 to 121.0, 188.3 to 191.9
       and 259.5 to 263.1
   * - north
     - M5
     - ``core_clk``, ``core_rst_n``
     - 2
     - middle of the edge, ``core_clk`` at x = 163.1
   * - south
     - M5
     - ``dac_codeK[199:0]``
     - 800
     - under lane K: x = 45.5 to 108.3, 116.8 to 179.5, 187.6 to 250.4 and 258.9 to
       321.7
   * - south
     - M5
     - ``lane_clkK``, ``lane_rst_nK``
     - 8
     - middle of lane K, ``lane_clkK`` at x = 76.9, 148.2, 219.0 and 290.3
   * - west
     - M4
     - ``obs_clk``, ``obs_rst_n``, ``mon_valid``, ``mon_data[11:0]``
     - 15
     - y = 81.0 to 112.4, beside the 128x64 SRAM
   * - east
     - M4
     - ``apb_*``, ``apb_clk``, ``apb_rst_n``
     - 83
     - y = 0.1 to 9.1, the south-east corner
   * - east
     - M4
     - ``scan_en``, ``scan_in[19:16]``, ``scan_out[19:16]``
     - 9
     - y = 153.4 to 162.5, the north-east corner

The top's supply pins are its grid. Its LEF gives VDD and VSS as the shapes of the mesh
from M1 to M9, and the chip connects to the M9 straps: 13 of each rail, 1.6 um wide and
vertical, 25 um apart within a rail, VDD from x = 18.36 and VSS from x = 5.86. Each
strap runs from y = 5.5 to 157.1 (VDD) or 2.3 to 153.9 (VSS). The top routes signals up
to M7, and M8 and M9 carry only the mesh.

The lane's pins are seen only by the top, and they are listed here because the lane's
views are handed off too.

.. list-table:: ``dpd_lane``
   :header-rows: 1
   :widths: 10 8 44 8 30

   * - Edge
     - Layer
     - Ports
     - Pins
     - Position
   * - north
     - M5
     - ``sym_in[49:0]``, ``sym_valid``
     - 51
     - across the lane, x = 0.6 to 62.5
   * - north
     - M5
     - ``core_clk``, ``core_rst_n``
     - 2
     - middle, ``core_clk`` at x = 31.5
   * - north
     - M5
     - ``cap_*``, ``tload_*``, ``status_*``, ``scan_en``, ``scan_in[3:0]``,
       ``scan_out[3:0]``
     - 49
     - west half, x = 0.3 to 25.0
   * - south
     - M5
     - ``dac_code[199:0]``
     - 200
     - across the lane, x = 0.2 to 62.9
   * - south
     - M5
     - ``lane_clk``, ``lane_rst_n``
     - 2
     - middle, ``lane_clk`` at x = 31.5
   * - supply
     - M6
     - ``VDD``, ``VSS``
     - 27 each
     - horizontal straps of 61.3 um, 5.4 um apart in a rail

Every input expects a driver no weaker than ``BUFx4_ASAP7_75t_R``, and every output is
timed into 5 fF. These are the driver and load of both levels' sign-off, and a larger
load needs a buffer on the chip's side.

Clock insertion
===============

Insertion is the rising-edge arrival at a register or SRAM clock pin, counted from the
block's clock pin with the port driver of the SDC. The top's figures come from a flat
session with each lane's own extraction, and the lane's from the lane alone. All are
nominal, without the 5% OCV derate. Release 1.0.1 corrected how the flat session reads
the two extractions (see Timing), which moved the lanes' registers as seen from the top's
pins, so the top's tables below are run 14's. The lane's are run 13's and did not change. The limits are the specification's (595 ps for
core_clk and lane_clk, 350 ps for obs_clk and apb_clk).

.. list-table:: Insertion from the top's pins, run 14, ps
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock and sinks
     - SS
     - TT
     - FF
   * - ``core_clk``, top registers and SRAM clock pins
     - 238.1 to 292.9
     - 179.1 to 229.7
     - 146.4 to 195.1
   * - ``core_clk``, SRAM clock pins alone (10)
     - 270.6 to 283.8
     - 200.1 to 211.8
     - 160.9 to 171.9
   * - ``core_clk``, registers of the four lanes
     - 264.8 to 302.8
     - 193.5 to 222.6
     - 154.4 to 178.8
   * - ``core_clk``, both levels together
     - 238.1 to 302.8
     - 179.1 to 229.7
     - 146.4 to 195.1
   * - ``lane_clkK``, registers of lane K
     - 215.1 to 233.7
     - 156.8 to 172.6
     - 123.7 to 139.4
   * - ``obs_clk``, registers and the obs SRAM write clock
     - 106.4 to 130.3
     - 76.9 to 91.5
     - 60.6 to 70.0
   * - ``obs_clk``, obs SRAM write clock alone
     - 130.3
     - 91.5
     - 70.0
   * - ``apb_clk``, registers
     - 232.4 to 243.5
     - 185.0 to 194.5
     - 159.0 to 167.4

.. list-table:: Skew, run 14, ps
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - SS
     - TT
     - FF
     - Limit
   * - ``core_clk`` in the top
     - 54.8
     - 50.7
     - 48.6
     - 60
   * - ``core_clk`` in each lane
     - 10.3
     - 8.3
     - 7.4
     - 60
   * - ``core_clk`` across both levels
     - 64.7
     - 50.7
     - 48.6
     - 100
   * - ``lane_clkK`` in lane K
     - 17.4
     - 15.0
     - 14.9
     - 80
   * - ``obs_clk``
     - 23.9
     - 14.6
     - 9.4
     - 80
   * - ``apb_clk``
     - 11.0
     - 9.5
     - 8.5
     - 80

The 60 ps on core_clk within a level is our own split of the specification's 100 ps, so
that the two levels nest. Every SRAM clock pin hangs from the register tree through its
own clock gate, beside the registers that launch into it. The clock check lists each
SRAM clock pin against the latest of those registers, and a negative figure below means
that the SRAM pin comes first.

.. list-table:: SRAM clock pin less its latest launching register, runs 13 and 14, ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - SRAM clock pins
     - SS
     - TT
     - FF
   * - core_clk pins (10)
     - -21.6 to -4.6
     - -28.9 to -13.5
     - -33.5 to -18.5
   * - obs SRAM write clock
     - 18.0
     - 9.6
     - 4.4

The lane alone, from its own pins, gives these figures:

.. list-table:: Insertion from the lane's pins, run 13, ps
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 104.5 to 114.7
     - 76.9 to 85.2
     - 61.2 to 68.7
   * - ``lane_clk``
     - 211.6 to 229.0
     - 154.2 to 169.2
     - 121.3 to 136.2

From the top's pins the lane_clk registers come 3.5 to 4.7 ps later at SS than in the
lane's own check, which is the top's short wire from each lane_clk port to its lane pin.
Until release 1.0.1 the flat session read 33.3 ps less, because it timed the lane_clk net
into the lane's root buffers without the lane's wire (see Timing).

The Liberty views state each clock's insertion as a min and a max clock-tree arc on its
pin, which are the earliest and the latest sink of that clock (flop, latch or SRAM clock
pin). At the top a lane's registers count as sinks too, at the lane pin's arrival plus the
lane view's own arcs. The views are written without a port driver and without the OCV
derates, so their arcs lie below the clock check's figures above, which have the SDC's
driver on the clock port (about 35 ps at the earliest top core_clk sink at SS).
``make handoff`` reads every view back against a session with the writer's own settings
and fails when an arc is more than 0.5 ps from its sink (see Hand-off views).

.. list-table:: Clock-tree arcs of the Liberty views, rising edge, release 1.0.1, ps
   :header-rows: 1
   :widths: 34 22 22 22

   * - View and clock
     - SS
     - TT
     - FF
   * - ``kauai_dpd``, ``core_clk``
     - 214.0 to 282.3
     - 164.7 to 222.0
     - 136.8 to 190.9
   * - ``kauai_dpd``, ``lane_clk0``
     - 181.0 to 206.2
     - 136.7 to 158.4
     - 110.9 to 130.8
   * - ``kauai_dpd``, ``lane_clk1`` to ``lane_clk3``
     - 180.5 to 205.7
     - 136.2 to 157.9
     - 110.4 to 130.3
   * - ``kauai_dpd``, ``obs_clk``
     - 77.2 to 104.5
     - 60.0 to 77.0
     - 50.1 to 61.3
   * - ``kauai_dpd``, ``apb_clk``
     - 209.4 to 228.0
     - 171.2 to 186.5
     - 149.5 to 162.9
   * - ``dpd_lane``, ``core_clk``
     - 90.9 to 107.1
     - 68.3 to 80.6
     - 55.3 to 65.7
   * - ``dpd_lane``, ``lane_clk``
     - 179.1 to 204.3
     - 134.8 to 156.5
     - 109.0 to 128.8

The top's core_clk max at SS is the latest register of lane 1, and its obs_clk max at every
corner is the obs SRAM's write clock. At TT and FF the latest core_clk sink is a top
register. Release 1.0 wrote the top's view with the tool's own arcs, which stop at a lane
pin and leave out the SRAM write clocks, so its SS core_clk pair was out of order (min
214.0, max 175.2), its lane clock arcs were 1.4 to 1.9 ps at every corner and its obs_clk
max was 89.5 ps at SS. The lane's views were right and are unchanged (runs/14_views.rst).

Port budgets
============

Each port's delay in the SDC counts from the mean clock arrival at the registers that
the port meets in that level, as sign-off measures a port budget. The mean leaves
hardened blocks and SRAMs out, so at the top it is taken over the top's own registers.
An input budget says that data reaches the pin between the reference and the reference
plus the budget, both after the clock edge at the block's clock pin. An output budget is
the time that the outside keeps for itself before the next edge.

.. list-table:: Budgets of ``kauai_dpd`` and their reference, run 13, ps
   :header-rows: 1
   :widths: 28 16 26 10 10 10

   * - Ports
     - Budget, min and max
     - Counted from
     - SS
     - TT
     - FF
   * - ``host_symK``, ``host_validK``
     - input 0, 425 ps
     - mean core_clk arrival at the top's registers
     - 264.7
     - 202.8
     - 168.5
   * - ``dac_codeK``
     - output 0, 375 ps
     - the ``lane_clkK`` pin
     - 0
     - 0
     - 0
   * - ``mon_data``, ``mon_valid``
     - input 0, 940 ps
     - mean obs_clk arrival
     - 110.7
     - 81.0
     - 64.8
   * - ``apb_p*`` inputs and outputs
     - 0, 5 ns
     - mean apb_clk arrival
     - 237.2
     - 188.8
     - 162.3
   * - ``scan_in[18:0]``, ``scan_out[15:0]`` (``func``)
     - 0, 370 ps
     - mean core_clk arrival
     - 264.7
     - 202.8
     - 168.5
   * - ``scan_out[18:16]`` (``func``)
     - output 0, 100 ps
     - mean core_clk arrival
     - 264.7
     - 202.8
     - 168.5
   * - ``scan_in[19]``, ``scan_out[19]`` (``func``)
     - 0, 5 ns
     - mean apb_clk arrival
     - 237.2
     - 188.8
     - 162.3
   * - every data pin (``shift``)
     - 0, 4 ns
     - mean tester clock arrival
     - 245.8
     - 189.6
     - 158.6

The reset ports have no budget. Each is bounded by one period of its clock to its own
reset synchronizer and has no hold check, so the chip may drive it from any clock or
none, as long as it does not glitch. ``lane_rst_nK`` gets half of the lane_clk period
(470.6 ps) to the lane's pin, and the lane bounds the rest.

Two ports need more than the budget:

- Host words. The host SerDes must launch each word so that it reaches the pins between
  265 and 690 ps after the core_clk edge at the block's pin at SS (203 to 628 at TT, 169
  to 594 at FF). The host registers sit inside the lanes, whose core_clk registers
  arrive at 264.8 to 302.8 ps at SS. The lanes meet hold at their own registers, and the
  top puts no hold buffer on the host paths. In shift mode the flat run misses hold on
  nine host paths at FF by up to 2.4 ps (see Timing).
- DAC codes. No lane_clk register sits in the top, so the 375 ps count from the
  lane_clkK pin and include the lane's whole insertion. At the pins the codes change
  between 378 and 452 ps after the lane_clk edge at SS (273 to 323 at TT, 212 to 252 at
  FF), from sign-off's worst setup and hold paths. The DAC slice may therefore need up
  to 375 ps of setup and no hold, both against lane_clkK at the block's pin. In practice
  the window leaves it about 212 ps at FF for its own clock latency and hold.

Timing
======

Sign-off times both modes of each level at SS, TT and FF with extracted parasitics and
5% OCV. The top reads the lanes by their Liberty views. The flat run, the project's own
check, ties both levels together with each lane's own netlist, extraction and
exceptions, and times setup at SS and hold at all three corners. It reads the top's SDC
with ``flat_netlist`` set, which leaves out the top's half-period bound on the
synchronized core reset, because in the flat netlist that bound would reach past the
lane pin to the synchronizer inside the lane. Each lane copy's own one-period bound then
holds the whole crossing (504.9 ps against 923.1 ps at SS).

.. list-table:: Worst slack, sign-off of run 13 and flat run of run 14, ps
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level and mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``dpd_lane``, ``func``
     - 18.5
     - 117.8
     - 165.4
     - 14.9
     - 8.4
     - 5.1
   * - ``dpd_lane``, ``shift``
     - 2948.2
     - 3415.2
     - 3633.5
     - 14.9
     - 8.4
     - 2.8
   * - ``kauai_dpd``, ``func``
     - 83.9
     - 175.7
     - 229.0
     - 23.0
     - 12.2
     - 5.2
   * - ``kauai_dpd``, ``shift``
     - 3749.5
     - 4240.9
     - 4476.1
     - 11.4
     - 12.2
     - 5.2
   * - flat, ``func``
     - 71.7
     - not run
     - not run
     - 11.1
     - 7.8
     - 4.7
   * - flat, ``shift``
     - 3636.3
     - not run
     - not run
     - -0.6
     - 2.5
     - -2.4

Every slack of both levels is positive, and so is every flat slack in functional mode.
The flat run misses shift-mode hold at SS (1 endpoint, -0.6 ps) and at FF (9
endpoints, -2.4 ps, -8.7 ps in all). The paths run from ``host_sym3`` and ``host_sym1``
through the lane pins into the ``u_fifo.memory`` registers of lanes 3 and 1. The top's
core_clk wire to ``u_lane3`` takes 26.7 ps and arrives with 85 ps of slew at FF, which
slows the lane's root clock buffer by 13 ps, but the lane's view gives ``sym_in``
scalar hold times, so neither level's own run can see it. Release 1.0.1 changes no
layout, so these misses stand for 1.0.1 (``signoff/pending``), and a tester that launches
host data in shift mode into a 1.0.1 block should hold it at least 2.4 ps past the scan
clock edge at the block's pins. Release 1.1 closes them with hold buffers on the top's
side of the lane pins (see Release 1.1).
Hold buffers take 1.17% of the lane's standard-cell area and 2.51% of the top's own,
against 8% at each level.

Until release 1.0.1 every flat session printed "2396 drivers have parasitics on part of
their net". The flat session links both netlists and reads two SPEFs: the top's, which
ends each net at the lane's pin, and the lane's, read once a copy under its instance
name, which starts each port net at that pin. The timer keeps one parasitic network for
such a net, and a top SPEF read after the lanes' replaces it with the top's half alone.
The session read the lanes first, so all 1176 nets through a lane pin (288 top drivers
into the lanes, clocks included, and 888 lane drivers out of them) lacked the lane's
half, and the count took those drivers together with the 1220 loads that their networks
missed. A lane's output driver was timed with no wire at all, and the lane_clk net
reached each lane's root buffers with 17 to 19 ps of slew instead of 58 to 69 ps at SS.
The session now reads the top's SPEF first and each copy's after it, each file once, no
driver is partly annotated, and a partly annotated driver is a miss (runs/14_views.rst).

The lane's views
----------------

The lane is hardened once and placed four times, so the top knows it only through its
views. They are written from the routed lane (``6_final.odb`` with its SPEF) by
``flow/abstract.tcl``:

- one Liberty view a corner, each in an openroad session of its own, because with
  several corners loaded every view took the slow clock-to-output
- from the lane's functional SDC with ``timing_view`` set, which drops the port driving
  cells (a driver is counted into every arc, about 25 ps on a clock pin) and leaves
  ``scan_en`` free, so that one set of views serves both modes of the top
- with propagated clocks and zero source latency, so that the lane's insertion is in the
  clock-tree arcs and the output arcs
- the LEF from the SS session, with every routing layer up to M6 blocked over the
  outline

The top's views are written the same way, and the hand-off SDCs of both levels are
resolved at each corner, so the chip needs none of the sign-off command's Tcl.

The lane's views serve the top's own sign-off, which reads the lanes through them. Their
checks on the lane's input pins are scalar, taken at the clock-pin slew of the lane's own
session, where the lane's clock ports have no driver and so a sharp edge. At the top the
core_clk wire reaches a lane's clock pin with up to 85 ps of slew at FF, which slows the
lane's root buffer, so every sink inside the lane clocks later than the view assumes. Timed
through the lane's views, the top's host pins therefore need less hold than the same top
timed with the lanes' netlists flat. The table gives that difference for the release 1.1
top, as the largest amount by which a figure of the top's view written through the lane's
views lies on the optimistic side of the same writer's view with the lanes flat (see
Release 1.1.1); the 1.0.1 top's differ by at most 0.1 ps from these.

.. list-table:: Host pins timed through the lane's views against flat, release 1.1 top, ps
   :header-rows: 1
   :widths: 28 18 18 18

   * - Figure of the top's view
     - SS
     - TT
     - FF
   * - ``host_sym`` hold requirement
     - 19.9 short
     - 15.4 short
     - 12.1 short
   * - ``host_valid`` hold requirement
     - 16.1 short
     - 12.7 short
     - 10.6 short
   * - ``host_sym`` setup requirement
     - 2.2 short
     - 1.0 short
     - 0.5 short
   * - ``host_valid`` setup requirement
     - 4.2 short
     - 2.3 short
     - 1.3 short

The chip should therefore time the block with the top's views, which ``make handoff`` holds
to flat timing (see Hand-off views), and not with the top's netlist and the lane's views.

The lane's own budgets follow from the top's. Its host inputs get the top's 425 ps plus
100 ps for the north strip's port buffer and wire, its DAC outputs the top's 375 ps plus
100 ps for the south strip, and the ports that meet top logic half of the period.

.. list-table:: Budgets of ``dpd_lane`` and their reference, run 13, ps
   :header-rows: 1
   :widths: 32 16 22 10 10 10

   * - Ports
     - Budget, min and max
     - Counted from
     - SS
     - TT
     - FF
   * - ``sym_in``, ``sym_valid``
     - input 0, 525 ps
     - mean core_clk arrival
     - 109.7
     - 80.9
     - 64.7
   * - ``cap_slot``, ``core_rst_n``, ``tload_*``, ``scan_in``
     - input 0, 470.6 ps
     - mean core_clk arrival
     - 109.7
     - 80.9
     - 64.7
   * - ``cap_window``, ``cap_valid``, ``status_overflow``, ``scan_out``
     - output 0, 470.6 ps
     - mean core_clk arrival
     - 109.7
     - 80.9
     - 64.7
   * - ``tload_ack``, ``status_underflow``
     - output 0, 470.6 ps
     - mean lane_clk arrival
     - 220.2
     - 161.4
     - 128.9
   * - ``dac_code``
     - output 0, 475 ps
     - mean lane_clk arrival
     - 220.2
     - 161.4
     - 128.9
   * - every data pin (``shift``)
     - 0, 5 ns (``dac_code`` min -60 ps)
     - mean tester clock arrival
     - 185.7
     - 136.2
     - 108.8

The DAC pins hold 60 ps longer in shift because the top times them against its own
registers, which the tester clock reaches later than the lanes' lane_clk registers.
Their hold buffers then sit in the lane, whose 8% share is far larger in area than the
top's.

Resets
======

Every reset port is asynchronous and active low, and passes through a two-flop
synchronizer of its own clock. The rules for the chip's reset controller are these:

- Each clock must run while its reset is low, and both core_clk and lane_clkN while
  either ``core_rst_n`` or ``lane_rst_nN`` is low, because the FIFO's reset hand-over
  uses both.
- At power-up all resets are asserted together with the clocks running, and they may be
  released in any order.
- Each reset must stay low for its minimum length, given in cycles of its own clock in
  the Kauai-DPD interface, Resets: 48 core_clk, 16 lane_clk, 8 obs_clk and 4 apb_clk
  cycles (45.2, 15.1, 15.1 and 40 ns at the nominal frequencies). Holding all of them
  low for 46 ns meets every one.
- A reset port must not glitch, since it is timed only as a bounded crossing.

After each reset firmware must do the following:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - After it, firmware must
   * - ``core_rst_n``
     - wait until STATUS.busy falls (the core clears the master tables first), write the
       master entries back from its own copy and recalibrate all lanes. The lane tables
       are kept, and a PUSH before the write-back would load zeros into them.
   * - ``lane_rst_nN``
     - load the lane's level map, push its table and recalibrate it
   * - ``obs_rst_n``
     - recalibrate all lanes
   * - ``apb_rst_n``
     - write STEP, CAP_SLOT, MSEL and the four ALIGN registers again

The capture and obs SRAMs are never cleared and hold undefined data after power-up until
a capture writes them.

Firmware sequence
=================

A command is started by a CMD write and runs until STATUS.busy falls. A CMD write while
busy gets PSLVERR, so firmware polls busy between commands. STATUS.aborted after a
command means a core reset cut it off.

Bring-up:

#. Wait until STATUS.busy is 0, then read ID and take ``SEGMENTS`` from it.
#. Load each lane's level map with four LOAD commands (``addr`` 0xC0 to 0xC3, ``data``
   the level of symbols 0 to 3).
#. The master entries start at 0. To start from a stored table, set MSEL to each
   existing segment in turn and write its 64 entries for the lane. Then PUSH the lane.
#. Calibrate each lane. Switch the monitor to the lane, CAPTURE in both ``cap_phase``
   values, read the capture and obs windows, find ``align_offset`` and ``cap_phase`` by
   correlation and write them to the lane's ALIGN register.

Adaptation, one lane at a time:

#. Switch the monitor to the lane and leave it there until the capture ends.
#. CAPTURE the lane. If STATUS.error is set, read FLAGS and capture again.
#. BATCH the lane.
#. PUSH the lane.
#. Read FLAGS and clear what was handled.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - FLAGS bit
     - Action
   * - ``underflow`` of lane L
     - clear it and recalibrate lane L before its next batch
   * - ``overflow`` of lane L
     - the FIFO stays nearly full until a lane reset, so reset lane L, load its level
       map, push it and recalibrate it
   * - ``cap_error``
     - the obs side lost its alignment, so recalibrate all lanes

Captures and batches run while the lanes carry traffic. Codes during a push mix old and
new entries for about 1,500 core cycles.

Power and IR drop
=================

Power is sign-off's figure for the workload run at TT. At the top it is averaged over
the window in which all four lanes stream while one lane is captured and adapted.
Activity comes from a simulation without cell delays, so glitch power is left out, and
SRAM power is an estimate (see What the views leave out).

.. list-table:: Power at the workload, run 13, mW
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Level
     - total
     - sequential
     - combinational
     - clock
     - macros
     - leakage
   * - ``dpd_lane``
     - 15.69
     - 4.80
     - 8.16
     - 2.73
     - 0.00
     - 0.04
   * - ``kauai_dpd``
     - 85.69
     - 0.79
     - 1.60
     - 0.96
     - 82.34
     - 0.79

Sequential, combinational, clock and macros add up to the total, and leakage is a part
of it. The lane's figure comes from the workload run of the lane's own bench, averaged
over the whole 4.5 us run. The top's total is the whole block. Its macros are the four
lanes at 15.69 mW each from the lane's own run (62.76 mW) and the six SRAMs (19.58 mW),
which sign-off takes at their Liberty power plus the specification's figure for IR
analysis (2.0 mW for each 64x64, 2.5 mW for the 128x64 and 1.5 mW for the 256x32). The
top's own cells draw 3.35 mW.

The static IR limit of 3% per rail (21 mV at 0.70 V) is shared between the levels,
because a lane cell sees the top's drop at the lane's pins plus the lane's own. The lane
is analysed with ideal supplies on its M6 pins, and the top with ideal supplies at the
bump points below and each lane's current drawn at its M6 pins.

.. list-table:: Static IR drop, run 13
   :header-rows: 1
   :widths: 16 22 31 31

   * - Level
     - Share
     - VDD
     - VSS
   * - ``dpd_lane``
     - 1.0% (7 mV)
     - 0.25% (1.8 mV)
     - 0.26% (1.8 mV)
   * - ``kauai_dpd``
     - 2.0% (14 mV)
     - 1.36% (9.5 mV)
     - 1.15% (8.0 mV)

Both levels are inside their shares. The worst drops of the two levels add up to 1.61%
on VDD and 1.41% on VSS, inside the 3%, although their worst points are not in the same
place. The top's worst VDD point is a hold buffer at the north end of the tower's logic
channel, and its worst VSS point a core_clk tree buffer at the tower's east side.

The top's analysis assumes this bump pattern, which ``flow/bumps.py`` writes into
``signoff/kauai_dpd.power.toml`` from the top's grid, with ``BUMP_PITCH`` and
``BUMP_SIZE`` from ``flow/kauai_dpd.mk``:

- 16 um supply bumps, each sitting on an M9 strap of its own rail
- each rail on a 50 um grid: every other strap of the rail, so VDD at x = 18.4 + 50k and
  VSS at x = 5.9 + 50k um (k = 0 to 6)
- rows 50 um apart for each rail, the rails staggered by 25 um and the rows centred on
  the die, so VDD rows at y = 19, 69 and 119 um and VSS rows at y = 44, 94 and 144 um
- 21 bumps a rail, each feeding its strap at three points 6 um apart

The chip's bumps over the block, or its own connection to the M9 straps, must be at
least this dense and this close to every part of the block. A sparser pattern raises the
top's drop, which leaves the lanes less than their 1%.

Scan
====

Every flop is a scan flop, and the block has 20 chains. Each lane's four chains have
their ports on the north edge above the lane, and the top's four chains and ``scan_en``
on the east edge. Each chain stays in one clock domain, so no chain needed a lockup
latch in run 13. The stitching script puts a ``DLLx1`` latch wherever a chain changes
clock tree, and ``scan_chains.txt`` of each level counts them. Polarity is the relation
of ``scan_out`` to what was shifted in, as the scan flush found it.

.. list-table:: Chains, run 13
   :header-rows: 1
   :widths: 26 20 16 14 24

   * - Ports
     - Domain
     - Flops
     - Lockups
     - Polarity
   * - ``scan_in[4K]`` to ``scan_out[4K]``
     - lane_clkK
     - 709
     - 0
     - inverted
   * - ``[4K+1]``
     - lane_clkK
     - 708
     - 0
     - same
   * - ``[4K+2]``
     - lane_clkK
     - 709
     - 0
     - inverted
   * - ``[4K+3]``
     - core_clk, in lane K
     - 967
     - 0
     - inverted
   * - ``[16]``
     - core_clk, top
     - 302
     - 0
     - same
   * - ``[17]``
     - core_clk, top
     - 303
     - 0
     - inverted
   * - ``[18]``
     - obs_clk
     - 72
     - 0
     - same
   * - ``[19]``
     - apb_clk
     - 206
     - 0
     - same

The four lanes are copies, so K = 0 to 3 gives chains 0 to 15 with the same lengths. The
longest chain sets the shift length of a pattern, 967 cycles. Chain 19 holds the apb_clk
registers alone, since apb_clk has no common period with the other clocks, and its ports
are timed on apb_clk in ``func``.

Shift mode (``constraints/kauai_dpd_shift.sdc``) assumes this tester timing:

- One 100 MHz tester clock drives all seven clock pins together. It is timed as one
  clock with 300 ps of setup and 10 ps of hold uncertainty.
- ``scan_en`` is high for the whole shift and is timed as a tester pin, not held by case
  analysis. It also opens every clock gate through its ``SE`` pin.
- The tester changes every data input, ``scan_in`` and ``scan_en`` included, no earlier
  than the reference after a clock edge and no later than 4 ns after the reference. It
  strobes the outputs within the last 4 ns before the reference of the next edge. The
  reference is the mean tester clock arrival at the top's registers, as the table of
  port budgets gives it.
- The resets are held still, high, during the shift.

The lane's own shift SDC leaves 5 ns outside its pins, which covers the tester's 4 ns
with the top's port buffers. Hold in shift is repaired by two ECO rounds under these
constraints, one before and one after the functional round.

``scan_en`` must be 0 in functional operation. No capture mode is constrained. Setup of
every ``D`` pin is timed at 100 MHz in shift, but the first stages of the synchronizers
fed from registers and the registers that read the FIFO words have no hold check in
either mode, so a pattern generator should mask what they capture. The scan flush holds
every ``D`` pin unknown and still passes every chain.

What the views leave out
========================

- The LEFs carry no antenna data (no gate or diffusion area on any pin), and the kit has
  no antenna rules, so sign-off's antenna check had nothing to judge. A chip flow with
  antenna rules of its own must make its own assumption for the block's pins.
- The LEFs block every layer over the whole outline (M1 to M9 at the top, M1 to M6 in
  the lane), so nothing may be routed across the block.
- The kit's SRAMs have a typical Liberty view only. Every corner times them from that
  view with 10% derate, twice the cells' 5%, so every path through an SRAM, and every
  arc of the top's views that passes one, is an estimate. Their power is the Liberty's
  clock-pin energy plus the specification's figure.
- The kit's SRAMs have no layout, so they are empty cells in the GDS. DRC and LVS took
  them as their LEF pins, and LVS traced metal to cell pins without extracting devices,
  since the kit has no LVS deck.
- The Liberty views of both levels have no ``max_transition`` or ``max_capacitance`` on
  any pin, and no power data. Inputs are meant to be driven at least as strongly as
  ``BUFx4_ASAP7_75t_R``, inside the kit's 320 ps slew limit.
- The Liberty views have no driver on their inputs, so the chip's own driver adds its
  delay to every arc. The SDCs name ``BUFx4_ASAP7_75t_R``.
- The kit has one extraction rule set, so the SPEF of all three corners is one
  extraction, and wire RC does not move with the corner.
- The netlists (``6_final.v``) have no supply pins.

Open items
==========

Release 1.0.1 (commit 86951f7) changes no layout. Run 14 built it on a copy of run 13's
build, where make redid the views, the checks and both sign-off runs. Both ended SIGNOFF
PASS (28 checks passed for the lane, 30 for the top), and so did their release runs
(``--release``). Every own check passed but flat timing: the clock checks of each level
and across the levels, the ECO agreement, the cell checks, the scan flush of all 20
chains, the four-state reset check and the view check of all six views. Every self-test
failed on its broken input, as it must.

Flat timing misses shift-mode hold by 2.4 ps at FF (9 endpoints) and 0.6 ps at SS (1
endpoint), on host paths into the FIFO registers of lanes 1 and 3 (see Timing). Release
1.0's flat pass rested on nets that the flat session read only in part. Release 1.0.1 is
therefore signed off by the sign-off command at both levels, but not by the project's own
flat check. Release 1.1's ECO puts a hold buffer on the top's side of each lane input pin
that flat timing finds under 5 ps, without a new layout of the lane, and its top passes the
flat check (see Release 1.1).

No fault is left in the views. Release 1.0 wrote the top's Liberty views with wrong
clock-tree arcs, at SS a core_clk max below its min and at every corner lane clock arcs
that stopped at the lane pins. Release 1.0.1 writes them from the sinks' own latencies,
and ``make handoff`` reads every view back (see Clock insertion and Hand-off views).

These figures rest on weaker ground than the rest, and the chip should keep margin on
them:

- every path and power figure that touches an SRAM, since the SRAMs have only a typical
  view
- the block's power, whose lanes are counted at the figure of the lane's own bench,
  since the top's workload does not measure them
- DRC, which the deck ran on a sample of windows (36 of 105 in the lane, 113 of 561 at
  the top), leaving out the markers in the rule classes that stock blocks break too
- capture-mode timing, which no constraint covers

Hand-off views
==============

``make handoff`` builds every view of both levels from the final databases into
``build/handoff``, and rebuilds a database that is missing or stale first. Each level
has a folder of its own with a MANIFEST, which lists every file with what it is, the
make target that built it, its source and its sha256, and heads with the database's
sha256 and the checkout. ``build/handoff/MANIFEST`` lists the files of both levels
together.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File in ``build/handoff/LEVEL/``
     - Content
   * - ``LEVEL.gds``
     - final layout with the kit's cells merged and the SRAMs as empty cells
   * - ``LEVEL.lef``
     - abstract, written in the SS session
   * - ``LEVEL_SS.lib``, ``_TT``, ``_FF``
     - Liberty timing views, one session a corner, without port drivers and with
       ``scan_en`` free; the top's held figure by figure to flat timing (see Release
       1.1.1)
   * - ``LEVEL.v``
     - final netlist with the scan chains, without supply pins
   * - ``LEVEL_SS.spef``, ``_TT``, ``_FF``
     - parasitics of the one extraction, under each corner's name
   * - ``LEVEL_func_SS.sdc`` and the other five
     - self-contained SDC of each mode and corner, written from the signed-off
       constraints with the port delays resolved on that corner's clock arrivals
   * - ``cell_checks.txt``
     - hold-buffer share against 8%, SLVT share and utilization
   * - ``view_check_SS.txt``, ``_TT``, ``_FF``
     - each Liberty view read back: its clock-tree arcs against its clocks' earliest
       and latest sinks, and a few inputs' setup and hold arcs, against a session with
       the writer's own settings, within 0.5 ps; for the top also every figure of the
       view against the same writer's view with the lanes flat, none optimistic by
       more than 0.5 ps

``build/handoff/timing/timing.rst`` holds setup at SS and hold at SS, TT and FF in both
modes for each level and for the flat run, and ``build/handoff/hold_buffers.txt`` the
hold-buffer share of each level. ``make timing-excerpts`` renews the timing tables
alone. ``make handoff`` fails when a view check fails, and its self-test must fail on
the top's SS view of release 1.0 (an excerpt in ``tests/cases``). It was run in run 14
on the release commit after ``make signoff`` had ended, and took 9 minutes. Every view
check passed, with at most 0.0012 ps between a view and its session. The views named in
these notes were read from the build tree (``build/LEVEL/``), and the hand-off's copies
of the GDS, LEF, Liberty and netlist are identical to them. Its MANIFESTs name the
checkout as 86951f7.

Release 1.1
===========

Release 1.1 (commit 2e1bba3, signed off by run 16) is the 1.0.1 top with the monitor
polarity ECO: ALIGN0 to ALIGN3 bit 17, ``negate`` (see the Kauai-DPD interface). The
ECO's sign-off keeps the 1.0.1 top's pins, pin order, outline and every cell's place
(``[frozen]``), so the LEF abstract, the pins and the power grid that integration sees
are those of 1.0.1, and the lane is unchanged. ``make handoff`` writes the release 1.1
top's views into ``build/handoff/kauai_dpd_eco/`` under the 1.0.1 file names (the cell
is still ``kauai_dpd``): GDS, LEF, Liberty at SS, TT and FF with the same view check,
netlist, SPEF and cell checks. From release 1.1.1 it also writes the resolved SDCs and
the timing at three corners of release 1.1's top, and holds its views to flat timing
(see Release 1.1.1).

The ECO adds 254 cells to the top: 224 of its netlist (six flops, their next-state
logic and the scale stage's correction), 5 from its timing rounds, and 25 BUFx2 hold
buffers in front of lane input pins, 20 of them on ``host_sym3`` bits at lane 3's north
edge. These buffers close a hold miss in shift mode that only flat timing shows (the
1.0.1 top's 2.4 ps at FF, see Timing): with them, flat shift-mode hold is +6.5 ps at SS
and +4.7 ps at FF, and the ``host_sym`` pins keep over 270 ps of setup at SS. The
top's functional setup at SS falls from +83.9 to +32.7 ps, on the update register of the
LMS engine from the core copy of ``negate``, inside the block. Clock insertion and skew
are within 1 ps of 1.0.1's (core_clk 238.5 to 293.7 ps at SS, 64.4 ps of skew across the
levels). Figures are from run 16's build (runs/16_release_1_1.rst).

Release 1.1.1
=============

Release 1.1.1 completes the hand-off of release 1.1's top and changes no layout, RTL or
constraint; the figures are from run 17 (runs/17_release_1_1_1.rst), ``make handoff`` on
run 16's build.

Resolved SDCs and timing. ``build/handoff/kauai_dpd_eco/`` now holds what the 1.0.1 top's
folder holds: ``kauai_dpd_func_SS.sdc`` to ``kauai_dpd_shift_FF.sdc``, the SDC of each mode
written on the ECO's final layout at each corner from the patched constraints, standing
alone, and ``timing/timing.rst`` with setup at SS and hold at SS, TT and FF in both modes
for the lane, the ECO's top and the ECO's own flat run (``timing/*.tsv`` are its session
tables). The patched source SDCs, which need the sign-off helper, are no longer shipped.

Where the top's views come from. Both tops' views are written by ``write_timing_model``
(flow/abstract.tcl) in an openroad session of the routed top that reads the lanes through
the lane's Liberty views, one corner a session, without drivers and with derates off. For
each corner ``flow/checks/flat_view.tcl`` then writes the same view with the lanes flat: an
sta session that reads the top's and the lanes' routed netlists and SPEF as the flat timing
check does, with the view writer's settings (no driver on any port, clock ports included,
``scan_en`` free, no source latency, derates off). The flat check's own sessions are not the
reference, because their SDC driver on the clock ports puts the earliest core_clk sink at
SS 34.8 ps later. The view that ships, ``flow/hold_view.py``, takes for each figure the
pessimistic one of the two: the larger setup or hold requirement, max clock-tree arc and
clock-to-output delay and transition, the smaller min clock-tree arc. ``make handoff``'s
view check compares every figure of the shipped view with the flat view and fails where one
is optimistic by more than 0.5 ps; it also fails where the shipped view is more optimistic
than the view as written, and its self-test must fail on the release 1.1 top's FF view as
written (``host_sym`` hold 12.1 ps short).

.. list-table:: Largest optimism of a top's view against flat, run 17, ps
   :header-rows: 1
   :widths: 22 10 26 20 22

   * - Top
     - Corner
     - As written (figure)
     - Shipped
     - Shipped, largest pessimism
   * - 1.1 (ECO)
     - SS
     - 36.4 (``scan_out`` clock to output)
     - 0.0
     - 30.7
   * - 1.1 (ECO)
     - TT
     - 28.0 (``scan_en`` setup)
     - 0.0
     - 26.7
   * - 1.1 (ECO)
     - FF
     - 23.3 (``scan_en`` setup)
     - 0.0
     - 21.7
   * - 1.0.1
     - SS
     - 36.4 (``scan_out`` clock to output)
     - 0.0
     - 30.7
   * - 1.0.1
     - TT
     - 28.0 (``scan_en`` setup)
     - 0.0
     - 26.7
   * - 1.0.1
     - FF
     - 23.3 (``scan_en`` setup)
     - 0.0
     - 21.7

Besides the host pins (see The lane's views), the views as written were short on
``scan_en`` and ``scan_in`` checks (to 32.5 ps of setup at SS), on the lane clocks' max
clock-tree arcs (2.0 ps at SS) and core_clk's (4.8 ps at SS), and on every clock-to-output
arc: 16.7 ps on ``dac_code`` and 36.4 on ``scan_out`` at SS, which leave through the lanes,
but also about 15 ps on ``apb_prdata`` and ``apb_pready``, which do not. Both programs time
the ``apb_pready`` path alike (623.2 ps at SS into 5 fF), so that difference is in how each
writer builds the output arc's load table, not in the lanes; the shipped view takes the
larger. "Largest pessimism" is how far a shipped figure lies on the safe side of flat, where
the view as written was already more pessimistic: at every corner the ``scan_en`` hold
requirement against lane_clk2's falling data (11.7 ps written at SS, -19.0 ps flat), which
the shipped view keeps, since it moves a figure only to its safe side. Its cause was not
traced. The views carry one clock-to-output arc per output, the latest, so a
receiver's hold check on ``dac_code`` or ``apb_prdata`` should take the earliest arrival from
the timing excerpts instead.


The 1125 MHz grade (release 1.2)
================================

The grade is the same block for lanes at 28.125 GBd: core_clk and lane_clk0 to lane_clk3 at
1125 MHz (888.889 ps), obs_clk at 562.5 MHz (1777.778 ps), apb_clk and the tester's shift
clock at 100 MHz. Its function, registers, ports, pin positions, outline, SRAM tower and supply
pins are those of release 1.1, and the tables above hold for it unless this section says
otherwise. Its views are built by ``make handoff`` into ``build/handoff/g1125/`` with a folder
and a MANIFEST a level, in the same files and with the same view checks as release 1.1.1's.

.. list-table:: Port budgets of the grade, ps
   :header-rows: 1
   :widths: 40 20 20

   * - Ports
     - Budget, min and max
     - Counted from
   * - ``host_sym``, ``host_valid``
     - input 0, 401
     - mean core_clk arrival
   * - ``dac_code``
     - output 0, 354
     - mean lane_clk arrival
   * - ``mon_data``, ``mon_valid``
     - input 0, 888
     - mean obs_clk arrival
   * - APB pins
     - 0, 5000
     - mean apb_clk arrival

Lane clock pins. The grade's top drives each lane's core_clk pin from a clock buffer placed
beside the pin, so that the lane sees a sharp edge, and each lane_clk pin from its port a few um
away. The lane's views take the slew that the top may deliver there as a window at each corner
(core_clk 10 to 28 ps at SS, 6 to 21 at TT, 5 to 18 at FF; lane_clk 36 to 64, 24 to 41 and 17 to
31 ps), late clock paths at the largest slew and early ones at the smallest, and the top's own
check reads every lane clock pin at each corner and mode and fails outside the window. The
lane's views therefore serve the top's sign-off at both ends of the window, and host hold is
met inside the lane beside its FIFO registers, which hold a symbol that arrives 30 ps before
the lane's mean core_clk arrival. The top places no hold buffer on a host path.

The grade, release 1.2 (commit 2d9f642), is not signed off. Run 19's clean make signoff
(runs/19_release_1_2.rst) rebuilt it byte for byte as run 18's second build (runs/18_g1125.rst), which met setup at SS with
16.5 ps in the lane and 10.2 ps at the top and in flat timing, and hold at every corner in both
modes (flat +4.8 ps at FF). The top's core_clk sinks arrive 289.5 to 342.2 ps after the port at
SS, and core_clk's skew across the levels is 78.1 ps. Its sign-off ended OPEN on two things the
chip should know:

- The lane's bench steps its clocks on a fixed 157 ps grid and cannot run at 888.889 ps, so the
  lane has no sign-off power or IR figure at the grade, and the top's power (23.6 mW at TT) and
  drop (1.35%) leave the lanes out. Scaled with the clock from run 13, the lanes add about
  66 mW, for about 90 mW for the block and a drop near 1.45%.
- The lane's views, even at the window's edges, time a lane output's hold with its latest
  clock-to-output, up to 21.5 ps above flat timing at SS, and ``sym_in`` hold up to 5.5 ps above.
  The top's own views in ``build/handoff/g1125/kauai_dpd`` are held to flat timing, as release
  1.1.1's are, and are the ones to time the block with.
