============================
Kauai-DPD integration notes
============================

Kauai-DPD is a hard macro that carries the four transmit lanes of the module DSP
from the host SerDes to the DAC slices. It sits with its long side on the DAC row,
each lane under its slice, and takes its host words from the north. These notes
list what the chip must provide and how firmware runs the adaptation. Ports,
registers, reset lengths and reset effects are specified in the Kauai-DPD interface.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 26 42

   * - Clock
     - Frequency
     - Source
     - Condition
   * - ``core_clk``
     - 1062.5 MHz
     - module PLL, host edge
     - same frequency as every lane_clk
   * - ``lane_clk0`` to ``lane_clk3``
     - 1062.5 MHz
     - DAC slice of each lane
     - same PLL as core_clk, any phase
   * - ``obs_clk``
     - 531.25 MHz
     - monitor ADC
     - from the same reference, with a phase to core_clk that stays fixed after reset
   * - ``apb_clk``
     - 100 MHz
     - system controller
     - none
   * - tester clock
     - 100 MHz
     - tester, on every clock pin
     - scan shift only, with ``scan_en`` high

We rely on two relations that timing does not use:

- The lane FIFOs have the same rate on both sides. A lane_clk that stops or slips
  shows up as an underflow or overflow in FLAGS.
- The record-to-sample alignment holds only while obs_clk keeps its phase to
  core_clk. A phase step needs a new calibration, just like a reset.

Port timing counts from the mean clock arrival at the port registers. The DAC slices
must sample ``dac_codeN`` against a lane_clk latency of about 400 ps at SS at the DAC
registers, and the host SerDes must launch against the core_clk arrival at the lanes'
write registers. The exact latencies at each corner are in the hand-off timing
reports.

Resets
======

Every reset port is asynchronous and active low, and every domain resets
synchronously behind a two-flop synchronizer. Each clock must therefore run while its
reset is low, and core_clk and lane_clkN must both run while either core_rst_n or
lane_rst_nN is low. At power-up all resets are asserted together with the clocks
running and may be released in any order. The minimum lengths are in the Kauai-DPD
interface, Resets.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - After it, firmware must
   * - ``core_rst_n``
     - wait until STATUS.busy falls (the core clears the master tables first), write
       the master entries back from its own copy and recalibrate all lanes. The lane
       tables are kept, and a PUSH before the write-back would load zeros into them.
   * - ``lane_rst_nN``
     - load the lane's level map, push its table and recalibrate it
   * - ``obs_rst_n``
     - recalibrate all lanes
   * - ``apb_rst_n``
     - write STEP, CAP_SLOT, MSEL and the four ALIGN registers again

The capture and obs SRAMs are never cleared and hold undefined data after power-up
until a capture writes them.

Firmware sequence
=================

A command is started by a CMD write and runs until STATUS.busy falls. A CMD write
while busy gets PSLVERR, so firmware polls busy between commands. STATUS.aborted
after a command means a core reset cut it off.

Bring-up:

#. Wait until STATUS.busy is 0, then read ID and take ``SEGMENTS`` from it.
#. Load each lane's level map with four LOAD commands (``addr`` 0xC0 to 0xC3,
   ``data`` the level of symbols 0 to 3).
#. The master entries start at 0. To start from a stored table, set MSEL to each
   existing segment in turn and write its 64 entries for the lane. Then PUSH the lane.
#. Calibrate each lane. Switch the monitor to the lane, CAPTURE in both
   ``cap_phase`` values, read the capture and obs windows, find ``align_offset`` and
   ``cap_phase`` by correlation and write them to the lane's ALIGN register.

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

Captures and batches run while the lanes carry traffic. Codes during a push mix old
and new entries for about 1,500 core cycles.

Power, pins and scan
====================

- The top's mesh is on M8 and M9. Its IR figure rests on the bump array that its
  sign-off configuration models (``power.sources``), so the chip's bumps over the
  block must be at least as dense.
- Pins are placed by interface: host and core_clk north, DAC codes and lane clocks
  and resets south under each lane, monitor west, APB and scan east. Every port
  expects a driver no weaker than ``BUFx4_ASAP7_75t_R`` and a load of 5 fF.
- ``scan_en`` must be 0 in functional mode. The 20 chains (``[4N+3:4N]`` lane N,
  ``[19:16]`` top) shift at 100 MHz with every clock pin on the tester clock.

Hand-off views
==============

The Makefile builds all views from a clean checkout, for the lane and for the top.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - final layout of ``dpd_lane`` and ``kauai_dpd``
   * - LEF
     - abstracts of both levels
   * - Liberty
     - timing views of both levels at SS, TT and FF, written one corner a session
       and without the port driving cell
   * - netlist
     - final Verilog netlist of both levels, with scan
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - constraints for ``func`` and ``shift``
   * - timing reports
     - setup and hold at SS, TT and FF in both modes, and the clock latencies at the
       port registers
   * - hold-buffer area
     - hold-buffer area and share at each level
