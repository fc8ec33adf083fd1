==============
Kauai-DPD plan
==============

Kauai-DPD is the transmit predistorter for the four PAM4 lanes of the module DSP.
Every lane takes 25 symbols per cycle at 26.5625 GBd and sends 25 8-bit DAC codes
per cycle. A code is the level of its symbol plus one small correction for each
window of three neighbouring symbols. The corrections sit in flop tables inside the
lane. The top level adapts a 20-bit master copy of each table by LMS from one
switched monitor and pushes rounded values down to the lanes.

The block is built in ASAP7 at 1.0625 GHz as two levels. The lane partition
``dpd_lane`` is hardened once and placed four times (``u_lane0`` to ``u_lane3``)
inside the top ``kauai_dpd``. Port and register behaviour, the resets and their
minimum lengths are specified in the Kauai-DPD interface. The targets are those of
the Kauai-DPD block implementation specification, Targets.

Function
========

Lane
----

Symbol ``s`` of a word sits at bits ``[2s+1:2s]`` and has position ``n = 25w + s``.
Its three windows are:

- seg 0: ``n-4, n-3, n-2``
- seg 1: ``n-2, n-1, n``
- seg 2: ``n, n+1, n+2``

A window is a 6-bit index (oldest symbol in the two high bits) into that segment's
table of 64 signed 4-bit corrections. The code is the level map entry of symbol ``n``
plus the corrections of each existing segment, saturated to 0..255. ``SEGMENTS`` in
``dpd_pkg`` sets the size. It is 2, chosen at the first synthesis (see First
synthesis), so seg 0 does not exist. Throughput is the same at 2 and 3.

The lane contains these units:

- ``lane_fifo``, a 16-word asynchronous FIFO of 51-bit words written on every
  core_clk cycle, so a host gap travels as an invalid word
- ``capture_tap`` on the write side, which gives the 7-symbol history of slot
  ``cap_slot`` to the top on core_clk
- ``window_former``, which holds the current word and registers the symbol stream
  around it
- ``corr_table`` (one per segment) and ``level_map``, clock-gated flops written only
  through the load port
- 25 ``slot_datapath`` columns with the read muxes in two registered halves, the
  correction sum, the level lookup and the saturating output register
- ``table_load``, the single-entry load port from core_clk

Lane pipeline
-------------

Edges are counted in lane_clk from the FIFO read of word ``w``. The specification
allows 7.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Register
   * - 1
     - FIFO read word ``w`` and its valid bit
   * - 2
     - ``w`` as the current word while ``w+1`` is read
   * - 3
     - symbol stream of ``w``: its 25 symbols, the last two symbols of ``w-1`` (four
       with ``SEGMENTS`` = 3) and the first two of ``w+1``, with the valid bit
   * - 4
     - first read half, 16:1 on index ``[3:0]`` for each of the four groups of index
       ``[5:4]``, with the group selects and symbol ``n``
   * - 5
     - correction sum (6-bit signed, after the 4:1 on index ``[5:4]``) and the level
       of symbol ``n``
   * - 6
     - level plus sum, saturated, which is the ``dac_code`` output register

The window indices are wired from the stream register, so they need no register of
their own. The seventh edge is kept spare for the table fanout in case placed timing
needs it. An invalid or missing word enters edge 2 as zero symbols, and its valid
bit forces the sum at edge 5 to zero, so all 25 slots give the idle code
(``level[0]``).

Top level
---------

The top contains:

- ``capture_ctrl``, which records 512 windows of one lane into the 256x32 SRAM at the
  monitor rate (every second core cycle)
- ``obs_capture`` on obs_clk, which writes 512 consecutive monitor samples into the
  two-clock 128x64 SRAM
- ``lms_engine``, clock-gated when idle, which adds a rounded and scaled error to the
  master entries that each record indexes, retiring one entry per core cycle
- one two-clock 64x64 master table per lane, both ports on core_clk
- ``table_push``, which rounds all master entries of one lane to 4 bits and loads
  them through that lane's load port
- ``core_ctrl``, which takes commands and register accesses from the APB side, owns
  the SRAM ports and keeps FLAGS
- ``apb_regs`` on apb_clk, the register file and the command and access channels
  to core_clk

The four master tables share one read address, one write address, one write data
bus and one mask, and have their own enables. Only one lane is adapted at a time.
The tables have no reset, so after every core reset ``core_ctrl`` writes zero to all
64 words of all four (64 cycles) before it reports ready.

Engine pipeline
---------------

One entry is read, updated and written per core cycle. A read issued at edge ``r``
goes through these stages:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - r
     - the master table samples the read address
   * - r+1
     - read data registered (D), or the newer value by forwarding
   * - r+2
     - sum registered (S), saturated to 20 bits
   * - r+3
     - the write port samples S, and S moves to the write register (W)
   * - r+4
     - a read here sees the new value in the SRAM

A record takes ``SEGMENTS`` consecutive slots in field order, so earlier updates of
the same field are always a multiple of ``SEGMENTS`` slots back. One forwarding path
is therefore enough for each value of ``SEGMENTS``:

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Distance between reads
     - Newer value from
     - Built for
   * - 1
     - never the same field
     - none
   * - 2
     - S into D
     - ``SEGMENTS`` = 2
   * - 3
     - W into D (the SRAM returns the old word on the write edge)
     - ``SEGMENTS`` = 3
   * - 4 and more
     - SRAM
     - normal read

The LMS loop is therefore four cycles, which is the specification's limit, and every
batch gives exactly the result of updating the entries one after another. The
reference model is written that way.

Clocking
========

Each clock is created on the port of the same name in ``func``. In ``shift`` a single
10 ns ``scan_clk`` is created on every clock port, because the tester drives all of
them.

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 20 28

   * - Clock
     - Period
     - Uncertainty setup / hold
     - Enters
     - Source and relation
   * - ``core_clk``
     - 941.176 ps
     - 30 / 10 ps
     - north edge, middle
     - module PLL on the host edge, the main clock
   * - ``lane_clk0`` to ``lane_clk3``
     - 941.176 ps
     - 30 / 10 ps
     - south edge, under lane N
     - one DAC slice each, same PLL as core_clk with unknown phase, timed
       asynchronous to core_clk and to each other
   * - ``obs_clk``
     - 1882.353 ps
     - 55 / 10 ps
     - west edge
     - monitor ADC, half of core_clk with a phase that is fixed after reset,
       timed asynchronous
   * - ``apb_clk``
     - 10 ns
     - 300 / 10 ps
     - east edge
     - system controller, asynchronous
   * - ``scan_clk`` (``shift``)
     - 10 ns
     - 300 / 10 ps
     - every clock port
     - tester clock

The frequency and phase relations of lane_clk and obs_clk to core_clk are never used
in timing. The alignment of records to samples depends on the fixed obs_clk phase,
and firmware measures it (see Alignment).

Clock-domain crossings
======================

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one
destination period with ``set_false_path -hold``. No clock group is used. Every
synchronizer is the two-flop ``sync_2ff`` wrapper.

.. list-table::
   :header-rows: 1
   :widths: 18 14 30 38

   * - Crossing
     - Direction
     - Signals
     - Scheme
   * - Host words
     - core to lane
     - 51-bit word (symbols and ``sym_valid``)
     - ``lane_fifo`` with 5-bit Gray pointers synchronized both ways. The read side
       starts when it sees a fill of 4.
   * - FIFO reset hand-over
     - both, in the lane
     - core-side reset, lane-side reset
     - each side's reset is synchronized into the other clock by flops without a
       reset. Both sides stop at once, clear their pointer after 4 cycles of hold,
       and leave hold only when both resets are gone.
   * - Table load
     - core to lane
     - ``tload_req``, with ``tload_addr`` and ``tload_data`` held
     - four-phase handshake. The request is synchronized in the lane, and the address
       and data are qualified by it because the top holds them until the
       acknowledge, across a core reset too.
   * - Load acknowledge
     - lane to core
     - ``tload_ack``
     - synchronized at the top, by flops that leave reset high so that the first
       load after a core reset waits for the lane's true level
   * - Lane status
     - lane to core
     - ``status_underflow``
     - a level of at least 4 lane_clk cycles, synchronized at the top. Its rising edge
       sets the sticky flag. ``status_overflow`` is already on core_clk.
   * - Sample counters
     - core to obs
     - ``align_marker`` (``core_count[5]``), ``core_ready``
     - the obs counter loads a constant once, at the first rising edge of the
       synchronized marker while the core is ready, and is free-running afterwards.
       The marker synchronizer leaves reset high, so its filling after a reset is
       never taken for an edge.
   * - Alignment state
     - obs to core
     - ``obs_aligned``
     - synchronized, gates the capture start and ends a capture when it falls
   * - Capture start
     - core to obs
     - ``cap_arm`` level, start count ``T`` held
     - ``T`` is qualified by the synchronized arm. Both sides start on their own
       count of ``T``.
   * - Capture done
     - obs to core
     - ``obs_done`` level
     - core drops ``cap_arm`` after it sees done, obs drops done after it sees the
       arm low
   * - Obs SRAM
     - obs to core
     - 128x64 write port on obs_clk, read port on core_clk
     - core reads only after the synchronized done
   * - APB commands
     - apb to core and back
     - ``cmd_req``, held arguments, ``cmd_ack`` with its error bit, ``core_busy``,
       ``core_ready``
     - four-phase. Arguments are copied at the CMD write and taken by the core when
       it accepts the request. ``cap_slot`` reaches the lanes from the core's copy.
       The request synchronizer leaves reset high, so the core never replays a
       request from before its reset.
   * - APB access
     - apb to core and back
     - ``acc_req``, ``acc_ack``, address, write data, write flag, MSEL, read data
     - four-phase. The APB side holds the request fields, the core holds the read
       data while its acknowledge is high.
   * - Resets
     - port to its domain
     - each ``*_rst_n``
     - one two-flop reset synchronizer of that domain

Resets
======

Each domain has an asynchronous active-low reset port, which passes through one
two-flop synchronizer of that domain. All other flops reset synchronously or not at
all, because the kit's scan flops have no asynchronous reset. The clock must
therefore run while its reset is asserted, and both clocks of a lane must run while
either of its resets is, because the FIFO's reset hand-over uses both.

A domain in reset holds its handshake outputs low and accepts no transfer, and every
handshake returns to idle when either side is reset. The minimum lengths, what each
reset does to the other domains and the first access after each are specified in
the Kauai-DPD interface, Resets.

Scan and clock gating
=====================

- Every flop is a scan flop (``SDFH*``). An OpenDB script swaps the flops after the
  floorplan and stitches the chains by location after global placement.
- Each lane has four chains through the lane's scan ports (``scan_in[4k+3:4k]`` at the
  top for lane k), and the top has four more (``scan_in[19:16]``).
- Chains cross clock domains only in ``shift``. A chain that changes clock tree gets
  a ``DLLx1`` lockup latch, and no chain ends on a synchronizer's first stage.
- Clock gates are ``ICGx1_ASAP7_75t_R`` behind the ``clock_gate`` wrapper with
  ``SE`` on ``scan_en``. Each ``corr_table``, the ``level_map`` and the
  ``lms_engine`` have a gate, which is also open during reset.
- Every SRAM clock pin has a gate of its own in its SRAM wrapper (eleven gates). A
  latch gate needs its enable about 60 ps before its own clock pin, which is ahead
  of the SRAM's, so each enable is a register beside the gate, set one cycle before
  the first access and cleared one cycle after the last.

  .. list-table::
     :header-rows: 1
     :widths: 30 70

     * - Clock pin
       - Open while
     * - master table k, ``rclk``
       - a batch or a push of lane k, an indirect read of table k
     * - master table k, ``wclk``
       - a batch of lane k, an indirect write of table k, the clear after a core
         reset (open in reset)
     * - capture 256x32, ``clk``
       - a capture or a batch command, an indirect access
     * - obs 128x64, ``wclk`` (obs_clk)
       - each sample taken, to one cycle after the last write
     * - obs 128x64, ``rclk``
       - a batch command, an indirect read

  The SRAM enables still select the access cycles, so no access moves and the LMS
  loop is unchanged.
- The SRAM port muxes select on ``core_busy``, which is high exactly while a command
  is active, and on a registered table lane. A decode of the command state there put
  the state flops ahead of every port mux with a fanout of 82. The write field mask,
  whose bits drive 80 pins each, is decoded one cycle ahead into a register.
- The lane's Liberty views leave ``scan_en`` free, so one set serves both modes at
  the top.
- In ``shift`` every register loads its ``SI`` pin, so the ``D`` pins of the
  synchronizers' first stages and of the FIFO words' readers carry nothing. Their
  hold checks are left out there as in ``func``, and the scan flush holds every
  ``D`` pin unknown to show that no chain depends on one. Paths from ports keep both
  checks, since the port budgets bind them.
- Hold in ``shift`` is repaired by the first of three ECO rounds, which reads the
  shift SDC. It reaches the lane's port-fed crossings and the ``scan_en`` pins,
  which ``func`` never times. A reset port's net that feeds only its own
  synchronizer may be buffered there. Every other input port's net is left alone,
  so that hold buffers go on the branches that need them. The second round repairs
  ``func``; the third repeats the first on the second one's extraction, since the
  router also re-routes nets that were not touched: in run 12 the second round's
  route took the top's ``apb_clk`` trunk another way, and 20 shift-mode hold
  endpoints missed at FF by up to 8.3 ps.
- Each ECO round loads SS, TT and FF together, so that hold repair at FF sees setup
  at SS, and reads the extracted wires before the SDC, since the SDC measures the
  mean clock arrival for its port budgets while it is read. The result is then
  timed one corner a session, as sign-off times it, and ``make eco-agreement``
  compares the worst ten setup and hold paths of each level with sign-off's.

Alignment
=========

A free-running core_clk toggle ``core_phase`` and a 6-bit ``core_count`` that steps
on every second core cycle are cleared only by the core reset. After an obs or core
reset the obs side waits for the first rising edge of the synchronized
``core_count[5]`` and loads its own 6-bit ``obs_count`` with a constant. It never
reloads until the next reset, so the two counts keep a fixed difference.

A capture is armed with a start count ``T`` that is 16 counts (32 core cycles)
ahead, and both sides start when their count reaches ``T``, so record ``k`` and
sample ``k`` have the same time relation in every capture. The remaining constant has two parts, ``align_offset`` in whole
samples and ``cap_phase`` for the odd core cycle. Both are kept per lane, because
the FIFO residence and the path to the monitor differ from lane to lane. After a
core reset the pairing can move by one core cycle, because ``core_phase`` restarts,
and after an obs reset by one sample. Firmware finds both values by correlation, as
the Kauai-DPD interface, Alignment calibration, describes.

Floorplan
=========

Data flows from the host pins on the north edge, down through the lanes, to the DAC
pins on the south edge. The monitor comes in from the west and the APB bus from the
east.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - die
     - 2:1 outline, long side south
   * - lanes (4)
     - in a row on the south edge, lane 0 west, each under its DAC pins
   * - lane channels
     - 10 um at most, repeaters and synchronizers under partial blockages
   * - west tower, full height
     - six SRAMs, engine, capture controller, APB slave
   * - north strip
     - host port buffers, table-load, capture and APB wires, core_clk trunk
   * - south strip
     - DAC output buffers

Inside a lane the FIFO write side and capture tap sit at the north pins, the tables
in a band across the middle and the 25 slot columns side by side from west to east
in the order of the DAC bits. Each slot's eight code bits then leave the south edge
right under it, and every table bit reaches its 25 loads within half the lane's
width.

In the tower the SRAMs stand upright in two columns. The left column is mirrored
(MY), so the pins of both columns (M4, on one edge of each macro) face a logic
channel between them where the engine and the capture controller sit. The 128x64
stands next to the monitor pins. The APB slave sits at the east end of the north
strip or in the tower, since its bus has 5 ns.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 40 10 30

   * - Interface
     - Ports
     - Pins
     - Edge
   * - host
     - ``host_sym0..3`` [49:0], ``host_valid0..3``, ``core_clk``, ``core_rst_n``
     - 206
     - north, in lane then bit order above each lane, clock in the middle
   * - DAC
     - ``dac_code0..3`` [199:0], ``lane_clk0..3``, ``lane_rst_n0..3``
     - 808
     - south, 202 under each lane
   * - monitor
     - ``mon_data`` [11:0], ``mon_valid``, ``obs_clk``, ``obs_rst_n``
     - 15
     - west, beside the 128x64
   * - APB
     - ``apb_*``, ``apb_clk``, ``apb_rst_n``
     - 83
     - east
   * - scan, lanes
     - ``scan_in`` [15:0], ``scan_out`` [15:0]
     - 32
     - north, above each lane's own scan pins (``[4K+3:4K]`` over lane K)
   * - scan, top
     - ``scan_en``, ``scan_in`` [19:16], ``scan_out`` [19:16]
     - 9
     - east

The densest edge is the south edge of a lane, with 202 pins across the lane's width.
A lane has 102 pins on its north edge.

Routing and power
-----------------

- Lanes route M1 to M6 and have their supply pins on M6.
- The top routes up to M7. M8 and M9 carry the power mesh, fed from a bump array that
  is modelled as ``power.sources``.
- The static IR limit of 3% per rail is shared as 1.0% in the lane and 2.0% at the
  top (7 and 14 mV at 0.70 V), since the drops add.
- The top's IR analysis draws each lane's current at that lane's M6 supply pins.
  Every macro is given a power. The lane's comes from its own workload run, and the
  SRAMs take 2.0 mW per 64x64, 2.5 mW for the 128x64 and 1.5 mW for the 256x32.
  Sign-off adds these to what the SRAM Liberty states, which is clock-pin energy
  only (1.345 pJ an edge of each clock pin, about 2.86 mW for a pin that runs every
  cycle). That part is the design's own clock power, so every SRAM clock pin is
  gated (see Scan and clock gating).
- The SRAMs' M4 supply rails run across the 8.4 um macros, and the top's 5.4 um M5
  pitch met each rail only once or twice. The SRAM macro grid therefore has M5
  straps of its own at 1.08 um, tied to M6, which is where run 11's drop map put the
  worst drop of both rails.
- Each rail's bumps sit on every other M9 strap of that rail, 50 um apart, with the
  rows centred on the die. M7 has the pitch of M6 (5.4 um), because the SRAM tower
  draws most of the top's current through few M7 straps.

Clock trees
===========

- ``core_clk`` enters at the middle of the north edge and feeds the tower and the four
  lanes' north pins. It must reach every flop and SRAM clock pin, the lanes' flops
  included, within 595 ps.
- Each level keeps its core_clk skew within 60 ps. The top balances its sinks to the
  lane's internal core_clk latency, taken from the lane's timing view. The two
  windows then share a centre, and the cross-level skew stays within the
  specification's 100 ps as long as the centres differ by at most 40 ps. The lane's
  views are written from the routed lane without ``set_driving_cell`` and with one
  corner a session, because the port driver would add about 25 ps to every arc.
  Cross-level skew is measured in the flat timing run.
- ``lane_clkN`` enters under its lane and has its whole tree inside the lane, within
  595 ps from the top pin. The DAC registers must sit near 400 ps at SS (see Port
  budgets), and with 80 ps of skew the rest of the lane follows.
- ``obs_clk`` and ``apb_clk`` stay within 350 ps and 80 ps of skew. They have few
  sinks, all in the tower and the east strip.
- SRAM clock gates are taken off the macro tree before clock tree synthesis and
  hung on the register tree afterwards. Each gate stands beside its SRAM clock pin,
  in the place of a clock buffer, fed from the net above its nearest register leaf,
  so the gate's delay stands in for the leaf buffer's and SRAM and flop latencies
  match. The clock check lists every SRAM clock pin against the registers that
  launch into it, at SS, TT and FF.
  Tapping them 40 ps early, as first planned for hold, was dropped: the write mask
  path into the master tables has no setup margin to give (runs/09_top_clock_tree.rst),
  and a shared leaf net with six 25 fF clock pins ran 100 ps late.
- The top's clock gate is sized up to ICGx4 before the tree is built, and the top
  builds its tree without sink clustering.
- Clock nets are estimated on M5.

Sizes and margins
=================

First synthesis
---------------

The first synthesis ran at full size with Yosys and ABC on the SS Liberty, first at
``SEGMENTS`` = 3 and then at 2. Cell counts include the buffers that ABC inserts.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Estimate
     - ``SEGMENTS`` = 3
     - ``SEGMENTS`` = 2
   * - lane cells
     - 28,000
     - 51,120
     - 36,849
   * - lane flops
     -
     - 3,778
     - 3,093
   * - lane cell area
     - 3,600 um2
     - 5,467 um2
     - 4,017 um2 (4,242 with scan flops)
   * - lane SLVT share
     - 28% at most
     -
     - 19.1%
   * - top cells (own)
     - 12,000
     - 5,193
     -
   * - top flops (own)
     -
     - 893
     -
   * - top cell area (own)
     - 1,350 um2
     - 653 um2 (718 with scan flops)
     -
   * - top SLVT share
     - 28% at most
     - 22.8%
     -
   * - block cells
     - 124,000
     - about 209,700
     - about 152,600
   * - lane outline, die
     - 54 x 134 um, 288 x 144 um
     - placement run record (runs/)
     - placement run record (runs/)

At ``SEGMENTS`` = 3 the lane came out 1.8 times the estimate. Most of it is the first
read half, 1,200 one-bit 16:1 muxes (25 slots, 3 segments, 4 groups, 4 bits) that
map to trees of about 20 cells each. An area-oriented ABC script changed the count by
only 1%, so the size comes from the structure and not from the mapping. We set
``SEGMENTS`` to 2, which removes one table, a third of the read muxes and a third of
the stream and first-half registers. The top's own logic came out under half of its
estimate.

The block is then about 4 x 36,849 + 5,193 = 152,600 cells against the
specification's 124,000. We correct the planned size to about 37,000 cells per lane
and about 5,200 of the top's own, because nothing is cut or padded to reach a size.
The top's figures above were taken at ``SEGMENTS`` = 3, and the engine and push
logic change little at 2.

The locked ``cells`` figure of each level is the ceiling of the synthesis size check,
set at twice that level's estimate (56,000 and 24,000), and not a planned size. The
specification's estimates stand against the built design as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - Item
     - Estimate
     - Synthesized (run 12)
     - Routed (run 12)
   * - lane cells
     - 28,000
     - 36,849
     - 34,478 without fill and taps
   * - top cells (own)
     - 12,000
     - 5,278
     - 7,105
   * - block cells
     - 124,000
     - about 152,700
     - 145,017

Lane and die
------------

At 50% the lane core must hold about 4,242 / 0.5 = 8,500 um2 plus its taps. The
starting utilization is held low because the lane is bound by table fanout.

The top's own logic (718 um2 with scan flops) needs about 1,380 um2 of rows at 52%.
The six SRAMs take 8.36 um by 187.6 um of height in total (1,568 um2). The left
column (two 64x64 and the 256x32) is 98 um tall and the right column (two 64x64 and
the 128x64) 89.6 um, and two columns with their halos and the logic channel set the
tower's smallest width.

The floorplan step (``flow/outline.py``) computes the outline from the synthesized
cell areas: the smallest 2:1 die whose height holds a lane at 50% with the two
strips, and whose width holds the four lanes, the channels and a tower at 52%. The
resulting lane outline and die are recorded with the placement run in runs/.

Utilization is measured by ``flow/check_floorplan.py``. In the lane it is cell area,
taps included, over the lane's core. At the top it is the top's own standard-cell
area over the rows where top logic is placed, which is the tower less the SRAMs with
their halos. The strips and the channel beside the tower hold only port buffers,
repeaters and synchronizers and are left out of the figure. The channels between lanes
have no rows, because a cell there reaches the next channel only through a strip.

Hold buffers
------------

Hold buffers must stay under 8% of standard-cell area at each level separately.

- Lane: 8% of 4,242 um2 is about 340 um2, or about 5,800 ``HB1xp67`` cells. Hold
  pressure is on the short FIFO paths at FF, the host inputs and the scan hops.
- Top: 8% of 718 um2 is only about 57 um2, or about 980 ``HB1xp67``. The 754 SRAM
  input pins at two to three buffers each would need 88 to 132 um2. Because the four
  master tables share address, data and mask nets, unused bits are tied and the
  obs SRAM's sample is repeated in all four slots, only about 120 SRAM input nets
  are driven, which is 14 to 21 um2 at the same rate.

Vt mix
------

SLVT is limited to 28% of cells at each level, which is about 10,400 cells in a lane
of 37,000 and 1,450 at the top. Flops and clock buffers are kept out of SLVT, so the
share goes to the paths that need it, mainly the read-mux halves and the sum. The
first synthesis gives 19.1% in the lane and 22.8% at the top.

FIFO depth
----------

With continuous traffic the read side starts when its synchronized view of the fill
reaches 4, two to three cycles after the words were written. The write side sees the
read pointer equally late, and in simulation it sees 7 to 9 words of 16 in steady
traffic. Eight words would report full at the first start (R1). Sixteen words, the
next size with Gray pointers, leave seven words of margin on the write side and
four on the read side. Since the two clocks have the same frequency, the residence
stays put between resets and clock stops. After an overflow the FIFO stays nearly
full, so a lane reset is needed to re-centre it.

Port budgets
------------

Port delays count from the mean clock arrival at the port registers, which is how the
sign-off command measures a port budget. The time left inside the block is the
period less the port budget and the uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 18 18 20 44

   * - Port
     - Budget
     - Left inside
     - Use
   * - ``host_sym*``, ``host_valid*``
     - input 425 ps
     - 486 ps
     - port buffer and the north strip, then the lane's write-side registers
   * - ``dac_code*``
     - output 375 ps
     - 536 ps
     - clock-to-output of the DAC register, the route to the south edge and the
       output buffer
   * - ``mon_*``
     - input 940 ps
     - 887 ps
     - across the tower to the obs_capture input registers
   * - ``apb_*``
     - 5 ns in and out
     - 4.7 ns
     - east edge to the APB slave

Two cases need more than the sign-off measure:

- DAC codes. The DAC slices are balanced to a lane_clk latency of about 400 ps at SS
  at the DAC registers. The lane's tree must therefore keep those registers near
  400 ps at SS, so that a code leaves within its 375 ps output budget as the DAC sees
  it. A later arrival would push the codes past that budget, and a much earlier one
  would eat into the DAC's hold. The output registers sit along the south edge, so
  the 536 ps left inside is mostly spare. The flat timing run reports the latency
  from the lane_clk pin.
- Host inputs. The host SerDes is balanced to the core_clk arrival at the lanes'
  write-side registers. Their hold is met inside the lanes, next to those registers,
  where the lane knows its clock latency. The top places no hold buffers on host
  paths, and its hold-buffer budget is kept for the SRAMs.

Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

Release 1.1: monitor polarity
=============================

Release 1.1 adds the per-lane ``negate`` bit of the Kauai-DPD interface (ALIGN bit 17),
which makes a batch adapt with ``-e``, because the sign of the monitor's error depends
on how each lane's DAC slice reaches the monitor. It is a functional ECO on the routed
1.0.1 top. The 1.0.1 sources stay as they are, so make still builds the 1.0.1
databases, and the RTL, model, bench, vector and constraint changes are
``eco/negate.patch``, which make applies to a copy of the sources in ``build/eco/src``
(flow/negate.mk). The lane is not touched and keeps its 1.0.1 sign-off.

Logic
-----

The patch adds six registers: ``negate[3:0]`` in the APB registers, the held argument
``cmd_negate`` (apb_clk) and the core's copy ``negate`` (core_clk), which loads with the
other argument copies in the command's idle state. The RTL negates the error in 13 bits
before the bias and the shift.

The routed 1.0.1 netlist maps the bias adder, the slot mux and the shift of the scale
stage as one cone of 11 levels, with no carry-in to use. The ECO netlist
(flow/negate_eco_netlist.py) therefore inverts the 48 error bits of the four slots
with ``negate``, which gives ``-e - 1``, and adds one to the scaled result when
``negate`` is set and the selected error's low ``step`` bits are a tie (bit
``step - 1`` set, the bits below clear), only when the update register loads. Only on
a tie do the two roundings differ. Each slot's tie is detected beside its own error
registers from the step register, and ``word_slot`` only selects the four tie flags,
which feed the increment of each bit directly. Every next state is matched for all 16
step codes, not only the legal 1 to 11, since equivalence compares every register
value. The scale stage gets 192 cells, the tie path from ``word_slot`` passes 6 cells,
and the main path through the 1.0.1 cone gains 4 (an XOR before it, and an AND, the
flip and an XOR after it). In the 1.0.1 sign-off the update register's worst setup slack at SS
is +223.0 ps, and +372.4 ps from the error registers. The six flops, their next-state
logic and the APB read of bit 17 take 32 cells, 224 in all before buffering.

A first netlist detected the tie after a slot mux of its own, 15 cells deep from
``word_slot``, and missed setup at SS by 25.5 ps and, with more sizing margin, by
9.6 ps in the trials of the whole ECO flow (runs/15_negate_eco.rst).

Method
------

The ECO stage (flow/negate_eco.py) works on the 1.0.1 top's routed database before
fill (``build/kauai_dpd/5_3_eco.odb``):

- it adds the ECO netlist, each new cell placed beside the logic that it joins and
  legalized with every 1.0.1 cell locked, so that no 1.0.1 cell moves or goes
- each new flop's clock pin goes on the nearest leaf of its own clock with the gating of
  the patched RTL, so the core copy sits on an ungated core_clk leaf of the register
  tree, and each new flop enters the nearest chain of its clock between two neighbouring
  flops that are not synchronizer stages, so the chains and scan ports stay as they were
- only the nets whose pins changed lose their wires and are routed again, incrementally
- the 1.0.1 timing rounds (shift, functional, shift again) follow as in 1.0.1, with the
  patched constraints
- a flat hold round then times the ECO's top with the lanes' routed netlists and
  parasitics (flow/negate_flat_hold.tcl, one sta session a mode and corner) and puts a
  BUFx2 hold buffer on the top's side of each lane input pin whose flat hold slack is
  under 5 ps, one for each 8 ps short (flow/negate_flat_hold.py), legalized with every
  other cell locked and routed incrementally. The rounds read the lanes through their
  Liberty views, whose scalar hold times on ``sym_in`` hide what the slew of the top's
  clock wire at a lane's clock pin does to the lane's own tree; only flat timing shows
  the 1.0.1 top's shift-mode hold miss from ``host_sym`` into the lanes' FIFO registers
  (signoff/pending). A pin with under 100 ps of setup at SS would be left and reported;
  the ``sym_in`` pins keep over 270 ps
- fill, extraction and GDS follow as in 1.0.1

Sign-off
--------

The ECO's configuration (signoff/kauai_dpd_eco.toml) includes the locked limits, reads
the patched copy's design description (``build/eco/design.json``), proves the ECO's top
against the patched RTL's synthesis (equiv) and the patched RTL (rtl), and keeps pins,
pin order, outline and placement of the 1.0.1 top before fill (``[frozen]``). Its
qualified crossing and the functional SDC's ``apb_held`` name ``cmd_negate`` with the
other held arguments. ``make signoff`` builds 1.0.1 and then the ECO, signs off the
lane, the 1.0.1 top and the ECO's top, and runs the own checks on the ECO's top from
the patched copy.

Release 1.1 was signed off by run 16, one ``make signoff`` from a clean checkout of commit
2e1bba3: SIGNOFF PASS for the lane, the 1.0.1 top and the ECO's top, and every own check
passed on the ECO's top (runs/16_release_1_1.rst). ``make handoff`` writes the ECO top's
views into ``build/handoff/kauai_dpd_eco``.

After release 1.1
=================

Release 1.1.1: the top's hand-off
---------------------------------

Release 1.1.1 completes the hand-off of release 1.1's top and changes no layout. The ECO's
top is the top that ships, so ``make handoff`` writes for it what it writes for the 1.0.1
top: the SDC of each mode resolved on the final layout at SS, TT and FF, and timing at three
corners with the lane's and the ECO's flat run (flow/timing_excerpts.tcl with the patched
constraints, flow/negate.mk).

The top's Liberty views are written from a session that reads the lanes through their views,
whose checks on the lane's input pins are scalar and taken at the sharp clock edge of the
lane's own session. At the top the lane's core_clk pin sees up to 85 ps of slew at FF, so a
top's view can be optimistic on the host pins, and the view check compared the view only
with a session of the same kind. Each corner of each top therefore also gets the same
writer's view with the lanes flat (flow/checks/flat_view.tcl): the lanes' routed netlists
and SPEF read as the flat check reads them, with the view writer's own settings, no driving
cell on any port, derates off and one corner a session. The flat check's own sessions are
not the reference, since their SDC driver on the clock ports puts the earliest core_clk sink
at SS 34.8 ps later (design review F1). The shipped view takes each figure from the two in
its pessimistic sense (flow/hold_view.py), and the view check compares every port check and
clock-tree, clock-to-output and pin-to-pin arc of it with the flat view, within the check's
0.5 ps, with a self-test on the release 1.1 top's FF view as written. The lane's views stay
as they are, since the top's sign-off reads them; the integration notes give their
difference from flat on the host pins and name the top's views as the ones to time the
block with (design review F5).

Release 1.2: the 1125 MHz grade
-------------------------------

The grade runs core_clk and lane_clk0 to lane_clk3 at 1125 MHz (888.889 ps) and obs_clk at
562.5 MHz (1777.778 ps). apb_clk and the tester's shift clock stay at 100 MHz. It is a full
implementation of release 1.1's function: both levels are synthesized afresh from the 1.0.1 RTL
with eco/negate.patch, so the polarity logic is synthesized with the engine, and built by the
released flow in a folder of their own (build/g1125, flow/g1125.mk). The outline, pins, pin
order, SRAM tower, SEGMENTS = 2, uncertainties, insertion caps, skews, hold-buffer and SLVT
limits and the IR split are those of release 1.1.

Port budgets. The host SerDes, the DAC slices and the monitor ADC run at the grade's rate, so each
port budget keeps its share of the period. What is left inside the block is the period less the
budget and the setup uncertainty (30 ps, 55 ps on obs_clk).

.. list-table:: Port budgets of the grade, ps
   :header-rows: 1
   :widths: 22 14 14 14 14 22

   * - Ports
     - Share
     - 1062.5 MHz
     - 1125 MHz
     - Left inside
     - Lane's budget at its pin
   * - ``host_sym``, ``host_valid``
     - 45.2%
     - 425
     - 401
     - 457.9
     - 501 (strip 100 ps)
   * - ``dac_code``
     - 39.8%
     - 375
     - 354
     - 504.9
     - 454 (strip 100 ps)
   * - ``mon_data``, ``mon_valid``
     - 49.9%
     - 940
     - 888
     - 834.8
     - none
   * - ports between the levels
     - 50%
     - 470.588
     - 444.444
     - 414.4
     - 444.444

Partition budgets. Every core_clk and lane_clk path loses 52.3 ps, and a path between the levels
with half of the period on each side loses 26.1 ps of its half. The lane's tightest path in run 13
was ``core_rst_n`` into the FIFO memory, a project budget: 18.5 ps to spare with half of the period
outside. Its top half, from the top's reset synchronizer over the north strip to the lane pin,
used about 402 ps at SS, as the end-to-end path's 87.4 ps of slack at the top and the lane's
18.5 ps give it. At the grade's period with half on each side the lane would
miss by 7.6 ps while the top half kept 42 ps, so the lane's ``core_rst_n`` budget gives the top
420 ps and the lane 18.5 - 52.3 + (470.588 - 420) = 16.8 ps on the unchanged path. The other
ports between the levels keep half of the period on each side.

Where the period goes. From run 13 and run 16 at SS, as the paths stood:

.. list-table:: Slack at SS before the grade, ps
   :header-rows: 1
   :widths: 52 16 16

   * - Path
     - 941.176 ps
     - 888.889 ps, unchanged
   * - lane, lane_clk (table read, adder tree)
     - +229.7
     - +177.4
   * - lane, core_clk (``core_rst_n`` into the FIFO memory)
     - +18.5
     - +16.8 with the budget above
   * - top, ``dac_code`` outputs through the lane view
     - +83.9
     - +52.6
   * - top, synchronized core reset into the lanes
     - +87.4
     - +35.1
   * - top and flat, polarity path of the scale stage (ECO netlist)
     - +32.7
     - -19.6

The polarity path was hand-built by the ECO after the tie of the low ``step`` bits. The grade's
fresh synthesis maps it with the engine's scale stage, and its slack is read in the grade's
record. Hold does not move with the period.

Clock pin slew window. In release 1.1 the top drove lane 3's core_clk pin over about 100 um of
wire from a tree buffer, which left 85 ps of slew at the pin at FF and slowed the lane's own root
buffer where only flat timing sees it. In the grade the top's tree is built as before, and then
each lane core_clk pin gets a clock buffer (BUFx12_ASAP7_75t_L) placed beside it, driven from the
net that fed the pin's old driver, so that its delay stands in for the old driver's
(flow/lane_clock_buffers.tcl). The lane is built before the top's tree, so its views take the
slew that the top can deliver as a window on its clock ports, for each corner: late clock paths
the largest slew and early ones the smallest. The lane's own runs keep the SDC's driving cell on
the clock ports, because sign-off requires a driving cell on every input, clocks included, in
both modes; its slew into the lane's clock pins (about 21 ps at SS on core_clk and 52 ps on
lane_clk) lies inside the window. A slower edge moves every lane sink later,
so each check sees the end of the window that is pessimistic for it. The window is the kit's
output transition of the driving cell over the range of its input slew and load, extrapolated below
the tables' smallest load as the timer does, with about 2 ps more below and 4 to 5 ps more above
for the wire at the pin. The grade's first top read 12.4 to 14.0 ps at SS and 7.2 to 7.9 ps at FF
at the buffered core_clk pins and up to 28.0 ps at FF at the lane_clk pins, which set the lower
core_clk bounds and the upper lane_clk bound at FF.

.. list-table:: Clock pin slew window, ps (constraints/clock_pin_slew_1125.tcl)
   :header-rows: 1
   :widths: 20 36 14 14 14

   * - Pin
     - Driver, input slew, load
     - SS
     - TT
     - FF
   * - ``core_clk``
     - BUFx12_ASAP7_75t_L at the pin, 5 to 150 ps, 2.5 to 5 fF
     - 10 to 28
     - 6 to 21
     - 5 to 18
   * - ``lane_clk``
     - the chip's BUFx4_ASAP7_75t_R at the top's port, 0 to 20 ps, 11 to 14 fF
     - 36 to 64
     - 24 to 41
     - 17 to 31

A session that knows its corner (the sign-off command's, and the flow's and checks' sessions of
one corner) takes that corner's window, and one that loads several corners takes their union,
which holds each. The top's clock pin slew check (flow/checks/clock_pin_slew.py) reads the slew at
every lane clock pin at each corner and mode and fails outside the window.

Host hold. The host's hold budget counts from the top's mean core_clk arrival, while in run 16
the lanes' FIFO registers clocked up to 33 ps later (the latest core_clk sink at SS, 302.9 ps,
against the top's 238.5 to 293.7 ps), and the north strip's port buffer and wire delay a symbol
by about 10 ps at FF. The lane therefore meets hold beside its FIFO registers for symbols that
arrive 30 ps before its own mean core_clk arrival (``sym_in`` and ``sym_valid`` input delay -min
-30 ps), and the top places no hold buffers on host paths (flow/checks/host_hold_buffers.py,
which fails on release 1.1's top with its 78) and has no flat hold round.

Scan ports. The top's own chains 16 to 18 start and end in the SRAM tower, far from their ports,
so their inputs keep 100 ps outside like their outputs. Chain 18 starts on an obs_clk register,
whose closest edge follows the core_clk launch by one core_clk period, and with the lanes' 344 ps
it missed by 42.7 ps at global route on the grade's first top.
