Run 17: release 1.1.1, hand-off of release 1.1's top held to flat timing
=========================================================================

Release 1.1.1 changes no layout, so run 17 is ``make handoff`` at the release commit (122f192) on
run 16's build, 3 minutes 25 seconds, followed by ``signoff run --release`` of the lane, the 1.0.1
top and the ECO's top on the same build from the checkout. The databases are run 16's: the ECO
top's ``6_final.odb`` still has sha256 bfb0622d142b..., as the MANIFEST heads.

.. image:: 17_kauai_dpd_eco.png

Release 1.1's top drawn from run 16's database, with the ECO netlist's cells in magenta and the
25 hold buffers of the flat hold round in black (enlarged to show): 21 at lane 3's north pins,
three at lane 1's and one at lane 0's.

Views against flat
------------------

Each top's Liberty views are written by ``write_timing_model`` in an openroad session that reads
the lanes through their views. flow/checks/flat_view.tcl writes the same view in an sta session
with the lanes flat (both levels' netlists and SPEF, read as the flat check reads them) and the
writer's settings, one corner a session (1 minute 45 seconds each). The shipped view takes each
figure from the two in its pessimistic sense (flow/hold_view.py), which replaced 21,182 to
22,230 of the 25,110 figures of a view, most of them by a few hundredths of a ps in the output
arcs' tables. The view check compares every figure of the shipped view with the flat one.

.. list-table:: Largest optimism against flat, ps (view as written, then shipped)
   :header-rows: 1
   :widths: 30 14 14 14 14 14 14

   * - Figure, release 1.1 top
     - SS written
     - SS shipped
     - TT written
     - TT shipped
     - FF written
     - FF shipped
   * - ``host_sym`` hold
     - 19.89
     - 0.00
     - 15.40
     - 0.00
     - 12.05
     - 0.00
   * - ``host_valid`` hold
     - 16.10
     - 0.00
     - 12.72
     - 0.00
     - 10.62
     - 0.00
   * - ``host_sym`` setup
     - 2.24
     - 0.00
     - 1.03
     - 0.00
     - 0.54
     - 0.00
   * - ``scan_en`` setup
     - 32.49
     - 0.00
     - 27.97
     - 0.00
     - 23.30
     - 0.00
   * - ``scan_in`` hold
     - 18.68
     - 0.00
     - 14.67
     - 0.00
     - 11.42
     - 0.00
   * - core_clk max clock-tree arc
     - 4.79
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - lane_clk max clock-tree arcs
     - 2.01
     - 0.00
     - 1.89
     - 0.00
     - 1.53
     - 0.00
   * - ``dac_code`` clock to output
     - 16.67
     - 0.00
     - 11.34
     - 0.00
     - 8.46
     - 0.00
   * - ``scan_out`` clock to output
     - 36.42
     - 0.00
     - 26.44
     - 0.00
     - 20.05
     - 0.00
   * - ``apb_prdata`` clock to output
     - 15.74
     - 0.00
     - 10.88
     - 0.00
     - 8.34
     - 0.00
   * - any figure
     - 36.42
     - 0.00
     - 27.97
     - 0.00
     - 23.30
     - 0.00

The 1.0.1 top's figures are within 0.7 ps of these (0.1 ps on the host pins). No min clock-tree
arc was optimistic, so none moved, and the APB, monitor and reset checks agreed with flat to the
rounding. From the ECO top's FF view check (build/handoff/kauai_dpd_eco/view_check_FF.txt)::

    hold                       host_sym            400       12.05      0.00  pass
    clock to output            scan_out            280       20.05      0.00  pass
    largest_optimism_against_flat_ps as_written 23.3040 checked 0.0000 over 25110 figures
    largest_pessimism_against_flat_ps as_written 21.6649 checked 21.6649
    result PASS (0 failed)

The self-test ran the same check on that view as written, which failed::

    hold                       host_sym            400       12.05     12.05  FAIL: optimistic against flat
    clock to output            dac_code          11200        8.46      8.46  FAIL: optimistic against flat

The host pins' hold gap is the lane views' scalar ``sym_in`` checks at the sharp clock edge of the
lane's own session, against up to 85 ps of slew at the top's lane clock pins (design review E6).
The clock-to-output gap is not only the lanes': ``apb_pready`` never enters a lane, and both
programs time its path alike (623.2 ps at SS into 5 fF, path reports of both sessions), so the
two writers build the output arc's load table differently. The flat writer's arc is the larger,
and the shipped view takes it.

Resolved SDCs and timing of release 1.1's top
----------------------------------------------

build/handoff/kauai_dpd_eco/ now holds the SDC of each mode resolved at SS, TT and FF on the ECO
top's layout, and timing/timing.rst with the lane's, the ECO top's and the ECO's flat run's
figures. Its summary agrees with run 16's record: top setup at SS +32.7 ps, flat shift hold +6.5,
+7.8 and +4.7 ps at SS, TT and FF.

Release runs
------------

``signoff run --release`` of each configuration on run 16's build from the checkout at 122f192,
with the locked limits compared (the lock now holds the 1125 MHz grade's limits too)::

    SIGNOFF PASS dpd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS kauai_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kauai_dpd_eco: 31 passed; not applicable: antenna, rebuilt, faults

Their record checks compared runs/signoff.csv (run 16's figures) and passed.

What was not done
-----------------

- The lane's views are unchanged, since the top's sign-off reads them; the integration notes
  say that they serve that sign-off and name the top's views as those to time the block with.
- The cause of the ``scan_en`` hold requirement against lane_clk2 that flat timing reads 30.7 ps
  lower than the view (at every corner) was not traced; the shipped view keeps the larger.
- ``write_timing_model`` orders its timing groups differently from one session to the next, so a
  top view written again differs in text from run 16's while every figure is the same
  (compared group by group for all six views of both tops).
