Shift-mode hold, the top's supply grid and a clean rebuild
==========================================================

Both levels were rebuilt by `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of the repository, with
build/ starting empty. The clone was brought forward five times while the run went on, each time to a commit
that changed the flow below the stage then running (the last one at commit 34c4043, before the lane's ECO),
and make was started again; stages whose inputs had not changed were kept by their content stamps. The lane's
and the top's sign-off runs were repeated with `--record` after the pending list was brought up to date
(commits f643f2d and de28787), and runs/signoff.csv holds their figures. The last make run took 82 minutes
from the lane's ECO. It ended with an error, as it must while misses stand: the lane's and the top's first
sign-off runs failed on pending rows that were then brought up to date (and on the lane bench's bound checker,
below), and flat timing failed on the misses listed here. Every self-test failed on its broken input, as it
must. The changes since run 10 are in the shift-mode constraints, the ECO, the top's grid and bumps, the top's
port buffers and the bench.

.. image:: 11_kauai_dpd_final.png

Shift-mode hold
---------------

Run 10 missed hold in shift mode at both levels (lane -53.5 ps, top -144.3 ps) and across the hierarchy (-144.3
ps, 2,628 endpoints), because the flow repaired hold under the functional constraints only. Three things were
wrong, and each got its own fix.

- Synchronizer first stages and the FIFO words' readers were timed for hold under one scan clock. In shift mode
  every scan flop loads its SI pin, so their D pins carry nothing there. They now have no hold check in shift
  mode either, as in functional mode, and setup stays. That is a false path inside one clock, so the scan flush
  now holds the D pins of all 13,239 scan flops unknown and still passes every chain; a self-test ties one
  flop's SE low and sees its chain fail.
- Crossings from ports cannot take such an exception: the locked shift-mode port budgets allow no positive
  minimum delay and no bound above one functional period, and a port whose hold is cut needs such a bound. These
  are repaired instead. The ECO now has two rounds: a first one under the shift SDC that repairs only hold (and
  slew on the extracted wires), then the functional round, which keeps the first round's buffers and wins setup
  back by sizing. The first round leaves the input ports' own nets alone, since buffers on the core reset's
  port net had cost the FIFO write pointer 67 ps of functional setup (-10.7 ps) in a trial build.
- At the top the DAC pins are timed against the top's registers, which the shift clock reaches later than the
  lanes' lane_clk registers. Repaired at the top in a trial build, that took 842 hold buffers and the top's hold-buffer share to
  8.78%, over its 8%. The lane's shift SDC now holds its DAC pins 60 ps past its own mean clock arrival, so the
  buffers sit in the lane, where they cost under 1% of its area.

Flat timing now counts port budgets from the mean clock arrival at the top's own registers, as the top's views
do. Before, the lanes' registers, most of them on lane_clk, made up most of the mean in the flat netlist, so in
shift mode every top port counted from a lane_clk register (181 ps at SS) instead of from the top's own.

The top's grid and port buffers
-------------------------------

Run 10 fed VDD below the ends of the M9 straps (its lowest bump row sat at y = 2 um) and dropped VSS 3.86% at
the tower. bumps.py now centres the bump rows on the die (VDD at 19, 69 and 119 um, VSS at 44, 94 and 144 um)
and keeps every feed point on its strap, and M7 has the pitch of M6 (5.4 um), since the tower draws most of
the top's current through few M7 straps. DRC stayed clean.

The drop is still over the top's 2%: VDD 3.82% and VSS 3.22% at the master-table SRAMs (run 10: VSS 3.86%,
VDD not computed). Sign-off adds the locked macro power (2.0, 2.5 and 1.5 mW, which are the specification's figures for IR analysis) to the SRAM
Liberty's own power (5.84, 4.41 and 2.98 mW at the workload), so it draws 7.84 mW from each master-table SRAM
and 43 mW of the top's 74 mW in the tower. The locked figure misstates the specification, which says to take
2.0, 2.5 and 1.5 mW, and the row stays in signoff/pending with that reason.

The APB read-data pins sit at the east end of the south strip, up to 280 um from their registers, and the
placer had left port buffers up to 230 um from their pins, where one broke the slew limit (326 ps). A hook
before the clock tree now moves every output's port buffer that lies more than 50 um from its pin beside it
(26 buffers), so that the long wire is the buffer's input net, which repair buffers.

The lane's bench
----------------

The lane's own mutant draw stays at 25 of 30 (bar 26). A checker bound into every lane copy caught survivors 8,
16 and 104 at the lane's ports (27 of 30, 19 of 20 in control logic), but sign-off's design check fails a bench
that reaches inside the design, so it was taken out again. The new test step, a core reset on full FIFOs with
the lane clocks started with the reset, stays in the bench. The four other survivors change nothing that a
zero-delay simulation of legal use can show.

Results
-------

.. code-block:: text

   SIGNOFF OPEN dpd_lane (not signed off): 25 passed; open: mutants
   SIGNOFF OPEN kauai_dpd (not signed off): 25 passed; open: ir, slack, electrical, levels

.. list-table::
   :header-rows: 1

   * - figure
     - dpd_lane, run 10
     - dpd_lane, run 11
     - kauai_dpd, run 10
     - kauai_dpd, run 11
   * - setup slack, worst mode and corner
     - +18.5 ps
     - +18.2 ps
     - +0.2 ps
     - -5.4 ps (func, SS)
   * - hold slack, worst mode and corner
     - -53.5 ps (shift)
     - +0.1 ps (shift, FF)
     - -144.3 ps (shift)
     - -15.4 ps (shift, SS)
   * - static IR drop
     - 0.24%
     - 0.24%
     - VSS 3.86%, VDD not computed
     - VDD 3.82%, VSS 3.22%
   * - slew pins over the limit
     - 0
     - 0
     - 1 (326 ps)
     - 1 (322.7 ps)
   * - cell area
     - 4,104 um2
     - 4,137 um2
     - 942 um2
     - 937 um2
   * - power, workload at TT
     - 7.43 mW
     - 7.44 mW
     - 74.15 mW
     - 74.15 mW
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
     - clean

ECO rounds, from the build logs (wall time at 8 threads):

.. list-table::
   :header-rows: 1

   * - level and round
     - before
     - changes
     - wall time
   * - lane, shift
     - hold -30.9 ps (shift, both corners in one session)
     - 466 hold buffers, 3 slew buffers, 932 nets rerouted
     - 538 s
   * - lane, functional
     - setup +18.7 ps, hold +5.1 ps
     - none
     - 53 s
   * - top, shift
     - hold +4.1 ps
     - 7 cells, 14 nets rerouted
     - 474 s
   * - top, functional
     - setup -8.0 ps, hold +5.3 ps
     - 4 cells resized, 13 nets rerouted
     - 467 s

Misses, each in signoff/pending:

- The top's functional setup, -5.4 ps at SS into the write-data pins of lane 3's master-table SRAM (14
  endpoints). This path has had no margin since run 9, and run 10 met it by 0.2 ps. The functional round, which
  keeps the shift round's buffers, resized four cells and stopped at -8.0 ps on its own extraction.
- The top's shift-mode hold from the core_rst_n port into its reset synchronizer, -15.4 ps at SS. The shift
  round reads both corners in one session, and there the path showed +4.1 ps.
- One slew pin of the top (place2984/A, 322.7 ps against 320 ps) on a table-load data net.
- The top's IR drop, for the SRAM power named above.
- The lane's mutant draw, and the top's level check that follows from it.

Own checks
----------

`make signoff` ran them on the same build (build/flat and build/LEVEL/reports):

.. list-table::
   :header-rows: 1

   * - check
     - run 10
     - run 11
   * - flat timing, func
     - setup +0.2 ps; hold +8.4, +6.9, +4.1 ps
     - setup -5.4 ps (13 endpoints, the SRAM write data): missed; hold +15.4, +10.9, +5.1 ps
   * - flat timing, shift
     - hold -144.3 ps (2,628 endpoints): missed
     - hold -15.4, -1.4, -1.3 ps at SS, TT, FF (the core reset synchronizer alone): missed
   * - clock insertion at SS
     - core_clk 334 ps, lane_clk 196 ps
     - core_clk 337 ps, lane_clk 196 ps, obs_clk 124 ps, apb_clk 293 ps
   * - core_clk across the hierarchy
     - 79.7 ps at SS
     - 78.3 ps SS, 67.7 ps TT, 61.0 ps FF (limit 100)
   * - hold buffers
     - lane 0.35%, top 3.01%
     - lane 1.17% (662 cells), top 2.11% (271 cells)
   * - SLVT share
     - lane 10.33%, top 12.11%, block 10.42%
     - lane 10.19%, top 12.24%, block 10.29% of 144,881 cells
   * - scan flush, every D pin unknown
     - not run that way
     - lane 4 of 4 chains, top 20 of 20
   * - four-state reset check, top
     - pass
     - pass

Flat timing and the top's own run now agree: the same SRAM write-data endpoints and the same reset
synchronizer. The DAC-code outputs that flat timing missed by 17.1 ps at FF on run 10's views, once it counted
from the top's registers, are met.
