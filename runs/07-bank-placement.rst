Bank timing after placement
===========================

With LB_ENTRIES at 17 the bank still missed 814 ps by 187 ps after placement. The worst paths ran from the DMA head's readiness into the 512 write-data multiplexers beside the eight data macros, from the core head's map index into the macro addresses, and from the output registers, which the placer had put up to 220 um from their pins, to ``xb_rsp_rdata`` and ``fb_rsp_data``. Each run is ``make spm_bank-place`` at 3 or 4 threads, judged with an STA script on the placed database.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - P0
     - LB_ENTRIES 17
     - 65,985
     - -186.8
     - -86.8
     - 1,774
   * - P2
     - readiness of every lookup entry in parallel, one retiring flag, answers from the line read
     - 69,183
     - -152.0
     - -56.1
     - 1,340
   * - P3
     - full-line DMA data in the write half, one-hot head map; output registers held under their pins
     - 68,016
     - -246.4
     - -144.0
     - 2,263
   * - P4
     - fill data register, load words copied at issue; head map held under the issue stage
     - 67,445
     - -145.3
     - -17.7
     - 544
   * - P8
     - issue choice split around the DMA head, fill fields and load words chosen at issue, one-hot sweep map
     - 68,544
     - -89.3
     - -6.4
     - 297

P3 was worse than P2 because the regions for the output registers left the lookup registers far from their north pins; P4 added regions for them. Runs that differ only slightly move by up to 125 ps, most of it on ``rst_n``, whose tree this stage buffers only for slew, so single runs judge a change only roughly.

The full-line DMA write now takes two bank slots (state row at issue, data in the write half), which its answer slot already left free, so DMA throughput is unchanged. The remaining misses are ``rst_n`` into ``fb_rsp_valid`` (-89 ps; the 400 ps budget leaves too little for a fan-out to about 3,000 registers), a filled line buffer's line and the DMA head page into the macro addresses (-82, -68), the line buffers' READ choice into ``mu_req_addr`` (-69), ``mu_req_credit`` into the credit counter (-67) and ``fb_rsp_data`` to its pins (-51). The reset budget is the first item for budget version 2.
