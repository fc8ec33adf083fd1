=========================
Kauai-DPD design review
=========================

The plan was reviewed against the specification alone, by working concrete cases
through it and recomputing its budgets. Only faults shown by a failing case were
kept. Every fix below is in the Kauai-DPD plan and the Kauai-DPD interface.

Testbench runs are named by their ``+test=`` argument, and flow checks by their make
target. Figures from the layout are those of the first full sign-off
(runs/10_first_signoff.rst).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An 8-word lane FIFO that starts reading at a fill of 4 is seen as 8 to 10 full
       from the write side, because of the two synchronizer delays. It reports full at
       the first start, drops a host word and flags overflow.
     - serious
     - 16 words with 5-bit Gray pointers, start at a fill of 4
     - ``workload``: the model's stream on four lanes at different lane_clk phases
       from reset, every code compared, FLAGS clear
   * - R2
     - A reset of one FIFO side alone breaks the stream. After a core reset the write
       pointer jumps by several Gray bits and the reader replays old words. After a
       lane reset the writer sees a false full and drops words.
     - serious
     - each side's reset is synchronized into the other clock, both pointers are held
       until both sides are out of reset, priming restarts, and the minimum reset
       lengths cover the other clock
     - ``reset_alone``, ``reset_all``, ``reset_sweep``: each reset alone, all
       together, and swept across a table load, at the minimum lengths, with the
       codes after recovery compared with the model
   * - R3
     - The record parity follows the core cycle in which the capture command lands, so
       half of all captures pair each error with a symbol 25 positions away. Host gaps
       also move the FIFO residence for good.
     - serious
     - free-running core toggle with ``cap_phase``, FIFO written every cycle with the
       valid as a bit, calibration after power-up and resets
     - ``align``: captures in both ``cap_phase`` values and with commands in both
       core-cycle parities. ``adapt``: a capture with half the host words invalid
   * - R4
     - A gap in ``mon_valid`` shifts every later sample, and with an offset ``A`` the
       last ``A`` records read samples that were never captured.
     - serious
     - samples written every obs cycle with ``mon_valid`` in bit 12, records 0 to
       ``511 - A`` processed, invalid samples skipped
     - ``adapt``: a capture with monitor gaps and a batch at offset 37. ``lms``: a
       batch at offset 511. Both against the model
   * - R5
     - A truncating shift biases the update. At step 11 every error maps to -1 or 0,
       so the entries only fall until they saturate.
     - serious
     - rounding to nearest, and only steps 1 to 11 accepted (PSLVERR otherwise)
     - ``lms``: zero-mean batches at steps 1 and 11 with no drift. ``lms`` and
       ``flags``: refused STEP writes
   * - R6
     - The top cannot start at 52% in the outline as drawn. Its own cells over its free
       area give 13%, and counting lanes and SRAMs gives 76%.
     - serious
     - utilization defined for each level, with the tower width taken from 52%
     - ``flow/check_floorplan.py`` at floorplan and after placement, and the cell checks
       (``make kauai_dpd-cell-checks``) after routing: 52.8% of the logic band at the
       floorplan, 49.9% routed
   * - R7
     - A 50 x 126 um lane cannot hold the lane at 50%. The estimated cell area of
       about 3,600 um2 is 57% of it before hold buffers and growth.
     - serious
     - lane and die sized from the first synthesis by the floorplan step
     - first synthesis counts in the plan, and the lane's utilization in
       ``flow/check_floorplan.py`` and ``make dpd_lane-cell-checks`` (49.4% at the
       floorplan, 47.8% routed)
   * - R8
     - The SRAM inputs alone overrun the top's hold-buffer budget. 754 inputs at two
       to three buffers each need 88 to 132 um2, against about 110 um2.
     - serious
     - shared master address, data and mask nets, tied unused bits, SRAM clock pins on
       the register tree (the planned 40 ps early tap was dropped, because the mask path
       has no setup margin to give), hold repaired on routes only
     - ``make kauai_dpd-cell-checks``: hold buffers 2.51% of the top's cell area
       (22.2 um2) after routing in run 13
   * - R9
     - Windows of 80 ps in each level do not nest inside 100 ps across levels. A lane
       view timed with the port's driving cell adds about 25 ps, which gives 105 ps.
     - minor
     - core_clk within 60 ps in each level, lane views without ``set_driving_cell``,
       one corner a session
     - ``make clock-check-hier``: core_clk within 69.3 ps over both levels at SS,
       67.0 ps at TT and 65.9 ps at FF, with 54.8 ps at the top and 10.3 ps in a lane
       (run 13)
   * - R10
     - An APB access to the single-port capture SRAM collides with a capture, and a
       master entry written after a push leaves the lane table stale.
     - minor
     - one busy flag over capture, batch and push, PSLVERR for windows and commands
       while busy, master entries reach the lane only by PUSH
     - ``adapt``: window accesses and a second command during a capture, a batch
       and a push, checked for PSLVERR and unchanged results
   * - R11
     - A table load takes about 12 core cycles, not 8, so a push takes about 2,300
       cycles at ``SEGMENTS`` = 3.
     - minor
     - figures corrected
     - ``workload`` and ``adapt``: push time measured and bounded
   * - R12
     - The kit's register-file models have single-port pins and OR their writes, so
       they match neither the LEF nor masked writes.
     - minor
     - a two-clock model with write masks written for the project, with old data on a
       read at the edge of a write to that address
     - ``lms``: the ``repeat_index`` case, which updates one entry in consecutive
       records and in alternate records, against the model. With ``SEGMENTS`` = 2
       this reaches distance 2 (forwarding) and 4 (the first plain read). Distance 3
       occurs only with ``SEGMENTS`` = 3.

Second review
=============

The revised plan was reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Capture start one sample early or late. The start pulse crosses into obs_clk
       through a synchronizer, so the obs side starts one cycle earlier or later
       depending on where the pulse meets its edge. The pairing of records with
       samples then changes from one capture to the next, which calibration cannot
       follow.
     - serious
     - sample counters on both sides, aligned once after reset, and a capture armed
       with a start count 16 counts ahead on which both sides start
     - ``align``: repeated captures at random command times and with the obs_clk
       edge moved across the core_clk edge, with a constant pairing
   * - 2
     - LMS adapting on host gaps. Records of invalid host words, which went out as
       idle codes, were used as windows of zeros, so the errors of idle codes were
       added to those entries.
     - serious
     - ``cap_valid`` in bit 15 of every record (the lane number moved to the command),
       and a record is skipped unless both it and its sample are valid
     - ``adapt``: a capture with half the host words invalid and its batch against
       the model
   * - 3
     - Top-level IR without lane current. The top's analysis counted only its own
       cells and SRAMs, so the drop at the lanes' supply pins was far too low.
     - serious
     - each lane's current is drawn at the lane's M6 supply pins, and every macro is
       given a power, the lane's from its own workload run
     - sign-off ir at the top with each lane's power from its own run: VDD drops
       1.36% and VSS 1.15% against 2% in run 13 (1.36% and 1.30% in run 12), after
       the SRAM clock gates and the grid over the SRAMs (3.82% and 3.22% in run 11)
   * - 4
     - Port delays without a clock reference. Written against the bare clock, the DAC
       output budget counts the whole lane_clk tree into the path, and the host
       inputs need hold buffers for the full core_clk latency.
     - serious
     - port delays count from the mean clock arrival at the port registers, the DAC
       registers' latency is held near 400 ps at SS, and host input hold is met
       inside the lanes
     - sign-off sdc and clocks (port budgets and port-register skew) pass at both
       levels, and ``make flat-timing`` times the DAC path from the lane_clk pin
       through the lanes' netlists (setup +0.2 ps at SS overall)
   * - 5
     - Alignment per lane and after an underflow. One alignment for all lanes fails
       because FIFO residence differs between lanes, and an underflow primes the FIFO
       again and moves that residence, so the lane adapts against the wrong symbols.
     - serious
     - ``align_offset`` and ``cap_phase`` per lane, and recalibration after any
       underflow or overflow of that lane, which FLAGS shows
     - ``align``: two lanes with different monitor delays get their own offsets
       through their own ALIGN registers. After underflows with core_clk stopped for
       13 and 128 cycles, FLAGS shows them, and a new calibration of lane 2 pairs
       every record exactly, in its own captures and in the next one. ``flags``:
       underflow and overflow set the lane's bits.

Review after the first full pass
================================

The plan's changes after the first full pass were read against the specification
and the design as built, by working cases through them. Each case below was fixed in
the plan before the change was made, and is shown by the test, assertion or run in
the last column on the design as run 12 or run 13 built it (runs/12_closure.rst,
runs/13_signoff.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by, and outcome
   * - D1
     - The SRAM gates do not fit the top's tree hooks. The hooks detached every SRAM
       clock pin before the tree and re-hung it after, so a gate in the wrapper would
       drive nothing during the tree build and be left where the builder puts it. The
       SRAM pins would end up about 30 ps after their flops, top core_clk skew would
       rise from 47 to about 77 ps, and every SRAM read path would lose 30 ps.
     - serious
     - the gate takes the place of the SRAM's clock buffer: the hooks detach the
       gate's clock pin and hang it from the register tree beside its SRAM, and the
       clock check lists each SRAM clock pin against its launching flops
     - ``make kauai_dpd-clock-check``, SRAM clock pins against their launching
       registers at SS, TT and FF: every SRAM pin between 33.5 ps before and 18.0 ps
       after its latest launching register, and top core_clk skew 54.8 ps at SS in
       run 13 (60 ps allowed), met
   * - D2
     - The gate enables would come from the same combinational command-state logic as
       the SRAM enables and the write-data mux, which already failed setup by 5.4 ps,
       and a latch gate needs its enable about 60 ps before its clock pin.
     - serious
     - each gate's enable is a register beside the gate, set one cycle ahead of the
       first access and cleared after the last; the SRAM enables still select the
       cycles
     - setup at SS on every SRAM gate's enable pin, at least +632.4 ps on run 12's
       database (an sta session with the sign-off SDC and SS parasitics); bench
       runs ``adapt``, ``lms``, ``align``, ``workload``, ``reset_alone`` and
       ``reset_all`` read and write each SRAM right after reset and after each
       batch, push and capture, and check the clear, all exact; met
   * - D3
     - An ECO that repairs one corner a session lets FF hold repair buffer the SRAM
       write-data pins without seeing their SS setup, and the later SS session can
       only resize.
     - serious
     - the ECO repairs with every corner of a mode in one session and then reports
       each corner alone as sign-off does; the two views must agree on the worst paths
     - ``make eco-agreement``: the ECO's one-corner tables against sign-off on the
       ten worst setup and hold paths of each mode, corner and level, 240 rows
       within 0.01 ps in runs 12 and 13, met. In run 12 a shift-mode hold miss at
       FF (-8.3 ps) came from the ECO's own route, which slowed the apb_clk trunk
       after the repair. A third round now repairs shift-mode hold on the
       functional round's extraction, and run 13 met it (+5.2 ps at FF)
   * - D4
     - A capture and a batch with their APB turnarounds take about 2,300 core cycles,
       more than the 2,100-cycle window, and sign-off averaged power over the whole
       run (mostly table loading), so the batch was about 3% of the power window.
     - minor
     - a window and stream of at least 2,400 cycles, FIGURE marks at the window's
       ends, and the power window set to them
     - ``workload``: FIGURE window_from_ns and window_to_ns, a 2,450-cycle window
       holding the capture and batch (2,278 cycles), sign-off's power over that
       window (85.75 mW in run 12, 85.69 mW in run 13, workload_ns 2,307.9) and the
       stream exact against the model, met
   * - D5
     - The obs SRAM's write clock was to open only on word writes, but obs_capture
       writes one masked 16-bit slot every obs cycle, so 384 of 512 samples would be
       lost.
     - minor
     - the obs write gate is open from each sample taken to one cycle after the last
       write
     - ``adapt``, ``align`` and ``workload``: all 512 samples of a capture read back
       and checked, exact in run 12; a gate that opened late or closed early failed
       them in a fault trial, met

Review of the plan after release 1.0
====================================

One reading of the plan's section on the releases after 1.0 against the specification, the
interface and the parts of the RTL, constraints and flow that the change touches. E1 to E4
concern the ECO of release 1.1 and E5 the view check of release 1.0.1. E6 was found by the own
flat check on the fourth ECO trial.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The new held argument ``cmd_negate`` crosses from apb_clk to core_clk, but the
       functional SDC bounds the held arguments by naming each register and the
       sign-off configuration lists them in its qualified crossing. Unchanged, the path
       would be timed as a synchronous 117.6 ps path with a hold check, and the
       crossing check would find an unlisted crossing.
     - serious
     - the ECO's patch adds ``cmd_negate`` to ``apb_held`` in the functional SDC, and
       the ECO's configuration adds it to the qualified command arguments
     - the ECO's sign-off: crossings (18 items), exceptions and slack passed on the fourth
       and fifth ECO trials and in run 16's clean make signoff, with ``cmd_negate`` among
       the qualified arguments; met (runs/16_release_1_1.rst)
   * - E2
     - The routed netlist has no carry-in on the scale stage, and inverting the error
       alone gives ``-e - 1``, wrong on every tie (e = 1 at step 1 gives -1 for 0).
     - serious
     - invert the error bits with ``negate`` and add one after the shift on a tie of the
       low ``step`` bits
     - equivalence of the ECO's top against the patched RTL's synthesis and the
       patched RTL, passed on the trials and failed on netlists without the tie
       increment or with two slots' ties swapped; the ``negate`` run at steps 1, 2 and
       11 with ties and both rails, exact. The first netlist detected the tie after a
       slot mux and missed setup at SS by 25.5 and 9.6 ps; with each slot's tie detected
       beside its registers the fourth trial met it (+31.0 ps), and run 16 (+32.7 ps);
       met
   * - E3
     - The nearest clock leaf to the scale stage is gated by the LMS engine's clock
       gate, which is off in the idle cycle in which the core copy of ``negate``
       loads, so a negate batch would adapt with ``+e``.
     - minor
     - the core copy hangs on an ungated core_clk leaf of the register tree
     - the ``negate`` run (a negate batch right after a core reset and after a batch
       with ``negate`` 0, exact against the model), passed on the patched RTL and on the
       ECO trials' netlists and in run 16 (gatesim); equivalence of clocks and next
       states, passed; met
   * - E4
     - Goals on the cells added and nets re-routed, taken from the ECO netlist alone,
       are overrun by the ECO's own timing rounds (26 cells and 52 nets at the top in
       run 13).
     - minor
     - the goals come from a trial of the whole ECO flow with a stated margin
     - the second trial of the whole ECO flow added 199 cells and re-routed 373 nets
       (188 and 321 in the ECO stage), and the goals were set at 250 and 470; the
       fourth trial, with the larger netlist, added 229 and re-routed 405 and passed
       them, and the goals are now 290 and 510, a quarter above it; with the flat hold
       round (E6) the fifth trial and run 16 added 254 and re-routed 465, within them
   * - E5
     - The views are written without a driving cell on the clock port, while the clock
       check reads the SDC's driver, so a check of the arcs against the clock check's
       figures fails a correct view (203.3 against 238.1 ps at the top's earliest
       core_clk sink at SS).
     - minor
     - each view's arcs are compared with latencies taken by a session with the view
       writer's own settings
     - ``make handoff``'s view check on every view of both levels, largest difference
       0.0012 ps against a tolerance of 0.5 ps, and its self-test, which fails on the
       release 1.0 SS view; met in release 1.0.1 (runs/14_views.rst)
   * - E6
     - The ECO's timing rounds read the lanes through their Liberty views, whose hold on
       ``sym_in`` is a scalar check against the lane's clock pin. The 85 ps of slew on the
       top's core_clk wire at lane 3's pin slows the lane's own root buffer, which only
       flat timing shows, so the ECO's top keeps the 1.0.1 top's flat shift-mode hold miss
       from ``host_sym`` into the FIFO registers (-0.3 ps at FF on the fourth trial).
     - serious
     - a flat hold round after the rounds: the ECO's top timed with the lanes' netlists and
       parasitics, and a hold buffer on the top's side of each lane input pin under 5 ps
     - the own flat check on the ECO's top: shift hold +6.5 ps at SS and +4.7 ps at FF
       on the fifth trial (25 buffers, runs/15_negate_eco.rst) and in run 16's clean make
       signoff of release 1.1 (runs/16_release_1_1.rst); met

Review of the plan after release 1.1
====================================

One reading of the plan's section on the releases after 1.1 (doc/plan.rst) against the
specification and the locked limits of the 1125 MHz grade. F1 and F5 concern the hand-off of
release 1.1.1, F2 to F4 the grade of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The top's views are to be compared with flat timing, but the flat check's
       sessions drive the clock ports with the SDC's BUFx4 and the view writer does not.
       At SS the top's earliest core_clk sink reads 238.1 ps with the driver and 203.3 ps
       without, so any tolerance tight enough for the host hold gap would rewrite a
       correct min clock-tree arc by 34.8 ps.
     - serious
     - the flat reference is the same writer's view with the lanes flat and the writer's
       own settings (flow/checks/flat_view.tcl), and a figure is held only where the view
       lies on its optimistic side
     - ``make handoff``'s view check of every figure of both tops' views at SS, TT and FF
       against the flat view, and its self-test, which fails on the release 1.1 top's FF
       view as written (``host_sym`` hold 12.1 ps short); no shipped figure optimistic,
       min clock-tree arcs unchanged (run 17, runs/17_release_1_1_1.rst); met
   * - F2
     - The grade's lane views were to take the worst slew at any lane clock pin for every
       arc, which is pessimistic for ``sym_in`` hold but optimistic for ``sym_in`` setup
       and for hold on paths launched in the lane, at the lanes whose pins see a sharper
       edge.
     - minor
     - the lane's clock ports take a slew window: late paths the largest slew, early paths
       the smallest
     - the grade's flat timing against the top's run, path by path at every lane pin, at
       SS, TT and FF in both modes (make g1125-lane-pins): ``sym_in`` hold at most 5.5 ps
       above flat against 18.1 ps in release 1.1, but the outputs' single clock-to-output
       arc reads hold up to 21.5 ps above flat, so the comparison fails at its 1.0 ps
       tolerance in runs 18 and 19 and is listed (runs/18_g1125.rst, runs/19_release_1_2.rst);
       the slew window is in the lane's views
       only, since sign-off requires the driving cell in the lane's runs; open
   * - F3
     - The lane is routed and its views written before the top's tree exists, so with a
       derived slew target nothing would check the slew that the top delivers.
     - minor
     - the lane takes the window that the plan derives for each corner, and the top's
       clock check reads the slew at each lane clock pin at each corner and mode
     - the grade's clock pin slew check (flow/checks/clock_pin_slew.py) at every lane clock
       pin at SS, TT and FF in both modes, passed on the grade's top, and its self-test,
       which fails on release 1.1's top (lane 3's unbuffered core_clk pin, 85.5 ps at FF);
       met in run 18 and again in run 19, the clean make signoff of release 1.2
   * - F4
     - The plan's period table gave the flat worst core_clk path as +71.7 ps, run 14's
       figure for 1.0.1. Release 1.1's flat run times the polarity path at +32.7 ps,
       which the grade's period takes to -19.6 ps.
     - minor
     - the row is taken from run 16's flat run, and the polarity path is among those to
       redesign
     - the grade's flat timing: the fresh synthesis maps the polarity logic with the
       engine, and the top's and the flat run close the LMS update path at +28.1 ps at SS
       (``u_lms_engine.update[7]``; the top's worst path, +10.2 ps, is the access read data),
       runs/18_g1125.rst; met in run 18 and again in run 19, the clean make signoff of release 1.2
   * - F5
     - 1.1.1 ships the lane's views unchanged, and a chip flow that times the top's
       netlist with them repeats the session that read +5.2 ps where flat read -2.4 ps
       on ``host_sym`` hold at FF.
     - minor
     - the integration notes say that the lane's views serve the top's sign-off, give
       their difference from flat on the host pins, and name the top's views as the ones
       to time the block with
     - the integration notes of release 1.1.1 (The lane's views): ``host_sym`` hold
       19.9, 15.4 and 12.1 ps short at SS, TT and FF through the lane's views (run 17);
       met for 1.1.1, and for the grade with the slew window (F2)
