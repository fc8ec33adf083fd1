# Kauai-DPD

Kauai-DPD is the four-lane PAM4 transmit predistorter of a 200G optical module DSP, in ASAP7 at 1.0625 GHz. Each
lane turns 25 PAM4 symbols per cycle into 25 8-bit DAC codes, adding three-symbol window corrections from tables
in flops to a four-entry level map. The top level adapts the tables by LMS from one switched monitor and pushes
rounded values down to the lanes. One lane partition (`dpd_lane`) is placed four times inside the top
(`kauai_dpd`), with six SRAMs in a west tower.

![kauai_dpd routed](runs/13_kauai_dpd_final.png)

The routed top of run 13 (runs/13_signoff.rst, fill left out): the four lanes (hatched) between their host pins
in the north strip and their DAC pins in the south strip, and the SRAM tower with the top's own logic in the west.
The channels between lanes carry wires only.

**Release 1.1 (commit 2e1bba3, run 16) is signed off: one uninterrupted `make signoff` from a clean checkout
gave SIGNOFF PASS for the lane, the 1.0.1 top and release 1.1's top, and every own check passed on release 1.1's
top. Release 1.1.1 (commit 122f192, run 17) completes its hand-off with no layout change.** Release 1.2, the
1125 MHz grade, is built and passes its own checks but is not signed off (see Release 1.2). Release 1.1 adds the monitor polarity bit as a functional ECO on the routed 1.0.1 top, with a flat hold
round that puts 25 hold buffers at lane input pins (see Release 1.1). The 1.0.1 top itself still misses the
project's own flat timing check in shift mode, by 2.4 ps at FF (9 endpoints) and 0.6 ps at SS (1 endpoint), from
host_sym into two lanes' FIFO registers (signoff/pending); release 1.0's flat pass had rested on nets that were
read in part, and release 1.0.1 changed no layout.

## Targets and results

Every routed figure is from run 13, one uninterrupted `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of
commit 58e36ae with build/ starting empty (runs/13_signoff.rst). The sign-off figures are in runs/signoff.csv.
Run 14 built release 1.0.1 on a copy of that build with the layout unchanged, and its corrected flat reading
moved the flat and clock-check figures marked run 14 (runs/14_views.rst).

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput, codes per lane_clk cycle (4 lanes) | 100 | 100.00 | sign-off bench, `+test=workload`, run 13 |
| lane latency, FIFO read to DAC pin | at most 7 lane_clk | 6 | bench, all runs |
| LMS loop | at most 4 core_clk | 4 by the engine pipeline (read r, write r+3, visible r+4); batches equal the sequential model | bench `+test=lms` |
| cells per lane | about 28,000 | 36,849 synthesized at SEGMENTS = 2, 34,480 routed without fill and taps | cell checks, run 13 |
| top's own cells | about 12,000 | 5,278 synthesized, 6,865 routed | cell checks, run 13 |
| whole block | about 124,000 | 144,785 routed cells | cell checks, run 13 |
| outline | 2:1 | die 326.16 x 163.08 um (53,190 um2), lane 63.07 x 143.64 um (9,060 um2); goals 53,191 and 9,060 met | sign-off goals, run 13 |
| lane utilization | 50% start | 49.4% floorplan, 48.2% routed | cell checks, run 13 |
| top utilization | 52% start | 53.7% of its logic band at floorplan, 51.0% routed | cell checks, run 13 |
| setup at SS, extracted, 5% OCV | met | lane +18.5 ps; top +83.9 ps; flat +71.7 ps | sign-off, run 13; flat timing, run 14 |
| hold at SS, TT, FF, functional mode | met | lane +14.9, +8.4, +5.1 ps; top +23.0, +12.2, +5.2 ps; flat +11.1, +7.8, +4.7 ps | sign-off, run 13; flat timing, run 14 |
| hold in shift mode | met | lane +14.9, +8.4, +2.8 ps; top +11.4, +12.2, +5.2 ps; flat **-0.6, +2.5, -2.4 ps (missed)** | sign-off, run 13; flat timing, run 14 |
| clock insertion at SS | core_clk, lane_clkN 595 ps; obs_clk, apb_clk 350 ps | core_clk 302.8 ps, lane_clkN 233.7 ps, obs_clk 130.3 ps, apb_clk 243.5 ps | clock check, run 14 |
| skew at SS | 80 ps a domain and level, core_clk 60 ps | top core_clk 54.8 ps, lanes 10.3 ps; lane_clk 17.4 ps | clock check, run 14 |
| core_clk skew across levels | 100 ps | 64.7 ps SS, 50.7 ps TT, 48.6 ps FF | clock check, run 14 |
| hold buffers | under 8% of cell area, each level | lane 1.17% (666 cells, 48.6 um2), top 2.51% (303 cells, 22.2 um2) | cell checks, run 13 |
| SLVT share | at most 28% of cells | lane 10.19%, top 9.18%, block 10.14% | cell checks, run 13 |
| static IR drop | lane 1%, top 2% | lane 0.26%; top VDD 1.36%, VSS 1.15% | sign-off, run 13 |
| DRC, LVS, routing | clean | clean at both levels | sign-off, run 13 |
| max slew | 320 ps | lane 276.1 ps, top 285.9 ps | sign-off, run 13 |
| power, workload at TT | reported | lane 15.69 mW; block 85.69 mW over the 2,450-cycle window | sign-off, run 13 |
| coverage of lines and branches | 90% | top 98.1% lines, 96.4% branches; lane 100%, 95.2% | sign-off coverage, run 13 |
| mutants caught | 85% of 30, 70% of 20 control | top 30 of 30, 18 of 20; lane 27 of 30, 19 of 20 | sign-off, run 13 |

SEGMENTS is 2. The first synthesis at SEGMENTS = 3 gave 51,120 cells a lane and about 209,500 for the block,
against about 152,600 at SEGMENTS = 2, so 2 comes nearest the specification's 124,000. The planned size was
corrected to the synthesized one, since nothing is padded or cut to reach a size (doc/plan.rst, First synthesis).
The locked `cells` figure of each level is the ceiling of the synthesis size check, twice that level's estimate.

## RTL freeze

The RTL was frozen at commit 5ede3fb, and the outline goal (326.16 x 163.08 um, lane 63.07 x 143.64 um) joined
the locked limits then. One RTL change was made after freeze, in commit bcc9c60. Run 11's sign-off power report
gave every free-running SRAM clock pin about 2.86 mW of Liberty clock-pin energy, so the tower drew 43 of the
top's 74 mW and the top's drop was 3.82% against 2%. Every SRAM clock pin now has its own clock gate with a
registered enable, and the SRAM ports select on registered state. The outline did not change.

## Status

Release 1.0.1 changes no layout, so run 13's layout stands. Run 14 built release 1.0.1 (commit 86951f7) on a copy
of run 13's build, where make redid the views, the own checks and both sign-off runs. Both sign-off runs ended
SIGNOFF PASS (28 items passed at the lane, 30 at the top), and so did their release runs. Every own check passed
but flat timing, and each self-test failed on its broken input as it must (runs/14_views.rst).

- The flat check had read the lanes' SPEF before the top's, so every net through a lane pin lost the lane's half.
  It now reads the top's first. With the nets whole, flat shift-mode hold misses by 2.4 ps at FF (9 endpoints)
  and 0.6 ps at SS (1 endpoint) from host_sym into the FIFO registers of lanes 1 and 3, since the lane's view
  gives sym_in scalar hold times and hides the 85 ps of clock slew at its core_clk pin. Release 1.0.1 changes no
  layout, so the miss stands in signoff/pending for the 1.0.1 top; release 1.1 closes it with hold buffers on the
  top's side of the lane pins.
- No hand-off fault is open. Release 1.0 wrote the top's Liberty views with wrong clock-tree arcs (at SS a
  core_clk max of 175.2 ps below its min of 214.0 ps, and lane clock arcs that stopped at the lane pins). Release
  1.0.1 writes them from the sinks' own latencies, and `make handoff` reads every view back.

The smallest margins left are functional hold in the flat run (+4.7 ps at FF), lane shift-mode hold at FF
(+2.8 ps) and the top's core_clk skew (54.8 ps against 60 ps, 55.2 ps in release 1.1).

Release 1.1 is signed off by run 16 (runs/16_release_1_1.rst): its clean `make signoff` rebuilt the lane and
the 1.0.1 top with run 13's layout to the byte (DEF, netlist and lane views), built the ECO's top, and signed
off all three. Its own checks passed on the ECO's top, flat timing included (shift-mode hold at FF +4.7 ps).
Make's exit status was 2, from the 1.0.1 top's flat check above.

Status by grade, from run 19 (runs/19_release_1_2.rst), release 1.2's clean `make signoff`:

- Released grade, 1062.5 MHz (releases 1.0 to 1.1.1): closed. The lane, the 1.0.1 top and the ECO's top came out
  with run 16's sha256 and ended SIGNOFF PASS (26, 28 and 29 items; `--release` 28, 30 and 31). Every own check
  passed on the ECO's top. Open: the 1.0.1 top's flat shift-mode hold miss (signoff/pending, flat-timing), which
  release 1.1's top closes.
- 1125 MHz grade (release 1.2): not signed off. Setup, hold, clocks, cells, scan, reset and views pass at both
  levels and flat, and every sign-off item passes but the lane's bench, power and IR, which the locked lane bench
  cannot run at 888.889 ps, and the top's `levels` item, which follows the lane. Open as well: the lane-pin
  comparison of flat timing with the top's run (signoff/pending, g1125-lane-pins). See Release 1.2.

`make signoff` rebuilds both levels to GDS, runs `signoff run` on the lane and then on the top, and runs the
project's own checks with their self-tests: flat timing, clock insertion and skew, the ECO's agreement with
sign-off, hold-buffer and SLVT shares and utilization (flow/checks.mk), and the scan flush and four-state reset
simulation (flow/gatesim.mk). It then builds the ECO's top of release 1.1, signs it off and runs the own checks
on it (flow/negate.mk). Beside all that it builds the 1125 MHz grade into build/g1125, signs off both of its levels
and runs the own checks, the clock pin slew check, the host-path check and the lane-pin comparison on it
(flow/g1125.mk). `make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv after a change that moves
the main figures.

## Hand-off

`make handoff` builds every view that chip integration takes into build/handoff/, one folder a level, from the
final databases. Each rule depends on the stage that makes its source, so a missing or changed database is
rebuilt first. Each folder has a MANIFEST that gives, for every file, what it is, the make target and database
it was built from, and its sha256. Nothing generated is committed. doc/integration.rst is written for the chip
team.

| view | file in build/handoff/LEVEL/ | make target | built from |
| --- | --- | --- | --- |
| GDS | LEVEL.gds | build/LEVEL/6_final.gds | the final DEF with the kit's cell GDS (SRAM cells empty) |
| LEF abstract | LEVEL.lef | build/LEVEL/LEVEL.lef | 6_final.odb |
| Liberty at SS, TT and FF | LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib | build/LEVEL/LEVEL_CORNER.lib, for a top build/LEVEL/handoff_view_CORNER.lib | 6_final.odb and its SPEF, one corner a session, no driving cell, scan_en free, clock-tree arcs from the sinks' latencies; a top's held to its flat view |
| netlist with scan | LEVEL.v | build/LEVEL/6_final.v | the final stage |
| SPEF | LEVEL_SS.spef, LEVEL_TT.spef, LEVEL_FF.spef | build/LEVEL/6_final_CORNER.spef | one extraction, since the kit has one rule set |
| SDC of both modes | LEVEL_func_SS.sdc to LEVEL_shift_FF.sdc | handoff | constraints/LEVEL_MODE.sdc read on 6_final.odb with the corner's Liberty and SPEF |
| hold-buffer share | LEVEL/cell_checks.txt, hold_buffers.txt | LEVEL-cell-checks | 6_final.odb |
| view check | LEVEL/view_check_SS.txt, _TT, _FF | build/handoff/LEVEL/view_check_CORNER.txt | the level's Liberty view and a session with the writer's settings; for a top also the flat view |
| timing at three corners | timing/timing.rst | timing-excerpts | one session a level, mode and corner, and the flat timing run |

`make handoff` also writes the views of release 1.1's top (the ECO) into build/handoff/kauai_dpd_eco/ with the
1.0.1 top's file names, since the cell is still `kauai_dpd` (flow/negate.mk). From release 1.1.1 that folder holds
every view of the table above for release 1.1's top, written from its final database with the patched constraints:
GDS, LEF, the Liberty views at SS, TT and FF with their view checks, netlist, SPEF, the SDC of both modes resolved
at each corner, cell checks, and timing/timing.rst with the lane's, the ECO top's and the ECO's flat run's figures.
It also writes the 1125 MHz grade's views into build/handoff/g1125/, a folder a level with the files and checks of
the table above (flow/g1125.mk); run 18 wrote them with every view check passed.

A top's Liberty views (1.0.1 and release 1.1) are held to flat timing. The view writer reads the lanes through their
views, whose scalar checks on the lane pins left the top's host hold requirements up to 19.9 ps short of flat at SS.
So each corner also gets the same writer's view with the lanes flat (flow/checks/flat_view.tcl), and the shipped view
takes every figure from the two in its pessimistic sense (flow/hold_view.py). The view check compares every port
check and clock-tree, clock-to-output and pin-to-pin arc of the shipped view with the flat view within 0.5 ps, and
its self-test fails on release 1.1's FF view as written. The lane's views stay as they are for the top's sign-off;
doc/integration.rst gives their difference from flat and names the top's views as the ones to time the block with.

The SDC in constraints/ sources the sign-off helper, whose port delays count from the register nearest the mean
clock arrival. The hand-off SDC is therefore written by a session that has read it on the final layout, once a
corner, because that register is not the same at every corner, and it stands alone (ps and fF). Timing figures
at an SRAM pin rest on the SRAMs' typical-only view and are estimates, and so are the top's figures at a lane
pin, which rest on the lane's Liberty view.

## Release

| release | commit | signed off by | what changed |
| --- | --- | --- | --- |
| 1.0 | 58e36ae | run 13: clean `make signoff`, SIGNOFF PASS at both levels, every own check passed; `--release` PASS (28 and 30) | first release |
| 1.0.1 | 86951f7 | run 14: `make signoff` on run 13's build, SIGNOFF PASS at both levels (28 and 30), flat timing missed; `--release` PASS (28 and 30); `make handoff` with every view check passed | views and flat check; no layout change |
| 1.1 | 2e1bba3 | run 16: clean `make signoff`, SIGNOFF PASS for the lane (26), the 1.0.1 top (28) and the ECO's top (29), every own check on the ECO's top passed; `--release` PASS (28, 30 and 31); `make handoff` with every view check passed | monitor polarity bit, as an ECO on the 1.0.1 top, with a flat hold round |
| 1.1.1 | 122f192 | run 17: `make handoff` on run 16's build with every view check passed, flat comparison included; `--release` PASS (28, 30 and 31) | hand-off of release 1.1's top; top views held to flat timing; no layout change |
| 1.2 | 2d9f642 | run 19: clean `make signoff` of the released design and the grade side by side; released design SIGNOFF PASS (26, 28 and 29) with run 16's sha256, `--release` PASS (28, 30 and 31); the grade SIGNOFF OPEN (lane bench, power, IR; top levels), `--release` FAIL on the same items; `make g1125-handoff` with every view check passed | the 1125 MHz grade beside release 1.1, **not signed off**; released design unchanged |

Release 1.0.1 corrects the hand-off views and changes no layout or RTL. The view writer writes each Liberty
view's clock-tree arcs again from the sinks' own latencies (flow/abstract.tcl), and `make handoff` reads every
view back against a session with the writer's settings and fails on a wrong arc (flow/checks/view_check.tcl and
.py, self-test on release 1.0's SS view in tests/cases). The lane's views came out byte for byte as in 1.0, so
the top's sign-off, which reads them, needed no new layout, and runs/14_views.rst lists their sha256 before and
after. The MANIFEST names each view's own make target. The flat timing check now reads every net through a lane
pin whole, which shows the shift-mode hold miss above (signoff/pending). Release 1.0.1 was built on a copy of run
13's build and not from an empty one, because its layout stages have release 1.0's inputs.

Release 1.1 adds ALIGN bit 17, `negate`, as a functional ECO on the routed 1.0.1 top (doc/plan.rst, Release 1.1).
Its RTL, model, bench, vector and constraint changes are eco/negate.patch, which make applies to a copy of the
sources (build/eco/src), so that the 1.0.1 sources still build the 1.0.1 databases. Its sign-off configuration is
signoff/kauai_dpd_eco.toml, and CI runs its lock, design, bench, coverage and mutants. The ECO stage
(flow/negate_eco.py with flow/negate_eco_netlist.py) adds the ECO netlist to the 1.0.1 top before fill without
moving a 1.0.1 cell, and the 1.0.1 timing rounds follow. A flat hold round (flow/negate_flat_hold.tcl and .py)
then times the ECO's top with the lanes' netlists and parasitics and puts a BUFx2 on the top's side of each lane
input pin with under 5 ps of flat hold slack: the rounds read the lanes through views whose scalar sym_in hold
hides the 1.0.1 top's flat shift-mode miss (design review E6). Fill, extraction and GDS follow as in 1.0.1, and
`make handoff` writes the ECO top's views (see Hand-off). Five trials on run 14's build led to this flow
(runs/15_negate_eco.rst).

Release 1.1.1 (commit 122f192, run 17, runs/17_release_1_1_1.rst) completes the hand-off of release 1.1's top and
changes no layout, RTL or constraint, so run 16's databases, sign-off and figures stand. `make handoff` now writes
for release 1.1's top the SDC of both modes resolved at SS, TT and FF and its timing at three corners, and holds
both tops' Liberty views to flat timing (see Hand-off). The views as written were optimistic against flat by up to
36.4 ps at SS, 28.0 at TT and 23.3 at FF (host_sym hold 19.9, 15.4 and 12.1 ps); the shipped views are not, and
the view check, which now compares every figure with flat, passed on all nine views. The layout picture of release
1.1 now marks the flat hold round's buffers as well (runs/17_kauai_dpd_eco.png). The lane's views, the sign-off
configurations and the released scripts that build databases are unchanged; the clock-tree arc rewrite moved into
flow/clock_tree_arcs.tcl, which writes the same views.

Targets of release 1.1's top, all from run 16 (its sign-off of signoff/kauai_dpd_eco.toml, make eco-checks and
the ECO's reports); the lane is unchanged and keeps the figures above.

| target | specification or goal | measured | source |
| --- | --- | --- | --- |
| function of `negate` | batch with `-e`, exact against the patched model | bench 19 of 19 items, 10 runs incl. `+test=negate` | sign-off bench, run 16 |
| equivalence | ECO's top equal to the patched RTL and its synthesis | equiv 6 of 6, rtl 6 of 6 | sign-off, run 16 |
| frozen 1.0.1 top | pins, pin order, outline, placement kept | 0 cells moved, 0 removed, 14 resized in place | sign-off frozen, run 16 |
| cells added | goal 290 | 254 (224 ECO netlist, 25 flat hold buffers, 5 in the rounds) | sign-off goals, run 16 |
| nets re-routed | goal 510 | 465 | sign-off goals, run 16 |
| setup at SS, extracted, 5% OCV | met | top +32.7 ps (update register from the core copy of `negate`); flat +32.7 ps | sign-off and flat timing, run 16 |
| hold at SS, TT, FF, functional mode | met | top +26.3, +12.2, +5.3 ps; flat +14.4, +7.8, +4.7 ps | sign-off and flat timing, run 16 |
| hold in shift mode | met | top +17.5, +12.2, +5.3 ps; flat +6.5, +7.8, +4.7 ps | sign-off and flat timing, run 16 |
| clock insertion and skew at SS | core_clk 595 ps, skew 60 ps a level and 100 ps across; apb_clk 350 ps, 80 ps | core_clk 238.5 to 293.7 ps, skew 55.2 ps, 64.4 ps across the levels; apb_clk 12.7 ps | clock check, run 16 |
| hold buffers | under 8% of cell area | 2.63% (330 cells, 25 of them the flat hold round's) | cell checks, run 16 |
| SLVT share | at most 28% of cells | top 10.42%, block 10.20% | cell checks, run 16 |
| static IR drop | top 2% | 1.36% | sign-off, run 16 |
| DRC, LVS, routing | clean | clean, 0 router violations | sign-off, run 16 |
| power, workload at TT | reported | 85.72 mW (85.69 in 1.0.1) | sign-off, run 16 |
| coverage of lines and branches | 90% | 98.1% lines, 96.5% branches | sign-off coverage, run 16 |
| mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 18 of 20 | sign-off, run 16 |
| scan flush | every chain shifts with all D pins unknown | 20 chains, 13,261 scan flops, 0 failed | scan flush, run 16 |

## Release 1.2: the 1125 MHz grade (not signed off)

Release 1.2 is commit 2d9f642, made by run 19 (runs/19_release_1_2.rst). The grade is **not signed off**: its
lane's sign-off cannot pass with the locked lane bench (see below). The released design in the same commit builds
as before, with run 16's sha256, and stays signed off.

The grade runs core_clk and lane_clk0 to lane_clk3 at 1125 MHz (888.889 ps) and obs_clk at 562.5 MHz for lanes
at 28.125 GBd, with release 1.1's function, pins, outline and SRAM tower (doc/plan.rst, Release 1.2). flow/g1125.mk
synthesizes release 1.1's RTL afresh in a copy of the sources with the grade's constraints (constraints/*_1125_*)
and settings (flow/grade_1125.mk) and builds both levels into build/g1125, apart from the released databases;
`make signoff` runs the released design and the grade side by side, and `make handoff` writes the grade's views
into build/handoff/g1125. Its sign-off configurations are signoff/dpd_lane_1125.toml and kauai_dpd_1125.toml.
The grade needed no RTL patch: its fresh synthesis is byte for byte the ECO's reference synthesis of release 1.1.

The grade's top drives each lane core_clk pin from a clock buffer beside the pin, the lane's views take the slew
the top may deliver there as a window at each corner, and the top's own check holds every lane clock pin to that
window (flow/checks/clock_pin_slew.py). Host hold is met in the lane beside its FIFO registers, so the top places
no hold buffers on host paths (flow/checks/host_hold_buffers.py) and has no flat hold round.

Targets of the grade, all from run 19's build (its sign-off runs, own checks and `make g1125-handoff`), which
came out byte for byte as run 18's second build (runs/18_g1125.rst has the table against release 1.1):

| target | specification or goal | grade 1125 | source |
| --- | --- | --- | --- |
| setup at SS, extracted, 5% OCV | met at 888.889 ps | lane +16.5 ps; top +10.2 ps; flat +10.2 ps (polarity path +28.1 ps) | sign-off and flat timing, run 19 |
| hold at SS, TT, FF, functional | met | lane +17.9, +10.0, +5.1; top +7.0, +6.4, +5.0; flat +7.0, +6.4, +4.8 ps | timing excerpts and flat timing, run 19 |
| hold in shift mode | met | lane +17.9, +10.0, +3.1; top +7.0, +6.4, +5.0; flat +7.0, +6.4, +4.8 ps | timing excerpts and flat timing, run 19 |
| clock insertion and skew at SS | core_clk 595 ps, 60 ps a level, 100 ps across | top 289.5 to 342.2 ps, skew 52.7 ps; lanes 10.6 ps; 78.1 ps across | clock check, run 19 |
| lane clock pin slew | inside the window | core_clk 12.4 to 14.0 ps at SS, lane_clk up to 28.0 ps at FF; 0 outside | clock pin slew check, run 19 |
| hold buffers | under 8% a level, none on host paths | lane 1.44%, top 2.57%, 0 of 204 host-path cells | cell and host-path checks, run 19 |
| SLVT share | at most 28% of cells | lane 10.20%, top 4.19%, block 9.91% | cell checks, run 19 |
| static IR drop, top | 2% | 1.35%, with the lanes' power left out | sign-off, run 19 |
| power, workload at TT | reported | top 23.60 mW without the lanes; lanes not measured (about 66 mW scaled from run 13) | sign-off, run 19 |
| DRC, LVS, routing | clean | clean at both levels | sign-off, run 19 |
| scan flush, four-state reset check | pass | 20 chains, 13,261 flops; pass | gatesim, run 19 |
| views | every view check, flat comparison at the top | pass, lane and top at SS, TT and FF | `make g1125-handoff`, run 19 |

Open in the grade:
- `dpd_lane_1125` ends SIGNOFF OPEN, and FAIL under `--release`: the locked lane bench steps its clocks on a fixed
  157 ps grid (942 ps) and cannot apply 888.889 ps, so the lane's bench, power and IR items stay in
  signoff/pending. The top's `levels` item reads the lane's verdict and keeps `kauai_dpd_1125` OPEN (27 other
  items passed). The top's power and IR leave the lanes out for the same reason. This needs a lane bench that
  runs at the grade's period, which the locked testbench is not; no layout attempt can close it.
- Flat timing against the top's run at every lane pin fails at its 1.0 ps tolerance (signoff/pending,
  g1125-lane-pins): the lane's views are optimistic by up to 21.5 ps on output hold, since a view gives each output
  one clock-to-output arc, and by up to 5.5 ps on `sym_in` hold (18.1 ps in release 1.1). Flat timing itself
  passes at every corner in both modes.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD and sta, Yosys
with read_slang, Verilator, Icarus Verilog, KLayout, Python 3.11 with docutils, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Only SIGNOFF PASS from `signoff run` counts as signed off.

## Testing

```
make ci
```

This is what `.ci/run` calls. It runs the model's own check, the bench of each level on the RTL with its
coverage and mutants, the same for the patched sources of release 1.1 and for the 1125 MHz grade at its clocks, the lane through global placement with the floorplan and scan check and
`signoff run --early`, and the top's early sign-off on its synthesized netlist with the lane's placed views
(22 minutes on this machine in a clean clone with an empty HOME, beside other runs). `make kauai_dpd-gds` builds
both levels to GDS into build/, and `make signoff` adds the sign-off runs and the own checks, then the ECO's top
of release 1.1 with its sign-off and own checks, and beside them the 1125 MHz grade (3 hours 9 minutes on 8 threads
in run 19; the released design alone took 2 hours 46 minutes in run 16, both levels alone 2 hours 7 minutes in run 13).
