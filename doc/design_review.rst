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
     - ``make kauai_dpd-cell-checks``: hold buffers 2.11% of the top's cell area
       (19.8 um2) after routing in run 11
   * - R9
     - Windows of 80 ps in each level do not nest inside 100 ps across levels. A lane
       view timed with the port's driving cell adds about 25 ps, which gives 105 ps.
     - minor
     - core_clk within 60 ps in each level, lane views without ``set_driving_cell``,
       one corner a session
     - ``make clock-check-hier``: core_clk within 79.7 ps over both levels at SS,
       66.7 ps at TT and 64.6 ps at FF, with 41.6 ps at the top and 10.4 ps in a lane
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
       3.82% and VSS 3.22% against 2% in run 11, missed and listed in
       signoff/pending, where sign-off draws 7.84 mW from each master-table SRAM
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
