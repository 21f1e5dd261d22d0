# Humite-SPM: coherent vector scratchpad

The block is the 128 KB shared scratchpad of one DSP cluster in a 5G baseband SoC. Four vector cores address it directly by stash offset and map index, and it stays word-coherent with the L2 (DeNovo states Invalid, Valid, Registered), so L2 snoops and DMA to a mapped global address are served by the local bank. It is built in ASAP7 for 1228.8 MHz (814 ps) in three levels: `spm_top` with the crossbar, the L2 and DMA ports and the control registers; the bank partition `spm_bank`, placed four times; and the map and coherence partition `spm_map`. The design has 50 SRAM macros.

![spm_top after placement](doc/images/spm_top.png)

**Status: not signed off.** Every level is synthesized and placed at full size with all its macros; no level is routed yet, and the placed timing of `spm_bank` and `spm_top` still misses its trial target. The table below gives each target against what the named run measured; `signoff/pending` lists every open sign-off item with its figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, core | 814 ps at SS, 5% OCV, 25 ps setup uncertainty | WNS after placement: spm_map -27 ps, spm_bank -89 ps, spm_top -670 ps (trial target -41 ps; open) | runs/03 run 2, runs/07 P8, runs/08 run 4 |
| Load hit latency | at most 7 cycles | 7 | bench, workload run |
| Snoop hit latency | at most 10 cycles | 8 (10 behind a partial write) | bench, workload and snoop runs |
| DMA hit latency | at most 10 cycles | 8 (10 behind a partial write) | bench, workload and snoop runs |
| Bank accesses per cycle | at least 1.0 | 1.000 | bench, workload run |
| Fill interval | at most 8.0 cycles | 10.92 (open: LB_ENTRIES 17 from the cell count) | bench, workload run; runs/06 |
| Cells, spm_bank | about 66,000 | 68,544 at LB_ENTRIES 17 (16 gave 64,382, 18 gave 68,196) | runs/01, runs/07 P8 |
| Cells, spm_map | about 35,000 | 39,396 | runs/03 run 2 |
| Cells, spm_top | about 35,000 | 80,927 (open) | runs/08 run 4 |
| SLVT share | at most 28% a level | spm_bank 18.3%, spm_map 15.9%, spm_top 3.7% of placed cells | flow check after placement |
| Bank outline | about 1:1.4 at 62% | core 183.65 x 257.31 um (1:1.40), 62.0% | floorplan stage |
| Map unit | 64% starting utilization | core 355.21 x 51.30 um, 64.0% | floorplan stage |
| Top outline | about 2.3:1, channels at most 12 um | core 1085.56 x 469.53 um (2.31:1), channels 11.88 um | floorplan stage |
| Static IR drop | 3% a rail (1.0% partition, 2.0% top) | not measured yet | |
| Equivalence, placed netlist against RTL | equal | equal at every level | `make LEVEL-equiv` |
| Mutants caught | 26 of 30, and 14 of 20 in control | spm_map 28 and 14; spm_bank 24 and 16 (open); spm_top 23 and 11 (open) | sign-off mutant check, runs/09 |
| Routing, DRC, LVS | clean | not routed yet | |

The layout figures come from the runs named, whose RTL differs from this commit only by the later fixes that those records and the commit log describe; the bench figures come from this commit. runs/ holds the run table and a record of each run that decided something. The RTL is not frozen yet.

## Using the repository

The test command, which CI runs, is

    make -j3 ci THREADS=4

It runs the sign-off command's lock, design, bench and mutant checks at every level, the flow at full size through placement at every level, the project's own floorplan, scan and SLVT checks (each seen to fail on its case in tests/cases), and the sign-off command's early constraint and tap checks on each placed database. Other targets:

| Target | What it does |
|---|---|
| `make all` | synthesis, floorplan and placement of every level, then the floorplan and SLVT checks |
| `make spm_bank-place` (and `-synth`, `-floorplan`, `-abstract`, `-check`) | one level, one stage |
| `make images` | layout pictures into doc/images |
| `make model` | the Murphi models of the coherence protocol and the bank pipeline (outside CI) |

A stage is redone when the content of its inputs changes. Build output goes to build/, which is never committed.

Tools needed: the installed `signoff` command, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys, Python 3 and rumur (for `make model`). The synthesis, layout, simulation and equivalence tools that the flow runs, and how each step uses them, are described in tools/README.rst.

## Documents

- doc/plan.rst: the plan, with the floorplan, clocking, stage and port budgets derived.
- doc/interface.rst: ports, registers and what is seen at them.
- doc/partitions.rst: the signals between the levels.
- doc/integration.rst: reset contract, clock phase, credits and mapping rules for integration.
- doc/bank.rst, doc/map.rst, doc/top.rst: micro-architecture of each level.
- doc/design_review.rst: the review findings and the tests that cover them.
- doc/verification.rst: the test plan. doc/models.rst: the protocol models.
