Run 16: release 1.1, one make signoff from a clean checkout
===========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once, uninterrupted, in a fresh clone of commit 2e1bba3
with build/ starting empty (started 03:00 UTC, 165 minutes 41 seconds). It built the lane and the 1.0.1 top to GDS, signed both off, ran
the own checks on the 1.0.1 top, then built the ECO's top of release 1.1 from the 1.0.1 top before fill, signed
it off and ran the own checks on it. All three sign-off runs ended SIGNOFF PASS. Every own check on the ECO's
top passed. Make's exit status was 2 because the flat check of the 1.0.1 top failed, the known miss of release
1.0.1 (signoff/pending, flat-timing), which the ECO's top no longer has.

The clone had no locked limits beside it, so the lock check was not applicable in these runs, and the record
check was not applicable because ``--record`` wrote the figures (runs/signoff.csv) rather than comparing them.
``signoff run --release`` of all three configurations then ran on the same build from the project's checkout,
where the lock is compared (see Release runs).

.. image:: 16_kauai_dpd_eco.png

The ECO's top, with the ECO netlist's new cells in magenta beside the LMS engine's scale stage and the APB
registers. The 25 hold buffers of the flat hold round are not marked; 21 of them stand at lane 3's input
pins (20 ``sym_in`` bits and ``scan_in[3]``), three at lane 1's and one at lane 0's.

Lane and 1.0.1 top
------------------

Both levels came out as in run 13: the final DEF and netlist of each level and the lane's three Liberty views
have the sha256 of run 13's build (run 14 reused that build). Their sign-off::

    SIGNOFF PASS dpd_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kauai_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

with the figures of run 13: setup at SS +18.5 ps in the lane and +83.9 ps at the top, hold in shift mode at FF
+2.8 and +5.2 ps. The 1.0.1 top's flat check failed as in run 14 (build/flat/flat_timing.txt)::

    shift  SS     hold        -0.6         -0.6         1  FAIL
    shift  FF     hold        -2.4         -8.7         9  FAIL

ECO stage and rounds
--------------------

The ECO stage added the ECO netlist's 224 cells and re-routed 357 nets with 0 routing violations; the rounds
changed 5 cells in shift mode, 23 in the functional round and 0 in the last round. The flat hold round then
timed the rounds' route with the lanes flat and buffered 25 lane input pins (reports/flat_hold.txt), the same
pins with the same slacks as trial 5 (runs/15_negate_eco.rst), worst ``u_lane3/sym_in[20]`` at -1.0 ps in shift
mode at FF with 288.5 ps of setup at SS; no pin was left for lack of setup. Its route of 50 nets ended with 0
violations. Stage times (logs/wall_times.txt, seconds): ECO stage 389, shift round 368, functional round 378,
last round 32, flat sessions about 120, flat hold round 340, reports 60, fill to GDS 37.

Timing of the ECO's top against 1.0.1 (the one-corner reports after the ECO, worst slack in ps)::

    mode   corner  setup 1.0.1  setup ECO  hold 1.0.1  hold ECO
    func   SS      83.9         32.7       23.0        26.3
    func   TT      175.7        175.4      12.2        12.2
    func   FF      229.0        228.8      5.2         5.3
    shift  SS      3749.5       3746.3     11.4        17.5
    shift  TT      4240.9       4238.5     12.2        12.2
    shift  FF      4476.1       4473.3     5.2         5.3

The ECO top's worst setup at SS is the update register from the core copy of ``negate``
(``u_lms_engine.update[7]`` D, +32.7 ps).

Sign-off of the ECO's top
-------------------------

::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  crossings    18 of 18 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS kauai_dpd_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Frozen figures: cells_added 254 (goal 290), cells_removed 0, cells_resized 14, cells_moved 0, nets_rerouted 465
(goal 510). Every 1.0.1 cell kept its place; 14 were resized in place by the rounds. The top's cell area rose from
882.2 to 917.4 um2, the workload power from 85.69 to 85.72 mW, and the IR drop stayed at 1.36%. Bench 19 of 19,
coverage 98.1% of lines and 96.5% of branches, mutants 30 of 30 and 18 of 20 control, on the patched design.

Own checks on the ECO's top
---------------------------

make eco-checks, from the patched copy, with the ECO's top in the place of the 1.0.1 top (build/eco/checks)::

    flat timing PASS (0 misses)
    mode   corner check     WNS ps       TNS ps endpoints  result
    func   SS     setup       32.7          0.0         0  pass
    func   SS     hold        14.4          0.0         0  pass
    func   TT     hold         7.8          0.0         0  pass
    func   FF     hold         4.7          0.0         0  pass
    shift  SS     setup     3633.2          0.0         0  pass
    shift  SS     hold         6.5          0.0         0  pass
    shift  TT     hold         7.8          0.0         0  pass
    shift  FF     hold         4.7          0.0         0  pass

The rest of make eco-checks::

    clock check PASS (0 misses)          top core_clk 238.5 to 293.7 ps at SS, skew 55.2 ps (60 ps a level);
                                         across the levels 64.4 ps (100 ps); apb_clk 211 sinks, 12.7 ps
    cell checks PASS (0 misses)          hold buffers 2.63% of the top's cell area (330 cells named hold*,
                                         25 of them the flat hold round's), SLVT 10.42% of the top's cells,
                                         10.20% of the block's; utilization 53.7% at floorplan, 51.0% routed
    eco_agreement: 0 disagreements over 2.0 ps
    Scan flush of kauai_dpd: 20 chains, 1223 shift cycles, 0 failed, D pins of all 13261 scan flops unknown
    xprop: result PASS

Each self-test failed on its broken input as it must (clock check, SRAM tree, flat timing, cell checks, ECO
agreement, and the scan flush and four-state checks on their broken netlists). The ECO's flat shift-mode hold
is +6.5 ps at SS and +4.7 ps at FF, against -0.6 and -2.4 ps on the 1.0.1 top of the same build; its functional
hold at FF stays +4.7 ps, as on the 1.0.1 top, on paths that the flat hold round does not touch.

Release runs
------------

``signoff run --release`` of each configuration on run 16's build, from the project's checkout (where the locked
limits are compared), each with its own --out under build/release and 4 cores, side by side::

    SIGNOFF PASS dpd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS kauai_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kauai_dpd_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lock passed in all three, and the record check passed in all three against runs/signoff.csv as it stood
on the checkout then, before run 16's figures were copied in: run 13's figures for the lane and the 1.0.1 top,
which run 16 repeated, and the fourth trial's for the ECO's top (setup 31.0 against 32.7 ps, cell area 915.6
against 917.4 um2), within the check's tolerances. runs/signoff.csv now holds run 16's figures.

Hand-off
--------

``make handoff`` on run 16's build (15 minutes, beside the release runs) wrote the views of the lane, the 1.0.1
top and, for the first time, release 1.1's top (build/handoff/kauai_dpd_eco), and every view check passed on all
nine Liberty views, as did its self-test on the release 1.0 view. The release 1.1 top's SS view gives core_clk
214.33 to 282.34 ps, lane_clk0 181.04 to 206.19 ps and obs_clk 77.35 to 104.61 ps (rising edge), as its
sinks do. Its MANIFEST names the database by sha256 bfb0622d142b..., the same as trial 5's ECO top, which
was built with 6 threads; the checkout it names is 421afff with these notes not yet committed.
