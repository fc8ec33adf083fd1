Placement of both levels
========================

Both levels were rebuilt from synthesis with ``make dpd_lane kauai_dpd ci-flow dpd_lane-check kauai_dpd-check`` at
SEGMENTS = 2, after two changes to the stitcher: a synchronizer's first stage now falls into the same chain slice as
its second stage, and the lane's core_rst_n and sym_valid pins sit 1 um either side of core_clk. Timing is at SS with
scan flops, clock gates, 5% OCV and 30 ps of uncertainty, with ideal clocks and estimated parasitics.

.. list-table::
   :header-rows: 1

   * - level
     - worst setup slack (ps)
     - TNS (ps)
     - cells (no taps)
     - utilization at floorplan
     - after placement
     - SLVT
   * - dpd_lane
     - +42.13
     - 0
     - 33,392
     - 49.4% (target 50%)
     - 46.8%
     - 10.5%
   * - kauai_dpd
     - +29.41
     - 0
     - 6,467
     - 53.3% of the logic band (target 52%)
     - 50.3%
     - 13.0%

.. code-block:: text

   dpd_lane   u_fifo.memory[15][2]$_DFFE_PP_/D    882.46  840.33   42.13 (MET)
   kauai_dpd  u_lane3/core_rst_n (dpd_lane)        404.89  375.47   29.41 (MET)

The lane's worst paths run from its core_rst_n input, 470.6 ps after the clock by the lane's SDC, through the FIFO's
write enable to its 16 words. The top's worst is the same reset on its way out to the far lane. The floorplan and
scan check passed at both levels, and the early sign-off run on the lane's stitched database passed lock, placement,
constrained, exceptions and sdc. A second build from the same inputs gave a byte-identical stitched database.

Wall time of each stage on 8 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - dpd_lane (s)
     - kauai_dpd (s)
   * - synthesis
     - 30
     - 8
   * - floorplan, pins, taps, scan swap
     - 2
     - 2
   * - power grid (and bump model)
     - 22
     - 23
   * - global placement
     - 131
     - 34
   * - scan stitching
     - 1
     - 1
   * - repair, detailed placement, setup repair
     - 22
     - 15
   * - timing views, one corner a session
     - 31
     - n/a
   * - floorplan and scan check
     - 5
     - 4
   * - early sign-off checks (CI)
     - 45
     - n/a

Not run at this stage: clock tree, hold repair, global and detailed routing, extraction, and the top's IR drop on the
bump model (build/kauai_dpd/power_sources.toml). The lane's views come from the placed lane with ideal clocks, so
the top's figures across the lane boundary are estimates.

.. image:: dpd_lane_place.png
   :width: 30%

.. image:: kauai_dpd_place.png
   :width: 65%

In the lane the FIFO (red) fills the north end under the host pins, the capture tap (blue) sits by the cap_window
pins, the table flops (orange) gather in clusters between the slots, and the slot registers (purple) spread over
the lower half with the code registers along the south edge. At the top the logic fills the band between the SRAM
columns, and port buffers line the strips under and over the lanes.
