Top timing after placement, second pass
=======================================

The bench measured the load hit at 6 cycles and snoop and DMA hits at 7, one and three cycles inside their limits, so the top could spend cycles on its longest wires. Each run is ``make spm_top-place`` with the partitions' placed views.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps), flow report
     - TNS (ns)
     - WNS (ps), M4 to M7 wires
   * - 2
     - one DMA write data stage; no rows in the channels between banks; density target 0.4
     - -735
     - -31.2
     - -495
   * - 3
     - L2 and DMA pins above u_map, two R registers
     - -921
     - -343
     - -683
   * - 4
     - run 2's pins, two DMA write data stages, three crossbar response slots, bank answers registered on arrival
     - -670
     - -27.4
     - -404

The crossbar now lands every bank response in a slot before the per-core arbitration, with three credits a bank, so the load hit is 7 cycles, the limit, at one response a cycle. Each bank's answer is registered on arrival, so snoop and DMA hits are 8 cycles, and 10 behind a partial write that holds the bank for two. Run 3 was reverted.

The flow's own report reloads the platform's wire values, averaged over all layers, after the hook that sets M4 to M7; the last column is an STA of the same database with M4 to M7 values. The remaining paths are wire: bank 3's ``fb_rsp_data`` to its answer register takes 1,220 um of buffered route for 520 um of distance, because the estimate treats the 10 um channel under u_map as closed and routes drop across bank 2 and along the south strip. The next step is a global route of the top, which shows where the wires really go.

.. list-table:: Bench after run 4
   :header-rows: 1

   * - Figure
     - Value
   * - bank_accesses_per_cycle
     - 1.000
   * - fill_interval_cycles
     - 10.92
   * - load_hit_latency_cycles
     - 7
   * - snoop_hit_latency_cycles
     - 8
   * - dma_hit_latency_cycles
     - 8
