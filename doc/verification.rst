Verification
============

The scratchpad is tested at its ports by one self-checking testbench, ``spm_tb``, written from the Interface
specification and not from the RTL. It drives ``spm_top`` through models of everything around
it: four cores, the L2 router, a DMA master and the control-port master. A transaction-level reference model
predicts every answer, and the testbench compares each response with it as it arrives. Twelve runs, selected by
``+test=NAME``, cover the specification, the findings of the design review and the throughput and latency
figures.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/spm_tb.sv``
     - top module ``spm_tb``: clocks, resets, the design as ``dut``, port models, unknown-output monitor, watchdog
   * - ``tb/spm_tb_pkg.sv``
     - message kinds, register map, header layout, time base, pass and fail reporting, the bench's random numbers
   * - ``tb/spm_ref_model.sv``
     - reference model (class ``spm_ref_model``)
   * - ``tb/spm_tb_core.sv``, ``tb/spm_core_agent.sv``
     - core port driver and monitor, one for each core
   * - ``tb/spm_tb_l2.sv``, ``tb/spm_l2_model.sv``
     - L2 router and directory
   * - ``tb/spm_tb_dma.sv``, ``tb/spm_dma_master.sv``
     - AXI4 DMA master
   * - ``tb/spm_tb_csr.sv``, ``tb/spm_csr_master.sv``
     - AXI4-Lite control master on ``ctrl_clk``
   * - ``tb/spm_tb_tests.sv``
     - the runs (class ``spm_tb_tests``)
   * - ``tb/spm_tb.f``
     - the bench files in compile order

Each port model is a class that holds its queues, checks and results, stepped on every rising edge by a small
module that drives the pins. The runs are methods of a class. We keep the bench's logic in classes because
Verilator copies every module and package task into each caller, which made the bench's C++ too large to
compile in reasonable time; class methods are compiled once.

Clocks and timing conventions:

- ``clk`` has the period given by ``+period_ns`` (default 0.814 ns). ``ctrl_clk`` toggles on every rising edge
  of ``clk`` in the same process, so its rising edges coincide with every other rising edge of ``clk``.
- The bench counts rising edges of ``clk``. Inputs change through non-blocking assignments at an edge and are
  taken by the design at the next one.
- Load latency runs from the edge that accepts the request to the cycle in which ``rsp_valid`` is high, snoop
  latency from the edge on which ``l2_snp_valid`` is taken to the cycle of the answer's last beat, DMA latency
  from the AR handshake to the cycle of the last R beat, as the interface specification defines them.
- The L2 model presents DATA in the 160th cycle after the edge that took the READ.
- A watchdog fails any run after 150,000 cycles (``+watchdog_cycles`` changes it).
- ``+seed=N`` seeds the bench's own random numbers, so a run repeats whatever the simulator does with its seed.

Port models
~~~~~~~~~~~

- **Cores.** Each core keeps a queue of requests and presents one whenever it has a free id, holding it until
  ``req_ready``. The reference model gives the expected data and ``rsp_err`` when the request is accepted.
  Responses are matched by id, in any order. For the miss stream of the workload the ids repeat, and a response
  is then matched to the open request whose expected data it carries.
- **L2 router.** It holds memory and a word-granular directory of the words this cluster owns. It grants 8
  credits on ``l2_req`` and 8 on ``l2_snprsp`` two cycles after ``rst_n`` rises, returns one a cycle per beat
  taken, and fails any beat sent without a credit. It answers READ with DATA (the words' values when the READ
  was taken), REGISTER with REG_ACK and WRITEBACK with WB_ACK, 16 cycles later. It sends FWD_READ and REVOKE
  within the block's 4 snoop credits and checks each answer. Its read latency can be changed, and its
  ``l2_req`` and ``l2_snprsp`` credits withheld.
- **DMA master.** AXI4 bursts, W offered with AW, ``bready`` and ``rready`` high or, when a run asks for
  backpressure, high in a set share of cycles at random. Bursts are applied to the reference model at their
  address handshake and checked beat by beat.
- **Control master.** Separate queues for writes and reads, which may run together. It checks the AXI4-Lite
  ordering of B and R after their address and data.

Reset contract of the models (Interface specification, section Reset): on ``rst_n`` the cores, the router and the DMA master drop
everything in flight, the router drops its credits and the directory releases the cluster's words, and the
reference model clears descriptors, TLB and word state while the L2 contents stay. On ``ctrl_rst_n`` the control
master abandons its transfer. Requests queued after the first reset cycle are presented in the first cycle after
the reset ends. Every model fails when the design takes a transfer, answers or grants a credit while its reset
is low, after four cycles that the reset may take to reach the ports.

Reference model
---------------

``spm_ref_model`` holds the 64 descriptors, the 256-entry TLB, the forward and reverse mapping of every stash
page, the state and value of all 32,768 words of the stash, and the L2 contents that the block should leave.

- **Install and retire.** A commit first retires the pages of its map index and of overlapping descriptors
  (their Registered words become due as WRITEBACKs), then translates every page and installs it, or refuses the
  descriptor with cause 1, 2 or 3 and retires what it had installed. A commit whose pages miss in the TLB waits
  until the run has written the entries. The testbench compares STATUS.REFUSED and REFUSE_INFO with it.
- **Core and DMA accesses.** Loads and DMA reads of Invalid words take the L2's values and make them Valid.
  Stores and DMA writes make written words Registered and merge partial words, fetching Invalid ones first.
  A core request whose page is not installed for its map index, or a DMA line that hits no page, changes nothing.
- **Snoops.** FWD_READ answers the Registered words asked for, REVOKE makes them Invalid. Words of a retire in
  progress may be answered either way.
- **Phase end.** Valid words of coherent maps, and words whose fill was in flight at the command, become
  Invalid. The design stops taking core requests a few cycles after the command, so the model applies the phase
  end at the first access more than 40 cycles after it, or when STATUS.PHASE_BUSY is seen low.
- **Checks that use the model beyond single answers.** Every WRITEBACK must carry the retired value of each word
  and only words the cluster owns. At each checkpoint the directory must hold exactly the words the model has
  Registered, every word due for writeback must have arrived, and every credit must be back.

The model orders operations in the order the bench sees them accepted. Where the specification leaves the order
free (two cores, or a core and DMA, on one line at once, or a snoop against an access of that line), the runs
do not create the conflict, apart from the snoop-against-fill case, whose outcome the specification fixes.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 60 18

   * - Run
     - What it checks
     - Review findings
   * - ``workload``
     - sustained load and full-line store stream, one core per bank, to Registered lines; load-miss stream in
       all banks against the 160-cycle L2; uncontended load, snoop and DMA hits; mixed random traffic from all
       sources on disjoint lines; prints the five figures
     - DR-08, DR-13, DR-15
   * - ``basic``
     - ID and unmapped registers, staging readback, misses and hits, load latency limit of 7, byte enables of
       loads, partial and whole stores with and without fetch, order of one core on one line, two misses to one
       line, four cores on one bank, wrong map index and uninstalled page, three descriptor geometries, one
       core's loads and partial and whole stores on a line that is still filling
     - DR-03 (error path)
   * - ``remap``
     - remap of a map with clean and dirty pages, loads issued at once wait and see the new region, writebacks
       carry the dirty data, DMA to the old physical pages gets DECERR, staged words alone change nothing,
       a descriptor over another's stash pages retires it, unmap, the first region installed again, a
       descriptor that lost its pages to another is invalid, so committing it elsewhere retires nothing and
       the other map keeps its pages
     - DR-01
   * - ``refuse``
     - five pages of bank 0 in one reverse-tag set: the fifth refused with cause 2 (set, bank, map in
       REFUSE_INFO), the other four served and hit by FWD_READ; one global page at two stash pages refused
       with cause 1; a refused descriptor retires the page it had installed; cause 3 for range, zero count and
       rows; REFUSE_INFO cleared by the next commit; the five pages differ in PA bit 14 and in the other
       bits of the set; a page in the even set 32 beside the full set 33 is installed and served by DMA and
       REVOKE
     - DR-02, case (a)
   * - ``dma``
     - DMA write into a buffer no core has touched, read back by loads; partial words fetched first; wrong map
       index gets ``rsp_err`` and sends no REGISTER; DMA read of a never-filled line, of the same line after
       another agent writes it, and after a phase end; SLVERR for FIXED, WRAP and narrow bursts; DECERR for
       unmapped and partly mapped bursts; unaligned address; bursts under ``bready`` and ``rready``
       backpressure; DMA write to a page being retired; two whole-page bursts back to back into one bank,
       each line with word 3 written in part and word 14 not at all, and REVOKE of word 14 answered SNP_NACK
     - DR-03, DR-04, case (b)
   * - ``phase``
     - fill in flight across the command answers its load and leaves its words Invalid; word states after a
       phase end (coherent Valid, non-coherent Valid, Registered), the non-coherent map committed over a dirty
       copy of itself with its staged coherent bit set after the commit is answered; phase end in a stream at
       one access a bank a cycle within 1024 cycles; two phase ends in a row while the L2 withholds ``l2_req``
       credits for 700 cycles, neither ending before every REGISTER of the stores accepted before its command
       is acknowledged
     - DR-06, DR-07, case (c)
   * - ``snoop``
     - FWD_READ of full, partial and unregistered lines, REVOKE and the refetch after another agent's write,
       three snoops to one line answered in order, snoop and DMA hit latency limit of 10 uncontended and while
       a core streams partial writes into the same bank, answers held while ``l2_snprsp`` credits are withheld
       (4 SNP_DATA on 8 credits, three snoops waiting), a DMA write to another line of that bank meanwhile
       with word 14 left out, whose REVOKE gets SNP_NACK, FWD_READ against a fill of the same line
     - DR-15
   * - ``lbfull``
     - 32 misses to one bank while the L2 holds DATA for 800 cycles, then a remap of dirty pages of that bank:
       its WRITEBACKs leave and the install ends before any DATA returns; a phase end and an unmap each
       started while a miss waits 800 cycles for its DATA, PHASE_BUSY and INSTALL_BUSY falling only after
       the load is answered
     - DR-05
   * - ``stores``
     - back-to-back full-line stores to Valid lines one a cycle, one REGISTER each and no READ; stores to
       Registered lines one a cycle with no REGISTER while credits are withheld; stores that register held back
       by the REGISTER queue, none lost; partial stores; stores with one byte enable clear (byte 60 in half
       of them) from four cores into one bank, read back; whole-line stores to Registered lines of a
       single-page map send no REGISTER, and 32 loads of one of them are taken one a cycle; after an unmap and
       an install of that page in another map a whole-line store sends REGISTER again; an unmap of four dirty
       lines ends once withheld credits return, while the fills of 16 partial-store misses of that bank fill
       its REGISTER queue
     - DR-08
   * - ``reset_core``
     - ``rst_n`` alone with misses, stores, DMA bursts, a snoop and control writes in flight; staging writes
       served during reset; STATUS read during reset; nothing taken and no credit granted before the sweep
       ends (judged against STATUS.READY reads); first core request taken within 264 cycles; an access in the
       first cycle after reset on every core and on DMA; a TLB_WRITE held through the reset acts once; DIRTY
       reads zero after the reset; TLB entries written in sets 48 to 63 before the reset are gone after it, so a
       descriptor with one page in each of those sets misses 16 times, each page named once in TLB_MISS_VPN
     - DR-09
   * - ``reset_ctrl``
     - ``ctrl_rst_n`` alone with a control write, core traffic, misses and DMA bursts in flight and an install
       waiting for a TLB entry; the core domain goes on; staged words and the interrupt clear; a write in the
       first ``ctrl_clk`` cycle after reset; the waiting install finishes after the TLB write
     - DR-09, DR-14
   * - ``control``
     - commit answered at once while two TLB misses hold the install; ``csr_irq`` and TLB_MISS_VPN; commit and
       phase end refused with SLVERR while an install or phase end runs; each miss answered over the control
       port; DIRTY counts the REGISTER messages of its map; phase end and commit act once; a TLB entry written
       invalid, and one replaced in its way, miss until written again; CTRL without PHASE_END does nothing;
       ``wstrb`` ignored
     - DR-12, DR-14

Every run ends with a checkpoint (directory, credits, writebacks, DIRTY, STATUS). DIRTY is read for every
map index that the model holds valid and must equal the REGISTER messages of that map that the L2 received
since its commit. Each check prints ``CHECK name ok``
or ``CHECK name FAIL reason``; a mismatch prints ``BENCH FAIL`` with the reason and calls ``$error``, at once
unless ``+keep_going`` is given, in which case the run continues and calls it at the end. The last line is
``BENCH PASS`` only when nothing failed. Under the four-state simulator the top also fails when a control output
of the design is unknown more than two cycles after ``rst_n`` rises.

Bounds the specification does not state, and which the bench chooses:

- a phase end in a stream must end within 1024 cycles of the CTRL write (the plan's sweep of about 512 cycles,
  with room for draining and acknowledgements),
- the first core request after ``rst_n`` must be taken within 256 + 8 cycles (the sweep bound plus the reset and
  ready registers),
- after a reset falls, the ports must be quiet within 4 cycles (``RESET_ENTRY_CYCLES``), since the specification
  registers the resets on entry without bounding the rest.

Results
-------

RTL as committed at 17:06 UTC, all twelve runs of the bench with the checks added for the bank's mutants, in
Verilator 5.046 (``--binary --timing``). All twelve pass and take 3.7 s of simulation together; the build takes
about a minute on four threads. The four-state
simulator (``tools/bench_four_state.sh``) was not run on this version of the bench. The check counts are those
of a run with ``+keep_going``; without it a failing run stops at its first mismatch.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
   * - workload
     - 10
     - pass
   * - basic
     - 23
     - pass
   * - remap
     - 23
     - pass
   * - refuse
     - 34
     - pass
   * - dma
     - 38
     - pass
   * - phase
     - 24
     - pass
   * - snoop
     - 18
     - pass
   * - lbfull
     - 17
     - pass
   * - stores
     - 23
     - pass
   * - reset_core
     - 25
     - pass
   * - reset_ctrl
     - 18
     - pass
   * - control
     - 34
     - pass

Figures from the ``workload`` run of the same build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Goal
   * - ``bank_accesses_per_cycle``
     - 1.000
     - at least 1.0
   * - ``fill_interval_cycles``
     - 10.92
     - at most 8.0
   * - ``load_hit_latency_cycles``
     - 7
     - at most 7
   * - ``snoop_hit_latency_cycles``
     - 8
     - at most 10
   * - ``dma_hit_latency_cycles``
     - 8
     - at most 10

Other measurements of the same build: the ``snoop`` run saw 10 cycles for both snoop and DMA hits under a
contending partial-write stream; the ``phase`` run's phase end in a stream took 545 cycles; ``lbfull`` saw 16
misses held open in one bank; ``reset_core`` saw the first core request taken 264 cycles after ``rst_n`` rose,
at the bench's bound.

The RTL changed while these runs were written. An intermediate version (15:35 UTC) held 15 misses open a bank
and gave a fill interval of 11.79 cycles, with the other figures as above.

Checking the checks
-------------------

The checks were seen to fail on bad input in four ways:

- on earlier RTL versions, which failed ``dma``, ``stores``, ``reset_core`` and the directory checkpoint of
  ``dma`` for faults since fixed,
- on 60 copies of the RTL each with one operator changed at a random place (``&`` and ``|``, ``==`` and ``!=``,
  a constant bit, ``+ 1``, ``<``), run in the four-state simulator: 18 of 30 were caught by the runs of the time,
  and 23 of 30 by the runs as they are now (short of the last cleanup), on another draw of places (the two draws
  differ because the RTL had changed),
- in the sign-off's mutant check of the map unit, run with the bench as it is now (output in
  ``build/mutest/sig_mut``): 28 of 30 mutants over all modules and 14 of 20 in control logic were caught,
  where the bench without the checks below caught 23 and 13. These checks were seen to fail
  there: the TLB after reset (a clearing sweep that skips sets 49 to 62 in eight places), the
  DIRTY checkpoint (a count cleared in every cycle, and one that counts in every cycle), the descriptor
  taken over by another (its valid flag left set after the retire, in two ways) and the second
  withheld-credit phase end (REG_ACKs counted in the wrong epoch). The DIRTY read after reset and the
  staged coherent bit changed after the commit were not seen to fail,
- in the sign-off's mutant check of the bank, run with the bench as it is now (output in
  ``build/mutest_bank/sig_mut``): 24 of 30 mutants over all modules and 16 of 20 in control logic were caught,
  short of the 26 that the bar asks for over all modules. The bench without the checks below caught 20 and 16
  (``build/lead/sig_mut_bank``). These checks were seen to fail there: the five pages of one set that now
  differ in PA bit 14 (a set index that drops that bit), the page in the even set beside the full odd set
  (the reverse-tag address bit 0 held at 1), the loads after stores with one byte enable clear (byte 60 taken
  as written in one input queue slot) and the unmap behind queued REGISTERs (the writeback counter's borrow
  bit held at 1, which never lets the WRITEBACK leave). The phase end and the unmap behind a slow fill, the
  loads of one Registered line, the REVOKE of the word that DMA writes left out (in ``dma`` and ``snoop``),
  the REGISTER counts of whole-line stores and the partial-word DMA writes were not seen to fail,
- from random and all-ones starting states of the RTL in Verilator (``--x-initial unique``), which gave the same
  verdicts as a start from zeros.

``+trace`` prints every accepted request, response and L2 message, and ``+keep_going`` lets a run go on after a
mismatch, for looking into a failure.

Not covered
-----------

- Scan shift and test mode: ``scan_en`` and ``test_mode`` are held low in every run.
- Conflicts whose order the specification leaves free: two cores, or a core and DMA, on one line at once, and a
  REVOKE against a core store of the same line. A snoop against a retire writeback is accepted either way.
- DMA to a page while it is being installed, a DMA write of a partial word into a Valid word racing a fill, and
  DMA bursts that cross a 4 KB boundary (illegal in AXI4).
- Read and write channel interleaving of the DMA slave (AW and AR in turn) is not checked, only the answers.
- Long random traffic: the workload has one mixed section (2,000 core requests, 40 DMA bursts, 60 snoops on
  disjoint lines); everything else is directed, with random data and addresses inside each step.
- The rate of partial stores, of the REGISTER queue under backpressure and of the snoop channel is printed,
  not checked against a number.
- Gate-level runs and coverage are the sign-off's; the bench has been run on RTL only.
- Mutants of the map unit that change nothing at the block's ports, so no check at the ports can catch them:
  the fields of the phase-end command towards a bank (unused by the bank for that command), an unused bit of
  a TLB row, the descriptor's object size loaded again while the descriptor macro holds the same row, and the
  coherent flag and TLB entry sampled again while the control bridge holds the committed values.
- Mutants of the bank that change nothing at the ports, or only a delay that the specification does not
  bound: the map index kept in the forward-tag macro, which only an assertion reads (the page flags decide the
  map check), a filled line buffer that is picked again after its issue, which the access stage's hazard holds
  back until the entry is released, so that another fill waits one cycle, and a retire that waits for every
  busy lookup of its bank rather than those of its page.
- A phase-end sweep and a DMA write or REVOKE on the same row of one bank in one cycle. No run places the
  two there together, so the sweep's hazard against the access stage is not checked.
- Bank mutants that survive runs aimed at them: the fully-Registered flags of the page last commanded
  cleared in every cycle, the touched words of the fourth lookup entry, the partial flag of the second, a
  retire that does not wait for fills of its own lines and a phase end that does not wait for core fills.
  The runs do not reach the state that these need at the ports, or the design covers the fault another way.
- Loads of one Valid line in consecutive cycles are taken at less than one a cycle (a run of 7 in a test
  build), and only those of a Registered line one a cycle. The bench checks the latter alone.
- The crossbar-drain delay of a phase end started two cycles early, and the phase epoch never flipping,
  which would show only when a DMA write's REGISTER, sent after a bank's sweep, is still unacknowledged
  through the next phase end. Neither scenario is in the runs.

Scan shift simulation
---------------------

We flush every scan chain of each level's last netlist in shift mode, with ``scan_en`` and ``test_mode``
high and ``clk`` and ``ctrl_clk`` rising together every 10 ns, as the shift-mode constraints have them.
The netlist runs with the kit's cell models and the behavioural models of the macros. At the top the
netlist of ``spm_top`` runs together with those of ``spm_bank`` and ``spm_map``, so chains 0 to 17 are
flushed end to end, from the top's ``scan_in`` through the partitions to the top's ``scan_out``.
``make LEVEL-scan`` runs one level and ``make scan`` all three. The netlist is the routed one when the
flow has written it, otherwise one written from the placed database.

The check has two parts.

- ``scripts/scan_chains.py`` traces each chain in the netlist, from ``scan_in[k]`` through buffers,
  inverters, scan flops (SI to QN) and the partitions' scan ports, to the port that ends it. Each chain
  must end at ``scan_out[k]``, every scan flop must lie on exactly one chain, every clock gate must take
  its test enable from ``scan_en``, and each partition's ``scan_en`` and ``test_mode`` must come from the
  top's ports. Each level's chains must also have the length and the first and last flops that the
  scan stitching printed in that level's placement log.
- The testbench ``tb/scan/scan_flush_tb.sv`` expects each chain to be as long as the logs say. It shifts
  64 ones, 64 zeros and then a 32-bit LFSR sequence seeded differently for each chain, for twice the
  longest chain plus 384 cycles, so more pattern bits than its own length pass through every chain.
  Outputs are sampled and inputs changed at the falling edge. Every flop starts unknown, so the first
  known bit at ``scan_out[k]`` gives the chain's length as the simulation sees it. From then on each bit
  must equal the bit shifted in as many cycles earlier as the chain is long. The scan flops have a QN
  output only, so a chain of odd length inverts.

A chain fails on another first arrival, a wrong or unknown bit, a fault in the trace, or a difference
from the log. The script exits with 1 on any failure and with 2 when it cannot run (no netlist, no log,
a simulator error or an unfinished run).

Flop outputs get a 100 ps delay in the run-time copy of the cell models, because the simulation has no
other delays: a flop whose clock passes more buffers or a clock gate than its neighbour's would
otherwise take the neighbour's new value. The functional inputs are left unknown, since in shift every
flop takes its scan input alone.

.. list-table:: Scan flush of the placed netlists (``make scan``)
   :header-rows: 1

   * - Level
     - Chains
     - Lengths (flops)
     - Flops on chains
     - Clock gates on scan_en
     - Result
     - Time
   * - spm_bank
     - 4
     - 6,195, 6,196, 6,195, 6,196
     - 24,782
     - 3,408
     - pass
     - 20 s
   * - spm_map
     - 2
     - 7,495, 7,496
     - 14,991
     - 1,936
     - pass
     - 10 s
   * - spm_top
     - 22
     - 0 to 15 as the bank's (through u_bank0 to u_bank3), 16 and 17 as the map's, 18 to 20 8,740 each,
       21 (ctrl_clk) 445
     - 140,784 (26,665 of the top's own)
     - 2,123 at the top, and the partitions'
     - pass
     - 82 s

Every chain ended at its own ``scan_out``, every scan flop of each level lay on exactly one chain, and
every bit arrived after exactly the logged length with the expected polarity (odd chains inverted),
with no unknown bit. The times include writing the netlists and tracing (17 s at the top). Nothing in
the netlists reads ``test_mode`` below the top, which only passes it to the partitions.

The case ``tests/cases/scan_fault.v`` with its stitching lines ``tests/cases/scan_fault.chains`` must
fail (``make check-cases``): chain 0 is sound and passes; chain 1 has the scan inputs of two flops
swapped, so it is 3 flops long where the log says 5 and two flops form a loop on no chain; chain 2 is
clocked through a clock gate whose test enable is tied low, so nothing known comes out of it. The
script reports chains 1 and 2 as failures, with the loop and the clock gate, and exits with 1.

Four-state reset simulation
---------------------------

``tb/four_state/spm_reset_tb.sv`` shows that no control output of ``spm_top`` is unknown after reset.
Every register, memory and macro word starts unknown, with no start value. Both resets are held low for
16 ``clk`` cycles with every input idle (no valid, no credit, zero payload, the masters' ``bready`` and
``rready`` high, ``scan_en`` and ``test_mode`` low), then released together on an edge where ``ctrl_clk``
rises. The control outputs are sampled at every falling edge of ``clk`` from the first cycle after that
edge for 400 cycles, which covers the clearing sweep (at most 300 cycles), the rise of the core ports'
``req_ready`` and the initial credit grants. ``make four-state`` runs it on the RTL and
``make four-state-netlist`` on the netlists of the three levels.

A control output is one that the other end reads in every cycle:

.. list-table::
   :header-rows: 1

   * - Interface
     - Control outputs
   * - core ports
     - ``coreN_req_ready``, ``coreN_rsp_valid`` (N = 0 to 3)
   * - L2 channels
     - ``l2_req_valid``, ``l2_rsp_credit``, ``l2_snp_credit``, ``l2_snprsp_valid``
   * - DMA slave
     - ``dma_awready``, ``dma_wready``, ``dma_bvalid``, ``dma_arready``, ``dma_rvalid``
   * - control port
     - ``csr_awready``, ``csr_wready``, ``csr_bvalid``, ``csr_arready``, ``csr_rvalid``, ``csr_irq``

Ids, headers, data, ``err``, ``resp`` and ``rlast`` are read only with their valid, and only control state
is reset, so they may stay unknown while the valid is low. ``scan_out`` carries test data.

Results (``make four-state``, ``make four-state-netlist``): every one of the 23 control outputs was 0 or
1 in every cycle from 1 to 400 after the release, on the RTL and on the placed netlists. The core ports'
``req_ready`` rose in cycle 265 and ``l2_rsp_credit`` and ``l2_snp_credit`` in cycle 266 in both runs.
Payload outputs of the core responses, ``l2_req``, ``l2_snprsp`` and the DMA B and R channels were still
unknown in cycle 400, as allowed. The RTL run took 2 s and the netlist run 16 s.

The design's concurrent assertions are disabled by the units' registered resets, which are still unknown
at the first clock edge of a run from an unknown start, so 86 of them fail at that edge (407 ps). The
script counts failures before the release and fails the check on any other error.

The case ``tests/cases/four_state_fault.patch`` removes the reset of the credit counter in
``spm_credit_grant`` from a copy of the RTL. The check must fail on it (``make check-cases``), and it
does: ``l2_rsp_credit`` and ``l2_snp_credit`` are unknown from cycle 4 after the release (in 397 of the
400 cycles), and the script exits with 1.
