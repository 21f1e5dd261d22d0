Flat timing, clock trees and outlines
=====================================

Three scripts of our own measure what the sign-off command does not: timing across the levels with
every level's extracted parasitics, the clock trees of every level, and each level's outline and
utilization. Each reads what the flow leaves in ``build/`` and changes nothing there.

Flat timing across the levels
-----------------------------

``make flat-timing`` links the top's routed netlist with the partitions' routed netlists under their
instances (``u_bank0`` to ``u_bank3`` share the netlist of ``spm_bank``, ``u_map`` has that of
``spm_map``) and reads each level's SPEF, a partition's once for each of its instances. By default
these are the flow's SPEFs (``6_final.spef``), one extraction for both corners with most nets priced
quickly. ``spm_top_SIGNOFF``, ``spm_bank_SIGNOFF`` and ``spm_map_SIGNOFF`` name a sign-off run of a level
instead (for example ``build/signoff/bank_whole12``), whose parasitics of each corner are then read at
that corner: ``parasitics/SS.spef`` (maximum RC) at the slow corner and ``parasitics/FF.spef`` (minimum
RC) at the fast one, as sign-off times the level. The run must have judged the level's present
``build/LEVEL/final.def``: the hash that its ``report.json`` gives for that file must equal the file's,
or the levels file is not written and the target fails. In a levels file, ``%CORNER%`` in a SPEF path
stands for ``SS`` or ``FF``. The top's
functional constraints (``constraints/spm_top.func.sdc``) are then read with the clock tree built, so
clocks are propagated and the 5% derates of the constraints apply. The SRAMs, whose Liberty is typical
only, are derated by 10% each way, as in the partitions' constraints. Each corner runs in a session of
its own: SS cells for the slow corner and FF cells for the fast one, LVT and SLVT as in synthesis.

The run stops, and the target fails, when it cannot time the whole design:

* a netlist, SPEF or constraint file is missing;
* the top does not link (a cell in no netlist or Liberty file), or a partition has no instance;
* a partition pin connects to nothing, which is what a port renamed on one side alone leaves;
* a driver whose net has a load lacks parasitics, in full or in part (``UNANNOTATED_LIMIT``, 0 by
  default, allows a few). Drivers of unloaded nets (unused SRAM outputs, tie cells of unused pins) are
  counted and left out.

For every corner it writes ``build/flat/CORNER/summary.txt`` (setup and hold WNS, TNS and failing
endpoints), the 20 worst setup and hold paths, and ``ports.csv``, one row per pin of every partition
instance. ``scripts/flat_budgets.py`` then reads the port budgets and writes ``budgets.txt``,
``budgets.csv`` and ``budgets.rst`` in ``build/flat``: for each instance and port group (``xb_*``,
``mu_*``, ``fb_*``, ``rst_n`` and ``scan_*`` of a bank, ``bN_*``, ``bank_*``, ``cfg_*``, ``fab_*``,
``xb_*``, ``rst_n`` and ``scan_*`` of the map), and each direction, the worst setup and hold slack of
the paths through its pins, and the share of that slack that falls inside and outside the partition.

How a pin's slack is shared:

* The budgets are the partitions' own constraints (``constraints/spm_bank.func.sdc`` and
  ``constraints/spm_map.func.sdc``). Each partition is linked alone in the same session, its
  constraints are read and written back port by port, so the budget of every pin is exactly what the
  timer reads.
* A partition's budgets count from the clock at one of its registers, the one whose latency, midway
  between early and late, is nearest the mean of its registers. The flat run picks that register of
  each instance in the same way and takes its early and late clock arrival in the flat design, so the
  top's insertion delay to each bank is included.
* The net that crosses a boundary counts to the partition, as in the partition's own timing: an input
  is read at the driver outside the partition, an output at the loads of its net outside.
* Input, setup: the outside's share is the budgeted arrival (late clock at the reference register plus
  the input delay) less the arrival at the pin; the partition's share is the rest of the slack. Hold is
  the same with the early clock and the hold side of the budget.
* Output, setup: the partition's share is the budgeted required time (next edge, early clock at the
  reference register, less the output delay and the setup uncertainty) less the arrival at the loads
  outside; the outside's share is the rest. Hold is the same with the late clock and the hold
  uncertainty.
* The two shares add up to the pin's slack. A group is within budget when both shares and the slack
  are at least zero; otherwise the table names the side and the amount.

The partition's share of an output leaves out the common-path credit that the partition's own timing
takes between the launching register and its reference register, so it reads that much below the
partition's own port slack. In the method check on the map that credit was 13 to 20 ps at the slow
corner and 7 ps at the fast one. Inputs read the same as in the partition's own timing.

The top's constraints place the top's port budgets at the mean clock arrival of the registers that the
session sees. In the flat run these are all registers, those inside the partitions included, so the
top's own port paths are timed against a later reference than in the top's own run. The partitions'
port shares do not depend on it.

The target exits with 0 when every slack and every share is at least zero, 1 when one is not, and 2
when the run could not time the design. ``tools/flat_timing.sh --levels FILE`` times another set of
netlists; ``tools/levels_file.sh spm_top`` prints the default set, and ``spm_top_NETLIST``,
``spm_bank_SPEF`` and so on replace a file.

Clock trees
-----------

``make clock-tree`` measures each partition alone and the top with both partitions under their
instances, at the slow and fast corners, from the same routed netlists, SPEFs and constraints. The
derates are taken off, so each latency is the tree's own. It writes ``build/clock_tree/clock_tree.txt``,
``.csv`` and ``.rst``:

* for each clock and owner (the level itself, or at the top each instance), the count, earliest and
  latest latency, mean, 5%, median and 95% of the latency midway between early and late, and the spread
  (latest less earliest of those midway latencies), separately for registers, SRAM clock pins and, at
  the top, each partition's clock pin (read at the loads of its net inside the partition);
* a histogram of each clock's register latencies;
* the timer's worst skew between registers joined by a path, with uncertainty and common-path
  credit, which also counts clock-gate enable checks;
* at the top, for ``clk`` to ``ctrl_clk`` and back, the worst path into each capture register, with
  the mean launch and capture latency and the least and most skew (launch less capture), which shows
  how well ``ctrl_clk``'s tree is balanced to ``clk``'s at the crossing registers.

Outlines
--------

``make outline`` reads each level's final DEF (``build/LEVEL/final.def``) with the kit's cell and SRAM
LEFs and the partitions' abstracts, and prints the die, the core (the rows' bounding box), the cell and
macro areas and three utilizations: cells, taps and macros over the core (the figure of the
floorplan's starting utilization), cells and taps over the core, and cells and taps over the rows.
Fill and decap cells are left out. It exits with 2 when a DEF or LEF is missing or a component's master
is in no LEF.

Fault cases
-----------

``make check-cases`` runs each script on inputs that must fail:

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Expected
   * - ``tests/cases/flat_timing/pass.levels``
     - a small top with two instances of a small partition, their SPEFs and constraints
     - flat timing runs and passes (exit 0), with both instances annotated
   * - ``tests/cases/flat_timing/renamed_port.levels``
     - the partition's netlist with its input ``data_in`` renamed ``data_word``
     - exit 2: two partition pins connect to nothing
   * - ``tests/cases/flat_timing/unannotated.levels``
     - the top's SPEF given as the partition's, so neither instance is annotated
     - exit 2 from flat timing and from the clock tree measurement: 8 loaded drivers lack parasitics
   * - ``tests/cases/flat_timing/corner.levels``
     - the files of ``pass.levels``, with the SPEFs named by ``%CORNER%`` under ``SS/`` and ``FF/``
     - flat timing runs and passes (exit 0) at both corners
   * - ``tests/cases/levels_signoff/other``
     - a sign-off run's ``report.json`` that names another hash for ``build/spm_top/final.def`` than the
       stand-in layout's (``tests/cases/levels_signoff/layout``)
     - exit 2 from ``tools/levels_file.sh``; with ``tests/cases/levels_signoff/judged``, whose hash is
       the layout's, exit 0 and the SPEF ``tests/cases/levels_signoff/judged/parasitics/%CORNER%.spef``
   * - ``tests/cases/outline_unknown_master.def``
     - a bank DEF with an SRAM master that no LEF has
     - exit 2
