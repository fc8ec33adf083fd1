Floorplan and scan check
========================

flow/check_floorplan.py holds a placed level and the flow's settings to the floorplan and scan targets: utilization
by the plan's definitions, macro legality and orientation, halos, pin sides and order, supplies, pin layers and the
scan chains. Its first run on the placed lane found a fault of the flow:

.. code-block:: text

   FAIL  every supply pin on its supply net (5830 loose) ['wire7678/VDD', 'wire7678/VSS', 'load_slew7677/VDD']

The grid was built before placement, and the buffers that repair added later had no supply connection. Both
placement stages now run ``global_connect`` before writing their database, and the stitcher does the same for its
lockup latches and port buffers.

The check was then seen to fail on a bad input. A copy of the placed lane with lane_clk moved from the south edge to
the north edge gave:

.. code-block:: text

   FAIL  every port on its side ['lane_clk on N, wanted S']
   1 of the floorplan and scan targets missed
   exit status 1

The same database without the move passes all targets. ``make ci-flow`` runs the lane through global placement and
scan stitching, this check, and ``signoff run signoff/dpd_lane.toml --early`` on the stitched database, which passed
lock, placement (taps), constrained, exceptions and sdc with 15,918 timed endpoints.
