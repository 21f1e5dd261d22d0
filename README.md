# Humite-SPM: coherent vector scratchpad

The block is the 128 KB shared scratchpad of one DSP cluster in a 5G baseband SoC. Four vector cores address it directly by stash offset and map index, and it stays word-coherent with the L2 (DeNovo states Invalid, Valid, Registered), so L2 snoops and DMA to a mapped global address are served by the local bank. It is built in ASAP7 for 1228.8 MHz (814 ps) in three levels: `spm_top` with the crossbar, the L2 and DMA ports and the control registers; the bank partition `spm_bank`, placed four times; and the map and coherence partition `spm_map`. The design has 50 SRAM macros.

![spm_top routed (runs/24, run V)](doc/images/spm_top.png)

**Status: not signed off.** All three levels are synthesized, placed, clock-tree built, routed in detail with no router violation and streamed to GDS at full size with all their macros, on the RTL that carries the repairs of runs/24 (router credits counted from the first cycle after `rst_n`, reset pulses of any width, a one-cycle `ctrl_rst_n`, a REVOKE against a pending fill, the order of one line's messages, DMA fills during a phase end, the WRITEBACK that follows a REVOKE, and snoop and DMA hits within 10 cycles under contention), and on port budget version 2, whose hold side adds up across every boundary (doc/plan.rst). `spm_map`'s whole sign-off run on that layout, map_whole8, gives SIGNOFF PASS: 27 checks passed, setup +34.3 ps and hold +5.3 ps, static IR drop 0.39%. `spm_bank`'s whole run bank_whole9 passes 24 checks, electrical among them, and fails slack by 1.7 ps at 4 endpoints (lookup write data from the north pins, through seven hold buffers) and clocks on port skew, 47.0 ps against 40.7 ps at 73 port registers; the two are one cause, the lookup strip's late clock. `spm_top`, run V on those views, routes with no violation in 5.3 minutes, and sign-off's slack check reads setup -122.8 ps at func SS (met at TT and FF), worst at the DMA read data port, and hold -59.2 ps at FF; 2,316 pins stay over the slew limit at SS (build/signoff/top_V_timing). Run U of runs/23, on the partitions before these repairs, read -48.1 and -62.4 ps. Flat timing of run V against version 2 reads setup -143.2 ps and hold -30.8 ps at the slow corner and hold -33.7 ps at the fast one. No whole sign-off run of the top has reached its end: the whole run of run S was stopped after 2 h 7 min by the kernel's out-of-memory kill of its 44.7 GB main process, and the drc deck needs 3.3 to 5.7 hours for the top's 1,375 windows (doc/signoff.rst). The RTL was frozen at commit d6f09bb. The changes since have their reasons from reports and failing tests: commit 2fe9e06 from the bank's sign-off report (runs/20, runs/21), and commits 2b2f3d4, f3b93fb, 871c455 and b252fe6 from bench checks that failed on the RTL before them and pass after (runs/24). The table below gives each target against what the named run measured; `signoff/pending` lists every open sign-off item with its figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, 814 ps at SS with 5% OCV and 25 ps uncertainty | slack at least 0 | spm_bank: -1.7 ps at func SS at 4 of 49,551 endpoints (fb_lk_wdata into u_lookup.g_entry.wdata_q), met at TT and FF, flow's final report +5.7 ps (bank_whole9 on bank_s8; +7.6 ps on bank_s7c before the repairs); spm_map: +34.3 ps, every mode and corner met (map_whole8); spm_top: -122.8 ps at func SS in sign-off on run V (1,873 endpoints, dma_rready into u_dma.r_data_q), met at TT and FF (build/signoff/top_V_timing); flow's final report -152.4 ps, flat timing -143.2 ps; on run U, before the repairs, -48.1 ps | runs/24; doc/signoff.rst |
| Hold at FF and SS | slack at least 0 | spm_bank: +4.7 ps (bank_whole9); spm_map: +5.3 ps (map_whole8); spm_top: sign-off on run V -18.7 ps at SS, -37.4 ps at TT and -59.2 ps at FF (4,996 endpoints, worst dma_wdata into u_dma.low_data_q) (build/signoff/top_V_timing); flow's final report -28.9 ps; on run U -62.4 ps at FF | runs/24; doc/signoff.rst |
| Placed slack (trial target) | no worse than -41 ps | not met after three or more attempts at each level: spm_bank -121.8 ps on bank_s8 (0 ps after the repair that follows the tree), spm_top -2,381.4 ps (TNS -50.0 ns) with ideal clocks in run V (-355.6 ps in run U, -1,148 ps in run S); spm_map 0 ps | runs/24, runs/23, runs/21; earlier attempts in runs/10, runs/14, runs/16, runs/19 |
| Load hit latency | at most 7 cycles | 7 | bench, workload run |
| Snoop hit latency | at most 10 cycles, also against core accesses | 8 uncontended, 10 against core partial writes to its line and others, to the second SNP_DATA beat | bench, workload and snoop runs |
| DMA hit latency | at most 10 cycles, also against core accesses | 8 uncontended, 10 against core partial writes to its line and others, to the last R beat | bench, workload and snoop runs |
| Bank accesses per cycle | at least 1.0 | 1.000 | bench, workload run |
| Fill interval | at most 8.0 cycles | 11.83 (open: LB_ENTRIES 16 from the cell count) | bench, workload run; runs/10 |
| Cells, spm_bank | about 66,000 | 65,974 at LB_ENTRIES 16 (65,860 before the repairs of runs/24; 17 gave 70,292 and 18 gave 75,449 before the clock gating change) | synthesis; runs/24, runs/10 |
| Cells, spm_map | about 35,000 | 38,097 | synthesis |
| Cells, spm_top | about 35,000 | 79,254 (open) | synthesis |
| SLVT share | at most 28% a level | spm_bank 20.5%, spm_map 5.7%, spm_top 4.5% of routed cells (runs/24) | `make LEVEL-slvt` on the final DEF (in CI); runs/24 |
| Bank outline | about 1:1.4 at 62% | core 178.31 x 249.75 um (1:1.40), 62.0% at the floorplan; the outline script sizes the core from the synthesized cells, so the repairs moved it from the 178.36 um of freeze (open) | floorplan stage, runs/24 |
| Map unit | 64% starting utilization | core 297.16 x 59.40 um, 64.0% at the floorplan (cells and macros 69.9% of the core when routed; 297.00 um at freeze, open as for the bank) | floorplan stage; runs/24 |
| Top outline | about 2.3:1, channels at most 12 um | core 1242.65 x 537.84 um (2.31:1), channels 11.86 um between banks and 11.90 um below u_map | floorplan stage; runs/13 |
| Routing | no violation | 0 router violations at every level (runs/24); sign-off's routing check passes on spm_map (map_whole8) and spm_bank (bank_whole9); spm_top (run V): detailed routing ends with none in 5.3 minutes; its routing is sensitive to its inputs (runs L to Q of runs/21 did not close) | runs/24 |
| Static IR drop | 1.0% a partition, 2.0% the top | spm_map 0.39% (map_whole8), spm_bank 0.46% (bank_whole9; 0.44% on VDD); spm_top not judged yet | doc/signoff.rst |
| Equivalence of the routed netlist | equal | every level's routed netlist equal to its RTL (`make ci-equiv` on the layouts of runs/24); also in sign-off (map_whole8, bank_whole9) | `make ci-equiv`; doc/signoff.rst |
| Coverage | 90% of lines and branches | lines 100%; branches 100% (spm_bank), 99.83% (spm_top), 99.38% (spm_map) | sign-off coverage check (bank_whole9, spm_top.function, map_whole8), doc/verification.rst |
| Mutants caught | 26 of 30, and 14 of 20 in control | spm_bank 27 and 17 (bank_whole9), spm_top 26 and 15 (spm_top.function), spm_map 28 and 14 (map_whole8) | sign-off mutant check, doc/verification.rst |
| Scan | every chain flushes | spm_bank 4 chains, spm_map 2 chains and spm_top 22 chains (141,121 flops through the partitions' netlists) pass on the routed netlists of runs/24 | `make scan` |
| Reset | no control output unknown after reset | 23 control outputs known from cycle 1 | `make four-state` |
| Flat timing across the levels | every partition port within budget version 2, the revised one | not met on run V (bank_s8, map_s8): setup -143.2 ps and hold -30.8 ps at the slow corner, setup met and hold -33.7 ps at the fast one; the nets between the partitions now meet hold (u_bank2 mu_ into u_map b2_ +19.5 ps, -5.2 ps in run U against version 1); setup fails at four bank input groups (worst u_bank0 mu_ -36.1 ps) and hold at three banks' fb_ outputs (worst -19.2 ps) and u_map's cfg_ outputs. Run U against version 1: -49.9 ps and -26.4 ps | `tools/flat_timing.sh --out build/flat_V` (`make flat-timing`), runs/24, runs/24-flat-timing-tables.rst (version 2), runs/23-flat-timing-tables.rst (version 1) |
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
