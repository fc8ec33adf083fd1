Run 19: release 1.2, one make signoff of the released design and the 1125 MHz grade
=====================================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once, uninterrupted, in a fresh clone of commit
2d9f642 with build/ starting empty (started 15:06 UTC, 188 minutes 59 seconds). It built and signed off
the released design (the lane, the 1.0.1 top, the ECO's top of release 1.1) with its own checks and
self-tests, and beside it, in build/g1125, the 1125 MHz grade from a fresh synthesis of release 1.1's
RTL, with its sign-off runs and own checks. ``make g1125-handoff`` then wrote the grade's views (21
minutes on 4 threads, beside the end of the run). Make's exit status was 2, from two listed misses only:
the 1.0.1 top's flat check (signoff/pending, flat-timing) and the grade's lane-pin comparison
(signoff/pending, g1125-lane-pins).

.. image:: 18_kauai_dpd_1125.png

The grade's routed top, with the four clock buffers at the lanes' core_clk pins in magenta (drawn
enlarged) at each lane's north edge. This run's picture (build/g1125/kauai_dpd/6_final.png) has the
sha256 of run 18's (73815ec7644d...), so the committed one serves both records.

Released design
---------------

The lane, the 1.0.1 top and the ECO's top came out with run 16's sha256: each level's 6_final.odb,
DEF, netlist and GDS, and the lane's three Liberty views (the ECO top's database bfb0622d142b...,
as run 16's hand-off MANIFEST names it). Sign-off::

    SIGNOFF PASS dpd_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kauai_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kauai_dpd_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Every own check on the ECO's top passed, flat timing included (setup at SS +32.7 ps, shift-mode hold
+6.5, +7.8 and +4.7 ps at SS, TT and FF); the 1.0.1 top's flat check failed as listed (shift-mode
hold -0.6 ps at SS, -2.4 ps at FF, 9 endpoints). Every self-test failed on its broken input as it
must, the grade's clock pin slew and host-path self-tests on release 1.1's top included.

The grade
---------

Both levels came out byte for byte as run 18's second build (each level's 6_final.odb, DEF, netlist
and GDS, and the lane's three Liberty views; the top's views differ in text only, from
``write_timing_model``'s order of timing groups), so every figure of runs/18_g1125.rst stands for this run, and its
table against release 1.1 is the grade's table of release 1.2. Sign-off::

    SIGNOFF OPEN dpd_lane_1125 (not signed off): 23 passed; open: bench, power, ir
    SIGNOFF OPEN kauai_dpd_1125 (not signed off): 27 passed; open: levels

Excerpt of the lane's bench item, the one cause of every open item::

    OPEN  bench        14 of 16 items passed, 128 s
            fail clock/core_clk: period_ns is 0.888889; the runs applied 0.942, 1.256 ns
            fail clock/lane_clk: period_ns is 0.888889; the runs applied 0.942, 0.9422, 0.9423, 0.9425 ns

The locked lane bench steps both clocks on its 157 ps grid, three steps a period, and takes
``+period_ns`` only as a check that the period fits that grid. Without a bench run at 888.889 ps the
lane has no workload power and no drop, and the top's ``levels`` item reads the lane's verdict.
Every other item of both configurations passed.

Own checks on the grade (flat timing at SS, TT and FF in both modes)::

    mode   corner check     WNS ps       TNS ps endpoints  result
    func   SS     setup       10.2          0.0         0  pass
    func   SS     hold         7.0          0.0         0  pass
    func   TT     hold         6.4          0.0         0  pass
    func   FF     hold         4.8          0.0         0  pass
    shift  SS     setup     3442.2          0.0         0  pass
    shift  SS     hold         7.0          0.0         0  pass
    shift  TT     hold         6.4          0.0         0  pass
    shift  FF     hold         4.8          0.0         0  pass

The clock check (insertion and skew in and across the levels), the cell checks (hold buffers lane
1.44% and top 2.57%, SLVT 10.20%, 4.19% and 9.91% of the block, utilization 49.4% and 54.2% at the
floorplan), the scan flush and the four-state reset check passed; the clock pin slew check passed
at every lane clock pin (0 outside the window), and the host-path check found 0 hold buffers on the
204 cells between the host pins and the lanes. The lane-pin comparison failed at its 1.0 ps
tolerance (11 misses), as in run 18: the largest optimistic readings are output hold at SS
(``u_lane3/dac_code[82]``, +21.49 ps), ``cap_slot`` setup at SS (+48.06 ps) and ``scan_en`` setup
in shift mode (+132.91 ps).

``make g1125-handoff`` passed every view check of the grade (the lane's three views, the top's three
with the flat comparison) and wrote build/handoff/g1125 with its MANIFEST.

Release runs
------------

``signoff run --release`` of each of the five configurations on this run's build from the checkout
at 2d9f642, with the locked limits compared and runs/signoff.csv as this run wrote it::

    SIGNOFF PASS dpd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS kauai_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kauai_dpd_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL dpd_lane_1125 (not signed off): 25 passed; failed: bench, power, ir; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL kauai_dpd_1125 (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

A release run accepts no pending row, so the grade's open items fail there; every lock and record
check passed. These runs wrote into build/signoff/, where the make run's sign-off folders were, so
the make run's item lines are kept only in its log.

What was not done
-----------------

- The grade is not signed off: its lane's bench, power and IR items cannot pass with the locked lane
  bench, and the top's ``levels`` item follows the lane's verdict.
- The lane-pin comparison stays a listed miss; the lane's views give each output one clock-to-output
  arc.
- The released design's hand-off (``make handoff`` for the lane and both released tops) was not run
  again here; its databases carry run 16's sha256, so run 16's and run 17's hand-off stands.
- The lane-pin miss had no row in signoff/pending at 2d9f642, though the documents of that commit
  named one; the row was added with this record. It names no sign-off item, and ``signoff lock``
  passed with it; the release runs above ran before it was added.
