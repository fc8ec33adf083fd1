Run 18: the 1125 MHz grade, first builds
=========================================

Two builds of the grade (release 1.2) ran beside release 1.1's build. Attempt 1 built both levels
in run 16's build folder (build/g1125) from commit 1c8dc21 onward. Attempt 2 built them again in a
clone with a build folder of its own (/var/cache/g2), with the fixes that attempt 1 showed: the lane
from commit 2591f81 (53 minutes on 8 threads), its views and the top from 925adb4 (41 minutes),
then both sign-off runs (``--record``), the own checks and ``make handoff`` (5 minutes) from
fb5ac67. The lane's views were written with the slew window of 925adb4. No clean ``make signoff`` of all five
configurations has run yet. The figures below are attempt 2's unless a line says otherwise.

.. image:: 18_kauai_dpd_1125.png

The grade's routed top, with the four clock buffers at the lanes' core_clk pins in magenta (drawn
enlarged) at each lane's north edge.

Sources and synthesis
---------------------

The grade synthesizes release 1.1's RTL (eco/negate.patch applied to the 1.0.1 sources) at 889 ps.
Both netlists came out byte for byte as the ECO's reference synthesis of release 1.1 (lane 36,849
cells, top 5,329), so the period does not enter the mapping, the outline that flow/outline.py
solves is release 1.0's, and no grade RTL patch was needed: the polarity path, synthesized with
the engine, closed at +28.1 ps at SS (``u_lms_engine.update[7]``, in the top's final report and in
flat timing) where the plan's table put the ECO netlist at -19.6 ps. The top's worst path at SS is
the access read data mux (``u_core_ctrl.table_lane[0]`` to ``acc_rdata[8]``, +10.2 ps), and the
lane's is ``core_rst_n`` into the FIFO memory (+16.5 ps) under its new partition budget.

What attempt 1 showed
---------------------

- Sign-off requires a driving cell on every input, clocks included, in both modes::

      fail driver/func: core_clk, lane_clk: no set_driving_cell for both edges, min and max

  so the lane's runs keep the SDC's BUFx4 on its clock ports and only its views take the slew
  window (attempt 1 had used the window in the runs too).
- Chain 18 of the top starts on an obs_clk register in the tower, and at the lanes' 344 ps scan
  budget it missed setup by 42.7 ps at global route (``scan_in[18]`` to
  ``u_obs_capture.obs_count[3]``). The top's chains 16 to 18 now keep 100 ps outside at their
  inputs too, as at their outputs.
- The buffered core_clk pins read 12.4 to 14.0 ps at SS, below the window's 13 ps: the window had
  been taken from the tables without extrapolating below their smallest load (5.76 fF), as the
  timer does. The lower bounds are now 10, 6 and 5 ps, and lane_clk's upper bound at FF 31 ps
  (28.0 ps read).
- The top's route stage placed 307 hold buffers and none on a host path.

Results against release 1.1
---------------------------

.. list-table:: Grade (attempt 2) against release 1.1 (runs 13 and 16), ps unless marked
   :header-rows: 1
   :widths: 42 29 29

   * - Figure
     - Release 1.1
     - Grade 1125
   * - lane setup at SS, functional
     - +18.5
     - +16.5
   * - lane hold SS, TT, FF, functional
     - +14.9, +8.4, +5.1
     - +17.9, +10.0, +5.1
   * - lane hold SS, TT, FF, shift
     - +14.9, +8.4, +2.8
     - +17.9, +10.0, +3.1
   * - top setup at SS, functional
     - +32.7
     - +10.2
   * - top hold SS, TT, FF, functional
     - +26.3, +12.2, +5.3
     - +7.0, +6.4, +5.0
   * - top hold SS, TT, FF, shift
     - +17.5, +12.2, +5.3
     - +7.0, +6.4, +5.0
   * - flat setup at SS, functional
     - +32.7
     - +10.2
   * - flat hold SS, TT, FF, functional
     - +14.4, +7.8, +4.7
     - +7.0, +6.4, +4.8
   * - flat hold SS, TT, FF, shift
     - +6.5, +7.8, +4.7
     - +7.0, +6.4, +4.8
   * - core_clk insertion at SS, top's sinks
     - 238.5 to 293.7 (skew 55.2)
     - 289.5 to 342.2 (skew 52.7)
   * - core_clk skew across the levels, SS, TT, FF
     - 64.4, 51.2, 49.2
     - 78.1, 58.6, 48.2
   * - lane_clk insertion and skew at SS
     - 233.7, 17.4
     - 216.6 to 234.0, 16.2
   * - hold buffers, lane and top
     - 1.17%, 2.63% (78 on host paths)
     - 1.44%, 2.57% (none on host paths)
   * - SLVT share, lane, top, block
     - 10.19%, 10.42%, 10.20%
     - 10.20%, 4.19%, 9.91%
   * - top utilization at the floorplan, routed
     - 53.7%, 51.0%
     - 54.2%, 51.6%
   * - workload power at TT
     - 85.72 mW (block)
     - 23.60 mW (top, lanes not counted)
   * - static IR drop, top
     - 1.36%
     - 1.35% (lanes not counted)
   * - scan flush, four-state reset check
     - pass (13,261 flops), pass
     - pass (13,261 flops), pass

Sign-off::

    SIGNOFF OPEN dpd_lane_1125 (not signed off): 23 passed; open: bench, power, ir
    SIGNOFF OPEN kauai_dpd_1125 (not signed off): 27 passed; open: levels

The lane's bench, power and IR items fail only on the locked lane bench's clock grid: it steps
both clocks by three 157 ps steps (942 ps) and cannot apply 888.889 ps (signoff/pending). The
top's ``levels`` item reads the lane's verdict, so it is open for the same reason, and the top's
power and IR count the lanes as nothing, since the lane has no power at the grade; scaled with
the clock, run 13's lanes would add about 66 mW and the drop would be near 1.45%. The top's own
bench runs at the grade's period (890 ps) and passed.

Clock pin slew, host paths and views
------------------------------------

The clock pin slew check passed at every lane clock pin in both modes: core_clk 12.4 to 14.0 ps at
SS and 7.2 to 7.9 ps at FF behind the new buffers, lane_clk up to 57.9 ps at SS and 28.0 ps at FF.
Its self-test failed on release 1.1's top, whose lane 3 core_clk pin reads 85.5 ps at FF. The
host-path check found no hold buffer on any of the 204 cells between the host pins and the
lanes, and failed on release 1.1's top (78). Each view check of ``make handoff`` passed, the top's
with the flat comparison: the views as written were optimistic against flat by up to 46.2 ps at
SS (``scan_en`` setup), and on the host pins now only in setup (4.9 ps at SS), no longer in hold.

Flat timing against the top's run at the lane pins
--------------------------------------------------

The comparison (make g1125-lane-pins) fails at its 1.0 ps tolerance and stays listed
(signoff/pending, g1125-lane-pins). With the lanes' views at the window's edges, ``sym_in`` hold
reads at most 5.5 ps above flat, against 18.1 ps in release 1.1's top. Every lane output's hold
reads up to 10.9 ps at FF and 21.5 ps at SS above flat, since a view gives an output one
clock-to-output arc, the latest, which the top's run takes for hold too. ``cap_slot`` setup at SS
reads up to 48.1 ps above flat and ``scan_en`` setup in shift mode up to 132.9 ps, on paths that
end deep inside the lane. Flat timing itself passes at every corner in both modes.

What was not done
-----------------

- No uninterrupted ``make signoff`` of the released design and the grade from a clean checkout,
  and no ``signoff run --release`` of the grade, which its open items would fail.
- The lane's bench cannot run at the grade's period, so its power and IR, and the block's power
  at the grade, are estimates.
- The comparison at the lane pins fails as above; the top's hand-off views are held to flat
  timing, the lane's are not.
