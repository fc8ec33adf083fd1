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

**Both levels are signed off.** In run 13, one uninterrupted `make signoff` from a clean checkout of commit
58e36ae, dpd_lane and kauai_dpd each ended SIGNOFF PASS and every own check passed. Their release runs passed
too, and release 1.0 is that commit (see Release).

## Targets and results

Every routed figure is from run 13, one uninterrupted `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of
commit 58e36ae with build/ starting empty (runs/13_signoff.rst). The sign-off figures are in runs/signoff.csv.
Later commits changed documents and run records only.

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
| setup at SS, extracted, 5% OCV | met | lane +18.5 ps; top +83.9 ps; flat +68.0 ps | sign-off and flat timing, run 13 |
| hold at SS, TT, FF, functional mode | met | lane +14.9, +8.4, +5.1 ps; top +23.0, +12.2, +5.2 ps; flat +15.5, +10.9, +5.1 ps | sign-off and flat timing, run 13 |
| hold in shift mode | met | lane +14.9, +8.4, +2.8 ps; top +11.4, +12.2, +5.2 ps; flat +3.8, +7.5, +5.1 ps | sign-off and flat timing, run 13 |
| clock insertion at SS | core_clk, lane_clkN 595 ps; obs_clk, apb_clk 350 ps | core_clk 294.4 ps, lane_clkN 195.7 ps, obs_clk 130.3 ps, apb_clk 243.5 ps | clock check, run 13 |
| skew at SS | 80 ps a domain and level, core_clk 60 ps | top core_clk 54.8 ps, lanes 10.3 ps; lane_clk 17.4 ps | clock check, run 13 |
| core_clk skew across levels | 100 ps | 69.3 ps SS, 67.0 ps TT, 65.9 ps FF | clock check, run 13 |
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

Run 13 rebuilt both levels in one uninterrupted `make signoff` from a clean checkout, and both sign-off runs
ended SIGNOFF PASS (27 items passed at the lane, 29 at the top) with nothing pending. Every own check passed as
well, and each self-test failed on its broken input as it must. Three fixes after run 12 closed its misses
(runs/13_signoff.rst):

- The channels between lanes have no placement rows, so the timing-driven placer no longer buffers APB read
  data there. Run 12 had seven slew pins up to 364.4 ps, and run 13's worst is 285.9 ps.
- A third ECO round repairs shift-mode hold again after the functional round, whose route had moved the apb_clk
  trunk in run 12 (-8.3 ps at FF). In run 13 it changed 2 lane cells and none at the top.
- Flat timing reads the top SDC with `flat_netlist` set, so the top's half-period bound on the synchronized core
  reset stops at the lane pin and each lane copy's own bound holds the rest (run 12 read -40.8 ps flat).

No hand-off fault is open. Release 1.0 had one: the top's Liberty views gave wrong clock-tree arcs, at SS a
core_clk max (175.2 ps) below its min (214.0 ps). Release 1.0.1 writes the arcs again from the sinks' own
latencies, and `make handoff` reads every view back (see Release).

The smallest margins are shift-mode hold (+2.8 ps in the lane at FF, +3.8 ps flat at SS) and the top's core_clk
skew (54.8 ps against 60 ps).

`make signoff` rebuilds both levels to GDS, runs `signoff run` on the lane and then on the top, and runs the
project's own checks with their self-tests: flat timing, clock insertion and skew, the ECO's agreement with
sign-off, hold-buffer and SLVT shares and utilization (flow/checks.mk), and the scan flush and four-state reset
simulation (flow/gatesim.mk). `make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv after a change that
moves the main figures.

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
| Liberty at SS, TT and FF | LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib | build/LEVEL/LEVEL_CORNER.lib | 6_final.odb and its SPEF, one corner a session, no driving cell, scan_en free, clock-tree arcs from the sinks' latencies |
| netlist with scan | LEVEL.v | build/LEVEL/6_final.v | the final stage |
| SPEF | LEVEL_SS.spef, LEVEL_TT.spef, LEVEL_FF.spef | build/LEVEL/6_final_CORNER.spef | one extraction, since the kit has one rule set |
| SDC of both modes | LEVEL_func_SS.sdc to LEVEL_shift_FF.sdc | handoff | constraints/LEVEL_MODE.sdc read on 6_final.odb with the corner's Liberty and SPEF |
| hold-buffer share | LEVEL/cell_checks.txt, hold_buffers.txt | LEVEL-cell-checks | 6_final.odb |
| view check | LEVEL/view_check_SS.txt, _TT, _FF | build/handoff/LEVEL/view_check_CORNER.txt | the level's Liberty view and a session with the writer's settings |
| timing at three corners | timing/timing.rst | timing-excerpts | one session a level, mode and corner, and the flat timing run |

The SDC in constraints/ sources the sign-off helper, whose port delays count from the register nearest the mean
clock arrival. The hand-off SDC is therefore written by a session that has read it on the final layout, once a
corner, because that register is not the same at every corner, and it stands alone (ps and fF). Timing figures
at an SRAM pin rest on the SRAMs' typical-only view and are estimates, and so are the top's figures at a lane
pin, which rest on the lane's Liberty view.

## Release

Release 1.0 is commit 58e36ae. Run 13 built and signed it off from a clean checkout, and
`signoff run --release` on run 13's build then gave SIGNOFF PASS for dpd_lane (28 items passed) and for kauai_dpd
(30 passed). The commits after it add run 13's record, runs/signoff.csv as the run wrote it, and documents.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD and sta, Yosys
with read_slang, Verilator, Icarus Verilog, KLayout, Python 3.11 with docutils, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Only SIGNOFF PASS from `signoff run` counts as signed off.

## Testing

```
make ci
```

This is what `.ci/run` calls. It runs the model's own check, the bench of each level on the RTL with its
coverage and mutants, the lane through global placement with the floorplan and scan check and
`signoff run --early`, and the top's early sign-off on its synthesized netlist with the lane's placed views
(about 15 to 23 minutes). `make kauai_dpd-gds` builds both levels to GDS into build/, and `make signoff` adds
the sign-off runs and the own checks (2 hours 7 minutes on 8 threads in run 13).
