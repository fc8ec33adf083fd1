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
inside the top ``kauai_dpd``. Port and register behaviour is specified in the
Kauai-DPD interface. The targets are those of the Kauai-DPD block implementation
specification, Targets.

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
``dpd_pkg`` sets the size. It is planned at 3 and may drop to 2, which removes seg 0.
Throughput is the same in both cases.

The lane contains these units:

- ``lane_fifo``, a 16-word asynchronous FIFO of 51-bit words written on every
  core_clk cycle, so a host gap travels as an invalid word
- ``capture_tap`` on the write side, which gives the 7-symbol history of slot
  ``cap_slot`` to the top on core_clk
- ``window_former``, which holds the previous, current and next word and registers
  ``SEGMENTS`` x 25 indices
- ``corr_table`` (one per segment) and ``level_map``, clock-gated flops written only
  through the load port
- 25 ``slot_datapath`` columns with the read muxes in two registered halves, the level
  lookup, the adder and the saturating output register
- ``table_load``, the single-entry load port from core_clk

An invalid or missing word gives the idle code (level map entry 0, no correction)
in all 25 slots.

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
     - FIFO read word (``w``)
   * - 2
     - next word (``w+1``) read, ``w`` held as current, ``w-1`` as previous
   * - 3
     - window indices, ``SEGMENTS`` x 25 x 6 bits, symbol ``n`` and the word's valid
   * - 4
     - first read-mux half, 16:1 on index ``[3:0]`` for each of the four groups of
       index ``[5:4]``
   * - 5
     - second half, 4:1 on index ``[5:4]``, and the level lookup
   * - 6
     - sum and saturation, which is the ``dac_code`` output register

The code of word ``w`` therefore leaves on edge 6. The seventh edge is kept spare
for the table fanout in case placed timing needs it. The valid bit rides along
every stage and selects the idle code at edge 6.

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
- ``table_push``, which rounds all master entries of one lane to 4 bits and loads it
  through that lane's load port
- ``apb_regs`` on apb_clk, the register file, command and access channels to core_clk

The four master tables share one read address, one write address, one write data
bus and one mask, and have their own enables. Only one lane is adapted at a time.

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
     - read data registered (D), or the newer value from S or W
   * - r+2
     - sum registered (S), saturated to 20 bits
   * - r+3
     - the write port samples S, and S moves to the write register (W)
   * - r+4
     - a read here sees the new value in the SRAM

An update of the same entry and field issued before the previous one is written
takes the newer value by forwarding:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Distance between reads
     - Newer value from
     - Enters
   * - 1
     - S
     - the sum, in place of D
   * - 2
     - S
     - D
   * - 3
     - W
     - D (the SRAM returns the old word on the write edge)
   * - 4 and more
     - SRAM
     - normal read

The LMS loop is therefore four cycles, which is the specification's limit, and every
batch gives exactly the result of updating the entries one after another. The
reference model is written that way. Note that a record occupies ``SEGMENTS``
cycles, so two consecutive records that index one entry meet at a distance of 3
with ``SEGMENTS`` = 3 and 2 with ``SEGMENTS`` = 2.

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
     - each side's reset is synchronized into the other clock. Both sides stop at
       once, clear their pointer after 4 cycles of hold, and leave hold only when
       both resets are gone.
   * - Table load
     - core to lane
     - ``tload_req``, with ``tload_addr`` and ``tload_data`` held
     - four-phase handshake. The request is synchronized in the lane, and the address
       and data are qualified by it because the top holds them until the acknowledge.
   * - Load acknowledge
     - lane to core
     - ``tload_ack``
     - synchronized at the top
   * - Lane status
     - lane to core
     - ``status_underflow``
     - a level of at least 4 lane_clk cycles, synchronized at the top. Its rising edge
       sets the sticky flag. ``status_overflow`` is already on core_clk.
   * - Sample counters
     - core to obs
     - ``align_marker`` (``core_count[5]``), ``core_ready``
     - the obs counter loads a constant once, at the first rising edge of the
       synchronized marker after reset, and is free-running afterwards
   * - Alignment state
     - obs to core
     - ``obs_aligned``
     - synchronized, gates the capture start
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
     - ``cmd_req``, ``cmd_ack``, held arguments, result bits
     - four-phase. Arguments are copied at the CMD write and held. The result is held
       with the acknowledge.
   * - APB access
     - apb to core and back
     - ``acc_req``, ``acc_ack``, address, write data, write flag, read data, error
     - four-phase. The request side holds address and data, the core holds read data
       and error while its acknowledge is high.
   * - Core readiness
     - core to apb
     - ``core_ready``
     - synchronized, aborts both channels when it falls
   * - Capture slot
     - apb to core
     - ``cap_slot`` to the four lanes
     - a held command argument, static while any capture runs
   * - Resets
     - port to its domain
     - each ``*_rst_n``
     - one two-flop reset synchronizer of that domain

Resets
======

Each domain has an asynchronous active-low reset port, which passes through one
two-flop synchronizer of that domain. All other flops reset synchronously or not at
all, because the kit's scan flops have no asynchronous reset. The clock must
therefore run while its reset is asserted. A domain in reset holds its handshake
outputs low and accepts no transfer, and every handshake returns to idle when either
side is reset. A domain leaves reset on the second rising edge of its clock after
its port rises and accepts a transfer from the third.

Minimum lengths
---------------

A reset must last until each other domain that it affects has seen it and has
cleared what it must.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Reset
     - Minimum low
     - Derivation
   * - ``core_rst_n``
     - 48 core_clk cycles
     - its own synchronizer (2) and three apb_clk cycles (30 ns, 32 core cycles) for
       the APB side to see ``core_ready`` fall give 34. The obs side needs 3 obs
       cycles (6 core) and the lanes 3 + 4 cycles. We take 48 for margin.
   * - ``lane_rst_nN``
     - 16 lane_clk cycles
     - the lane's synchronizer (2), three core cycles for the write side to see it,
       and the write side's 4-cycle hold before its pointer clears give 9. The rest
       covers the unknown phase and the load acknowledge falling at the top.
   * - ``obs_rst_n``
     - 8 obs_clk cycles
     - its synchronizer (2) and three core cycles (1.5 obs cycles) for
       ``obs_aligned`` and ``obs_done`` to fall at the core give 4. We take twice that.
   * - ``apb_rst_n``
     - 4 apb_clk cycles
     - its synchronizer (2) and one cycle for the core to see both requests fall give
       3. We take 4.

Each reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 28 30 28

   * - Reset
     - Own domain
     - Other domains
     - First access after it
   * - ``core_rst_n``
     - capture, engine, push, FLAGS, core counters and both APB channels return to
       idle. Master, capture and obs SRAMs keep their contents, so a batch that was
       running leaves a partly updated master table.
     - every lane's FIFO stops and restarts empty, with idle codes meanwhile, and the
       lane tables are kept. The obs side drops its alignment and any capture. The
       APB side sees ``core_ready`` fall, ends a command with STATUS.aborted and an
       access with PSLVERR.
     - the host word sampled on the third core_clk edge after the port rises is the
       first one written. CMD writes and indirect accesses get PSLVERR until the APB
       side sees ``core_ready`` again. All lanes need a new calibration.
   * - ``lane_rst_nN``
     - read side, pipeline and tables return to their defaults, and ``tload_ack``
       falls. ``dac_code`` is 0 during the reset and the idle code (0x20) until the
       FIFO has primed.
     - the FIFO write side stops and discards host words without a flag. A load or
       push to the lane waits with its request high.
     - a request still high is served after the release. The lane's level map and
       tables must be loaded again and the lane calibrated.
   * - ``obs_rst_n``
     - the obs counter, alignment and capture return to idle. The obs SRAM keeps its
       contents.
     - a capture in progress ends early with ``cap_error``. A new capture waits at the
       core until the obs side is aligned again.
     - alignment comes back at the next marker edge, at most 128 core cycles plus the
       synchronizers after the release. All lanes need a new calibration.
   * - ``apb_rst_n``
     - registers return to their reset values and both requests fall.
     - a running command completes with the arguments of its CMD write. An access in
       flight may or may not have reached the core.
     - a transfer that starts before the release waits with PREADY low and completes
       afterwards with the reset values. STATUS.busy stays set until the core drops
       its acknowledge.

The resets may be asserted together and released in any order.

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
  ``lms_engine`` each have a gate.
- The lane's Liberty views leave ``scan_en`` free, so one set serves both modes at
  the top.

Alignment
=========

A free-running core_clk toggle ``core_phase`` and a 6-bit ``core_count`` that steps
on every second core cycle are cleared only by the core reset. After an obs or core
reset the obs side waits for the first rising edge of the synchronized
``core_count[5]`` and loads the 6-bit ``obs_count`` with a constant. It never
reloads until the next reset, so the two counts keep a fixed difference.

A capture is armed with a start count ``T`` that is 16 counts (32 core cycles)
ahead. Both sides start when their count reaches ``T``, so record ``k`` and sample ``k``
have the same time relation in every capture. The remaining constant has two parts:
``align_offset`` in whole samples and ``cap_phase`` for the odd core cycle. Both are
kept per lane, because the FIFO residence and the path to the monitor differ from
lane to lane. Firmware finds them by correlation, and the Kauai-DPD interface, Alignment
calibration, says when it must do so again.

Floorplan
=========

Data flows from the host pins on the north edge, down through the lanes, to the DAC
pins on the south edge. The monitor comes in from the west and the APB bus from the
east.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Region
     - Size (estimate)
     - Contents
   * - die
     - 288 x 144 um
     - 2:1 outline, long side south
   * - lanes (4)
     - 54 x 134 um each
     - in a row on the south edge, lane 0 west, each under its DAC pins
   * - lane channels
     - 8 um (10 at most)
     - repeaters and synchronizers under partial blockages
   * - west tower
     - 32 um wide, full height
     - six SRAMs, engine, capture controller, APB slave
   * - north strip
     - 6 um
     - host port buffers, table-load, capture and APB wires, core_clk trunk
   * - south strip
     - 4 um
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
     - 84
     - east
   * - scan
     - ``scan_en``, ``scan_in`` [19:0], ``scan_out`` [19:0]
     - 41
     - east

The densest edge is under a lane, where 202 pins share 54 um, a pitch of about
0.27 um, or five M5 tracks. A lane has 102 pins on its north edge and 202 on its
south edge.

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
- SRAM clock pins are taken off the macro tree before clock tree synthesis and hung
  on the register tree afterwards, so SRAM and flop latencies match. Where hold
  needs it, they are tapped about 40 ps ahead of their launching flops, because every
  SRAM input needs 50 ps of hold at every corner and has over 600 ps of setup slack.
- Clock nets are estimated on M5.

Sizes and margins
=================

Lane area
---------

The lane at ``SEGMENTS`` = 3 is dominated by flops and read muxes. Areas are those of
``SDFHx1`` (0.3645 um2) and about 0.9 um2 for a 16:1 mux bit.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Group
     - Flops
     - Area (um2)
   * - FIFO storage, 16 x 51
     - 816
     - 297
   * - FIFO pointers, synchronizers, priming
     - 60
     - 22
   * - capture tap, three words and the window
     - 170
     - 62
   * - window former, three words
     - 153
     - 56
   * - window indices, symbol and valid (edge 3)
     - 501
     - 183
   * - correction tables and level map
     - 800
     - 292
   * - first mux half, index ``[5:4]``, symbol (edge 4)
     - 1,401
     - 511
   * - second half and level (edge 5)
     - 501
     - 183
   * - output register (edge 6)
     - 200
     - 73
   * - load port and reset synchronizers
     - 20
     - 7
   * - flops in total
     - 4,622
     - 1,685
   * - 16:1 read muxes, 3 x 25 x 16
     -
     - 1,080
   * - second-half and level muxes, adders, FIFO read mux
     -
     - 250
   * - enables of table and FIFO entries
     -
     - 160
   * - table fanout buffers, taps, control
     -
     - 400
   * - lane cells
     -
     - about 3,600

At 50% the lane core needs 7,200 um2, which gives the 54 x 134 um outline. The
starting utilization is held low because the lane is bound by table fanout. At
``SEGMENTS`` = 2 the tables, indices and first-half registers lose a third, and the
outline may shrink after the first synthesis.

Utilization is measured by the project's script. In the lane it is cell area, taps
included, over the lane's core. At the top it is the top's own standard-cell area
over the rows where top logic is placed, which is the core less the lanes, the SRAMs
with their halos, the channels and the two strips. The strips and channels hold only
port buffers, repeaters and synchronizers under partial blockages and are left out
of the figure.

Top area and die
----------------

The top's own logic is about 1,350 um2 (12,000 cells of about 0.11 um2). At 52% it
needs about 2,600 um2 of rows. The six SRAMs take 8.36 um by 187.6 um of height in
total (1,568 um2), about 2,070 um2 with their halos. A tower 32 um wide over the full
144 um height holds 4,608 um2 and leaves about 2,540 um2 of rows, which is 53% for
the estimate. The left column (two 64x64 and the 256x32) is 98 um tall and the right
column (two 64x64 and the 128x64) 90 um, so both fit the height with room for the
channel mouths.

The die is the smallest 2:1 outline that holds these:

- width: four lanes (216 um), three lane channels and one channel to the tower
  (32 um), the tower (32 um) and core margins (8 um), which is 288 um
- height: lane (134 um), north strip (6 um) and south strip (4 um), which is 144 um

Both figures are resized from the first synthesized cell area, and the outline becomes
a goal at RTL freeze.

Hold buffers
------------

Hold buffers must stay under 8% of standard-cell area at each level separately.

- Lane: 8% of 3,600 um2 is about 290 um2, or about 5,000 ``HB1xp67`` cells. Hold
  pressure is on the short FIFO paths at FF, the host inputs and the scan hops.
- Top: 8% of 1,350 um2 is only about 110 um2, or about 1,900 ``HB1xp67``. The 754 SRAM
  inputs at two to three buffers each would need 88 to 132 um2. Because the four
  master tables share address, data and mask nets, unused bits are tied and the
  obs SRAM's sample is repeated in all four slots, only about 120 SRAM input nets
  are driven, which is about 20 um2 at the same rate. The early clock taps remove
  most of the rest.

Vt mix
------

SLVT is limited to 28% of cells at each level, which is about 7,800 cells in a lane of
28,000 and 3,400 at the top. Flops and clock buffers are kept out of SLVT, so the
share goes to the paths that need it, mainly the read-mux halves and the sum. The
first synthesis gives the real share.

FIFO depth
----------

With continuous traffic the read side starts when its synchronized view of the fill
reaches 4. By then 6 to 7 words are written, because the write pointer arrives two to
three cycles late. The write side sees the read pointer equally late, so it sees 8 to
10 words. Eight words would report full at the first start (R1). Sixteen words, the
next size with Gray pointers, leave six words of margin on the write side and four
on the read side. Since the two clocks have the same frequency, the residence stays
put between resets.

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
     - across the tower to the obs_capture registers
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

First synthesis
===============

The estimates above are replaced by the first synthesis at full size. ``SEGMENTS``
stays 3 unless that synthesis shows the lane cannot close, and the value chosen is
entered here.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - Estimate
     - First synthesis
   * - ``SEGMENTS``
     - 3
     - open
   * - lane cells
     - 28,000
     - open
   * - lane cell area
     - 3,600 um2
     - open
   * - top cells (own)
     - 12,000
     - open
   * - top cell area (own)
     - 1,350 um2
     - open
   * - lane outline at 50%
     - 54 x 134 um
     - open
   * - die
     - 288 x 144 um
     - open
   * - SLVT share, lane and top
     - 28% at most
     - open
