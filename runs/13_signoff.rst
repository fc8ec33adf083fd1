Sign-off at both levels: channels without rows, a third ECO round and the flat reset bound
==========================================================================================

Both levels were rebuilt by one uninterrupted `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit
58e36ae, with build/ starting empty (126 minutes 49 seconds on 8 threads, started 15:10 UTC). Both sign-off runs
ended SIGNOFF PASS, dpd_lane with 27 items passed and kauai_dpd with 29, and every own check passed, with
make's exit status 0. The release runs (`signoff run --release`) on the same build then gave SIGNOFF PASS for
both levels (28 and 30 passed). The changes since run 12 are the three fixes below, and the pending list was
emptied before the run.

.. image:: 13_kauai_dpd_final.png

Slew in the channels between lanes
----------------------------------

Run 12 left seven slew pins at the top, up to 364.4 ps against 320 ps, all on APB read-data and pslverr nets. The
timing-driven placer had buffered them in the three channels between lanes, and since the top routes nothing
across a lane below M7, each hop from one channel to the next ran down to the south strip and back. The rows
level with the lanes now end at lane 0's west edge (commit d2d1934), so the channels hold no cells, and the
channels carry only wires. In run 13 the top's worst slew is 285.9 ps at SS (acc_rdata[15] SE), the top's cell
area fell from 945.1 to 882.2 um2 and its wire from 149,949 to 130,066 um. A trial of run 11's design had lost
31 ps of setup at global route with the same change; run 13's functional setup is +83.9 ps, against +84.0 ps in
run 12.

Shift-mode hold after the ECO's route
-------------------------------------

In run 12 the functional ECO round's detailed route re-routed the top's apb_clk trunk, the APB registers' clock
came 17.2 ps later at FF, and 20 shift-mode hold endpoints (acc_rdata into apb_prdata) missed by up to 8.3 ps with
nothing to time them again. The ECO now has a third round, in shift mode again, on the functional round's
extraction, and its output is the database that the final stage reads (flow/eco.tcl, flow/route.mk). What each
round changed in run 13 (reports/5_3_eco*_changes.txt)::

    level      round              changed cells  re-routed nets
    dpd_lane   shift              471            935
    dpd_lane   func               0              0
    dpd_lane   shift, again       2              4
    kauai_dpd  shift              19             38
    kauai_dpd  func               7              14
    kauai_dpd  shift, again       0              0

At the top the third round found nothing to repair in run 13, since the functional round changed only seven
cells and its route left the trunk alone. The round's before-report read +5.2 ps of shift hold at FF, and
sign-off read +5.2 ps too. In the lane it repaired u_fifo.read_ptr[3] SE (+3.3 ps at FF before, inside the 5 ps
hold margin) and the lane's shift hold at FF went from +0.1 ps in run 12 to +2.8 ps. A copy of run 12's build had
shown the round closing the trunk's miss (+5.2 ps), so the round stays, although this run did not exercise it at
the top.

Flat timing and the core reset bound
------------------------------------

Run 12's flat timing missed functional setup by 40.8 ps into the core reset synchronizer of lanes 2 and 3. The
top SDC bounds the synchronized core reset to half of the lane_clk period with ``-to [get_clocks lane_clk*]``,
which at the top ends at the lane pin but in the flat netlist reaches the synchronizer inside the lane. Two
other forms were tried on run 12's build before the run. Ending the bound at the lane pins made the top's own
run add the lane view's core_clk setup time and miss by 212.5 ps. Naming the launching clock with a -through on
the register's output, so that the lane's own bound outranks it in the flat run, gave +45.4 ps in the flat run
at SS and left the top's slack as it was, but sign-off's exceptions check found that the line matched no path,
and the same held with the -through on the lane pin. The top
SDC now keeps its run-12 line, and the flat timing check reads the SDC with ``flat_netlist`` set, which leaves
that one bound out. Each lane copy then keeps its own bound of one period from the top's register through the
lane pin, which holds the whole crossing.

Flat timing in run 13 (build/flat/flat_timing.txt)::

    mode   corner check     WNS ps       TNS ps endpoints  result
    func   SS     setup       68.0          0.0         0  pass
    func   SS     hold        15.5          0.0         0  pass
    func   FF     hold         5.1          0.0         0  pass
    shift  SS     hold         3.8          0.0         0  pass
    shift  FF     hold         5.1          0.0         0  pass
    flat timing PASS (0 misses)

The reset crossing reads 504.9 ps against 923.1 ps in the flat run, and at the top 417.4 ps to the lane pin
against the half period, with +116.6 ps of slack.

Results
-------

Sign-off (runs/signoff.csv) and the own checks of run 13, against run 12:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 12
     - Run 13
   * - lane verdict
     - PASS (27 passed), release run PASS
     - PASS (27 passed), release run PASS (28)
   * - top verdict
     - FAIL on shift hold at FF and slew
     - PASS (29 passed), release run PASS (30)
   * - top setup, func SS
     - +84.0 ps
     - +83.9 ps
   * - top hold, func SS / TT / FF
     - +24.3 / +12.4 / +5.2 ps
     - +23.0 / +12.2 / +5.2 ps
   * - top hold, shift SS / TT / FF
     - +22.6 / +12.4 / -8.3 ps
     - +11.4 / +12.2 / +5.2 ps
   * - top worst slew, SS
     - 364.4 ps (7 pins over 320)
     - 285.9 ps
   * - top IR, VDD / VSS
     - 1.36% / 1.30%
     - 1.36% / 1.15%
   * - top power at the workload
     - 85.75 mW
     - 85.69 mW
   * - lane setup / hold
     - +18.2 / +0.1 ps
     - +18.5 / +2.8 ps
   * - lane IR, power
     - 0.26%, 15.69 mW
     - 0.26%, 15.69 mW
   * - hold buffers, lane / top
     - 1.17% / 2.75%
     - 1.17% / 2.51%
   * - SLVT share, lane / top / block
     - 10.19 / 8.91 / 10.13%
     - 10.19 / 9.18 / 10.14%
   * - cells, lane / top own / block
     - 34,478 / 7,105 / 145,017
     - 34,480 / 6,865 / 144,785
   * - top core_clk skew, SS
     - 46.0 ps
     - 54.8 ps
   * - core_clk skew across levels, SS / TT / FF
     - 85.3 / 67.0 / 63.7 ps
     - 69.3 / 67.0 / 65.9 ps
   * - flat timing
     - setup -40.8 ps, shift hold -8.3 ps at FF
     - setup +68.0 ps, hold +3.8 ps at worst, PASS
   * - eco-agreement
     - 0 disagreements
     - 0 disagreements
   * - top mutants, control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - top coverage, lines / branches
     - 97.6% / 96.1%
     - 98.1% / 96.4%

The top's core_clk skew grew by 8.8 ps to 54.8 ps against our 60 ps, with the tower's registers spread from
238.1 to 292.9 ps at SS. It is the closest of the clock figures to its limit.

Hand-off
--------

`make handoff` ran on run 13's build after the release runs (11 minutes 39 seconds, most of it the six flat
timing sessions, which it runs again) and wrote every view of both levels with their MANIFESTs, and the
hold-buffer shares::

    dpd_lane   hold_buffer_share      pass  1.17% (666 cells named hold*, 48.55 of 4137.63 um2, under 8%)
    kauai_dpd  hold_buffer_share      pass  2.51% (303 cells named hold*, 22.16 of 882.19 um2, under 8%)

The three-corner timing tables of each level and flat are in runs/13_timing.rst. The MANIFESTs name the
checkout as 58e36ae-dirty, because the run had rewritten runs/signoff.csv (--record). The copied GDS, LEF and
netlist were not checked again after copying.

Not run or not checked
----------------------

- The top's own SS Liberty view, written for the chip and read by no check of the project or of sign-off, has
  a core_clk max clock-tree arc of 175.2 ps below its min arc of 214.0 ps (rise), where the flat session's
  sinks run from 238.1 to 292.9 ps. Its TT and FF views keep their order, and run 12's SS view did too. The
  same script written again in a session of its own on run 13's database gave the same arcs, and
  report_clock_latency in that session read 203.3 to 291.4 ps. The cause is not traced, and the integration
  notes tell the chip to take the top's SS core_clk insertion from the flat figures until the view is
  written again.
- The third ECO round made no change at the top in this run, so the trunk re-route that it guards against was
  not met again here; its effect at the top rests on the trial on run 12's build.
- Sign-off's DRC deck ran on a sample of windows, 36 of the lane's 105 and 113 of the top's 561, as it draws
  them. Markers in the rules that stock blocks break too (9,664 in the lane, 95,015 in the top) are not judged.
- The lane's mutant draw has three survivors and one control survivor (FIFO pointer clear and Gray copy inside
  the synchronizer margin, and an index bit folded by Verilator), unchanged since run 12.
