Release 1.1 ECO trials: the monitor polarity bit on the routed 1.0.1 top
========================================================================

The ECO of release 1.1 was tried on run 14's build of release 1.0.1, from the 1.0.1 top before fill
(build/kauai_dpd/5_3_eco.odb), with the flow of flow/negate.mk: the ECO stage (flow/negate_eco.py), the 1.0.1
timing rounds with the patched constraints, fill, extraction, GDS and the ECO's sign-off configuration. The
ECO's top is not signed off. The second trial passed every sign-off check but setup, which it missed by 25.5 ps
at SS on the tie path, and the record check, which has no row for the ECO yet. The third trial, with more setup
margin in the ECO stage and the functional round, missed by 9.6 ps.

.. image:: 15_kauai_dpd_eco_trial.png

The second trial's top, with the ECO's new cells in magenta: most sit below the SRAM tower beside the LMS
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
from which the configuration's goals are set at 250 and 470 (E4). Timing of the ECO's top against 1.0.1 (the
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

Not run: the own checks on the ECO's top (flat timing, clock checks, scan flush, four-state reset check, cell
checks, ECO agreement), which make signoff runs from the patched copy (eco-checks), and the ECO top's hand-off
views, which make handoff does not write yet.
