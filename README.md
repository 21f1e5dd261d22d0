# Humite-SPM: coherent vector scratchpad

The block is the 128 KB shared scratchpad of one DSP cluster in a 5G baseband SoC. Four vector cores address it directly by stash offset and map index, and it stays word-coherent with the L2 (DeNovo states Invalid, Valid, Registered), so L2 snoops and DMA to a mapped global address are served by the local bank. It is built in ASAP7 for 1228.8 MHz (814 ps) in three levels: `spm_top` with the crossbar, the L2 and DMA ports and the control registers; the bank partition `spm_bank`, placed four times; and the map and coherence partition `spm_map`. The design has 50 SRAM macros.

![spm_top routed (runs/26, run Z)](doc/images/spm_top.png)

**Status: not signed off.** All three levels are synthesized, placed, clock-tree built, routed in detail with no router violation and streamed to GDS at full size with all their macros, on the RTL that carries the repairs of runs/24 and runs/25 (among them a write that waits for its fill now writes its bytes at its miss, so a late REVOKE's WRITEBACK carries them, and the DMA slave holds its handshakes low while its reset lags a short `rst_n` pulse), on port budget version 2 (doc/plan.rst) and on the partitions' outlines of RTL freeze. `spm_map`'s whole sign-off run, map_whole10, gives SIGNOFF PASS: 28 checks passed, setup +32.0 ps and hold +3.1 ps, static IR drop 0.46%. `spm_bank`'s whole run bank_whole12 gives SIGNOFF PASS: 27 checks passed, setup +12.0 ps and hold +1.1 ps, port skew 30.0 ps against 40.7 ps, static IR drop 0.51%; the clock tree's skew bound and the repair on the routed layout of runs/25 closed its slack and port skew. `spm_top`, run Z on those views (run Y of runs/25 repaired once more on its routed layout, runs/26), routes with no violation, and sign-off's slack check reads setup -23.4 ps at func SS (met at TT and FF), worst on core 3's input port paths, and hold -15.9 ps at TT and -32.8 ps at FF, met at SS; 2,249 pins stay over the slew limit at SS, up to 0.361 ns (build/signoff/top_Z_timing). Run Y read -28.7 ps and -54.3 ps, run V of runs/24 -122.8 and -59.2 ps, and run U -48.1 and -62.4 ps. Flat timing of run Z on sign-off's parasitics of each corner reads setup -16.2 ps and hold -4.0 ps at the slow corner and hold -36.0 ps at the fast one (-19.8, -8.7 and -23.8 ps on the flow's own SPEFs, against run U's -49.9 ps of setup there). No whole sign-off run of the top has reached its end: the top's checks have been run in groups with `--only` (doc/signoff.rst), since the sign-off command's main process grew past 36 GB in the layout checks of the top, and the drc deck needs 3.3 to 5.7 hours for the top's 1,375 windows. The RTL was frozen at commit d6f09bb. The changes since have their reasons from reports and failing tests: commit 2fe9e06 from the bank's sign-off report (runs/20, runs/21); commits 2b2f3d4, f3b93fb, 871c455, b252fe6 (runs/24) and 0a4ce45 and 4cff872 (runs/25) from bench checks that failed on the RTL before them and pass after; and the DMA read data register of 4cff872 from the top's sign-off report, with an equivalence proof. The table below gives each target against what the named run measured; `signoff/pending` lists every open sign-off item with its figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, 814 ps at SS with 5% OCV and 25 ps uncertainty | slack at least 0 | spm_bank: +12.0 ps at func SS, every mode and corner met (bank_whole12 on bank_s9; -1.7 ps on bank_s8 in runs/24, +7.6 ps on bank_s7c); spm_map: +32.0 ps, every mode and corner met (map_whole10 on map_s9); spm_top: -23.4 ps at func SS in sign-off on run Z (2,376 endpoints, core3_req_valid into u_core3.read_q), met at TT and FF (build/signoff/top_Z_timing); flow's final report -16.5 ps; on run Y -28.7 ps, on run V -122.8 ps, on run U -48.1 ps | runs/26, runs/25; doc/signoff.rst |
| Hold at FF and SS | slack at least 0 | spm_bank: +1.1 ps (bank_whole12); spm_map: +3.1 ps (map_whole10); spm_top: sign-off on run Z met at SS (+6.3 ps), -15.9 ps at TT (53 endpoints) and -32.8 ps at FF (275 endpoints, worst u_bank2's fb_rsp_data into u_lookup.per_bank_answer[2].answer_q) (build/signoff/top_Z_timing); flow's final report -23.2 ps; on run Y -23.7, -40.2 and -54.3 ps at SS, TT and FF, on run V -59.2 ps at FF | runs/26, runs/25; doc/signoff.rst |
| Placed slack (trial target) | no worse than -41 ps | not met after three or more attempts at each level: spm_bank -100.3 ps on bank_s9 (0 ps after the repair that follows the tree), spm_top -476.0 ps (TNS -3.3 ns) with ideal clocks in runs Y and Z (-2,381.4 ps in run V, -355.6 ps in run U); spm_map 0 ps | runs/25, runs/24, runs/23, runs/21; earlier attempts in runs/10, runs/14, runs/16, runs/19 |
| Load hit latency | at most 7 cycles | 7 | bench, workload run |
| Snoop hit latency | at most 10 cycles, also against core accesses | 8 uncontended, 10 against core partial writes to its line and others, to the second SNP_DATA beat | bench, workload and snoop runs |
| DMA hit latency | at most 10 cycles, also against core accesses | 8 uncontended, 10 against core partial writes to its line and others, to the last R beat | bench, workload and snoop runs |
| Bank accesses per cycle | at least 1.0 | 1.000 | bench, workload run |
| Fill interval | at most 8.0 cycles | 11.83 (open: LB_ENTRIES 16 from the cell count) | bench, workload run; runs/10 |
| Cells, spm_bank | about 66,000 | 65,809 at LB_ENTRIES 16 (17 gave 70,292 and 18 gave 75,449 before the clock gating change) | synthesis; runs/25, runs/10 |
| Cells, spm_map | about 35,000 | 38,097 | synthesis |
| Cells, spm_top | about 35,000 | 77,647 (open) | synthesis |
| SLVT share | at most 28% a level | spm_bank 20.4%, spm_map 5.8% (runs/25), spm_top 3.1% of routed cells (run Z, runs/26) | `make LEVEL-slvt` on the final DEF (in CI); runs/26, runs/25 |
| Bank outline | about 1:1.4 at 62% | core 178.42 x 249.75 um (1:1.40), the outline of RTL freeze, given in the bank's settings; 61.9% at the floorplan | floorplan stage, runs/25, runs/20 |
| Map unit | 64% starting utilization | core 297.00 x 59.40 um, the outline of RTL freeze; 64.0% at the floorplan (cells and macros 70.3% of the core when routed) | floorplan stage; runs/25 |
| Top outline | about 2.3:1, channels at most 12 um | core 1242.65 x 537.84 um (2.31:1), channels 11.86 um between banks and 11.90 um below u_map | floorplan stage; runs/13 |
| Routing | no violation | 0 router violations at every level (runs/25); sign-off's routing check passes on spm_map (map_whole10) and spm_bank (bank_whole12); spm_top (run Z): detailed routing ends with none, and sign-off's routing check did not report in 90 minutes (top_Z_layout2); its routing is sensitive to its inputs (runs L to Q of runs/21 did not close) | runs/25 |
| Static IR drop | 1.0% a partition, 2.0% the top | spm_map 0.46% (map_whole10), spm_bank 0.51% (bank_whole12, 3.5 mV); spm_top 1.68% on VDD and 1.25% on VSS (run Z, top_Z_layout2) | doc/signoff.rst |
| Equivalence of the routed netlist | equal | in sign-off, spm_map (map_whole10), spm_bank (bank_whole12) and spm_top (run Z, top_Z_layout: equiv and rtl pass); every level by `make ci-equiv` in CI on the layouts of runs/25 and runs/26 (a clean clone of commit 08ebb8f, exit 0 in 24.7 minutes, which also rebuilt every level's flow figures of run Z) | `make ci-equiv`; doc/signoff.rst |
| Coverage | 90% of lines and branches | lines 100%; branches 100% (spm_bank), 99.83% (spm_top), 99.38% (spm_map) | sign-off coverage check (bank_whole12, spm_top.function, map_whole10), doc/verification.rst |
| Mutants caught | 26 of 30, and 14 of 20 in control | spm_bank 27 and 17 (bank_whole12), spm_top 26 and 15 (spm_top.function, in CI on the RTL of runs/25), spm_map 28 and 14 (map_whole10) | sign-off mutant check, doc/verification.rst |
| Scan | every chain flushes | spm_bank 4 chains, spm_map 2 chains and spm_top 22 chains (141,121 flops through the partitions' netlists) pass on the routed netlists of runs/25 and, for the top, run Z of runs/26 | `make scan` |
| Reset | no control output unknown after reset | 23 control outputs known from cycle 1 | `make four-state` |
| Flat timing across the levels | every partition port within budget version 2, the revised one | not met on run Z (bank_s9, map_s9), on sign-off's parasitics of each corner: setup -16.2 ps and hold -4.0 ps at the slow corner, setup met and hold -36.0 ps at the fast one; the worst setup end is the top's input core3_req_valid; every partition port group meets setup, and only u_bank2's fb_ outputs fail hold (fast corner). On the flow's own SPEFs run Z reads -19.8, -8.7 and -23.8 ps; run Y read -63.0 ps of setup there, run V -143.2 ps, run U against version 1 -49.9 ps | `spm_top_SPEF=build/signoff/top_Z_timing/parasitics/%CORNER%.spef spm_bank_SIGNOFF=build/signoff/bank_whole12 spm_map_SIGNOFF=build/signoff/map_whole10 tools/flat_timing.sh --out build/flat_Z2`; runs/26, runs/26-flat-timing-tables.rst |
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
