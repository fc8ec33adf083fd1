First synthesis and the choice of SEGMENTS
==========================================

Both levels were synthesized flat with read_slang, on the SS Liberty of the LVT, RVT and SLVT libraries, with every
flop on DFFHQNx1 and ABC's delay script at 941 ps (``make dpd_lane-synth kauai_dpd-synth``). The lane came out at
1.8 times the planned 28,000 cells, and the top at under half of its planned 12,000.

.. code-block:: text

   dpd_lane   51087 5.46E+03 cells      (SEGMENTS = 3)
              3778  1.1E+03  DFFHQNx1_ASAP7_75t_L
              9962  1.16E+03 OA211x2_ASAP7_75t_R
              9782  855.729  NAND2x1_ASAP7_75t_R
   kauai_dpd   5193 cells, 893 flops

Most of the lane is the first read half: 1,200 one-bit 16:1 muxes (25 slots, 3 segments, 4 groups, 4 bits), each
mapped as a tree of about 20 OA211, NAND2 and AO21 cells. ABC's area script gave 50,619 cells and 5,404 um2, so the
size follows from the structure and not from the mapping script. We kept the delay script.

The size was passed on before the floorplan was drawn, and the RTL moved to SEGMENTS = 2, which drops segment 0 with
its table, window indices and a third of the read muxes.

.. list-table::
   :header-rows: 1

   * - level
     - SEGMENTS
     - cells
     - flops
     - area um2
     - area with scan flops um2
     - SLVT
   * - dpd_lane
     - 3
     - 51,087
     - 3,778
     - 5,464
     - 5,740
     - 14.5%
   * - dpd_lane
     - 2
     - 36,849
     - 3,093
     - 4,017
     - 4,242
     - 19.1%
   * - kauai_dpd
     - 3
     - 5,193
     - 893
     - 653
     - 718
     - 22.8%
   * - kauai_dpd
     - 2
     - 5,178
     - 867
     - 646
     - 710
     - 24.6%

The cell counts include the ABC buffers (4,763 in the lane at SEGMENTS = 2), which placement removes before repair
buffers the placed nets again. Four lanes and the top come to about 152,600 cells at SEGMENTS = 2, against the
specification's estimate of 124,000. The die that follows at 50% in the lane is 326.2 x 163.1 um.
