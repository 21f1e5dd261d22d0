Top port registers held by their pins (runs T and U)
====================================================

runs/22 found the top's worst setup paths in run S running from core 3's request pins to
u_core3.entry_q, whose registers global placement had drawn up to 200 um away towards the crossbar.
The bank already holds its wide output registers in strips under their pins (flow/scripts/
regions_bank.tcl); these runs do the same at the top (flow/scripts/regions_top.tcl): the registers that
a port group's inputs load and those that drive its outputs are held in a region along the edge under
its pins, as deep as they need to fill a quarter of it. All runs are on the partitions of bank_s7c and
map_s7a, from run S's floorplan, judged at global route and then routed.

.. list-table:: Figures from the flow's logs (ps; TNS in ns)
   :header-rows: 1

   * - Run
     - Registers held
     - After the tree (setup WNS, TNS, hold)
     - Global route (overflow after repair; worst setup)
     - Detailed routing
     - Final report, setup and hold
   * - S (runs/21)
     - none
     - -45.1, -42.0, -12.7
     - 1,068 tracks; -282.6 at core3_req_wdata
     - 0 violations, 5.5 min
     - -241.3, -106.5
   * - A (trial, scratch build, 4 threads)
     - all four cores' (4 x 1,718 registers, strips 20.5 um deep)
     - -91.0, -35.6, -19.3
     - 2,712 tracks; -106.8 at rst_n
     - not run
     - -
   * - T (trial B in a scratch build, then the project's build with 8 threads; the same figures)
     - core 3's (1,718 registers in 981.5 to 1,104.9 um, 20.5 um deep)
     - -115.4, -68.0, -1.4
     - 305 tracks; -66.7 at u_bank3/fb_lk_addr
     - 0 violations, 1.7 min
     - -128.7, -37.4
   * - U (kept)
     - core 3's, and the DMA port's (989 registers in 712.9 to 827.1 um, 12.7 um deep under the north
       edge)
     - -44.9, -10.0, -10.3
     - 1,334 tracks; -42.9 at u_bank3/fb_lk_addr
     - 0 violations, 2.8 min
     - -24.1, -31.6

What the runs showed:

- A: with every core's registers at its pins, each entry's outputs cross to the crossbar, and global
  route overflowed by 2,712 tracks round x = 800 to 900 um, y = 0 to 150 um, against 1,068 in run S.
  It was stopped at global route.
- T: holding core 3's alone kept the rest as in run S. At global route, read by a short OpenROAD
  script on the same parasitics for both runs, the worst setup from each core's request ports was
  -64, -54, -53 and -66 ps for cores 0 to 3, against -83, -57, -121 and -318 ps in run S, and hold from
  core 2's ports -19 ps against -121 ps. Its final report's worst paths moved to the DMA port:
  dma_rready, which enables all 256 read data registers u_dma.r_data_q, -130.7 ps at 256 endpoints.
  Those registers stood 764 to 905 um across, against their pins at 734 to 777 um.
- U: holding the DMA port's registers as well brought dma_rready to -43.4 ps in the final report
  (both corners loaded). The core ports' remaining misses, -20 to -32 ps at cores 0 to 3, are spread
  across all four cores, and hold's worst is now the crossing from u_csr (ctrl_clk) into
  u_csr_bridge (clk), -31.6 ps at 251 endpoints.

Run T's settings are run U's with TOP_PORT_REGION_GROUPS = core3\_:bottom. The whole flow of run U, floorplan to GDS, took 11.5 minutes with 8 threads (``make spm_top-final``).

Checks on run U
---------------

- Flow gate (``make spm_top-gate``): pass.
- Equivalence of the routed netlist with the RTL (``make spm_top-equiv``): equivalent.
- Scan flush (``make spm_top-scan``): 22 chains, 140,805 flops, pass.
- Four-state reset (``make four-state``): 23 control outputs known from cycle 1 to 400, pass.
- Flat timing (``tools/flat_timing.sh --out build/flat_U``; tables in runs/23-flat-timing-tables.rst,
  generated):

  .. list-table::
     :header-rows: 1

     * - Corner
       - Setup WNS
       - Setup failing endpoints
       - Hold WNS
       - Hold failing endpoints
     * - slow
       - -49.9
       - 4,145
       - -26.4
       - 58
     * - fast
       - +52.6
       - 0
       - -32.9
       - 1,660

  Against budget version 1 every bank and map port group now meets setup at both corners (in run S
  four bank groups failed by up to 166.9 ps). Hold fails at three groups at the fast corner:
  u_bank2's fb\_ outputs (-1.1 ps) and mu\_ outputs (-5.2 ps), and u_map's b2\_ inputs (-5.2 ps, the
  same paths from the map's side). The worst setup is dma_rready into u_dma.r_data_q; the worst hold
  at the slow corner is from u_core2.rsp_valid_q, and at the fast corner from u_csr into u_csr_bridge.

Sign-off on run U
-----------------

``signoff run signoff/spm_top.toml -j 3 --only slack,electrical --out build/signoff/top_U_timing``,
66 minutes (run S's took about 2 h 20 min):

- setup -48.1 ps at func SS at 4,697 endpoints, worst core0_req_wdata[55] into u_core0.entry_q[715];
  met at TT and FF (+29.5 and +59.2 ps). On run S: -217.6 ps at SS.
- hold -13.7 ps at SS, -46.7 ps at TT and -62.4 ps at FF (1,865 endpoints), worst
  u_csr.descriptor_stage_q[253] on ctrl_clk into u_csr_bridge.desc_data_q[253] on clk; the same in
  shift. On run S: -128.4 ps at SS.
- slew: 1,702 pins over the limit at SS, 974 at TT, 728 at FF, worst 0.817 ns at
  u_bank1/fb_lk_wdata[114] under u_map; 1 or 2 nets over their capacitance limit (24.29 fF against
  23.04). On run S: 2,709 pins at SS.
