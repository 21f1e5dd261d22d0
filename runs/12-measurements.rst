Measurements of the routed levels
=================================

``make clock-tree`` and ``make outline`` on the routed bank and map of runs/10 and the top of runs/11 (the
scripts run directly on the final databases and DEFs, 23:50 UTC). Flat timing across the levels was not run:
the top is not detail-routed, so it has no parasitics to read, and the check refuses unannotated nets.

Clock trees
-----------

Latency of the clock at the registers' clock pins, without derates, from ``tools/clock_tree.sh``:

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Registers
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - 5% to 95% (ps)
   * - spm_bank
     - slow
     - 23,179
     - 277.8
     - 305.5
     - 348.0
     - 295.5 to 317.6
   * - spm_bank
     - fast
     - 23,179
     - 160.9
     - 181.6
     - 218.1
     - 173.7 to 191.4
   * - spm_map
     - slow
     - 14,991
     - 251.1
     - 273.1
     - 311.7
     - 262.2 to 285.7
   * - spm_map
     - fast
     - 14,991
     - 147.4
     - 160.6
     - 181.5
     - 155.4 to 167.7

The top's clk tree, from the tree builder's own report after the top's clock tree stage (runs/11), reached its
registers 697 to 1,054 ps after the clock pin; its ctrl_clk tree 367 to 373 ps.

Outlines
--------

From ``scripts/outline.py`` on each level's final DEF, fill and decap cells left out:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Cells
     - Cell area (um2)
     - Macro area (um2)
     - Cells and macros over core
     - Cells over rows
   * - spm_bank
     - 180.58 x 251.91
     - 178.42 x 249.75
     - 103,302
     - 16,699
     - 13,855
     - 68.6%
     - 61.0%
   * - spm_map
     - 345.92 x 53.46
     - 343.76 x 51.30
     - 51,074
     - 9,374
     - 3,112
     - 70.8%
     - 66.2%
   * - spm_top
     - 1072.49 x 466.29
     - 1068.17 x 461.97
     - 224,147
     - 29,667
     - 200,449 (partitions)
     - 46.6%
     - 10.7%

The bank grew from 62.0% at its floorplan to 68.6%: after the tree its repair added 4,821 buffers for setup
and 3,766 for hold, and after global routing 1,215 more for hold. The map grew from 64.0% to 70.8%. The cell counts include
the tap cells, the clock tree and every buffer that the flow added.
