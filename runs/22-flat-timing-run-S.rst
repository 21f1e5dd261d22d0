Flat timing and clock trees of run S
====================================

Flat timing across all three routed levels of runs/21: the top of run S with the routed netlists and
SPEF of spm_bank (bank_s7c's layout, under u_bank0 to u_bank3) and spm_map (map_s7a's layout, under
u_map), read by ``tools/flat_timing.sh --out build/flat_S`` (the script behind ``make flat-timing``),
80 s at the slow corner and 71 s at the fast one on 2 threads, 3.2 GB. Every loaded driver had
parasitics. The parasitics are the flow's own extraction (6_final.spef of each level), not
sign-off's. The full tables, one row for each instance, port group and direction, are in
runs/22-flat-timing-tables.rst (generated).

.. list-table:: Summary (ps)
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup failing endpoints
     - Hold WNS
     - Hold failing endpoints
   * - slow
     - -245.7
     - 2,999
     - -115.9
     - 2,705
   * - fast
     - -35.9
     - 108
     - -60.2
     - 4,004

What the reports show (build/flat_S/CORNER/setup.rpt and hold.rpt, worst paths only):

- The worst setup and hold paths are the top's own, from the core ports into the port registers, as
  in sign-off on the top alone (top_S_timing: -217.6 and -128.4 ps at func SS). Setup:
  core3_req_wdata[28] to u_core3.entry_q[92], launched at the mean register arrival (753.1 ps with
  the late derate) and captured at 637.8 ps, after eight buffers and 357 ps of wire and cells from
  the pin. Hold: core2_req_wdata into u_core2.entry_q. The next setup paths at the slow corner are
  the control registers of u_csr_bridge into u_csr.
- Against budget version 1 at the slow corner, setup fails at four bank port groups: u_bank0's mu\_
  inputs (-30.9 ps; outside share -96.0, the same paths as u_map's bank\_ outputs), u_bank3's fb\_
  outputs (-166.9, outside share -181.3), u_bank3's fb\_ inputs (-14.7) and u_bank3's mu\_ inputs
  (-12.3). u_bank3 and u_bank0 are the banks at the ends of the row, as in run H (runs/18).
- Hold fails across the boundary at u_bank2's fb\_ inputs (-5.1 ps slow, -6.7 fast), and at the fast
  corner at u_bank1's fb\_ outputs (-10.3), u_bank2's xb\_ inputs (-1.4) and u_map's cfg\_ outputs
  (-11.1).
- The partition share reads over budget at almost every group, by 15 to 33 ps of hold and up to
  234 ps of setup, while each partition meets setup and hold alone in sign-off (bank_s7c +7.6 and
  +7.8 ps, map_whole7 +16.1 and +7.4 ps). The shares count from one reference register of each
  instance, chosen nearest the mean of its registers, and the bank's own registers spread over 71 ps
  at the slow corner (table below); how much of the difference that spread explains has not been
  analysed.

Clock trees of the same layouts
-------------------------------

``tools/clock_tree.sh --out build/clock_S`` (the script behind ``make clock-tree``), 151 s. Latency
in ps, midway between early and late, without derates, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Level
     - Registers of
     - Count
     - Mean
     - 5% to 95%
   * - spm_bank alone
     - spm_bank
     - 23,179
     - 291.2
     - 278.9 to 315.7
   * - spm_map alone
     - spm_map
     - 14,991
     - 268.4
     - 262.2 to 275.4
   * - spm_top
     - spm_top (clk)
     - 32,653
     - 688.4
     - 670.7 to 711.2
   * - spm_top
     - u_bank0 to u_bank3
     - 23,179 each
     - 691.0, 700.9, 731.1, 697.3
     - 678.7 to 755.6 over the four
   * - spm_top
     - u_map
     - 14,991
     - 710.2
     - 704.0 to 717.2
   * - spm_top
     - spm_top (ctrl_clk)
     - 445
     - 599.3
     - 578.0 to 611.4

u_bank2 sits about 30 ps later than the other banks, from its clock pin (477.1 ps against 443.8 to
448.1 ps). The top's latency of about 700 ps at the slow corner is what the 5% derates act on: about
70 ps of each core port path's window goes to the difference between the late launch at the mean
arrival and the early capture.

Where the core port registers stand
-----------------------------------

Read from run S's 6_final.odb by a short OpenROAD script (x of the lower-left corner, in um; the
die is 1,246.97 um wide):

.. list-table::
   :header-rows: 1

   * - Core
     - core*_req_wdata pins, x
     - entry_q registers (1,192), x min / median / max
     - entry_q registers, y min / median / max
   * - 0
     - 700.5 to 729.5
     - 761.2 / 768.6 / 775.7
     - 19.7 / 63.5 / 115.0
   * - 1
     - 785.0 to 822.0
     - 783.6 / 798.5 / 818.9
     - 13.0 / 39.7 / 123.7
   * - 2
     - 862.7 to 890.8
     - 782.6 / 809.8 / 889.9
     - 2.2 / 50.5 / 111.8
   * - 3
     - 986.2 to 1,014.3
     - 784.7 / 826.1 / 900.1
     - 2.2 / 19.2 / 80.2

The placer draws every core's input registers towards the crossbar near x = 800, which their
outputs feed, and leaves core 3's up to 200 um from its pins. The worst setup path crosses that
distance. The worst hold paths are the other case: u_core2.entry_q[142] stands at its pin, with
4.6 ps from the pin, and its clock arrives 105.9 ps after the mean arrival that launches the port
(757.4 against 651.5 ps, derates included). Its port path at the slow corner must take at least
120.4 ps, and at most about 165 ps (estimated from the same clock arrival with the early derate in
place of the late one): a window of some 45 ps, which no hold repair after global routing aimed at in
run S. Registers held near their pins and clocked near the mean arrival would widen it.

What this decides
------------------

- Flat timing fails, as on run H, and now by more at the core ports (-245.7 against -108.7 ps):
  the core pins spread over twice their edge in run S put core 3's pins up to 357 ps of buffered
  wire from its registers.
- Budget version 2 is not made from this table: the top's own port paths and the partition shares'
  reference remain to be settled first.
