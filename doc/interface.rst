===================
Kauai-DPD interface
===================

The top ``kauai_dpd`` takes four host symbol streams on core_clk and sends four DAC
code streams, each on its lane_clk. It captures windows and monitor errors, adapts
the lane tables by LMS, and is controlled over APB3. The lane partition ``dpd_lane``
is specified at its ports too, because it is hardened and verified on its own.

Every input is sampled and every output launched on the rising edge of its clock.
Edge in the port tables is the side of the outline where the pin is placed. Clock
periods and crossings are in the Kauai-DPD plan, sections Clocking and Clock-domain
crossings. ``SEGMENTS`` is 2 in this design, and the rules below also give the values
for 3.

Top ports
=========

``K`` is the lane number, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 8 48

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - 1
     - in
     -
     - north
     - main clock, 1062.5 MHz
   * - ``core_rst_n``
     - 1
     - in
     - async
     - north
     - core reset, active low
   * - ``host_symK``
     - 50
     - in
     - core_clk
     - north
     - 25 PAM4 symbols, symbol ``s`` at ``[2s+1:2s]``, above lane K
   * - ``host_validK``
     - 1
     - in
     - core_clk
     - north
     - the word is valid. There is no backpressure.
   * - ``lane_clkK``
     - 1
     - in
     -
     - south
     - clock of lane K from its DAC slice, 1062.5 MHz
   * - ``lane_rst_nK``
     - 1
     - in
     - async
     - south
     - reset of lane K, active low
   * - ``dac_codeK``
     - 200
     - out
     - lane_clkK
     - south
     - 25 codes, slot ``s`` at ``[8s+7:8s]``, under lane K
   * - ``obs_clk``
     - 1
     - in
     -
     - west
     - monitor clock, 531.25 MHz
   * - ``obs_rst_n``
     - 1
     - in
     - async
     - west
     - monitor reset, active low
   * - ``mon_data``
     - 12
     - in
     - obs_clk
     - west
     - signed error sample of the lane that the monitor is switched to
   * - ``mon_valid``
     - 1
     - in
     - obs_clk
     - west
     - the sample is valid
   * - ``apb_clk``
     - 1
     - in
     -
     - east
     - APB clock, 100 MHz
   * - ``apb_rst_n``
     - 1
     - in
     - async
     - east
     - APB reset, active low
   * - ``apb_paddr``
     - 12
     - in
     - apb_clk
     - east
     - byte address, bits ``[1:0]`` ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1
     - in
     - apb_clk
     - east
     - APB3 control
   * - ``apb_pwdata``
     - 32
     - in
     - apb_clk
     - east
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - apb_clk
     - east
     - read data, 0 on a write or an error
   * - ``apb_pready``
     - 1
     - out
     - apb_clk
     - east
     - high in the access phase that completes a transfer, low in wait states
   * - ``apb_pslverr``
     - 1
     - out
     - apb_clk
     - east
     - transfer refused (see Errors), valid with ``apb_pready``
   * - ``scan_en``
     - 1
     - in
     - scan_clk
     - east
     - scan shift enable, 0 in ``func``
   * - ``scan_in``
     - 20
     - in
     - scan_clk
     - north above lane K for ``[4K+3:4K]``, east for ``[19:16]``
     - chain inputs, ``[4K+3:4K]`` lane K, ``[19:16]`` top
   * - ``scan_out``
     - 20
     - out
     - scan_clk
     - as ``scan_in``
     - chain outputs, same order

Lane ports
==========

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 8 48

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - 1
     - in
     -
     - north
     - write-side clock
   * - ``core_rst_n``
     - 1
     - in
     - core_clk
     - north
     - synchronous active-low core reset from the top's synchronizer
   * - ``sym_in``
     - 50
     - in
     - core_clk
     - north
     - host word, as ``host_symK``
   * - ``sym_valid``
     - 1
     - in
     - core_clk
     - north
     - as ``host_validK``
   * - ``cap_slot``
     - 5
     - in
     - core_clk
     - north
     - slot of the capture window, static during a capture. A value above 24 acts as 24.
   * - ``cap_window``
     - 14
     - out
     - core_clk
     - north
     - 7-symbol history of slot ``cap_slot``
   * - ``cap_valid``
     - 1
     - out
     - core_clk
     - north
     - the word that holds symbol ``n`` of the window was valid and was written into
       the FIFO
   * - ``tload_req``
     - 1
     - in
     - core_clk
     - north
     - table-load request, four-phase
   * - ``tload_addr``
     - 8
     - in
     - core_clk
     - north
     - ``{seg[1:0], index[5:0]}``, held from request to acknowledge
   * - ``tload_data``
     - 8
     - in
     - core_clk
     - north
     - load data, held from request to acknowledge
   * - ``tload_ack``
     - 1
     - out
     - lane_clk
     - north
     - table-load acknowledge, low in reset
   * - ``status_underflow``
     - 1
     - out
     - lane_clk
     - north
     - high from an underflow until the read side resumes, at least 4 cycles, and low
       while either side is in reset
   * - ``status_overflow``
     - 1
     - out
     - core_clk
     - north
     - one-cycle pulse for every dropped host word
   * - ``scan_en``
     - 1
     - in
     - scan_clk
     - north
     - scan shift enable
   * - ``scan_in``
     - 4
     - in
     - scan_clk
     - north
     - chain inputs
   * - ``scan_out``
     - 4
     - out
     - scan_clk
     - north
     - chain outputs
   * - ``lane_clk``
     - 1
     - in
     -
     - south
     - lane clock
   * - ``lane_rst_n``
     - 1
     - in
     - async
     - south
     - lane reset, active low, synchronized inside the lane
   * - ``dac_code``
     - 200
     - out
     - lane_clk
     - south
     - 25 codes, slot ``s`` at ``[8s+7:8s]``

Symbols and codes
=================

Symbol ``s`` of host word ``w`` has position ``n = 25w + s`` and a value 0 to 3. The
window indices of symbol ``n`` are:

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Segment
     - Symbols, oldest first
     - Index
   * - 0
     - ``n-4, n-3, n-2``
     - ``16 sym[n-4] + 4 sym[n-3] + sym[n-2]``
   * - 1
     - ``n-2, n-1, n``
     - ``16 sym[n-2] + 4 sym[n-1] + sym[n]``
   * - 2
     - ``n, n+1, n+2``
     - ``16 sym[n] + 4 sym[n+1] + sym[n+2]``

With ``SEGMENTS`` = 2 only segments 1 and 2 exist, and with 3 all three. The code of
a valid word's slot is::

   code = min(255, max(0, level[sym[n]] + sum over existing seg of corr_seg[index_seg]))

where ``corr_seg`` entries are 4-bit two's complement (-8 to 7) and ``level``
entries are unsigned 8-bit.

- A word written with ``sym_valid`` at 0, and a word that is missing because the FIFO
  is priming or has underflowed, gives the idle code ``level[0]`` in all 25 slots.
- Every symbol of an invalid or missing word reads as 0 in the windows of its
  neighbours.
- A word dropped on a full FIFO never reaches the read side, so the words read before
  and after it are neighbours in the windows.
- The code of word ``w`` leaves on the fifth lane_clk edge after the edge that reads
  ``w`` from the FIFO (edge 6 of the Kauai-DPD plan, Lane pipeline).
- After a lane reset the corrections are 0 and the level map is 0x20, 0x60, 0xA0 and
  0xE0 for symbols 0 to 3.
- A table entry changed while traffic runs takes effect for whole codes. Each code uses
  either the old or the new value of every entry, so codes during a push mix old and
  new entries.

The FIFO write side takes a word on every core_clk cycle unless the FIFO is full or
either side is in reset.
The read side starts after every reset or underflow once it sees a fill of 4, and
then reads on every lane_clk cycle.

Table load
==========

One entry is loaded per handshake. The address selects the target:

.. list-table::
   :header-rows: 1
   :widths: 12 28 25 35

   * - ``addr[7:6]``
     - Target
     - Entry
     - Data
   * - 0
     - seg 0 corrections
     - ``addr[5:0]``
     - ``data[3:0]`` two's complement, ``data[7:4]`` ignored
   * - 1
     - seg 1 corrections
     - ``addr[5:0]``
     - as seg 0
   * - 2
     - seg 2 corrections
     - ``addr[5:0]``
     - as seg 0
   * - 3
     - level map
     - ``addr[1:0]``, ``addr[5:2]`` ignored
     - ``data[7:0]`` unsigned

A load to a segment that does not exist (seg 0 with ``SEGMENTS`` = 2) is acknowledged
and ignored.

The handshake runs in four phases:

#. Once its synchronized ``tload_ack`` is low, the top sets ``tload_addr`` and
   ``tload_data`` and raises ``tload_req`` on the same core_clk edge. It keeps
   address and data until the next load, across a core reset too.
#. The lane synchronizes the request into lane_clk. On the first edge that sees it
   high, the lane captures address and data and raises ``tload_ack``. The entry is
   written on the next lane_clk edge.
#. The top drops ``tload_req`` once it sees the acknowledge.
#. The lane drops ``tload_ack`` once it sees the request low, and the top starts the
   next load once it sees the acknowledge low.

A load takes about 12 core_clk cycles (four synchronizer passes and four action
edges) and at most 16 while the lane is out of reset.

Capture tap and lane status
===========================

``cap_window[13:0]`` is ``{sym[n-4], sym[n-3], sym[n-2], sym[n-1], sym[n], sym[n+1],
sym[n+2]}`` for slot ``cap_slot``, with ``sym[n-4]`` at ``[13:12]``. The segment
indices are ``[13:8]``, ``[9:4]`` and ``[5:0]``. Symbols of invalid words, and of
words that were not written into the FIFO, read as 0. The window of the word sampled
at ``sym_in`` on core_clk edge ``e`` is on ``cap_window`` and ``cap_valid`` after
edge ``e+2``. The tap keeps running while only the lane side is in reset, with
``cap_valid`` at 0.

``status_underflow`` rises on the lane_clk edge after the running read side finds the
FIFO empty, and stays high until it reads again, which is at least 4 cycles later, or
until either side is reset. It is never raised by the priming after a reset.
``status_overflow`` pulses for one core_clk cycle for every host word dropped on a full
FIFO. The top synchronizes ``status_underflow`` into core_clk. A rising edge of the
synchronized underflow and every overflow pulse set the lane's sticky bit in FLAGS.

Monitor samples
===============

``mon_data`` is a signed 12-bit error and ``mon_valid`` its valid, one sample every
obs_clk cycle, which is one sample every 50 symbols. The block samples them only
during a capture. The monitor switch that selects the lane is outside the block.

Records and samples
===================

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Item
     - Bits
     - Content
   * - record
     - ``[15]``
     - ``cap_valid``
   * -
     - ``[14]``
     - 0 from a capture. A window write stores it, and BATCH ignores it.
   * -
     - ``[13:0]``
     - ``cap_window``
   * - sample
     - ``[15:13]``
     - 0
   * -
     - ``[12]``
     - ``mon_valid``
   * -
     - ``[11:0]``
     - ``mon_data``

The lane number of a capture is that of its command, not part of the record.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - SRAM
     - Layout
     - APB window
   * - capture, 256x32
     - word ``j`` = ``{record 2j+1, record 2j}``
     - ``0x400 + 4j``
   * - obs, 128x64
     - sample ``j`` in word ``j/4`` at bits ``[16(j%4)+15:16(j%4)]``
     - ``0x800 + 8(j/4) + 4h`` reads bits ``[32h+31:32h]`` of the word (``h`` = 0 or 1)
   * - master, 64x64 per lane
     - word = index, field ``s`` at ``[20s+19:20s]``, ``[63:60]`` unused
     - ``0xC00 + 256 lane + 4 index``, field ``MSEL.seg``

A master field is a 20-bit two's complement value with 4 integer and 16 fraction
bits. Every core reset clears all master fields of all lanes to 0. The capture and
obs SRAMs are cleared by no reset and hold undefined data until they are written.

Every SRAM clock pin is gated, and the gating cannot be seen at the ports. A command
opens the gates of the SRAMs that it uses for as long as it runs, the master clear
after a core reset opens the master write gates, and the obs write gate is open from
the first sample of a capture to the last. An indirect access opens the gate of its
own SRAM one core_clk cycle before the SRAM access and closes it after. No access
waits for a gate, and every result is the one that free-running SRAM clocks would
give.

Registers
=========

The registers sit on an APB3 slave with 32-bit data and a 12-bit byte address.
The response is registered in the setup phase, so direct registers and refused
transfers complete without wait states. The only exception is a transfer that starts
during an APB reset or in the two apb_clk cycles after it (see Resets). Indirect
registers and windows are served by the core through the access channel, with wait
states until its answer has crossed back. Their number is not fixed, and a testbench
must accept any count. Bits outside the fields are ignored on write and read as 0.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - Address
     - Name
     - Access
     - Use
   * - 0x000
     - ID
     - RO
     - identity and ``SEGMENTS``
   * - 0x004
     - STATUS
     - RO
     - busy and the end of the last command
   * - 0x008
     - CMD
     - WO, reads 0
     - starts a command
   * - 0x00C
     - STEP
     - RW
     - LMS step
   * - 0x010
     - CAP_SLOT
     - RW
     - capture slot
   * - 0x014
     - LOAD
     - RW
     - argument of the LOAD command
   * - 0x020 + 4L
     - ALIGN0 to ALIGN3
     - RW
     - alignment of lane L
   * - 0x040
     - FLAGS
     - RW1C, indirect
     - sticky lane and capture events, served while busy
   * - 0x044
     - MSEL
     - RW
     - field of the master window
   * - 0x400 to 0x7FC
     - capture window
     - RW, indirect
     - all 32 bits of capture SRAM word ``addr[9:2]``
   * - 0x800 to 0xBFC
     - obs window
     - RO, indirect
     - obs SRAM word ``addr[9:3]``, half ``addr[2]``
   * - 0xC00 to 0xFFC
     - master window
     - RW, indirect
     - lane ``addr[9:8]``, index ``addr[7:2]``, field ``MSEL.seg``

Every other address is unmapped.

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 12 8 14 10 12 44

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Description
   * - ID
     - 31:8
     - ``code``
     - RO
     - 0x4B4450
     - block identity
   * - ID
     - 7:4
     - ``segments``
     - RO
     - ``SEGMENTS``
     - 2 in this design
   * - ID
     - 3:0
     - ``version``
     - RO
     - 1
     -
   * - STATUS
     - 0
     - ``busy``
     - RO
     - core state
     - a command is running, from its CMD write until the core's acknowledge has
       fallen, or the core is not ready (see Errors). It reads 1 from power-up until
       the master clear has ended. After an APB reset alone the first transfer reads
       the core's true state.
   * - STATUS
     - 1
     - ``aborted``
     - RO
     - 0
     - the last command was cut off by a core reset
   * - STATUS
     - 2
     - ``error``
     - RO
     - 0
     - the last capture ended early because the obs side lost its alignment
   * - CMD
     - 2:0
     - ``op``
     - WO
     - 0
     - 1 capture, 2 batch, 3 push, 4 load
   * - CMD
     - 5:4
     - ``lane``
     - WO
     - 0
     - lane of the command
   * - STEP
     - 3:0
     - ``step``
     - RW
     - 8
     - error shift, 1 to 11
   * - CAP_SLOT
     - 4:0
     - ``slot``
     - RW
     - 12
     - slot 0 to 24 of the capture window, for all lanes
   * - LOAD
     - 7:0
     - ``addr``
     - RW
     - 0
     - ``{seg, index}`` as on ``tload_addr``
   * - LOAD
     - 15:8
     - ``data``
     - RW
     - 0
     - as on ``tload_data``
   * - ALIGN0 to 3
     - 8:0
     - ``align_offset``
     - RW
     - 0
     - samples between record ``k`` and its error, 0 to 511
   * - ALIGN0 to 3
     - 16
     - ``cap_phase``
     - RW
     - 0
     - core cycle parity of the records
   * - ALIGN0 to 3
     - 17
     - ``negate``
     - RW
     - 0
     - monitor polarity of lane L. The batch adapts with ``-e`` when it is set.
       Release 1.1 only. In release 1.0.1 the bit reads 0 and writes are ignored.
   * - FLAGS
     - 3:0
     - ``underflow``
     - RW1C
     - 0
     - bit L, lane L underflowed
   * - FLAGS
     - 7:4
     - ``overflow``
     - RW1C
     - 0
     - bit 4+L, lane L dropped a host word
   * - FLAGS
     - 8
     - ``cap_error``
     - RW1C
     - 0
     - a capture ended early
   * - MSEL
     - 1:0
     - ``seg``
     - RW
     - 3 - ``SEGMENTS``
     - field of the master window, reset to the lowest existing segment. Every
       value is accepted here.

ID reads 0x4B445021 (0x4B445031 with ``SEGMENTS`` = 3). STATUS bits 1 and 2 are
cleared by the next accepted CMD write. FLAGS lives on core_clk, so a core reset
clears it and an APB reset does not. An APB reset returns all other registers to
their reset values. A master window read returns the field sign-extended to 32 bits,
and a write takes ``pwdata[19:0]`` into that field only, leaving the other fields,
lanes and the lane tables unchanged.

Errors
------

A refused transfer has no effect and returns PRDATA 0. The core is not ready, as the
APB side sees it, from a core reset until the master clear after it has ended and
``core_ready`` has crossed back, which is about 64 core_clk cycles and two apb_clk
cycles after the release. STATUS.busy reads 1 throughout, power-up included.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Transfer
     - PSLVERR when
   * - any
     - the address is unmapped
   * - write to ID, STATUS or the obs window
     - always
   * - write to CMD
     - ``op`` is 0, 5, 6 or 7, or STATUS.busy is set
   * - write to STEP
     - ``step`` is outside 1 to 11 (the register keeps its value)
   * - write to CAP_SLOT
     - ``slot`` is above 24 (the register keeps its value)
   * - capture, obs or master window
     - STATUS.busy is set
   * - master window
     - ``MSEL.seg`` is 3 or names a segment that does not exist
   * - FLAGS
     - the core is not ready
   * - an indirect transfer in wait states
     - a core reset arrives before the answer (a write may or may not have taken
       effect)

Commands
========

A CMD write that is accepted copies the command's arguments into held registers and
sets busy. The core takes them when it accepts the request, and it drives the lanes'
``cap_slot`` from its own copy. Later register writes take effect from the next
command.

.. list-table::
   :header-rows: 1
   :widths: 8 10 30 52

   * - op
     - Name
     - Arguments
     - Action
   * - 1
     - CAPTURE
     - lane, CAP_SLOT, ``cap_phase`` of the lane's ALIGN
     - 512 records of the lane into the capture SRAM and 512 samples into the obs SRAM
   * - 2
     - BATCH
     - lane, STEP, ``align_offset`` and ``negate`` of the lane's ALIGN
     - LMS update of the lane's master table from the SRAMs as they are
   * - 3
     - PUSH
     - lane
     - all master entries of the lane, rounded, loaded into the lane
   * - 4
     - LOAD
     - lane, LOAD
     - one load of ``LOAD.addr`` and ``LOAD.data`` into the lane

Times are in core_clk cycles from the command's arrival at the core. The core takes a
command within four core_clk cycles of the setup edge of its CMD write, and
STATUS.busy reads 0 at most six apb_clk cycles after the command ends.

- CAPTURE takes about 1,100 cycles when the obs side is aligned: up to 34 cycles to the
  start count, 1,024 cycles of records and the return of ``obs_done``. It waits for
  the obs side to align first.
- BATCH spends ``(512 - align_offset) x SEGMENTS`` cycles on updates and takes at most
  ``512 x SEGMENTS + 16`` cycles in all.
- PUSH loads ``64 x SEGMENTS`` entries at about 12 cycles each (about 1,550 cycles at
  ``SEGMENTS`` = 2).
- LOAD takes one load.

PUSH and LOAD wait while their lane is in reset, so busy stays set until the lane is
released or the core is reset.

Capture
-------

The core has a free-running toggle ``core_phase`` and a 6-bit ``core_count`` that
steps every second cycle. The obs side has a 6-bit ``obs_count`` that steps every
obs cycle and that it has locked to ``core_count`` once after reset (the Kauai-DPD
plan, Alignment). A capture of lane L works in these steps:

#. The core waits until the obs side is aligned, then picks ``T = core_count + 16``
   (mod 64) and arms the obs side with it.
#. Record 0 is the lane's ``{cap_valid, 0, cap_window}`` for the host word sampled
   three core_clk edges before the edge after which ``core_count`` is ``T`` and
   ``core_phase`` equals ``cap_phase``. Record ``k`` is taken ``2k`` cycles later.
#. Sample 0 is ``mon_valid`` and ``mon_data`` as sampled on the obs_clk edge at which
   ``obs_count`` becomes ``T``, and sample ``k`` follows ``k`` obs cycles later,
   whether ``mon_valid`` is high or not.
#. The capture ends when all 512 records are written and the obs side reports done.
   If the obs side loses its alignment first, the capture ends at once with
   STATUS.error and FLAGS.cap_error set.

Record ``k`` is therefore the window of host word ``w0 + 2k`` of lane L, for a ``w0``
set by ``T`` and ``cap_phase``.

Batch
-----

With ``A`` = ``align_offset``, ``step`` and ``negate`` from the command, for ``k`` = 0 to
``511 - A`` in order:

#. Take record ``k`` and sample ``k + A``. Skip the record unless both are valid.
#. Scale the error ``e`` (signed ``mon_data``) with rounding to nearest, ties upward:
   ``u = (e + 2^(step-1)) >>> step``, computed in 13 bits. With ``negate`` set, ``-e``
   takes the place of ``e``: ``u = (-e + 2^(step-1)) >>> step``, where ``-(-2048)`` is
   2048 exactly. The rounding of ties stays upward, so ``e`` = 1 at step 1 gives
   ``u`` = 0 with ``negate`` set and 1 without.
#. For each existing segment ``s`` in ascending order, add ``u`` to field ``s`` of
   master entry ``index_s`` of lane L and saturate to ``[-2^19, 2^19 - 1]``.

The result must equal these updates applied one after another, including records
that index the same entry in quick succession. A skipped record still takes its
``SEGMENTS`` cycles.

Push
----

For index 0 to 63 and, within an index, each existing segment ``s`` in ascending
order, the push loads address ``{s, index}`` with data ``{4'b0, v[3:0]}``, where::

   v = min(7, max(-8, (entry + 2^15) >>> 16))

computed in 21 bits. The lane's level map is loaded only by LOAD commands.

Alignment calibration
=====================

Between two of the events below, the distance between the symbol in record ``k`` of
lane L and the symbol that sample ``k`` measured is the same in every capture of that
lane with the same ``cap_phase``. Firmware finds ``align_offset`` and ``cap_phase``
of a lane by capturing in both phases and correlating records with samples, and
writes them to the lane's ALIGN register. The values differ between lanes, because
the FIFO residence and the monitor path do.

A lane must be calibrated before its first batch, and again after:

- any reset of core, obs or that lane
- any underflow or overflow of that lane's FIFO (FLAGS)
- any stop of core_clk, obs_clk or that lane's lane_clk, however short, because the
  sample counters of core and obs then no longer run in step or the lane's FIFO
  residence moves (a stop long enough to underflow or overflow the FIFO also shows in
  FLAGS, a shorter one shows nowhere)

A batch run with stale values adapts against the wrong symbols. An APB reset clears
the ALIGN registers but not the alignment itself, so firmware may write back the
values it had.

Resets
======

Every reset port is asynchronous and active low and passes through a two-flop
synchronizer of its own clock, so a domain is in reset from the second edge after its
port falls to the second edge after it rises. Each clock must run while its reset port
is low, and both clocks of a lane while either of its reset ports is low. The resets may
be asserted together and released in any order.

Minimum lengths
---------------

A reset must last until each other domain that it affects has seen it and has
cleared what it must. Once released, a reset port stays high for at least three cycles
of its clock before it falls again.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Reset
     - Minimum low
     - Derivation
   * - ``core_rst_n``
     - 48 core_clk cycles
     - its own synchronizer (2) and three apb_clk cycles (32 core cycles) for the APB
       side to see ``core_ready`` fall within the reset itself give 34. The lanes'
       FIFOs need about 10 and the obs side 3 obs cycles. We take 48 for margin.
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
       idle. The master tables are cleared to 0 in the 64 cycles after the release.
       The capture and obs SRAMs keep their contents.
     - every lane's FIFO stops and restarts empty, with idle codes meanwhile, and the
       lane tables are kept. The obs side drops its alignment and any capture. The
       APB side sees the core not ready.
     - the host word sampled on the third core_clk edge after the port rises is the
       first one written. CMD writes and indirect accesses get PSLVERR until the core
       is ready. The obs side aligns again at the first or second rising edge of
       ``core_count[5]``, about 64 or 192 core cycles after the release.
   * - ``lane_rst_nN``
     - read side, pipeline and tables return to their defaults, and ``tload_ack``
       falls. ``dac_code`` is 0 from the third lane_clk edge after the port falls to
       the third edge after it rises, which launches the idle code (0x20), and the
       idle code follows until the FIFO has primed.
     - the FIFO write side stops and discards host words without a flag, with
       ``cap_valid`` at 0. ``tload_ack`` stays low.
     - the write side takes host words from two or three core_clk edges after the
       lane's synchronizer releases. A request still high is served after the
       release.
   * - ``obs_rst_n``
     - the obs counter, alignment and capture return to idle. The obs SRAM keeps its
       contents.
     - the core sees ``obs_aligned`` fall
     - alignment comes back at the next marker edge, at most 128 core cycles plus the
       synchronizers after the release.
   * - ``apb_rst_n``
     - registers return to their reset values and both requests fall.
     - a command in progress runs on (see Where requests meet). FLAGS is kept.
     - PREADY stays low for two apb_clk cycles after the synchronizer releases, so a
       transfer that starts during the reset or right after it completes no earlier
       than the sixth apb_clk edge after the port rises, with the reset values and
       the true STATUS.busy.

Where requests meet
===================

Requests meet where a command, an indirect access, a lane or a reset reaches an SRAM,
a register or a handshake that another one is using. The busy flag and the order of
the APB transfers keep most of them apart. The table gives the outcome of each case,
or says that the order is free. Run names the runs of the top's testbench
(``+test=NAME``) that exercise the case, and a run marked lane belongs to the lane's
testbench.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Case
     - Outcome
     - Run
   * - CMD write while busy
     - PSLVERR, and the running command is not affected
     - ``adapt``
   * - capture, obs or master window access during a capture, batch or push
     - PSLVERR with no wait state. The SRAMs and the command's result are unchanged.
     - ``adapt``
   * - FLAGS access while a command runs
     - served normally
     - ``adapt``
   * - write to STEP, CAP_SLOT, LOAD, ALIGN or MSEL while busy
     - accepted. The running command keeps the values of its CMD write, and the new
       values are used from the next command or window access on. This holds for
       ``negate`` as for ``align_offset``.
     - ``adapt``, ``negate`` (release 1.1)
   * - FLAGS bit set by an event in the cycle of its RW1C clear
     - the set wins and the bit reads 1
     - ``flags``
   * - FLAGS cleared while ``status_underflow`` is still high
     - the bit stays clear until the next underflow
     - no run
   * - master entry written over APB while idle
     - reaches the lane only with the next PUSH
     - ``lms``, ``reset_alone``
   * - master write over APB and a PUSH of that lane
     - the order of the two APB transfers decides. A write completes only after it is
       in the SRAM, so a PUSH written after it sends the new value. A write during the
       PUSH gets PSLVERR and changes nothing.
     - ``workload``, ``adapt``
   * - capture word written over APB, then a BATCH
     - the batch uses the written record, because the write is in the SRAM when its
       transfer completes
     - ``lms``
   * - engine read of a master entry whose update is still in the pipeline
     - the newer value is forwarded, and the batch result equals sequential updates
     - ``lms``
   * - engine read and write of one master address on the same edge
     - the SRAM returns the old word and the forwarded value is used
     - ``lms``
   * - first indirect access to an SRAM after a reset or a command, with its clock
       gated
     - served with the usual wait states and data, because the access opens the gate
       before it reaches the SRAM
     - every run after power-up, ``reset_alone``, ``reset_all``, ``adapt``,
       ``flags``
   * - capture or obs window access while the obs side writes samples
     - they never meet. The obs side writes only during a capture, which refuses
       window accesses. A core reset stops its writes within three obs_clk cycles,
       long before the core is ready again, and an obs reset stops them at once.
     - ``flags``, ``adapt``
   * - CMD write or indirect access while the master clear runs after a core reset
     - PSLVERR until the APB side sees the core ready, which is after the last clear
       write. The first accepted command or access starts after the clear and never
       meets it.
     - ``reset_alone``
   * - push or load while the lane carries traffic
     - the order is free. Each code uses the old or the new value of each entry, so
       codes during a push mix old and new entries.
     - ``reset_sweep``, ``lane_reset_load``, lane ``loads``
   * - LOAD or PUSH to a lane that is in reset
     - the request is raised and held, and the lane serves it after its release, so
       the entry holds the loaded value. The command completes then, and busy stays
       set until it does.
     - ``lane_reset_load``, lane ``reset_load``
   * - lane reset during a push or load
     - the push waits while the lane is in reset, and a request still high is served
       after the release. An entry loaded just before the reset may be cleared by it.
       The command completes with STATUS.aborted and STATUS.error clear. Every entry
       then holds its default or its pushed value, and every entry loaded after the
       release holds its pushed value. Firmware pushes again.
     - ``lane_reset_load``, lane ``reset_load``
   * - core reset between a CMD write and the end of its push or load
     - the command ends with STATUS.aborted, or completes if the core's acknowledge
       has reached the APB side first. It is never started after the reset, because
       the core takes only a request that it has seen low after its own reset. The
       entry in flight may or may not be written, and the lane keeps its tables.
     - ``reset_sweep`` (load), ``reset_all`` (push, with every other reset), lane
       ``reset_load``
   * - core reset during a capture or batch
     - the command ends with STATUS.aborted. The capture and obs SRAMs keep what was
       written, and the master tables are cleared.
     - ``adapt``
   * - core reset during an indirect transfer
     - PSLVERR once the APB side sees the core not ready. A write may or may not have
       taken effect, and a master write is cleared with the rest of the tables.
     - ``adapt`` (FLAGS read)
   * - obs reset during a capture
     - the capture ends early with STATUS.error and FLAGS.cap_error
     - ``flags``
   * - CAPTURE while the obs side is in reset or not yet aligned
     - the capture waits, with busy set, until the obs side is aligned
     - ``reset_alone``
   * - reset, underflow or overflow of the captured lane during a capture
     - the capture completes, but its records may not match the transmitted symbols.
       The lane needs a new calibration.
     - ``flags`` (overflow)
   * - APB reset during a command
     - the command completes with the arguments of its CMD write, and its STATUS
       result is lost. Busy reads 1 until the core drops its acknowledge, and a CMD
       write meanwhile gets PSLVERR.
     - ``reset_sweep``
   * - APB reset during an indirect transfer
     - the transfer is lost, and a write may or may not have taken effect. The next
       indirect transfer is served once the core has dropped its answer to the lost
       one.
     - ``reset_alone``
