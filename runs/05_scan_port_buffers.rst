Scan port buffers
=================

After the top placed legally, its worst path was the end of a top chain:

.. code-block:: text

   u_lms_engine.update[5]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)   92.8   92.8
                                        1405.4  464.4  557.2 ^ scan_out[16] (out)
                                                        -16.0   slack (VIOLATED)

The stitcher joined the last flop straight to the port, after buffer_ports had run, and repair never buffers a
port's own net. The wire crosses the die from the tower to the east edge. The stitcher now puts a buffer at the
pin of every scan input and output it connects, and repair buffers the net behind it.

Its first version gave the scan output buffer the old port net. At the top that net was the tie-low net of
scan_out[19:16], which also holds wdata_in[63:60] and wmask_in[63:60] of the master tables low, so the chain drove
them:

.. code-block:: text

   u_master_table_ram.g_lane[3].u_table/wdata_in[60] (fakeregfile_64x64)  861.18  966.74 -105.56 (VIOLATED)

The port now always gets a new net, and the check counts the drivers of every net, so a chain joined to a tie or a
functional net fails it.

.. list-table::
   :header-rows: 1

   * - run
     - dpd_lane slack (ps)
     - kauai_dpd slack (ps)
     - kauai_dpd TNS (ps)
   * - chain end on the port
     - +20.12
     - -16.04
     - -16.04
   * - buffer on the old port net
     - +43.45
     - -105.56
     - -2,184.98
   * - buffer on its own net
     - +43.45
     - +4.45
     - 0

The run that followed is in the placement record.
