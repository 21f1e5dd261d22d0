Testbench on the full RTL
=========================

The twelve runs of the top-level testbench first ran on the whole RTL in Verilator, as sign-off runs them (``signoff run signoff/spm_top.toml --only lock,design,bench``, 92 s for the build and all runs). Ten passed. The four-state simulator gave the same verdicts.

.. list-table::
   :header-rows: 1

   * - Run
     - Failure
     - Cause
     - Fix
   * - stores
     - full-line stores accepted in 4 of every 5 cycles
     - the bank returned a freed input slot's credit through a second register, so the credit loop through the crossbar was five cycles for four slots
     - the credit leaves in the cycle after the pop
   * - dma
     - a DMA write to a page being retired answered OKAY and its data dropped
     - the bank held the write until the page was retired and answered NACK, but the DMA slave did not turn NACK into DECERR
     - NACK gives DECERR and zero read data

The workload's throughput figure was 0.796 with the credit loop and 0.984 after it; the rest came from a load blocking its line for a cycle in case it missed. A load of a fully Registered line cannot miss, so it no longer blocks, and the figure is 1.000.

.. list-table:: Workload figures
   :header-rows: 1

   * - Figure
     - First run
     - After the fixes, LB_ENTRIES 20
     - LB_ENTRIES 17
     - Goal
   * - bank_accesses_per_cycle
     - 0.796
     - 1.000
     - 1.000
     - at least 1.0
   * - fill_interval_cycles
     - 9.28
     - 9.28
     - 10.89
     - at most 8.0
   * - load_hit_latency_cycles
     - 6
     - 6
     - 6
     - at most 7
   * - snoop_hit_latency_cycles
     - 7
     - 7
     - 7
     - at most 10
   * - dma_hit_latency_cycles
     - 7
     - 7
     - 7
     - at most 10

The fill interval follows from Little's law. Each bank keeps ``LB_ENTRIES`` - 1 misses open, and a line buffer is held for the L2's 160 cycles plus the block's own 16 cycles on the miss and fill path, so 19 entries give 176 / 19 = 9.3 cycles and 16 give 11.0. The goal needs either 22 entries and a shorter own path, or more entries than the parameter's range allows; the cell count sets the parameter at 17 (record 01). This goal stays open.
