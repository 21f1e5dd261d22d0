Bank timing in synthesis
========================

The first bank netlist missed 814 ps by about 150 ps in the synthesis estimate. We worked the worst paths in fourteen synthesis passes at LB_ENTRIES 20; each pass changed the RTL only where a path showed the cause.

.. list-table::
   :header-rows: 1

   * - Pass
     - Change
     - Worst slack, internal / to pins (ps)
     - Cells
   * - start
     - as written
     - -152 / -152
     - 70,443
   * - 1
     - response buffer head in an output register; fully-Registered vector updates a cycle later with a bypass; map commands and fill beats registered on entry
     - -117 / -120
     - 68,709
   * - 2
     - ``fb_rsp_data`` from a register; snoop and DMA queue heads in registers; byte-enable flags computed on arrival
     - -1.2 / -13
     - 71,467
   * - 3
     - core queue head copied into registers; access-stage line copies; blind-write data select reordered
     - +4.0 / -7
     - 71,561
   * - 4 to 13
     - reverse-tag compare from registers; sweep coherence lookup over two cycles; counters that choose between precomputed sums; per-entry retiring flags
     - -4.9 to +10.3
     - 71,600 to 74,800
   * - 14
     - pass 13's parallel line match taken back (1,500 cells, no gain)
     - +1.5 / -7.3
     - 73,083

The register-to-pin paths end 4 to 7 ps short whatever the RTL does: each is a register, its polarity inverter and the port buffer, against the xb_ output budget that the estimate applies to every output. Passes 10 to 14 move within the estimate's run-to-run spread of about 10 ps.

Placement (record 02 and later runs in the table) is where the bank's remaining misses show, in the paths from the lookup entries and the DMA head into the SRAM inputs.
