RTL freeze and outlines
=======================

The RTL is frozen at commit d6f09bb, the RTL of the routed levels of runs/10, runs/16 and run H of
runs/17. From here an RTL change needs a reason from a report, a review or a failing test; the bank's
sign-off setup miss and the change of runs/19 that meets it are such a reason.

The outlines are fixed. Die, core and utilization of each level, from ``make outline``
(scripts/outline.py) on the final DEFs in the build folder: the bank of runs/10, the map of
map_whole5 (runs/16) and the top of run H (runs/17). Fill cells are left out; the table
below is the script's own output.

.. list-table:: Outline and utilization
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Core area (um2)
     - Standard cells
     - Cell area (um2)
     - Macros
     - Macro area (um2)
     - Cells and macros over core
     - Cells over core
     - Cells over rows
   * - spm_bank
     - 180.58 x 251.91
     - 178.42 x 249.75
     - 44,559
     - 103,302
     - 16,699
     - 12
     - 13,855
     - 68.6%
     - 37.5%
     - 61.0%
   * - spm_map
     - 299.16 x 61.56
     - 297.00 x 59.40
     - 17,642
     - 50,109
     - 9,257
     - 2
     - 3,112
     - 70.1%
     - 52.5%
     - 65.3%
   * - spm_top
     - 1246.97 x 542.16
     - 1242.65 x 537.84
     - 668,346
     - 193,318
     - 25,622
     - 5
     - 200,372
     - 33.8%
     - 3.8%
     - 5.8%
