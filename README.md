# Humite-SPM: coherent vector scratchpad

The block is the 128 KB shared scratchpad of one DSP cluster in a 5G baseband SoC. Four vector cores address it directly by stash offset and map index, and it stays word-coherent with the L2 (DeNovo states Invalid, Valid, Registered), so L2 snoops and DMA to a mapped global address are served by the local bank. It is built in ASAP7 for 1228.8 MHz (814 ps) in three levels: `spm_top` with the crossbar, the L2 and DMA ports and the control registers; the bank partition `spm_bank`, placed four times; and the map and coherence partition `spm_map`. The design has 50 SRAM macros.

![spm_top after placement](doc/images/spm_top.png)

**Status: not signed off.** Every level is synthesized and placed at full size with all its macros; no level is routed yet, and the placed timing of `spm_bank` and `spm_top` still misses its trial target. The table below gives each target against what the named run measured; `signoff/pending` lists every open sign-off item with its figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, core | 814 ps at SS, 5% OCV, 25 ps setup uncertainty | placed WNS: spm_map RESULT_MAP_WNS, spm_bank RESULT_BANK_WNS, spm_top RESULT_TOP_WNS (trial target -41 ps) | RESULT_PLACE_RUN |
| Load hit latency | at most 7 cycles | RESULT_LOAD | bench, workload run |
| Snoop hit latency | at most 10 cycles | RESULT_SNOOP | bench, workload run |
| DMA hit latency | at most 10 cycles | RESULT_DMA | bench, workload run |
| Bank accesses per cycle | at least 1.0 | RESULT_RATE | bench, workload run |
| Fill interval | at most 8.0 cycles | RESULT_FILL (open) | bench, workload run |
| Cells, spm_bank | about 66,000 | RESULT_BANK_CELLS at LB_ENTRIES 17 | runs/01 |
| Cells, spm_map | about 35,000 | RESULT_MAP_CELLS | RESULT_MAP_CELLS_RUN |
| Cells, spm_top | about 35,000 | RESULT_TOP_CELLS (open) | RESULT_TOP_CELLS_RUN |
| SLVT share | at most 28% a level | RESULT_SLVT | RESULT_PLACE_RUN |
| Bank outline | about 1:1.4 at 62% | RESULT_BANK_OUTLINE | RESULT_PLACE_RUN |
| Map unit | 64% starting utilization | RESULT_MAP_OUTLINE | RESULT_PLACE_RUN |
| Top outline | about 2.3:1, channels at most 12 um | RESULT_TOP_OUTLINE | RESULT_PLACE_RUN |
| Static IR drop | 3% a rail (1.0% partition, 2.0% top) | not measured yet | |
| Routing, DRC, LVS | clean | not routed yet | |

The figures come from commit RESULT_COMMIT. runs/ holds the run table and a record of each run that decided something.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design and bench checks at every level, the flow at full size through placement at every level, the project's own floorplan, scan and SLVT checks (each seen to fail on its case in tests/cases), and the sign-off command's early constraint and tap checks on each placed database. Other targets:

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
