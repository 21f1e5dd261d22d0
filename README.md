# Humite-SPM: coherent vector scratchpad

The block is the 128 KB shared scratchpad of one DSP cluster in a 5G baseband SoC. Four vector cores address it directly by stash offset and map index, and it stays word-coherent with the L2 (DeNovo states Invalid, Valid, Registered), so L2 snoops and DMA to a mapped global address are served by the local bank. It is built in ASAP7 for 1228.8 MHz (814 ps) in three levels: `spm_top` with the crossbar, the L2 and DMA ports and the control registers; the bank partition `spm_bank`, placed four times; and the map and coherence partition `spm_map`. The design has 50 SRAM macros.

![spm_top routed (runs/23, run U)](doc/images/spm_top.png)

**Status: not signed off.** All three levels are synthesized, placed, clock-tree built, routed in detail with no router violation and streamed to GDS at full size with all their macros. `spm_bank` now meets setup and hold at every mode and corner in sign-off (+7.6 ps and +7.8 ps at func SS, build/signoff/bank_s7c), after an RTL change, made after freeze for that report, that takes its wide enables from registers; two pins stay up to 4 ps over the slew limit (runs/21). Its whole run on that layout, bank_whole8, passes 25 checks and fails clocks on port skew, 46.8 ps at func SS against 40.7 ps at 95 port registers. `spm_map` passes slack and electrical on its rebuilt layout, whose scan-enable tree is now repaired with its slew seen, and its whole run map_whole7 gives SIGNOFF PASS: 27 checks passed, setup +16.1 ps and hold +7.4 ps, static IR drop 0.39%. `spm_top` hangs clk from a trunk of the project's own and, on the rebuilt partitions' views, holds core 3's and the DMA port's registers in regions under their pins (runs/23, run U): it routes with no violation in 2.8 minutes, and sign-off's slack check reads setup -48.1 ps at func SS (met at TT and FF) and hold -62.4 ps at FF, against -217.6 and -128.4 ps on run S; 1,702 pins stay over the slew limit at SS, up to 0.82 ns at the bank pins under u_map (build/signoff/top_U_timing). Flat timing across the three levels on run U reads setup -49.9 ps and hold -26.4 ps at the slow corner and hold -32.9 ps at the fast one, and every partition port group meets its setup budget. No whole sign-off run of the top has reached its end: the whole run of run S was stopped after 2 h 7 min by the kernel's out-of-memory kill of its 44.7 GB main process, having passed the function, logic, placement and grid groups, and the drc deck needs 3.3 to 5.7 hours for the top's 1,375 windows (doc/signoff.rst). The RTL was frozen at commit d6f09bb; the one change since (commit 2fe9e06) has its reason from the bank's sign-off report (runs/20, runs/21). The partitions' constraints now carry port budget version 2, whose hold side adds up across every boundary (doc/plan.rst); the layouts and figures below were built and measured against version 1. The table below gives each target against what the named run measured; `signoff/pending` lists every open sign-off item with its figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, 814 ps at SS with 5% OCV and 25 ps uncertainty | slack at least 0 | spm_bank: +7.6 ps at func SS, every mode and corner met (bank_s7c; -88.8 ps in bank_whole3 before the RTL change); spm_map: met at every mode and corner (map_whole7); spm_top: -48.1 ps at func SS in sign-off on run U (4,697 endpoints, core0_req_wdata into u_core0.entry_q), met at TT and FF (build/signoff/top_U_timing); flow's final report -24.1 ps, flat timing -49.9 ps; on run S, before the port registers were held by their pins, -217.6 ps | runs/23; doc/signoff.rst |
| Hold at FF and SS | slack at least 0 | spm_bank: +7.8 ps (bank_s7c); spm_map: met (map_whole7); spm_top: sign-off on run U -13.7 ps at SS, -46.7 ps at TT and -62.4 ps at FF (1,865 endpoints), worst from u_csr on ctrl_clk into u_csr_bridge on clk (build/signoff/top_U_timing); flow's final report -31.6 ps with 23,069 hold buffers; on run S -128.4 ps at SS | runs/23; doc/signoff.rst |
| Placed slack (trial target) | no worse than -41 ps | not met after three or more attempts at each level: spm_bank -146 ps (0 ps after the repair that follows the tree), spm_top -355.6 ps (TNS -24.6 ns) with ideal clocks in run U (-1,148 ps in run S); spm_map 0 ps | runs/23, runs/21; earlier attempts in runs/10, runs/14, runs/16, runs/19 |
| Load hit latency | at most 7 cycles | 7 | bench, workload run |
| Snoop hit latency | at most 10 cycles, also against core accesses | 8 uncontended, 10 against core partial writes to its line and others, to the second SNP_DATA beat | bench, workload and snoop runs |
| DMA hit latency | at most 10 cycles, also against core accesses | 8 uncontended, 10 against core partial writes to its line and others, to the last R beat | bench, workload and snoop runs |
| Bank accesses per cycle | at least 1.0 | 1.000 | bench, workload run |
| Fill interval | at most 8.0 cycles | 11.83 (open: LB_ENTRIES 16 from the cell count) | bench, workload run; runs/10 |
| Cells, spm_bank | about 66,000 | 65,860 at LB_ENTRIES 16 (66,245 before the enables from registers; 17 gave 70,292 and 18 gave 75,449 before the clock gating change) | synthesis; runs/21, runs/10 |
| Cells, spm_map | about 35,000 | 37,865 | synthesis |
| Cells, spm_top | about 35,000 | 78,055 (open) | synthesis |
| SLVT share | at most 28% a level | spm_bank 16.5%, spm_map 6.5%, spm_top 4.0% of routed cells (run U) | `make LEVEL-slvt` on the final DEF (in CI); runs/21, runs/23 |
| Bank outline | about 1:1.4 at 62% | core 178.36 x 249.75 um (1:1.40), 62.0% at the floorplan | floorplan stage, runs/21 |
| Map unit | 64% starting utilization | core 297.00 x 59.40 um, 64.0% at the floorplan (cells and macros 69.9% of the core when routed) | floorplan stage; map_whole4, before the broadcast pins moved to the north edge |
| Top outline | about 2.3:1, channels at most 12 um | core 1242.65 x 537.84 um (2.31:1), channels 11.86 um between banks and 11.90 um below u_map | floorplan stage; runs/13 |
| Routing | no violation | 0 router violations at every level (runs/21, runs/23); sign-off's routing check passes on spm_map (map_whole7) and spm_bank (bank_whole8); spm_top (run U): 1,334 tracks of global-route overflow after repair, and detailed routing ends with none in 2.8 minutes; its routing is sensitive to its inputs (runs L to Q of runs/21 did not close) | runs/21, runs/23 |
| Static IR drop | 1.0% a partition, 2.0% the top | spm_map 0.39% (map_whole7), spm_bank 0.46% (bank_whole8; 0.45% on VDD and 0.49% on VSS in bank_whole2); spm_top not judged yet | doc/signoff.rst |
| Equivalence of the routed netlist | equal | every level's routed netlist equal to its RTL (`make ci-equiv` on the layouts of runs/21, and `make spm_top-equiv` on run U of runs/23); spm_map also in sign-off (map_whole7) | `make spm_top-equiv`; doc/signoff.rst |
| Coverage | 90% of lines and branches | lines 100%; branches 100% (spm_bank), 99.83% (spm_top), 99.38% (spm_map) | sign-off coverage check (spm_bank.function, spm_top.function, map_whole7), doc/verification.rst |
| Mutants caught | 26 of 30, and 14 of 20 in control | spm_bank 27 and 17, spm_top 26 and 15, spm_map 28 and 14 (map_whole7) | sign-off mutant check, doc/verification.rst |
| Scan | every chain flushes | spm_bank 4 chains, spm_map 2 chains and spm_top 22 chains (140,805 flops through the partitions' netlists) pass on the routed netlists of runs/21, and spm_top's again on run U of runs/23 | `make scan` |
| Reset | no control output unknown after reset | 23 control outputs known from cycle 1 | `make four-state` |
| Flat timing across the levels | every partition port within budget version 2, the revised one | not yet judged against version 2. Against version 1, not met on run U (bank_s7c, map_s7a): setup -49.9 ps and hold -26.4 ps at the slow corner, setup met and hold -32.9 ps at the fast one; every partition port group meets its setup budget, and hold fails at three groups at the fast corner by up to 5.2 ps (u_bank2's fb_ and mu_ outputs, u_map's b2_ inputs). On run S: -245.7 ps and -115.9 ps | `tools/flat_timing.sh --out build/flat_U` (`make flat-timing`), runs/23, runs/22 |
| Outlines at RTL freeze | reported | bank 180.58 x 251.91 um die, map 299.16 x 61.56 um, top 1246.97 x 542.16 um; utilization in runs/20 | `make outline`, runs/20 |

The figures come from the runs named, on the RTL and scripts of the commit that adds them; runs/ holds the run table and a record of each run that decided something.

## Using the repository

The test command, which CI runs, is

    make -j3 ci THREADS=8

It runs the sign-off command's lock, design, bench, coverage and mutant checks at every level; the flow at full size through routing, GDS and the partitions' timing views at every level; the project's own floorplan and scan checks on each placed design and SLVT check on each routed one, the flow gate (router violations and final slack no worse than the level's `LEVEL_flow` row in signoff/pending), the scan flush of every chain, the four-state reset check and the fault case of each of the project's checks (tests/cases); the sign-off command's early constraint and tap checks on each placed database; and the equivalence of each level's routed netlist with its RTL. Other targets:

| Target | What it does |
|---|---|
| `make all` | every level through routing and GDS, then the floorplan and SLVT checks |
| `make spm_bank-route` (and `-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-final`, `-views`, `-check`, `-slvt`, `-equiv`, `-scan`) | one level, one stage |
| `make scan`, `make four-state` | scan shift simulation of every chain; four-state reset check of the top |
| `make flat-timing`, `make clock-tree`, `make outline` | timing across the levels against the partitions' budgets; clock latency and skew; die, core and utilization |
| `make images` | layout and congestion pictures into doc/images |
| `make model` | the Murphi models of the coherence protocol and the bank pipeline (outside CI) |
| `signoff run signoff/LEVEL.toml` | the whole sign-off of one level (partitions first, then the top) |
| `make signoff` | from a clean checkout: every level to GDS, `signoff run` on each level (partitions first, then the top, one at a time), then the floorplan, SLVT, scan flush, four-state and flat timing checks; fails if any fails (outside CI; several hours) |

A stage is redone when the content of its inputs changes. Build output goes to build/, which is never committed.

Tools needed: the installed `signoff` command, which is the project's sign-off; OpenROAD-flow-scripts with the ASAP7 platform; Verilator, Yosys, KLayout, Python 3 with numpy, and rumur (for `make model`). The synthesis, layout, simulation and equivalence tools that the flow runs, and how each step uses them, are described in tools/README.rst.

## Documents

- doc/plan.rst: the plan, with the floorplan, clocking, stage and port budgets derived.
- doc/interface.rst: ports, registers and what is seen at them.
- doc/partitions.rst: the signals between the levels.
- doc/integration.rst: reset contract, clock phase, credits and mapping rules for integration.
- doc/bank.rst, doc/map.rst, doc/top.rst: micro-architecture of each level.
- doc/design_review.rst: the review findings and the tests that cover them.
- doc/verification.rst: the test plan, the bench's results, coverage, mutants, scan and reset checks. doc/models.rst: the protocol models.
- doc/measurements.rst: flat timing, clock tree and outline measurements.
- doc/signoff.rst: excerpts of each level's whole sign-off run.
