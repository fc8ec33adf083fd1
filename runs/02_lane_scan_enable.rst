Lane placement and the scan enable net
======================================

The first placed lane (SEGMENTS = 3) met setup at SS with 31 ps to spare, but scan_en reached its 3,782 SE pins
through one unbuffered net.

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   dac_code[197]$_SDFF_PP0_/SE           320.00 30494.84 -30174.84 (VIOLATED)
   dac_code[199]$_SDFF_PP0_/SE           320.00 30494.81 -30174.81 (VIOLATED)

Two things kept it so. The functional SDC holds scan_en at 0 by case analysis, and repair_design never buffers a
net with a constant value, although sign-off still holds it to the slew limit. buffer_ports also passes over
scan_en, and repair leaves a port's own net alone. We now free scan_en after reading the SDC in every placement
session (``unset_case_analysis`` in flow/load.tcl), which also lets repair see the shift paths, and put one buffer on
the port (``insert_buffer`` in flow/global_place.tcl). Repair then built a tree under it.

.. list-table::
   :header-rows: 1

   * - lane, SEGMENTS = 3
     - worst setup slack (ps)
     - slew violations
     - worst SE slew (ps)
   * - before
     - +31.25
     - 3,782
     - 30,495
   * - after
     - +16.37
     - 0
     - within 320

The slack fell because the scan_en tree and the shift paths now take part in repair. The run was repeated with the
same settings and gave the same slack to the hundredth of a picosecond.
