Repairs at the ports and a new layout of every level (bank_s8, map_s8, run V)
===========================================================================

The RTL changed after freeze for faults that new bench checks show at the block's ports, each of
which failed on the RTL of 91b49a1 and passes now (doc/verification.rst, Runs):

- router credits granted in the first cycles after ``rst_n`` rises were lost, and ``rst_n`` pulses of
  one or two cycles opened the ports during the clearing sweep (``reset_core``); a one-cycle
  ``ctrl_rst_n`` let the control port answer an access that the reset cut (``reset_ctrl``),
- a fill registered again a word that a REVOKE took while the fill was pending (``revoke_fill``), a
  READ could leave before an earlier REGISTER of its line (``line_order``), and a DMA miss taken during
  a phase end left Valid words after the sweep (``phase_dma``),
- a REVOKE that crossed a later REGISTER of the same word left the directory naming the cluster owner
  of an Invalid word, so the REVOKE is now followed by a WRITEBACK of the revoked words (``snoop``),
- a snoop or DMA hit took 11 cycles when core partial writes went to its own line (``snoop``).

The partition budgets moved to version 2 (the plan, Partition port budgets): every partition output
now holds its data 20 ps after the mean clock arrival. Each level was built again from synthesis with
the committed scripts, 8 threads, in the project's build.

Bank
----

With the new RTL the bank's flow ended at setup -45.1 ps (485 endpoints) where the old RTL had given
+0.6 ps with the same scripts. The worst paths, read with a short OpenROAD script on the final
database and its SPEF:

.. code-block:: text

   mu_cmd_pa_page[23] -> u_command.pa_page[23]        -45.1  (register at y = 80 um, pin at 252 um)
   u_line_buffers.g_entry[8].line_q[3] -> data SRAM ce -31.0  (issue logic and the ce net)
   xb_req_wdata[108] -> u_input_queue.g_slot[3].wdata_q -25.4
   fb_lk_wdata[279] -> u_lookup.g_entry[2].wdata_q     -15.0  (five hold buffers on the input)

The registers that the map unit's command, coherent and busy pins load had been drawn up to 170 um
south of their pins, and global routing overflowed more (first pass 6,089 against 1,197). At global
route the setup repair reached -38.7 ps, and the slew repair that follows it (flow/scripts/
grt_post.tcl) rerouted the nets round its buffers and left -93.8 ps, which nothing later repaired.
Two changes followed, judged on trial builds from synthesis at 4 threads:

.. list-table:: Bank, flow figures (ps)
   :header-rows: 1

   * - Build
     - Global route, after the slew repair
     - Final report, setup and hold
   * - new RTL, scripts of 91b49a1
     - -93.8
     - -45.1, +5.7
   * - map unit's input registers held under their pins (regions_bank.tcl)
     - -47.5
     - -15.2, +4.8
   * - and setup repaired again after the slew repair (grt_post.tcl), kept
     - -28.8
     - +5.7, +4.9

The kept build gave the same figures at 8 threads in the project's build: 0 router violations in
1.8 minutes, SLVT 20.5% of 103,745 cells, 65,974 cells from synthesis.

Map unit
--------

The map unit needed no change of its scripts: final report +28.1 ps setup and +5.5 ps hold, 0 router
violations, SLVT 5.7%, 38,097 cells from synthesis.

Top (run V)
-----------

Run V is the top with the committed scripts on the views of bank_s8 and map_s8. It routes with no
violation in 5.3 minutes, but its final report reads setup -152.4 ps and hold -28.9 ps, against
-24.1 ps and -31.6 ps in run U. The worst group is again the DMA read data:

.. code-block:: text

   dma_rready -> u_dma.r_data_q (256 endpoints)                     -152.4
     input reference (latest clock at the mean register)     737.0
     capture register's clock, early                            658.5
     rready to the load enable and the next beat's select   422.7 in 13 cells
   u_dma.b_resp_q, b_valid_q, remaining_q, line_q                    -82 to -52
   clock gates (43)                                                  -77.7
   u_core3.entry_q (399)                                             -42.3

dma_rready selects, with ten levels of logic and the buffers of a 256-bit load, whether the read data
register takes the next beat, and the 5% derates on the top's clock latency of about 700 ps take
about 78 ps of the cycle from every input port path. In run U the same path read -43 ps; the
top's placement moved with the new partition views and the new RTL. A trial top on the old RTL with
budget version 2 read -97.9 ps on the same path. The path is not closed: taking ``dma_rready`` off
the load path needs a registered stage at the read data port, an RTL change that this run does not
make. SLVT is 4.5% of 159,324 cells and synthesis gives 79,254 cells.

Flat timing (budget version 2)
------------------------------

``tools/flat_timing.sh --out build/flat_V`` (runs/24-flat-timing-tables.rst, generated):

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Failing endpoints
     - Hold WNS
     - Failing endpoints
   * - slow
     - -143.2
     - 845
     - -30.8
     - 2,389
   * - fast
     - +44.4
     - 0
     - -33.7
     - 2,970

Against budget version 2, the nets between the partitions now meet hold: u_bank2's ``mu_`` outputs
into u_map's ``b2_`` inputs read +19.5 ps at the fast corner (-5.2 ps in run U against version 1).
Port groups whose pins fail:

- setup at the slow corner: u_bank0 ``mu_`` inputs -36.1 ps, u_bank3 ``mu_`` inputs -13.7 ps,
  u_bank1 and u_bank2 ``fb_`` inputs -1.5 ps, and u_map's ``bank_`` outputs -36.1 ps (the same paths
  as u_bank0's ``mu_`` inputs),
- hold at the fast corner: the ``fb_`` outputs of u_bank0 (-1.5 ps), u_bank1 (-10.7 ps) and u_bank3
  (-19.2 ps), into the top's registers, and u_map's ``cfg_`` outputs (-16.9 ps).

In every instance the partitions' shares of their port paths read worse in flat timing than the
budgets allow (up to 147.5 ps over at u_bank2's ``fb_`` inputs), as they did in run U against version
1. We read this as the derates: inside the top each partition's clock adds the top's latency of about
700 ps, and 5% of it on each side widens every path's window by about 70 ps that the partition's own
sign-off, on its own latency of about 320 ps, does not see. This has not been checked path by path.

Sign-off
--------

- ``signoff run signoff/spm_map.toml -j 5 --record --out build/signoff/map_whole8``: SIGNOFF PASS,
  27 checks, setup +34.3 ps, hold +5.3 ps, IR 0.39%.
- ``signoff run signoff/spm_bank.toml -j 6 --record --out build/signoff/bank_whole9``: SIGNOFF FAIL,
  24 checks passed, electrical among them (the two slew pins of bank_s7c are gone, so the pending row
  goes). slack fails by 1.7 ps at 4 endpoints and clocks stays open on port skew:

  .. code-block:: text

     fail setup/func/SS: -0.001725 ns (at least 0), fb_lk_wdata[216] to u_lookup.g_entry[2].wdata_q[216];
          4 of 49551 endpoints miss
     fail port_skew/func/SS/clk: 0.047008 ns (at most 0.0407), u_lookup.g_entry[1].wdata_q[331]/CLK at
          0.3307, mean 0.2837; 73 of 6891 port registers over

  The failing path carries seven hold buffers (about 190 ps) between the pin and the register: the
  lookup strip's registers are clocked up to 47 ps after the mean, so the hold repair at the fast
  corner delays their inputs, and at the slow corner the setup then misses. The flow's final report,
  with both corners loaded, read +5.7 ps. A trial that kept 10 ps of setup margin in the second repair
  at global route ended at -2.7 ps in the flow's final report and was not kept. The cause is the
  bank's tree, whose skew the builder does not bound; it is not mended here.
- ``signoff run signoff/spm_top.toml -j 3 --only slack,electrical --out build/signoff/top_V_timing``
  (47 minutes): setup -122.8 ps at func SS (1,873 endpoints), met at TT and FF; hold -18.7 ps at SS,
  -37.4 ps at TT and -59.2 ps at FF; 2,316 pins over the slew limit at SS, 4 nets over their
  capacitance limit.
- The early checks of every level on its placed database, the equivalence of every routed netlist
  with its RTL, the scan flush of all 28 chains, the four-state reset check, the fault cases and the
  flow gate pass, run one by one as CI runs them. The top's function checks on the final bench pass:
  lines 100%, branches 99.83%, mutants 26 of 30 and 15 of 20.

Not run: a whole sign-off run of the top, which has never reached its end on this machine (doc/
signoff.rst), and the clocks check of the top.
