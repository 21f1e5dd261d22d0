First synthesis and the line-buffer count
=========================================

We synthesized each level at full size against its func SDC at the slow corner as soon as the RTL linted, to count cells and to choose ``LB_ENTRIES``. The counts come from the synthesis log's summary line and include every standard cell; macros are not counted.

.. list-table::
   :header-rows: 1

   * - Level
     - LB_ENTRIES
     - Cells
     - Registers
     - Estimate of the statement of work
   * - spm_bank
     - 20
     - 68,724
     - 23,952
     - 66,000
   * - spm_map
     -
     - 34,862
     - 13,412
     - 35,000
   * - spm_top
     -
     - 101,783
     - 28,082
     - 35,000

After the bank's first timing pass (record 04) we synthesized it again at four values of the parameter:

.. list-table::
   :header-rows: 1

   * - LB_ENTRIES
     - 16
     - 18
     - 20
     - 22
   * - spm_bank cells
     - 64,382
     - 68,196
     - 73,083
     - 76,179

A line buffer costs about 1,900 cells, most of them its 512 data flops, their polarity inverters and the read multiplexer. 17 entries (about 66,300 cells by interpolation) come nearest the 66,000 estimate, so the RTL default is 17. With 16 entries left for misses, the fill interval of the workload run rises from 9.28 to 10.89 cycles, against the goal of 8.0 (record 06).

About a quarter of every level's cells are inverters. The kit's flip-flops have only an inverted output, and synthesis keeps each register's polarity so that the equivalence and RTL checks can pair registers, so most flops drive one inverter.

The top came out at three times its estimate. Its registers are the pipeline stages of the 7-cycle load path (core entry and skid registers, crossbar, response slots, output registers) and the answer slots of the snoop and DMA paths; record 05 takes out what the credit loops do not need.
