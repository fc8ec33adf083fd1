Lane clock tree and global route
================================

The lane was rebuilt from synthesis through placement and then taken through the clock tree and global routing,
with the slow (SS) and fast (FF) Liberty loaded together in each stage. Placement gave the same picture as before,
with 33,392 cells at 46.8% and a worst setup slack of +42.1 ps on estimated parasitics.

Clock tree
----------

Both lane clocks are built with LVT buffers (BUFx12 at the roots, BUFx8 and BUFx4 below) and wires estimated on M5.
The builder splits lane_clk into a register tree and a small tree for the three clock gates, and builds each gated
net below its gate:

.. code-block:: text

   [INFO CTS-0010]  Clock net "core_clk" has 967 sinks.
   [INFO CTS-0011]  Clock net "lane_clk" for macros has 3 sinks.
   [INFO CTS-0011]  Clock net "lane_clk_regs" for registers has 1582 sinks.
   [INFO CTS-0010]  Clock net "u_level.map_clk" has 32 sinks.
   [INFO CTS-0010]  Clock net "g_table\[2\].u_table.table_clk" has 256 sinks.
   [INFO CTS-0010]  Clock net "g_table\[1\].u_table.table_clk" has 256 sinks.
   [INFO CTS-0033] Balancing latency for clock lane_clk
   [INFO CTS-0036]  inserted 2 delay buffers
   Total number of Buffers Inserted: 416.
   Total number of Sinks: 3096.

The first attempt stopped inside the builder, because the clock inverter that it picks as a dummy load is not found
in the database:

.. code-block:: text

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx6p67_ASAP7_75t_R.

The tree is now built without dummy loads. Balancing did not need them, since the gated branches land within the
register tree's spread.

Insertion and skew are read at the registers' clock pins from the lane's clock ports, on the rising edge, after
timing repair. Skew here is the spread of those arrivals within one clock. OpenSTA's own setup skew for lane_clk
(189 ps at SS) is not a register pair, since it pairs a register with the CLK pin of a table's clock gate, which is
clocked about 110 ps after the root by design.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion min (ps)
     - insertion max (ps)
     - skew (ps)
     - limit (ps)
   * - core_clk
     - SS
     - 106.1
     - 134.8
     - 28.8
     - 595 / 60
   * - lane_clk
     - SS
     - 221.0
     - 271.8
     - 50.8
     - 595 / 80
   * - core_clk
     - FF
     - 61.2
     - 77.9
     - 16.7
     - 595 / 60
   * - lane_clk
     - FF
     - 124.3
     - 157.9
     - 33.6
     - 595 / 80

lane_clk is about twice as deep as core_clk, because its register tree is balanced to the gated branches behind the
table gates. Both stay under half of the insertion limit, which leaves the top room for its own distribution.

Timing repair after the tree
----------------------------

The SDC is read again with the tree built, so that the port delays count from the registers' mean arrival. Setup
needed no repair. Hold was repaired at both corners with 5 ps of margin over the SDC's 10 ps uncertainty:

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 127 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -138.349 | -801.885 | u_fifo.u_core_rst_sync.stage1$_DFF_P_/SI
       final |       0 |     185 |            0 |    +0.3% |   5.163 |   0.000 | corr[445]$_SDFFE_PN0P_/SI
   [INFO RSZ-0032] Inserted 185 hold buffers.

Every endpoint in that list is a scan input. The shift paths are single flop-to-flop hops, and the worst of them
crosses from a lane_clk flop into a core_clk flop, which now has about 130 ps less latency.

Global route
------------

Signals were routed on M2 to M6 and clocks on M4 to M6, with 25% of the tracks held back. The first global route
had no overflow, but it lost 60 ps of setup against the estimate:

.. code-block:: text

   M2              227300        113998           50.15%             0 /  0 /  0
   M3              312615        158580           50.73%             0 /  0 /  0
   Total          1153098        336521           29.18%             0 /  0 /  0

   u_fifo.write_ptr[3]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  999.31 1017.21  -17.91 (VIOLATED)

The path runs from core_rst_n into the FIFO write pointer. The reset decode fans out to 47 loads through one
buffer, and the OR3x1 behind that buffer saw a 107 ps slope on the routed estimate:

.. code-block:: text

     47   51.6  107.3   69.8  901.8 v place3080/Y (BUFx5_ASAP7_75t_L)
      1    0.8   21.4  104.8 1006.5 v _57408_/Y (OR3x1_ASAP7_75t_SL)

Timing is now repaired once more on the global routes, inside an incremental route, before the guides are written.
One resize cleared all six setup endpoints, and eleven more hold buffers restored the margin:

.. code-block:: text

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -17.906 |      -17.9 |      -57.1 |      6 | u_fifo.write_ptr\[3\]$_SDFFE_PP0P_/D
       final |       0 |       1 |        0 |      0 |     0 |    +0.0% |    6.587 |        0.0 |        0.0 |      0 | cap_window\[6\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 11 hold buffers.
   Total          1153098        336534           29.19%             0 /  0 /  0

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold buffers
     - overflow
     - wall time (s)
   * - placement
     - 33,392
     - 4,057.5
     - +42.1
     - 0
     - not run
     - 0
     -
     - 27
   * - clock tree
     - 33,996
     - 4,147.7
     - +4.8
     - 0
     - +5.2
     - 185
     -
     - 65
   * - global route, first
     - 33,996
     - 4,147.7
     - -17.9
     - -57.1
     - +3.5
     - 185
     - 0
     - 30
   * - global route with repair
     - 34,007
     - 4,148.5
     - +6.6
     - 0
     - +5.1
     - 196
     - 0
     - 50
   * - detailed route
     - 34,007
     - 4,148.5
     - not reported
     - not reported
     - not reported
     - 196
     - 0 violations
     - 1,779

Slacks are the worst over SS and FF, with propagated clocks and estimated parasitics. The 196 hold buffers take
14.29 um2, which is 0.34% of the lane's standard-cell area against the specification's 8%. Slew, capacitance and
fanout were clean after both stages. Cell counts leave out the tap cells, and the area includes them.

Detailed route
--------------

With no overflow and setup met at global route, the lane was routed in detail on the same layers. The first pass
left most of its violations on M2 (5,241 end-of-line keep-outs and 1,009 shorts), where global routing had put half
of the tracks to use while M4 and M5 stayed near 14%. They cleared within seven iterations:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 12589.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 1854.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 1242.
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 198602 um.
   Total number of vias = 395348.

The stage took 1,779 s on six threads, nearly all of it in the first four iterations. Moving demand from M2 to M4
and M5 with a larger adjustment on M2 should shorten it, though that was not tried here. The flow itself reports no
timing on the routed database yet.

One session by hand extracted the routed lane with the kit's RC rules (extract_parasitics) and timed it at SS and
FF with the SDC read before extraction, so the port budgets there still follow the unextracted tree:

.. code-block:: text

   [INFO RCX-0045] Extract 34089 nets, 356087 rsegs, 356087 caps, 525353 ccs
   worst slack max 95.3
   tns max 0.0
   worst slack min -5.8
   tns min -12.7

The extracted clocks are faster than the M5 estimate. At SS, core_clk reaches its registers in 76.0 to 97.0 ps
(21.0 ps of skew) and lane_clk in 138.5 to 184.6 ps (46.1 ps). The hold miss of 5.8 ps was not traced to its
paths in this run.

Not run
-------

- Hold at TT was not timed, since only SS and FF are loaded in these stages.
- Apart from the one extracted session above, every slack here rests on placement or global-route estimates.
- The hold miss after extraction is open, and the flow has no post-route repair stage yet.
- Sign-off's timing, clock and skew checks were not run on these databases.
- The lane's timing views are still written from the placed database, so the top does not yet see this tree.
