Top: broadcast registers and response slots
===========================================

After the first placement (record 02) we gave each bank its own copy of the lookup and fill registers, cut the crossbar's response slots from four to two per bank (the bank counts a returned credit in the cycle it arrives, so two slots carry one response a cycle), selected answer data by the registered hit bank, added a third reset stage for the partitions, and wrote the core entry registers under a pointer so that ``req_valid`` drives only the valid bits. Each run is ``make spm_top-place``; the floorplan scripts changed between the baseline and run 1.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Endpoints below -41 ps
     - Registers
     - Cells (synthesis)
   * - baseline
     - -1302
     - -7140
     - not counted
     - 28,082
     - 101,783
   * - 1
     - -1516
     - -3567
     - 11,656
     - 26,636
     - 87,938
   * - 2
     - -1103
     - -3148
     - 8,589
     - 26,665
     - 86,453

Total negative slack halved and the register count fell by 1,417, but the worst paths stayed above a nanosecond. They are the banks' answers on ``fb_rsp`` crossing the die in one cycle into the snoop and DMA answer slots (bank 3's pins lie about 550 um from the L2 and DMA logic), the crossbar response arbitration of cycle 5, and the write and fill data into the per-bank copies. Placement also put 7,762 cells into the 12 um channels between banks, and buffers on long nets detour through them. These runs used the platform's average wire resistance for all layers, while the top's long nets can only use M4 to M7.
