# Humite-SPM: coherent vector scratchpad

The block is the 128 KB shared scratchpad of one DSP cluster in a 5G baseband SoC. Four vector cores address it directly by stash offset and map index, and it stays word-coherent with the L2 (DeNovo states Invalid, Valid, Registered), so L2 snoops and DMA to a mapped global address are served by the local bank. It is built in ASAP7 for 1228.8 MHz (814 ps) in three levels: `spm_top` with the crossbar, the L2 and DMA ports and the control registers; the bank partition `spm_bank`, placed four times; and the map and coherence partition `spm_map`. The design has 50 SRAM macros.

![spm_top routed (runs/17, run H)](doc/images/spm_top.png)

**Status: not signed off.** All three levels are synthesized, placed, clock-tree built, routed in detail with no router violation and streamed to GDS at full size with all their macros. `spm_map` passes every check of its whole sign-off run but slew on 23 pins of its scan-enable tree (map_whole5). `spm_bank` misses setup at the slow corner by 88.8 ps and has a slew miss on its scan-enable tree (bank_whole3); a change that takes its wide enables from registers met setup (+0.5 ps, runs/19) but is not kept yet, since the top on the new bank's views did not route clean. `spm_top` hangs clk from a trunk of the project's own and routes in 8 minutes with no violation (runs/17, run H, on the bank of runs/10). Every sign-off group was run on it: function, logic, placement and power checks pass; timing misses at the core ports (setup -122.7 ps and hold -75.1 ps at func SS) and slew on the nets that drop over u_map; the drc deck, at about three minutes for each of its 1,375 windows, did not end within a session and stays open as a `tool:` item. The RTL is frozen at commit d6f09bb; from there an RTL change needs a reason from a report, a review or a failing test (runs/20). The table below gives each target against what the named run measured; `signoff/pending` lists every open sign-off item with its figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, 814 ps at SS with 5% OCV and 25 ps uncertainty | slack at least 0 | spm_map: met at every corner and mode in sign-off (map_whole5); spm_bank: -88.8 ps at func SS (360 endpoints, TNS -9.6 ns), every other corner and mode met; +0.5 ps with the change of runs/19, not kept; spm_top: -122.7 ps at func SS in sign-off, worst at core3_req_wdata into u_core3.entry_q (flow's final report -86.7 ps) | doc/signoff.rst; runs/19; runs/17 run H (build/signoff/top_H_slack) |
| Hold at FF and SS | slack at least 0 | spm_map: met (map_whole5); spm_bank: met at every corner and mode; spm_top: -75.1 ps at func SS in sign-off, at core2's ports, with 25,526 hold buffers (flow's final report -101.3 ps) | doc/signoff.rst; runs/19; runs/17 run H |
| Placed slack (trial target) | no worse than -41 ps | spm_map 0 ps; spm_bank -133 ps; spm_top -391 ps (TNS -8.2 ns) with ideal clocks, from -1,608 ps once the cells on the pins under u_map stand above it | runs/10, runs/16 run D |
| Load hit latency | at most 7 cycles | 7 | bench, workload run |
| Snoop hit latency | at most 10 cycles | 8 | bench, workload and snoop runs |
| DMA hit latency | at most 10 cycles | 8 | bench, workload and snoop runs |
| Bank accesses per cycle | at least 1.0 | 1.000 | bench, workload run |
| Fill interval | at most 8.0 cycles | 11.83 (open: LB_ENTRIES 16 from the cell count) | bench, workload run; runs/10 |
| Cells, spm_bank | about 66,000 | 66,245 at LB_ENTRIES 16 (17 gave 70,292 and 18 gave 75,449 before the clock gating change) | synthesis; runs/10 |
| Cells, spm_map | about 35,000 | 37,865 | synthesis |
| Cells, spm_top | about 35,000 | 78,055 (open) | synthesis |
| SLVT share | at most 28% a level | spm_bank 18.1%, spm_map 9.1% of routed cells, spm_top 3.1% of routed cells (run H) | `scripts/vt_share.py` on the final DEF |
| Bank outline | about 1:1.4 at 62% | core 178.42 x 249.75 um (1:1.40), 62.0% at the floorplan | floorplan stage |
| Map unit | 64% starting utilization | core 297.00 x 59.40 um, 64.0% at the floorplan (cells and macros 69.9% of the core when routed) | floorplan stage; map_whole4, before the broadcast pins moved to the north edge |
| Top outline | about 2.3:1, channels at most 12 um | core 1242.65 x 537.84 um (2.31:1), channels 11.86 um between banks and 11.90 um below u_map | floorplan stage; runs/13 |
| Routing | no violation | 0 router violations at every level; sign-off's routing check passes on spm_bank and spm_map; spm_top: global route after repair keeps 1,200 tracks of overflow at the ports of cores 1 and 2, and detailed routing ends with none in 8 minutes | runs/10, runs/17 run H |
| Static IR drop | 1.0% a partition, 2.0% the top | spm_map 0.39% (map_whole5), spm_bank 0.45% on VDD and 0.49% on VSS; spm_top not judged yet | doc/signoff.rst |
| Equivalence of the routed netlist | equal | spm_map and spm_bank equal (sign-off); spm_top's routed netlist equal to its RTL (eqcheck) and to its synthesized netlist (sign-off's equiv, whole run of run H) | doc/signoff.rst; `make spm_top-equiv` |
| Coverage | 90% of lines and branches | lines 100%, branches 99.61% (spm_bank), 99.38% (spm_map), 99.66% (spm_top) | sign-off coverage check, doc/verification.rst |
| Mutants caught | 26 of 30, and 14 of 20 in control | spm_bank 27 and 17, spm_map 28 and 14 (and in the map's whole run), spm_top 26 and 14 | sign-off mutant check, doc/verification.rst |
| Scan | every chain flushes | spm_bank 4 chains, spm_map 2 chains and spm_top 22 chains (140,805 flops through the partitions' netlists) pass on the routed netlists | `make scan`, `make spm_top-scan` (runs/17 run H) |
| Reset | no control output unknown after reset | 23 control outputs known from cycle 1 | `make four-state` |
| Flat timing across the levels | every bank port within budget version 1 | not met: setup -108.7 ps and hold -90.6 ps at the slow corner, hold -48.5 ps at the fast one; every bank's inputs exceed the bank's setup share by 94 to 140 ps (on the bank of runs/10) | `make flat-timing`, runs/18 |
| Outlines at RTL freeze | reported | bank 180.58 x 251.91 um die, map 299.16 x 61.56 um, top 1246.97 x 542.16 um; utilization in runs/20 | `make outline`, runs/20 |

The figures come from the runs named, on the RTL and scripts of the commit that adds them; runs/ holds the run table and a record of each run that decided something.

## Using the repository

The test command, which CI runs, is

    make -j3 ci THREADS=8

It runs the sign-off command's lock, design, bench, coverage and mutant checks at every level; the flow at full size through routing, GDS and the partitions' timing views at every level; the project's own floorplan, scan and SLVT checks, the scan flush of every chain, the four-state reset check and the fault case of each of the project's checks (tests/cases); the sign-off command's early constraint and tap checks on each placed database; and the equivalence of each level's routed netlist with its RTL. Other targets:

| Target | What it does |
|---|---|
| `make all` | every level through routing and GDS, then the floorplan and SLVT checks |
| `make spm_bank-route` (and `-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-final`, `-views`, `-check`, `-equiv`, `-scan`) | one level, one stage |
| `make scan`, `make four-state` | scan shift simulation of every chain; four-state reset check of the top |
| `make flat-timing`, `make clock-tree`, `make outline` | timing across the levels against the partitions' budgets; clock latency and skew; die, core and utilization |
| `make images` | layout and congestion pictures into doc/images |
| `make model` | the Murphi models of the coherence protocol and the bank pipeline (outside CI) |
| `signoff run signoff/LEVEL.toml` | the whole sign-off of one level (partitions first, then the top) |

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
