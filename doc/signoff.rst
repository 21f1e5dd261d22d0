Sign-off runs
=============

Each level's routed layout has been through one whole run of the sign-off command
(``signoff run signoff/LEVEL.toml``), partitions first. These are short excerpts of those runs: the
verdict of every check group and, for each that did not pass, the items that failed with their figures.
The full reports stay in the run's folder under build/signoff. An item that failed only because a row
of signoff/pending had nothing left to hold is not listed; those rows were removed after the run.

Runs on the layouts of runs/26
------------------------------

The partitions are those of runs/25 (bank_s9 and map_s9, built again byte for byte by the committed
flow), so bank_whole12 and map_whole10 stand for them. The top is run Z, run Y repaired once more on
its routed layout. Its checks were run in groups with ``--only``, in three runs beside one another
(3, 3 and 2 jobs, patience 3).

.. list-table::
   :header-rows: 1

   * - Level and run
     - Groups run
     - Verdicts
   * - spm_top, top_Z_timing (``--only timing``, run Z)
     - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - corners and parasitics pass, failing only on the pending rows ``spm_top:corners`` and
       ``spm_top:parasitics``, which had nothing left to hold and were removed (note: one set of RC
       rules serves the slow and the fast corner). Slack open: setup -23.4 ps at func SS (2,376 of
       75,367 endpoints, 11.52 ns in all, ``core3_req_valid`` into ``u_core3.read_q``), +40.9 ps at TT,
       +85.9 ps at FF; hold +6.3 ps at SS, -15.9 ps at TT (53 endpoints) and -32.8 ps at FF (275
       endpoints), worst ``u_bank2/fb_rsp_data[244]`` into ``u_lookup.per_bank_answer[2].answer_q[244]``;
       shift the same for hold. Electrical open: 2,249 pins over the slew limit at SS (worst 0.361 ns at
       rebuffer25606/A), 866 at TT, 109 at FF; no net over its capacitance limit.
       clocks, sdc, constrained and exceptions did not report: the session that audits the constraints
       at func SS ran single-threaded from about 23:00 UTC and had not ended when the run was stopped
       at 01:27 UTC, 2 h 58 min after its start
   * - spm_top, top_Z_layout (``--only layout,logic``, run Z)
     - size, structure, equiv, rtl, crossings, grid reported
     - size, structure, equiv, rtl, grid and crossings pass (frozen and antenna not applicable). The run
       was then stopped by a memory guard of our own when less than 4 GB of the machine's 47 GB was
       left: the sign-off command's main process held 36.5 GB, beside 7.5 GB of a timing session of
       top_Z_timing
   * - spm_top, top_Z_layout2 (``--only placement,macros,routing,power,ir``, run Z)
     - placement, macros, routing, power, ir
     - placement passes (1,607 s); power passes (2,992 s); macros and ir pass, failing only on the
       pending rows ``spm_top:macros`` and ``spm_top:ir``, which had nothing left to hold and were
       removed. Static IR drop 1.68% on VDD (11.8 mV) and 1.25% on VSS (8.8 mV) against the top's
       2.0%, with ideal supplies at the 319 points of power.sources. The routing check worked through
       its tiles for about 90 minutes without reporting and was stopped with the run at 01:27 UTC

Runs on the layouts of runs/25
------------------------------

Every level was built again from synthesis for the repairs of runs/25, on the partitions' outlines of
RTL freeze: the bank as bank_s9, the map as map_s9 and the top as run Y on their views.

.. list-table::
   :header-rows: 1

   * - Level and run
     - Groups run
     - Verdicts
   * - spm_map, map_whole10 (whole run on map_s9)
     - every group
     - SIGNOFF PASS, 5 jobs, patience 3, 2,552 s: 28 checks passed (frozen, antenna, rebuilt, levels,
       goals and faults not applicable); setup +32.0 ps and hold +3.1 ps, static IR drop 0.46%
       (3.2 mV), port skew 21.7 ps, lines 100%, branches 99.38%, mutants 28 of 30 and 14 of 20 in
       control. Run without --record, so runs/signoff.csv does not hold its figures
   * - spm_bank, bank_whole12 (whole run on bank_s9)
     - every group
     - SIGNOFF PASS, 6 jobs, patience 3 and --record, 4,844 s: 27 checks passed (frozen, antenna,
       rebuilt, levels, goals, faults and record not applicable); setup +12.0 ps at func SS (+61.7 ps
       at TT, +92.0 ps at FF) and hold +1.1 ps, port skew 30.0 ps against 40.7 ps, static IR drop 0.51%
       (3.5 mV), lines and branches 100%, mutants 27 of 30 and 17 of 20 in control; figures in
       runs/signoff.csv
   * - spm_bank, bank_whole10 and bank_whole11 (whole runs on bank_s9 before and after the scan enable
       change of runs/25)
     - every group
     - bank_whole10 was stopped after its slack and electrical checks: every slack item met, and
       electrical failed on two clock gates' SE pins at 163.6 and 162.2 ps against 160 ps at SS.
       bank_whole11 passed every check but for the pending rows spm_bank:slack and spm_bank:clocks,
       which had nothing left to hold (setup +12.0 ps, hold +1.1 ps, port skew 30.0 ps); the rows were
       removed and the run made again as bank_whole12
   * - spm_top, top_Y_timing (``--only slack,electrical``, run Y of runs/25)
     - slack, electrical
     - slack open: setup -28.7 ps at func SS (585 of 75,367 endpoints, core3_req_wdata[392] into
       u_core3.entry_q[1052]), met at TT and FF; hold -23.7 ps at SS and -40.2 ps at TT (worst
       u_csr.descriptor_stage_q[107] into u_csr_bridge.desc_data_q[107]) and -54.3 ps at FF (1,451
       endpoints, dma_awvalid into u_dma.line_q[1]); shift the same for hold. Electrical open: 2,509
       pins over the slew limit at SS (worst 0.361 ns at rebuffer25606/A), 1,031 at TT, 258 at FF; no
       net over its capacitance limit. 2,762 s with 3 jobs

Runs on the layouts of runs/24
------------------------------

Every level was built again from synthesis for the repairs of runs/24, with port budget version 2:
the bank as bank_s8, the map as map_s8 and the top as run V on their views.

.. list-table::
   :header-rows: 1

   * - Level and run
     - Groups run
     - Verdicts
   * - spm_map, map_whole8 (whole run on map_s8)
     - every group
     - SIGNOFF PASS, started 07:05 UTC with 5 jobs, patience 3 and --record, 2,943 s: 27 checks passed
       (frozen, antenna, rebuilt, levels, goals, faults and record not applicable); setup +34.3 ps and
       hold +5.3 ps, static IR drop 0.39% on VDD (2.7 mV) and 0.38% on VSS, lines 100%, branches
       99.38%, mutants 28 of 30 and 14 of 20 in control; figures in runs/signoff.csv
   * - spm_bank, bank_whole9 (whole run on bank_s8)
     - every group
     - SIGNOFF FAIL, started 07:05 UTC with 6 jobs, patience 3 and --record, 4,759 s: 24 checks passed,
       among them electrical (the two slew pins of bank_s7c are gone), lvs, drc, ir (0.44% on VDD,
       0.46% on VSS, 3.2 mV), routing, lines and branches 100%, mutants 27 of 30 and 17 of 20 in
       control. slack fails: setup -1.7 ps at func SS at 4 of 49,551 endpoints, worst
       fb_lk_wdata[216] into u_lookup.g_entry[2].wdata_q[216], a path with seven hold buffers; hold
       met everywhere (+4.7 ps). clocks open on port skew: 47.0 ps at func SS against 40.7 ps, 73 of
       6,891 port registers over, worst u_lookup.g_entry[1].wdata_q[331] at 330.7 ps against a mean of
       283.7 ps. Its bench ran before the two checks that were added for top-level mutants (runs/24)
   * - spm_top, top_V_timing (``--only slack,electrical``, run V of runs/24)
     - slack, electrical
     - slack open: setup -122.8 ps at func SS (1,873 endpoints, dma_rready into u_dma.r_data_q), met at
       TT and FF; hold -18.7 ps at SS (864 endpoints, core0_req_wdata into u_core0.entry_q), -37.4 ps
       at TT (2,757, l2_snp_hdr into u_snoop.u_queue.entry_q) and -59.2 ps at FF (4,996,
       dma_wdata into u_dma.low_data_q); shift the same for hold. Electrical open: 2,316 pins over the
       slew limit at SS (worst 0.950 ns at u_bank2/fb_lk_wdata[78], under u_map), 1,876 at TT, 1,679
       at FF, and 4 nets over their capacitance limit (25.8 fF against 23.04). 47 minutes with 3 jobs
   * - every level, LEVEL.early (on the placed databases of runs/24)
     - the early checks, constraints audit included
     - pass
   * - spm_top, spm_top.function
     - lock, design, bench, coverage, mutants
     - pass: lines 100%, branches 99.83%, mutants 26 of 30 and 15 of 20 in control

Runs on the layouts of runs/21
------------------------------

The bank and the map were rebuilt (the bank's enables from registers, the scan enable repair, and a
second slew repair at the bank's global route), and the top was routed again on their views (run S).
These layouts have been judged by the runs below; the older whole runs that follow are of the layouts
before them.

.. list-table::
   :header-rows: 1

   * - Level and run
     - Groups run
     - Verdicts
   * - spm_bank, bank_s7c (``--only slack,electrical``)
     - slack, electrical
     - slack passes: setup +7.6 ps and hold +7.8 ps at func SS, every mode and corner met;
       electrical open: slew at SS on _088138_/A1 at 0.164 ns and clockgate$_179/SE at 0.162 ns
       against 0.16, in func and shift, and _088138_/A1 at 0.1602 ns at TT
   * - spm_bank, spm_bank.function
     - lock, design, bench, coverage, mutants
     - pass: lines and branches 100%, mutants 27 of 30 and 17 of 20 in control
   * - spm_bank, spm_bank.early (on the placed bank)
     - the early checks, constraints audit included
     - pass
   * - spm_top, spm_top.function
     - lock, design, bench, coverage, mutants
     - pass: lines 100%, branches 99.83%, mutants 26 of 30 and 15 of 20 in control
   * - spm_top, spm_top.early and spm_map.early
     - the early checks, constraints audit included
     - pass
   * - spm_top, top_S_timing (``--only slack,electrical``)
     - slack, electrical
     - slack open: setup -217.6 ps (1,581 endpoints, core3_req_wdata into u_core3.entry_q) and hold -128.4 ps (3,059 endpoints, core2_req_wdata into u_core2.entry_q) at func SS; TT -87.8 and -94.7 ps; FF -20.0 and -75.3 ps; shift setup met, hold -128.4 ps. Electrical open: 2,709 pins over the slew limit at SS (worst 0.869 ns at u_bank2/fb_lk_wdata[246], under u_map), 1,861 at TT, 1,465 at FF, and 4 or 5 nets over their capacitance limit (24.99 fF against 23.04)
   * - spm_bank, bank_whole8 (whole run on bank_s7c's layout)
     - every group
     - SIGNOFF FAIL, started 17:28 UTC with 12 jobs, patience 3 and --record, 6,126 s: 25 checks
       passed, among them slack (setup +7.6 ps, hold +7.8 ps), lvs, drc, ir (0.46%, 3.2 mV), routing,
       lines and branches 100%, mutants 27 of 30 and 17 of 20 in control. clocks fails on port skew:
       46.8 ps at func SS against 40.7 ps, 95 of 6,891 port registers over, worst
       u_lookup.g_entry[2].wdata_q[305] at 338.1 ps against a mean of 291.3 ps; 44.5 and 44.0 ps at TT
       and FF. electrical open: the two slew pins of bank_s7c, unchanged. Power 100.9 mW (81.8 mW of it
       the macros' stated power); figures in runs/signoff.csv
   * - spm_top, top_U_timing (``--only slack,electrical``, run U of runs/23)
     - slack, electrical
     - slack open: setup -48.1 ps at func SS (4,697 endpoints, core0_req_wdata into u_core0.entry_q),
       met at TT (+29.5 ps) and FF (+59.2 ps); hold -13.7 ps at SS (3 endpoints), -46.7 ps at TT (568)
       and -62.4 ps at FF (1,865), worst u_csr.descriptor_stage_q (ctrl_clk) into
       u_csr_bridge.desc_data_q (clk); shift the same for hold. Electrical open: 1,702 pins over the
       slew limit at SS (worst 0.817 ns at u_bank1/fb_lk_wdata[114], under u_map), 974 at TT, 728 at
       FF, and 1 or 2 nets over their capacitance limit (24.29 fF against 23.04). 66 minutes with 3 jobs
   * - spm_map, map_whole7 (whole run)
     - every group
     - SIGNOFF PASS, started 08:48 UTC with patience 3 and --record: 27 checks passed (frozen, antenna, rebuilt, levels, goals, faults and record not applicable); setup +16.1 ps and hold +7.4 ps, static IR drop 0.39% (2.7 mV), power 25.7 mW, lines 100%, branches 99.38%, mutants 28 of 30 and 14 of 20 in control; figures in runs/signoff.csv

The top's whole run of run S, ``build/signoff/top_whole_S``, started 15:00 UTC with 14 jobs, patience 3
and ``--record``, was ended after 2 h 7 min by the kernel's out-of-memory killer, which stopped its
main process at 44.7 GB of resident memory; a placement trial of about 4 GB ran beside it at the time.
The groups it had reported by then:

.. list-table::
   :header-rows: 1

   * - Group
     - Verdict
   * - lock, design, bench, coverage, size, structure, mutants, equiv, rtl, gatesim, placement
     - pass (antenna: the kit has no antenna rules); mutants with 9 survivors listed in its report
   * - grid
     - 7 of 8 items passed; the eighth failed only because the row spm_top:grid had nothing left to
       hold, and the row was removed (run U of runs/23 has run S's floorplan and grid)
   * - routing, macros, power, drc and the timing groups
     - had not reported; drc had finished 152 of its 1,375 windows in 38 minutes beside the other
       groups

Run U of runs/23 replaced run S before any further sign-off run of the top; its slack and electrical
checks are in the table above.

spm_map
-------

Run ``build/signoff/map_whole5``, started 18:45 UTC with patience 3 on the routed map whose broadcasts
to all banks leave by its north edge (runs/16), 37,863 cells at synthesis, recorded in
runs/signoff.csv. It ran 10,296 s.

.. list-table::
   :header-rows: 1

   * - Group
     - Verdict
   * - lock, design, size, structure, placement, crossings, lvs, equiv, grid, macros, bench, coverage,
       power, routing, ir, parasitics, slack, corners, rtl, gatesim, drc, mutants, exceptions, clocks,
       constrained, sdc
     - pass (antenna: the kit has no antenna rules). The constraints audit ended within its time-out
       with patience 3.
   * - electrical
     - open: slew on the scan_en tree up to 0.182 ns against 0.16 at SS, 23 SE pins of clock gates
       (worst clockgate$_267/SE), in func and shift
   * - record
     - 17 figures written to runs/signoff.csv

Figures of the run: worst setup slack +33.7 ps, worst hold slack +7.6 ps; static IR drop 0.39% on
VDD against the partition's 1.0%; power 25.8 mW (estimate, from the macros' stated power); wire
521 mm; 0 DRC violations. The map's earlier run, map_whole4 (pins of the broadcasts on the south
edge), read +25.5 ps and +4.6 ps and 746 pins over the slew limit.

spm_bank
--------

Run ``build/signoff/bank_whole3``, started 04:27 UTC with patience 3 on the routed bank of runs/10 (66,245
cells at synthesis). The same bank's earlier run (bank_whole2) gave the same figures where both ran.

.. list-table::
   :header-rows: 1

   * - Group
     - Verdict
   * - lock, design, size, structure, placement, lvs, crossings, grid, rtl, bench, equiv, parasitics,
       corners, coverage, routing, power, ir, macros, gatesim, drc, mutants, exceptions, clocks,
       constrained, sdc
     - pass (structure with test_mode listed as read by nothing; antenna: the kit has no antenna rules).
       The constraints audit ended within its time-out with patience 3. The pending rows of gatesim,
       drc, the audit's checks and record held nothing and were removed after the run.
   * - slack
     - open: setup at func SS misses by 88.8 ps at 360 of 49,380 endpoints (TNS -9.6 ns), worst from
       ``fb_lk_valid`` to the enable of a clock gate that synthesis added; setup at TT and FF, and hold at
       every corner and in shift, met
   * - electrical
     - open: slew up to 0.308 ns against 0.16 at SS (1,233 pins, the SE pins of flops and clock gates on
       the scan_en tree), and up to 0.26 ns at TT and FF (222 and 56 pins, inputs of buffer chains on long
       nets)
   * - record
     - the run's figures were written to runs/signoff.csv (setup -88.8 ps, hold +6.5 ps, power 97.9 mW)

Static IR drop 0.45% on VDD (3.1 mV) and 0.49% on VSS (3.5 mV), against the partition's 1.0% (bank_whole2).

spm_top
-------

Run ``build/signoff/top_whole_H``, started 00:47 UTC with patience 3 on the routed top of run H
(runs/17), on the partitions of runs/10 and map_whole5. It was stopped after 2 h 05 min in drc, whose
deck had finished 20 of its 1,375 windows at about three minutes each with 4 jobs; the groups it had
reported by then:

.. list-table::
   :header-rows: 1

   * - Group
     - Verdict
   * - lock, design, bench, size, structure, coverage, equiv, placement, rtl, gatesim, mutants
     - pass (antenna: the kit has no antenna rules)
   * - crossings, power
     - pass but for their pending rows, which held nothing and were removed after the run
   * - drc
     - stopped: about 17 hours of deck at this rate (signoff/pending, a ``tool:`` row)

The timing, layout and project groups that follow drc were then run on the same layout with ``--only``
(build/signoff/top_H_rest, started 02:48 UTC). It was stopped at 04:28 UTC, before its verdicts, having
timed five of the six mode and corner sessions; with the func SS session of an earlier run of the slack
and electrical checks alone (build/signoff/top_H_slack), the worst slacks in the reports are:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Slew items over their limit
   * - func SS
     - -122.7 (core3_req_wdata into u_core3.entry_q)
     - -75.1 (core2's ports into u_core2.entry_q)
     - 4,299
   * - func TT
     - -52.1
     - -39.0
     - 1,936
   * - func FF
     - -20.1
     - -42.9 (dma_awvalid into u_dma)
     - 1,575
   * - shift SS, TT, FF
     - met (+5,362, +5,806, +6,017)
     - -75.1, -39.0, -42.9
     - 4,299, 1,936, 1,575

The worst slews, 0.89 ns at SS, are at the bank pins under u_map, driven by INVxp33 over nets kept free
of buffers; the banks' clock pins fail the banks' own minimum period (881.5 ps, the bank's setup miss
seen from the top). lvs ran 58 minutes at 20 GB without an end and was stopped.

The top's earlier runs on the first floorplan: top_whole1 stopped when the machine ran out of memory (a
process of 31 GB); top_whole2 passed lock, design, size, structure, placement and equiv. top_whole3
(runs/13, not routed in detail) passed lock, design, bench, size, structure, coverage, equiv, rtl and
gatesim.
