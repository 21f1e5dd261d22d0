First placement of all three levels
===================================

The first run of the flow took every level through floorplan, macro and pin placement, power grid, scan swap, global placement, scan stitching and detailed placement, at 4 threads, in about 10 minutes. The top used views of the placed partitions.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells placed
     - Utilization
     - WNS (ps), report_wns
     - TNS (ns)
   * - spm_bank
     - 96,209
     - 66%
     - -224
     - -135.2
   * - spm_map
     - 46,416
     - 69%
     - -150
     - -30.0
   * - spm_top
     - 190,429
     - 48%
     - -1453
     - -7128.4

The worst bank paths ran from the response buffer's read pointer to ``xb_rsp_rdata`` and from the access stage into the 512-bit fully-Registered vector. The map's ran through the L2 request arbiter's 128-way sequence lookup. At the top, a single lookup register drove the 640-bit lookup broadcast to all four banks over about 800 um, and the repair step daisy-chained about 40 buffers on it. The timing report after detailed placement shows it as the worst setup path of clk::

    Startpoint: u_lookup.wdata_q[202]
    Endpoint: u_bank3 (fb_lk_wdata[202])
    ...
                               1952.52   data arrival time
                                650.44   data required time
                               -1302.08   slack (VIOLATED)

Records 03 to 05 follow these paths into the RTL. Nothing here was routed.
