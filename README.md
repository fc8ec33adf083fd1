# Kauai-DPD

Kauai-DPD is the four-lane PAM4 transmit predistorter of a 200G optical module DSP, in ASAP7 at 1.0625 GHz. Each
lane turns 25 PAM4 symbols per cycle into 25 8-bit DAC codes, adding three-symbol window corrections from tables
in flops to a four-entry level map. The top level adapts the tables by LMS from one switched monitor and pushes
rounded values down to the lanes. One lane partition (`dpd_lane`) is placed four times inside the top
(`kauai_dpd`), with six SRAMs in a west tower.

![kauai_dpd placed](runs/kauai_dpd_place.png)

The placed top (run 12): the four lanes along the south edge under their DAC pins, the SRAM tower on the west.

## Targets and results

Figures are from the runs named. Synthesis and placement figures are at commit 2214374, bench, coverage and
mutant figures at commit d625ec0. Placement figures use ideal clocks and
estimated parasitics, and the SRAMs' typical-only timing views, so they are estimates until the routed sign-off.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput, codes per lane_clk cycle (4 lanes) | 100 | 100.00 | bench `+test=workload` (`make ci`) |
| lane latency, FIFO read to DAC pin | at most 7 lane_clk | 6 | bench, all runs |
| LMS loop | at most 4 core_clk | 4 by the engine pipeline (read r, write r+3, visible r+4); batches equal the sequential model | bench `+test=lms` |
| cells per lane | about 28,000 | 36,849 at SEGMENTS = 2 (51,120 at 3) | runs/01_first_synthesis.rst |
| top's own cells | about 12,000 | 5,178 | runs/01_first_synthesis.rst |
| whole block | about 124,000 | about 152,600 | runs/01_first_synthesis.rst |
| lane utilization | 50% start | 49.4% floorplan, 46.8% placed | run 12, runs/06_final_placement.rst |
| top utilization | 52% start | 53.3% of the logic band at floorplan, 50.3% placed | run 12 |
| outline | 2:1, long side south | 326.16 x 163.08 um die, lanes 63.07 x 143.64 um, channels 8.2 um | run 12 |
| placed setup WNS at SS, 5% OCV, 30 ps | within 47 ps of met | lane +42.13 ps, top +29.41 ps, TNS 0 | run 12 |
| SLVT share | at most 28% | lane 10.5%, top 13.0% (placed) | run 12 |
| coverage of lines and branches | 90% | 97.5% lines, 95.9% branches | `signoff run --only coverage` |
| mutants caught | 85% of 30, 70% of 20 control | 28 of 30 (93%), 18 of 20 (90%) | `make ci`, commit d625ec0 |
| lane clock insertion at SS, routed | at most 595 ps | core_clk 76-97 ps, lane_clk 139-185 ps | run 14, runs/07_lane_clock_tree.rst, hand extraction |
| lane skew at SS, routed | core_clk 60 ps, lane_clk 80 ps | 21 ps, 46 ps | run 14, hand extraction |
| lane routing | no violations | 0 after detailed routing, no global overflow | run 14 |
| lane setup / hold at SS, routed | clean | +95.3 ps / -5.8 ps (TNS -12.7 ps), missed | run 14, hand extraction |
| lane hold buffers | under 8% of cell area | 0.34% (14.3 um2) after global routing | run 14 |
| top clock tree and routing, IR drop, flat timing | see the plan | not run yet | next pass |

SEGMENTS is 2. The first synthesis at SEGMENTS = 3 gave 51,120 cells a lane and about 209,500 for the block,
against about 152,600 at SEGMENTS = 2, so 2 comes nearest the specification's 124,000. The planned size was
corrected to the synthesized one, since nothing is padded or cut to reach a size (doc/plan.rst, First synthesis).

## Status

Closed: the specification and review table (doc/), the bit-exact reference model (model/), the RTL of both levels
(rtl/), the self-checking testbench (tb/) with its workload figure, the constraints of both levels in both modes
(constraints/), the flow of both levels through scan stitching and timing-repaired placement, and the lane's
clock tree and routing stages (flow/, Makefile).

Open: the lane is through its clock tree and detailed routing (run 14) but misses hold by 5.8 ps on a hand
extraction, and has no extraction, fill or GDS stage yet. The top has no clock tree or routing yet. No hand-off
view but the lane's placed abstract exists, and no full sign-off run has been made at either level, so the
design is not signed off. IR drop, flat timing across the hierarchy, the scan shift simulation and the four-state
simulation have not been run. Open sign-off items are listed in
signoff/pending.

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
sign-off on its synthesized netlist with the lane's placed views. `make dpd_lane kauai_dpd` builds both levels
through placement into build/, and `make dpd_lane-route` takes the lane through routing.
