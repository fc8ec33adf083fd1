Closure: SRAM clock gates, ECO timing views and a clean sign-off run
=====================================================================

Both levels were rebuilt by one uninterrupted `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit
a35ad28, with build/ starting empty (134 minutes 52 seconds on 8 threads, started 11:24 UTC). The lane's
run ended SIGNOFF PASS and the top's SIGNOFF FAIL on two items, shift-mode hold at FF and slew, which stand in
signoff/pending now; flat timing failed on one more path. So the design is not signed off. The changes since run 11 are an RTL change after
freeze (SRAM clock gates and registered SRAM port selects), the power workload, the ECO's timing view, the top's
grid over the SRAMs, a slew limit on macro inputs, the lanes' scan-port pins and the lane's own testbench.
Earlier trial builds of the top (marked below) ran the same flow on the new RTL with run 11's lane.

.. image:: 12_kauai_dpd_final.png

Top IR drop: SRAM clock power
-----------------------------

Run 11 dropped VDD 3.82% and VSS 3.22% at the master-table SRAMs, against the top's 2%. Sign-off draws each SRAM
as its Liberty states plus the specification's figure for IR analysis, and the kit's register-file and RAM
Liberty state only clock-pin energy (1.345 pJ on each edge of each clock pin, with no condition). Run 11's power
report (power/instances.tsv) read::

    u_master_table_ram.g_lane[0].u_table  fakeregfile_64x64  internal 5.711 mW  leakage 0.129 mW
    u_obs_ram.u_samples                   fakeregfile_128x64 internal 4.283 mW
    u_capture_ram.u_records               fakeram7_256x32    internal 2.856 mW

Every clock pin ran every cycle, so each one drew about 2.86 mW, and the tower drew 43 of the top's 74 mW, most
of it in four idle master tables. The cause was that no SRAM clock was ever stopped. Every SRAM clock pin now has
its own ICG in its wrapper, with SE on scan_en and its enable from a register beside it, open from a cycle before
the first access of a command, the master clear or an indirect access to a cycle after the last (the obs write
clock opens with each sample taken). The SRAM enables still select the access cycles, so the LMS loop is
unchanged. The tree hooks detach the gate's clock pin, not the SRAM's, and hang the gate beside its SRAM pin in
the place of the old clock buffer.

The drop maps (ir/VDD.voltage.csv and VSS.voltage.csv, worst pin in each 20 um square) then showed the remaining
drop on the SRAMs' own supply pins: 7.9 mV at the lane-0 master table against at most 1 mV outside the tower, in
a trial build with gated clocks. The SRAMs' M4 rails run across the 8.4 um macros, and the top's 5.4 um M5
pitch met each rail once or twice, so each SRAM's current rose through one or two vias a rail. The SRAM macro
grid now has M5 straps of its own at 1.08 um, tied to M6.

The figures below are sign-off's; the trial builds had no lane power (their lanes had no sign-off run),
and run 12 draws each lane at 15.69 mW from the lane's own workload run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Top power
     - VDD drop
     - VSS drop
   * - run 11, free-running SRAM clocks
     - 74.15 mW
     - 3.82%
     - 3.22%
   * - trial, gated, no SRAM straps, lanes at 0 mW
     - 14.43 mW
     - 1.12%
     - 0.93%
   * - trial, gated, SRAM straps, lanes at 0 mW
     - 14.43 mW
     - 0.86%
     - 0.87%
   * - run 12, lanes at 15.69 mW each
     - 85.75 mW
     - 1.36%
     - 1.30%

In run 12 the four master tables draw 0.13, 2.59, 0.13 and 0.13 mW of Liberty power over the window (only lane
1 is adapted), the 256x32 2.65 mW and the 128x64 1.96 mW, on top of the specification's 12 mW for all six.

Power workload
--------------

The workload run now captures and adapts lane 1 inside a 2,450-cycle window while all four lanes stream and
are compared with the model, and it prints FIGURE window_from_ns and window_to_ns at the window's ends, which
[power] from_ns and to_ns name. The capture and the batch with their APB turnarounds take 2,278 of the 2,450
cycles. Records, samples and the whole master table are read back and checked after the window, and then the
table is pushed. The bench's nine runs together take about 28 s.

Top functional setup
--------------------

Run 11 missed setup by 5.4 ps into the write-data pins of lane 3's master-table SRAM. The path started at
``u_core_ctrl.cmd_state[0]``: its QN (fanout 7, 160 ps slew) went through an AND2 decode of "command active"
into a select net of fanout 82 (two buffers, 49 ps of wire), then the port mux (NAND2, OA211) and two more
buffers to twelve SRAM pins over the four tables, arriving at 1203.8 ps against 1198.4 ps. The table-read path
into the engine (+5.4 ps) started at the same decode. The SRAM port muxes now select on ``core_busy``, a flop
that is high exactly while a command is active, and on a registered table lane. At the tree stage of a trial
build the write data then had 286 ps of slack, and the worst path became the field mask from the clear flag
(+67.6 ps), since each of the three field bits drives 80 mask pins. The mask is now decoded one cycle ahead into
a register of its own. The new gate replaces the SRAM's clock buffer one-for-one, and the clock check lists each
SRAM clock pin against its launching registers:

    corner pin                                          SRAM   regs   first    last  SRAM-last (ps)
    SS     u_master_table_ram.g_lane[1].u_table/wclk    338.8    70   292.8   319.6      19.2
    SS     u_master_table_ram.g_lane[3].u_table/wclk    337.9    70   292.8   319.6      18.3
    TT     u_master_table_ram.g_lane[3].u_table/wclk    250.8    70   218.8   248.5       2.2
    FF     u_master_table_ram.g_lane[2].u_table/wclk    193.0    70   177.7   209.6     -16.6

Every SRAM clock pin sits within 23 ps of its latest launching register at SS, TT and FF, top core_clk skew is
46.0 ps at SS (60 ps allowed), and the top's functional setup is +84.0 ps at SS, at the DAC output ports. No
SRAM input is among the worst paths any more.

The LMS loop stays at read r, write r+3, visible r+4, and the ``lms`` run is exact.

Shift-mode hold and the ECO's timing view
-----------------------------------------

Run 11 missed shift-mode hold by 15.4 ps at SS from core_rst_n into the top's reset synchronizer, where the
ECO had seen +4.1 ps. The SDC counts port budgets from the mean clock arrival at the port registers, which the
signoff helper measures while the SDC is read. The ECO read the SDC before any SPEF, so the reference register
was chosen on clock nets without wires::

    ECO session:  engine_read_addr[1]$_DFF_P_/CLK at 288.88 ps   slack +11.65 ps at SS
    sign-off:     u_apb_regs.u_core_sync.stage1[1]$_SDFF_PN0_/CLK at 261.81 ps   slack -15.42 ps

The same cause moved u_lane0/scan_in[1] from -3.15 ps (sign-off) to -7.96 ps in the ECO. Each ECO round now
loads SS, TT and FF together, so that hold repair at FF sees setup at SS, and reads the extracted wires before
and after the SDC. With three corners one reference register still serves all of them, which left up to 8.6 ps
between the views at SS on scan_clk, so the shift round gives the reset ports' nets 20 ps more hold margin. A
reset port's net that reaches only its own synchronizer may now be buffered. The ECO's result is then
re-extracted and timed one corner a session with the sign-off SDC, and ``make eco-agreement`` compares its
worst ten setup and hold paths of each mode and corner with sign-off's:

    level      mode  corner check endpoint                                   eco_ps  signoff_ps diff_ps
    kauai_dpd  func  SS     setup dac_code0[130]                              84.00     84.00    0.00
    kauai_dpd  shift FF     hold  apb_prdata[14]$_SDFFE_PN0P_/D               -8.30     -8.30    0.00
    dpd_lane   func  SS     setup (worst row)                                 18.23     18.23    0.00
    dpd_lane   shift FF     hold  corr[295]$_SDFFE_PN0P_/SI                    5.61      5.62   -0.00
    eco_agreement: 0 disagreements over 2.0 ps

All 240 rows (ten worst setup and ten worst hold paths, two modes, three corners, two levels) agree within
0.01 ps. The core_rst_n path of run 11 is no longer among them.

One new miss came out of the ECO itself: shift-mode hold at FF, -8.3 ps on apb_prdata[14] from acc_rdata[14]
(20 endpoints), a core_clk to apb_clk crossing that one scan clock times in shift mode. The shift round's
session read these paths right for the wires it had (+1.5 ps at FF before repair, the worst hold of that
corner). Timed alone at FF on the round's input and on its output, the same path reads::

    5_route.odb          apb_clk: wire2752/Y 106.2 -> clkbuf_0_apb_clk/Y 175.9 ... apb_prdata[14]/CLK 223.2   slack +5.2
    5_3_eco_shift.odb    apb_clk: wire2752/Y 109.4 -> clkbuf_0_apb_clk/Y 192.7 ... apb_prdata[14]/CLK 240.4   slack -8.6

The round's detailed route re-routed the apb_clk trunk, which runs from the east edge across the lanes on M7
through three repeaters, and its latency at the APB registers rose by 17.2 ps at FF. Nothing re-timed hold after
that route. The row stands in signoff/pending; the next step is to hold the clock trunks' wires through the
ECO's route, or to repair hold once more on the ECO's own extraction.

Slew, and the lanes' scan ports
-------------------------------

Run 11's slew pin place2984/A (322.7 ps) was not on a table-load net but on APB read data (apb_prdata[8]): the
timing-driven placer's repair put place2984 and place2983 in the channels between lanes, and since the top
routes nothing across a lane in M1 to M6, the net went down to the south strip and back up each channel (450 um
routed against 97 um estimated). The table-load broadcast was worse but unseen: one BUFx2 drove 215 um of the
north strip and reached lane 3's pins at 489 ps, because the lanes' and SRAMs' Liberty views give their inputs
no slew limit. The top now holds every pin to the cells' 320 ps in every stage (MACRO_PIN_SLEW). A trial that
also removed the channels' rows cleared the detour but cost 31 ps of setup at global route and was not taken.

With the gated design, lane 0's scan inputs missed functional setup in trial builds (-34.9 ps, then -13.6 ps
after the slew limit): the chain ports sat on the east edge, 270 um from lane 0's scan pins, against the budget
of a north-edge port. Each lane's chain ports now sit on the north edge above the lane's own scan pins.

Lane mutants
------------

The lane's own draw was 25 of 30 against a bar of 26, because three survivors show only at the lane's ports
and the top's bench may not reach inside the design. The lane now has its own self-checking bench
(tb/lane, twelve runs) that drives and checks the lane's ports against a reference model and the model's
vectors, and it is the bench of designs/dpd_lane.json. Its draw is 27 of 30 (bar 26) and 19 of 20 control, with
100% of lines and 95.2% of branches. The four survivors move the FIFO's pointer clear inside its four-cycle
synchronizer margin (1, 107), set the cleared Gray copy to the value after the first write (12), or invert an
index bit that Verilator folds modulo 64 (28); none of them can show in zero-delay simulation. The lane's power
now comes from this bench's workload run (15.69 mW at TT, was 7.44 mW from the top's bench).

Results
-------

Sign-off (runs/signoff.csv) and the own checks of run 12, against run 11:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 11
     - Run 12
   * - lane verdict
     - OPEN (mutants 25 of 30)
     - PASS (27 passed), release run PASS
   * - top verdict
     - OPEN
     - FAIL on shift hold at FF and slew (OPEN with the pending list)
   * - top setup, func SS
     - -5.4 ps
     - +84.0 ps
   * - top hold, func SS / TT / FF
     - +15.4 / +12.0 / +5.3 ps
     - +24.3 / +12.4 / +5.2 ps
   * - top hold, shift SS / TT / FF
     - -15.4 / -1.4 / -1.8 ps
     - +22.6 / +12.4 / -8.3 ps
   * - top slew
     - 1 pin, 322.7 ps
     - 7 pins, up to 364.4 ps
   * - top IR, VDD / VSS
     - 3.82% / 3.22%
     - 1.36% / 1.30%
   * - top power at the workload
     - 74.15 mW
     - 85.75 mW (lanes 4 x 15.69 mW)
   * - lane setup / hold
     - +18.2 / +0.1 ps
     - +18.2 / +0.1 ps
   * - lane IR, power
     - 0.24%, 7.44 mW
     - 0.26%, 15.69 mW
   * - hold buffers, lane / top
     - 1.17% / 2.11%
     - 1.17% / 2.75%
   * - SLVT share, lane / top / block
     - 10.19 / 12.24 / 10.29%
     - 10.19 / 8.91 / 10.13%
   * - cells, lane / top own / block
     - 34,476 / 6,977 / 144,881
     - 34,478 / 7,105 / 145,017
   * - core_clk skew across levels, SS / TT / FF
     - 78.3 / 67.7 / 61.0 ps
     - 85.3 / 67.0 / 63.7 ps
   * - flat timing
     - setup -5.4 ps, shift hold -15.4 ps
     - setup -40.8 ps (2 endpoints), shift hold -8.3 ps at FF
   * - top mutants, control
     - 28 of 30, 18 of 20
     - 30 of 30, 18 of 20

Flat timing found one path that neither level's own run reports: the synchronized core reset from the top into
the core reset synchronizer of lanes 2 and 3 (u_fifo.u_core_rst_sync.stage1 D) arrives at 493.4 ps against a
required 452.5 ps at SS. The bound is the top's own: constraints/kauai_dpd_func.sdc gives the top half of the
lane_clk period to the lane pin with ``set_max_delay -ignore_clock_latency 470.588 -from [get_cells
core_rst_sync_n*] -to [get_clocks lane_clk*]``. At the top the lane is a block and that endpoint is its pin; in
the flat netlist the same line ends at the lane_clk synchronizer inside the lane, so the flat run holds the
whole path to half a period, where the lane's own run already times its half from the pin. After the run the bound was
ended at u_lane*/core_rst_n instead, on run 12's build and outside the repository: flat setup then read +45.4 ps
at SS, but the top's own sign-off added the lane view's setup time at that pin to the bound and missed by
212.5 ps. The bound still has to be written so that both levels and the flat run read the same half, and the
miss stands in signoff/pending as a flat-timing row.

The slew pins are APB read-data and pslverr nets again (apb_prdata[*] from the tower's registers to the east
edge), buffered by the placer in the channels between lanes, as the layout picture shows. The slew limit on
macro inputs cleared the table-load broadcast, but not these.

Hand-off views
--------------

`make handoff` ran on run 12's build after make signoff and took about 16 minutes, most of it the six flat
timing sessions, which it runs again. It wrote GDS, LEF, Liberty at SS, TT and FF, the netlist with scan, a
SPEF a corner and a self-contained SDC a mode and corner for each level into build/handoff/, each level with
its MANIFEST (source database, make target and sha256 of every file), and the hold-buffer shares::

    dpd_lane   hold_buffer_share      pass  1.17% (664 cells named hold*, 48.41 of 4137.48 um2, under 8%)
    kauai_dpd  hold_buffer_share      pass  2.75% (355 cells named hold*, 25.95 of 945.09 um2, under 8%)

The MANIFESTs name the checkout as a35ad28-dirty: the run had rewritten runs/signoff.csv (--record), and the
pending list had been copied in for the OPEN re-run. The timing tables at three corners, by level and flat, are
in runs/12_timing.rst. The GDS, LEF and netlist copies were not checked again after copying.

After the run
-------------

Two trials ran on copies of run 12's build after the run, outside the repository's flow, to find the next
steps.

- A further shift-mode ECO round (hold and slew repair at SS, TT and FF, then the ECO's incremental route) on
  run 12's routed top, with the ECO's own extraction of its result read first, inserted 33 hold buffers. Timed
  one corner a session on its own extraction, shift-mode hold then read +5.2 ps at FF and +22.7 ps at SS, with
  functional setup +84.0 ps and hold +24.3 and +5.2 ps at SS and FF unchanged. The seven slew pins stayed (worst
  365.7 ps): the round's repair fixed them on the wires it read, and its route took the same detours again.
- Ending the top's reset bound at u_lane*/core_rst_n (above, under Results).
- The placement rows level with the lanes now end at lane 0's west edge, so the three channels between lanes
  hold no cells (commit after this record). The top was rebuilt from its floorplan with run 12's lane: global
  route without overflow, and sign-off's slack, electrical, clocks and sdc checks on the result passed every
  item (the two pending rows then matched nothing): no slew pin over 320 ps, functional setup +84.0 ps, shift
  hold +3.9 ps at FF. The rest of sign-off, flat timing and the own checks were not run on it.

Not run or not checked
----------------------

- make signoff ended with an error, as it must while misses stand: the top's sign-off and flat timing failed.
  Every other own check passed (clock insertion and skew per level and across levels, eco-agreement, hold-buffer
  and SLVT shares, utilization, the scan flush of every chain with every D pin unknown, and the four-state reset
  check), and every self-test failed on its broken input, as it must.
- The eco-agreement check ran inside make signoff, and once more by hand on the same build; both gave 0
  disagreements.
- The top's sign-off was run again on the same build with the pending list of the commit after the run (the
  two rows and the flat-timing row): SIGNOFF OPEN, 28 passed. The release runs (--release) on run 12's build gave
  SIGNOFF PASS for the lane (28 passed) and SIGNOFF FAIL for the top (slack and electrical).
- The SRAM gate enables' setup (+632.4 ps at SS at worst) was read in an sta session on run 12's database with
  the sign-off SDC, not from sign-off's own report.
- The channels' rows were not removed in run 12. In a trial of run 11's design that cleared the slew detours,
  setup at global route fell from -33.3 to -64.0 ps. It was not tried on the new design.
