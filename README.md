# Kauai-DPD

Kauai-DPD is the four-lane PAM4 transmit predistorter of a 200G optical module DSP, in ASAP7 at 1.0625 GHz. Each
lane turns 25 PAM4 symbols per cycle into 25 8-bit DAC codes, adding three-symbol window corrections from tables
in flops to a four-entry level map. The top level adapts the tables by LMS from one switched monitor and pushes
rounded values down to the lanes. One lane partition (`dpd_lane`) is placed four times inside the top
(`kauai_dpd`), with six SRAMs in a west tower.

![kauai_dpd routed](runs/11_kauai_dpd_final.png)

The routed top (runs/11_shift_mode_and_power_grid.rst, fill left out): the four lanes (hatched) between their
host pins in the north strip and their DAC pins in the south strip, and the SRAM tower with the top's own logic
in the west.

## Targets and results

Routed figures are from run 11, a rebuild of both levels by `make signoff` in a fresh clone (flow at commit
34c4043, sign-off records at commit de28787, runs/11_shift_mode_and_power_grid.rst), with the sign-off figures
in runs/signoff.csv. Synthesis figures are from runs/01_first_synthesis.rst.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput, codes per lane_clk cycle (4 lanes) | 100 | 100.00 | sign-off bench, `+test=workload` |
| lane latency, FIFO read to DAC pin | at most 7 lane_clk | 6 | bench, all runs |
| LMS loop | at most 4 core_clk | 4 by the engine pipeline (read r, write r+3, visible r+4); batches equal the sequential model | bench `+test=lms` |
| cells per lane | about 28,000 | 36,849 synthesized at SEGMENTS = 2, 34,476 routed without fill and taps | runs/01, cell checks, run 11 |
| top's own cells | about 12,000 | 5,178 synthesized, 6,977 routed | runs/01, cell checks, run 11 |
| whole block | about 124,000 | 144,881 routed cells | cell checks, run 11 |
| outline | 2:1 | die 326.16 x 163.08 um (53,190 um2), lane 63.07 x 143.64 um (9,060 um2) | run 11 |
| lane utilization | 50% start | 49.4% floorplan, 48.2% routed | cell checks, run 11 |
| top utilization | 52% start | 52.8% of its logic band at floorplan, 49.9% routed | cell checks, run 11 |
| setup at SS, extracted, 5% OCV | met | lane +18.2 ps; top -5.4 ps at the master-table SRAM write data: missed; flat -5.4 ps | sign-off and flat timing, run 11 |
| hold at SS, TT, FF, functional mode | met | lane and top met; flat +15.4, +10.9, +5.1 ps | sign-off and flat timing, run 11 |
| hold in shift mode | met | lane +0.1 ps; top -15.4 ps at the core reset synchronizer: missed; flat -15.4, -1.4, -1.3 ps (that one endpoint) | sign-off and flat timing, run 11 |
| clock insertion at SS | core_clk, lane_clkN 595 ps; obs_clk, apb_clk 350 ps | core_clk 337 ps, lane_clkN 196 ps, obs_clk 124 ps, apb_clk 293 ps | clock check, run 11 |
| skew at SS | 80 ps a domain and level, core_clk 60 ps | top core_clk 47.2 ps, lanes 10.5 ps; lane_clk 17.4 ps | clock check, run 11 |
| core_clk skew across levels | 100 ps | 78.3 ps SS, 67.7 ps TT, 61.0 ps FF | clock check, run 11 |
| hold buffers | under 8% of cell area, each level | lane 1.17%, top 2.11% | cell checks, run 11 |
| SLVT share | at most 28% of cells | lane 10.19%, top 12.24%, block 10.29% | cell checks, run 11 |
| static IR drop | lane 1%, top 2% | lane 0.24%; top VDD 3.82%, VSS 3.22% with sign-off's SRAM power: missed | sign-off, run 11 |
| DRC, LVS, routing | clean | clean at both levels | sign-off, run 11 |
| power, workload at TT | reported | lane 7.44 mW, block 74.15 mW | sign-off, run 11 |
| coverage of lines and branches | 90% | 97.5% lines, 95.9% branches | sign-off coverage, in CI |
| mutants caught | 85% of 30, 70% of 20 control | top 28 of 30, 18 of 20; lane's own draw 25 of 30: missed | sign-off, run 11 |

SEGMENTS is 2. The first synthesis at SEGMENTS = 3 gave 51,120 cells a lane and about 209,500 for the block,
against about 152,600 at SEGMENTS = 2, so 2 comes nearest the specification's 124,000. The planned size was
corrected to the synthesized one, since nothing is padded or cut to reach a size (doc/plan.rst, First synthesis).

## RTL freeze

The RTL is frozen as of commit 5ede3fb, the last change under rtl/. The routed runs of the first full pass
called for no RTL change. The specification's utilization (lane 50%, top 52%, 2:1) gives a die of
326.16 x 163.08 um (53,190 um2) with lanes of 63.07 x 143.64 um, which is the outline goal from here on.

## Status

Both levels reach GDS, and both full sign-off runs end SIGNOFF OPEN, so the design is not signed off. What is
open stands in signoff/pending with its figure and cause:

- the top's functional setup, -5.4 ps into the write-data pins of one master-table SRAM, a path that has had
  almost no margin since the SRAMs' clock tap was dropped;
- the top's shift-mode hold from the core_rst_n port into its reset synchronizer, -15.4 ps at SS;
- one slew pin of the top at 322.7 ps against 320 ps;
- the top's IR drop (VDD 3.82%, VSS 3.22% against 2%). The locked SRAM power adds the specification's figures to
  the SRAM Liberty's own power, so sign-off draws 7.84 mW from each master-table SRAM where the specification
  says to take 2.0 mW. That limit misstates the specification, and the row stays open for that reason;
- the lane's own mutant draw at 25 of 30. Three of its survivors show only at the lane's own ports, and the
  top's bench may not reach inside the design;
- the top's level check, open while the lane's run is open;
- the locked plan of cells (56,000 and 24,000) against the specification's 28,000 and 12,000.

`make signoff` rebuilds both levels to GDS, runs `signoff run` on the lane and then on the top, and runs the
project's own checks with their self-tests: flat timing, clock insertion and skew, hold-buffer and SLVT shares
and utilization (flow/checks.mk), and the scan flush and four-state reset simulation (flow/gatesim.mk). Run 11
ran it in a fresh clone with build/ starting empty. The clone was brought forward to newer commits five times
during that run, and make was started again each time, keeping the stages whose inputs had not changed; so no
single uninterrupted run of the final commit has been made. `make signoff SIGNOFF_FLAGS=--record` renews
runs/signoff.csv after a change that moves the main figures.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD and sta, Yosys
with read_slang, Verilator, Icarus Verilog, KLayout, Python 3.11 with docutils, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Only SIGNOFF PASS from `signoff run` counts as signed off.

## Testing

```
make ci
```

This is what `.ci/run` calls. It runs the model's own check, the bench on the RTL with coverage and mutants, the
lane through global placement with the floorplan and scan check and `signoff run --early`, and the top's early
sign-off on its synthesized netlist with the lane's placed views. `make kauai_dpd-gds` builds both levels to GDS
into build/ (about 70 minutes on 8 threads), and `make signoff` adds the sign-off runs and the own checks.
