Sign-off runs
=============

Each level's routed layout has been through one whole run of the sign-off command
(``signoff run signoff/LEVEL.toml``), partitions first. These are short excerpts of those runs: the
verdict of every check group and, for each that did not pass, the items that failed with their figures.
The full reports stay in the run's folder under build/signoff. An item that failed only because a row
of signoff/pending had nothing left to hold is not listed; those rows were removed after the run.

spm_map
-------

Run ``build/signoff/map_whole3``, started 22:37 UTC on the routed map of commit 1a59b09's flow
(37,865 cells at synthesis).

.. list-table::
   :header-rows: 1

   * - Group
     - Verdict
   * - lock, design, size, structure, equiv, placement, crossings, grid, lvs, bench, parasitics, corners,
       macros, rtl, routing, power, ir, drc, mutants
     - pass (antenna: the kit has no antenna rules)
   * - slack
     - pass: setup and hold in func and shift at SS, TT and FF; worst setup slack +14.5 ps, worst hold
       slack +6.0 ps
   * - coverage
     - pass (exclusions with their reasons in signoff/spm_map.toml)
   * - gatesim
     - pass (the twelve runs on the synthesized and the routed netlist)
   * - electrical
     - open: slew on the scan_en tree up to 0.298 ns against 0.16 at SS, 314 pins (SE of flops and
       clock gates); 50 pins at TT and 9 at FF
   * - sdc, exceptions, clocks, constrained
     - not judged: the constraints audit had not ended after its 60-minute time-out
   * - record
     - not judged: no run recorded in runs/signoff.csv

Figures of the run: worst setup slack +14.5 ps (func, SS), worst hold slack +6.1 ps (func, FF); static IR
drop 0.36% (2.6 mV) against the partition's 1.0%; power 25.4 mW; die 18,493 um2; wire 537 mm; 37,863 cells
at synthesis.

spm_bank
--------

BANK_SECTION

spm_top
-------

TOP_SECTION
