Release 1.1 ECO trials: the monitor polarity bit on the routed 1.0.1 top
========================================================================

The ECO of release 1.1 was tried on run 14's build of release 1.0.1, from the 1.0.1 top before fill
(build/kauai_dpd/5_3_eco.odb), with the flow of flow/negate.mk: the ECO stage (flow/negate_eco.py), the 1.0.1
timing rounds with the patched constraints, fill, extraction, GDS and the ECO's sign-off configuration. The
second trial passed every sign-off check but setup, which it missed by 25.5 ps at SS on the tie path, and the
third, with more setup margin in the ECO stage and the functional round, missed by 9.6 ps. The fourth trial
detects the tie of each error slot beside its own registers, and its ECO top ended SIGNOFF PASS with 30 checks
passed (+31.0 ps of setup at SS), but the own flat check missed shift-mode hold by 0.3 ps. The fifth trial adds
a flat hold round and passed both. These trials were built on run 14's build from the working tree; release 1.1
was signed off by run 16, one make signoff from a clean checkout (runs/16_release_1_1.rst).

.. image:: 15_kauai_dpd_eco.png

The fourth trial's top, with the ECO's new cells in magenta: most sit below the SRAM tower beside the LMS
engine's scale stage, and the APB bits east of the tower beside the APB registers.

Scale stage before the ECO
--------------------------

In the 1.0.1 sign-off the scale stage is one cone of 11 levels from the error registers to the update register,
with no carry-in. Its worst setup slack at SS is +372.4 ps from the error registers and +223.0 ps from any
start (an sta session with the sign-off SDC and SS parasitics on release 1.0.1)::

    Startpoint: u_lms_engine.sample_error[20]$_DFFE_PP_
    Endpoint: u_lms_engine.update[0]$_DFFE_PP_
                 801.6   data arrival time
                1174.0   data required time
                 372.4   slack (MET)

The ECO netlist (flow/negate_eco_netlist.py) inverts the 48 error bits with the core's ``negate``, which gives
``-e - 1``, and adds one after the shift on a tie of the selected error's low ``step`` bits. It adds 188 cells:
6 flops, 26 cells of next-state and read logic, and 156 on the scale stage (48 XOR, a slot mux of 41 cells for
the tie detector, since the cone muxes the slots inside it, a tie detector of 32 and an increment of 34). The
main path gains 4 levels, and the tie path from ``word_slot`` reaches the update register in 15. Equivalence
against the patched RTL's synthesis and against the patched RTL passed on the ECO netlist alone, and both
failed on a copy without the tie increment (all 13 update registers).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - ECO netlist as written, new flops stitched into chains, legalized with 1.0.1 cells locked, incremental
       route
     - the stage routed clean, but the functional round read -768.6 ps at SS on the tie path of x1 cells,
       resized 69 cells to +0.9 ps and could not legalize two resized new cells side by side (DPL-0033),
       since each round locks every cell that was placed before it
   * - 2
     - new logic sized in the ECO stage on placement estimates with 1.0.1 cells held (50 ps margin),
       4 free sites on the right of each new cell, no chain link through a synchronizer stage
     - stage -63.1 ps on estimates, 188 cells, routed clean; rounds changed 9, 31 and 0 cells; sign-off 29
       passed, setup at SS -25.5 ps
   * - 3
     - 250 ps margin in the ECO stage, 30 ps setup margin in the functional round
     - stage still -63.1 ps on estimates (1.0.1 cells held); the functional round read -38.1 ps, resized 4
       cells to +35.3 ps in its session; one-corner report after its route -9.6 ps at SS
   * - 4
     - each slot's tie detected beside its error registers and only the four flags selected by
       ``word_slot`` (tie path from ``word_slot`` 14 cells to 6), 224 cells
     - stage -74.3 ps on estimates, routed clean; functional round from -13.2 ps; rounds changed 5, 15 and
       0 cells; setup at SS +31.0 ps; sign-off SIGNOFF PASS, 30 passed; own flat check missed shift hold
       at FF by 0.3 ps
   * - 5
     - flat hold round after the rounds (a BUFx2 on the top's side of each lane input pin under 5 ps of flat
       hold slack); the ECO stage stops on Tcl errors, and its repair_design call, which had stopped at its
       first net unseen, is gone
     - 25 hold buffers at lane pins, routed clean; setup at SS +32.7 ps; sign-off SIGNOFF PASS, 31 passed;
       own flat check passed (shift hold at FF +4.7 ps)

Trial 1 also stitched two new flops between the stages of the APB reset synchronizer, which the crossing check
would fail, and the chain search now skips any link whose first flop is a synchronizer stage or drives the
second flop's D pin.

Trial 2
-------

The ECO stage kept every 1.0.1 cell in place (legalization moved new cells by 24.8 um at most) and ended with
0 routing violations. The rounds' changes (reports/5_3_eco*_changes.txt)::

    round          changed cells  re-routed nets
    shift          9              16
    func           31             90
    shift, again   0              0

Sign-off of signoff/kauai_dpd_eco.toml on that build (12 minutes)::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    18 of 18 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  slack        35 of 36 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL kauai_dpd_eco (not signed off): 29 passed; failed: slack, record

Its frozen figures were cells_added 199, cells_removed 0, cells_resized 3, cells_moved 0 and nets_rerouted 373,
from which the configuration's goals were first set at 250 and 470 (E4). Timing of the ECO's top against 1.0.1 (the
rounds' one-corner reports, worst slack in ps)::

    mode   corner  setup 1.0.1  setup ECO  hold 1.0.1  hold ECO
    func   SS      83.9         -25.5      23.0        26.3
    func   TT      175.7        175.6      12.2        12.2
    func   FF      229.0        228.8      5.2         5.3
    shift  SS      3749.5       3748.2     11.4        11.2
    shift  TT      4240.9       4239.9     12.2        12.2
    shift  FF      4476.1       4474.8     5.2         5.3

The setup miss is the tie path (sign-off's func SS report)::

    u_lms_engine.word_slot[0]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)   0.3925
    eco_negate_slot_2/Y (NOR2x2_ASAP7_75t_SL)                     0.4951
    eco_negate_zero_0_3/Y (AND4x2_ASAP7_75t_SL)                   0.7011
    eco_negate_tie/Y (AO322x2_ASAP7_75t_R)                        0.9713
    eco_negate_carry_4/Y (AND5x2_ASAP7_75t_SL)                    1.1314
    u_lms_engine.update[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)       1.2092
                                       -0.0255   slack (VIOLATED)

The functional round had met setup (+0.3 ps) in its own session, and its route of the 90 nets of resized cells
took the rest. The path is 15 levels deep because the tie detector works after the slot mux, so a faster
netlist would detect the tie of each slot beside its error registers and mux the four tie flags.

Trial 4
-------

The netlist of the fourth trial adds 224 cells (192 on the scale stage), and equivalence passed on it alone and
failed with two slots' tie flags swapped. The ECO stage routed it with 0 violations, and the rounds changed
5 cells in shift mode, 15 in the functional round and 0 in the last round. Timing of the ECO's top (one-corner
reports, worst slack in ps)::

    mode   corner  setup 1.0.1  setup ECO  hold 1.0.1  hold ECO
    func   SS      83.9         31.0       23.0        26.3
    func   TT      175.7        175.2      12.2        12.2
    func   FF      229.0        228.6      5.2         5.3
    shift  SS      3749.5       3747.4     11.4        13.6
    shift  TT      4240.9       4239.0     12.2        12.2
    shift  FF      4476.1       4473.9     5.2         5.3

Sign-off of signoff/kauai_dpd_eco.toml on that build, with --record (13 minutes)::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    18 of 18 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS kauai_dpd_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its frozen figures were cells_added 229 (goal 250 then), cells_removed 0, cells_resized 7, cells_moved 0 and
nets_rerouted 405 (goal 470 then): every 1.0.1 cell kept its place, and seven were resized in place by the timing
rounds. The goals are now set from this trial with a quarter more, at 290 and 510. Power over the workload
window rose from 85.69 to 85.71 mW and the top's cell area from 882.2 to 915.6 um2. runs/signoff.csv holds the ECO's figures as this run wrote them. The lane kept its 1.0.1 sign-off.

Own checks on the ECO's top (make eco-checks, from the patched copy, with the ECO's top in the place of the
1.0.1 top)::

    flat timing FAIL (1 misses)          shift hold at FF -0.3 ps (u_lane3/u_fifo.memory[14][20] D)
    clock check PASS (0 misses)          top core_clk 238.7 to 293.4 ps at SS, skew 54.8 ps;
                                         across the levels 64.2 ps; apb_clk 211 sinks, 12.0 ps
    cell checks PASS (0 misses)
    eco_agreement: 0 disagreements over 2.0 ps
    Scan flush of kauai_dpd: 20 chains, 0 failed, 13261 scan flops (6 more than 1.0.1)
    xprop: result PASS

The flat run's functional figures are +31.0 ps of setup at SS and +14.4, +7.8 and +4.7 ps of hold, and in shift
mode +1.7 and +4.5 ps at SS and TT. The one miss is the host path into lane 3's FIFO of the 1.0.1 top, which
the ECO's rounds moved from -2.4 to -0.3 ps, and it is listed in signoff/pending. The core copy of ``negate`` is
the earliest core_clk sink of the top at SS (238.7 ps), on an ungated leaf as the plan asks. ``signoff run
--release`` on the ECO's configuration on the same build gave SIGNOFF PASS (31 passed, the record compared).

Not run on this trial: one uninterrupted make signoff from a clean checkout that builds 1.0.1 and then the ECO,
and the ECO top's hand-off views, which make handoff did not write then. The trial ECO stage ran from a script
with 8 threads and the settings of flow/negate.mk, and make took its database as the stage's output.

Trial 5
-------

The fourth trial's own flat check missed shift-mode hold at FF by 0.3 ps on a path that the ECO does not touch:
host_sym3[20] through lane 3's sym_in pin into a FIFO register, the 1.0.1 top's own flat miss (-2.4 ps there,
signoff/pending). The top's rounds cannot see it, since they read the lanes through Liberty views whose hold on
``sym_in`` is a scalar check against the lane's clock pin, while in the flat netlist the 85 ps of slew on the
top's core_clk wire at that pin slows the lane's root clock buffer. The fifth trial adds a flat hold round after
the rounds (flow/negate_flat_hold.tcl and .py): the ECO's top is timed with the lanes' routed netlists and
parasitics, one sta session a mode and corner (about 2 minutes side by side), and each lane input pin under 5 ps
of flat hold slack gets a BUFx2_ASAP7_75t_R on the top's side of the pin, one for each 8 ps short, if its setup
slack at SS is at least 100 ps. The tables of the trial's routed rounds listed 25 such pins (reports/flat_hold.txt)::

    buffered u_lane3/sym_in[20] hold -1.0 ps (shift FF) setup 288.5 ps with 1
    buffered u_lane3/sym_in[24] hold -0.5 ps (shift FF) setup 292.6 ps with 1
    buffered u_lane3/sym_in[34] hold 0.7 ps (shift FF) setup 296.1 ps with 1
    ...
    buffered u_lane1/sym_in[15] hold 2.0 ps (shift SS) setup 289.0 ps with 1
    buffered u_lane3/scan_in[3] hold 2.3 ps (shift FF) setup 373.0 ps with 1
    ...
    buffered u_lane0/sym_in[34] hold 4.4 ps (shift FF) setup 300.8 ps with 1
    buffered u_lane1/sym_in[27] hold 4.5 ps (shift SS) setup 291.5 ps with 1
    cells_added 25
    nets_rerouted 50

Twenty-one of the pins are lane 3's, which the top's core_clk wire reaches with the most slew. The buffers were
legalized within 2.5 um of their pins with every other cell locked, and the round's detailed route of the 50 nets
ended with 0 violations (7 minutes on 6 threads).

The first attempt at this trial showed that the ECO stage's Tcl calls ignored errors: evalTclString returns a
Tcl error as text, and a THREADS variable missing from a hand-run session had left routing on one thread. The
stage now stops on a Tcl error, and that at once stopped it at repair_design, which with the 1.0.1 cells held
stops at its first net (RSZ-3006, a held load pin). The fourth trial's log shows the same error after 0 cells
resized and 0 buffers, so the call had changed nothing in any trial; it is gone, and slew is repaired in the
rounds. The setup sizing of the new cells after it resized 103 cells (107 in trial 4) to -74.3 ps against its
250 ps margin on estimates, as in trial 4.

The trial ran with 6 threads on run 14's build, from the flow of commit 2e1bba3. The rounds changed 5, 23 and 0
cells. Sign-off of signoff/kauai_dpd_eco.toml gave SIGNOFF PASS with 31 passed (record among them), with the
frozen figures cells_added 254 (goal 290), cells_removed 0, cells_resized 14, cells_moved 0 and nets_rerouted 465
(goal 510). The own flat check (flat timing of the patched copy on this build)::

    mode   corner check     WNS ps       TNS ps endpoints  result
    func   SS     setup       32.7          0.0         0  pass
    func   SS     hold        14.4          0.0         0  pass
    func   TT     hold         7.8          0.0         0  pass
    func   FF     hold         4.7          0.0         0  pass
    shift  SS     setup     3633.2          0.0         0  pass
    shift  SS     hold         6.5          0.0         0  pass
    shift  TT     hold         7.8          0.0         0  pass
    shift  FF     hold         4.7          0.0         0  pass
    flat timing PASS (0 misses)

Shift-mode hold at SS rose from +1.7 to +6.5 ps and at FF from -0.3 to +4.7 ps.
