Top placement: strips, east pins and the logic band
===================================================

The first top floorplan kept the north and south strips and the channels sparse with partial placement blockages
(40% density) and put the APB pins on the south half of the east edge. Global placement failed twice and detailed
placement once.

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:        50666.404 um^2
   [INFO GPL-0018] Movable instances area:       1003.392 um^2
   [INFO GPL-0110] Timing-driven: new target density: 1.1731017
   [ERROR DPL-0036] Detailed placement failed.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

The fixed area shows that the global placer took the partial blockages as full ones, which left only the tower's
rows (about 1,500 um2) for 1,000 um2 of cells and their port buffers. The picture of the placed cells also showed
repeaters over the lanes: an APB net from mid-height on the east edge to the tower crosses three lanes in a straight
line, though the top cannot route across a lane (M7 runs north-south, M8 and M9 carry power).

We changed three things:

- The east pins sit level with the strips, APB in the south strip and scan in the north strip, and the strips grew
  to 9 and 10 um to hold them at two tracks a pin (83 APB pins need 8 um).
- The partial blockages are gone. The top's own cells are fenced into an inclusive region, the logic band beside
  the SRAM columns, so port buffers and repair buffers alone reach the strips and channels. The SRAM halos are
  blocked for the global placer, which knows no halo.
- Detailed placement may move a cell 40 um across and 80 um up or down, half a lane, so a buffer left over a lane
  by repair finds its channel.

The band is as tall as the taller SRAM column with its halos (110.2 um), and the tower as wide as 52% in its rows
needs, so the outline was solved again from the tower outwards.

.. list-table::
   :header-rows: 1

   * - top, SEGMENTS = 2
     - global placement
     - detailed placement
     - worst setup slack (ps)
     - band utilization at floorplan
   * - partial blockages
     - density raised to 1.17
     - DPL-0036, 26 to 1,000 cells
     - n/a
     - n/a
   * - logic band and strip pins
     - converged, target 0.61
     - legal
     - +3.80
     - 53.3%
