Verification
============

The scratchpad is tested at its ports by one self-checking testbench, ``spm_tb``, written from the Interface
specification and not from the RTL. It drives ``spm_top`` through models of everything around
it: four cores, the L2 router, a DMA master and the control-port master. A transaction-level reference model
predicts every answer, and the testbench compares each response with it as it arrives. Twelve runs, selected by
``+test=NAME``, cover the specification, the findings of the design review and the throughput and latency
figures. A run may name several tests separated by commas (``+test=phase,phase_dma``), which follow each other
with a cluster reset between them.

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
- The design's assertions are switched off at time zero and on again once ``rst_n`` has been low for eight
  cycles, when the port checks are armed. Until then the registered copies of ``rst_n`` that disable them hold
  a random or unknown value, as do the flops they check. They stay on through every later reset.

Port models
~~~~~~~~~~~

- **Cores.** Each core keeps a queue of requests and presents one whenever it has a free id, holding it until
  ``req_ready``. The reference model gives the expected data and ``rsp_err`` when the request is accepted.
  Responses are matched by id, in any order. For the miss stream of the workload the ids repeat, and a response
  is then matched to the open request whose expected data it carries.
- **L2 router.** It holds memory and a word-granular directory of the words this cluster owns. It grants 8
  credits on ``l2_req`` and 8 on ``l2_snprsp`` two cycles after ``rst_n`` rises (a run may set other numbers,
  and the first cycle after the rise), returns one a cycle per beat taken, and fails any beat sent without a
  credit. It answers READ with DATA (the words' values when the READ was taken), REGISTER with REG_ACK and
  WRITEBACK with WB_ACK, 16 cycles later. A WRITEBACK writes the words that the directory names the cluster
  owner of and drops the others. It sends FWD_READ and REVOKE within the block's 4 snoop credits and checks
  each answer. A REVOKE stands for another agent's REGISTER, so the directory stops naming the cluster for its
  words when the run sends it. Its read latency can be changed, its ``l2_req`` and ``l2_snprsp`` credits
  withheld, and its snoops held, as the network may delay them.
- **DMA master.** AXI4 bursts, W offered with AW, ``bready`` and ``rready`` high or, when a run asks for
  backpressure, high in a set share of cycles at random. Bursts are applied to the reference model at their
  address handshake and checked beat by beat. A B or R with no burst open fails.
- **Control master.** Separate queues for writes and reads, which may run together. It checks the AXI4-Lite
  ordering of B and R after their address and data, and fails a B or R with no access open. Addresses and
  write data carry other values while their valid is low. They come from a generator of the master's own, so
  the runs' random data do not change.

Reset contract of the models (Interface specification, section Reset): on ``rst_n`` the cores, the router and the DMA master drop
everything in flight, the router drops its credits and the directory releases the cluster's words, and the
reference model clears descriptors, TLB and word state while the L2 contents stay. On ``ctrl_rst_n`` the control
master abandons its transfer. Requests queued after the first reset cycle are presented in the first cycle after
the reset ends. Every model fails when the design takes a transfer, answers or grants a credit while its reset
is low, after four cycles that the reset may take to reach the ports. The DMA master allows none of them
from the edge after the first one that samples ``rst_n`` low, as the specification states for its port.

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
- **Snoops.** FWD_READ answers the Registered words asked for, REVOKE makes them Invalid and makes them due as a
  WRITEBACK. Words of a retire in progress may be answered either way.
- **Phase end.** Valid words of coherent maps, and words whose fill was in flight at the command, become
  Invalid. The design stops taking core requests a few cycles after the command, so the model applies the phase
  end at the first access more than 40 cycles after it, or when STATUS.PHASE_BUSY is seen low. A DMA read of
  Invalid words from the command until the first core request to their bank after the phase end returns the
  L2's values and leaves the words Invalid.
- **Checks that use the model beyond single answers.** Every WRITEBACK must carry only words that a retire or a
  REVOKE gave up, each with its value then. The directory must never name the cluster owner of a word that the
  block holds Invalid after a REVOKE's answer, once 1,000 cycles with ``l2_req`` credits have passed without
  that word's WRITEBACK, and no READ may name a word that it names the cluster owner of. At each checkpoint the
  directory must hold exactly the words the model has Registered, every word due for writeback must have
  arrived, and every credit must be back. A run that knows the bank made one message of a line before another
  (a store's REGISTER before the READ of a load taken after the store's answer) gives the L2 model that order,
  which fails when the later message arrives first.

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
       with cause 1; a refused descriptor retires the page it had installed; a descriptor of eight pages
       refused at its sixth page, after pages of every bank were installed, leaves all seven retired (DMA gets
       DECERR) while the page's owner keeps it; cause 3 for range, zero count and rows; REFUSE_INFO cleared by
       the next commit; the five pages differ in PA bit 14 and in the other bits of the set; a page in the
       even set 32 beside the full set 33 is installed and served by DMA and REVOKE
     - DR-02, case (a)
   * - ``dma``
     - DMA write into a buffer no core has touched, read back by loads; partial words fetched first; wrong map
       index gets ``rsp_err`` and sends no REGISTER; DMA read of a never-filled line, of the same line after
       another agent writes it, and after a phase end; SLVERR for FIXED, WRAP and narrow bursts; DECERR for
       unmapped and partly mapped bursts; unaligned address; bursts under ``bready`` and ``rready``
       backpressure; DMA write to a page being retired; two whole-page bursts back to back into one bank,
       each line with word 3 written in part and word 14 not at all, and REVOKE of word 14 answered SNP_NACK;
       the same kind of burst queued in all four lookup entries of bank 0 behind a line whose fill takes 300,
       then 301 cycles; two bursts from a line of bank 1 that waits for its fill into a page of bank 2, each
       taking every lookup entry of bank 1, and an unmap of those pages after them; a DMA read of a page being
       retired gets DECERR with zero data (failed on the RTL before its fix, see Results)
     - DR-03, DR-04, case (b)
   * - ``phase``
     - fill in flight across the command answers its load and leaves its words Invalid; word states after a
       phase end (coherent Valid, non-coherent Valid, Registered), the non-coherent map committed over a dirty
       copy of itself with its staged coherent bit set after the commit is answered; phase end in a stream at
       one access a bank a cycle within 1024 cycles; one-word DMA writes into the first two rows of bank 0
       while the sweep passes them, every word Registered afterwards (FWD_READ and loads); two phase ends in a
       row while the L2 withholds ``l2_req`` credits for 700 cycles, neither ending before every REGISTER of
       the stores accepted before its command is acknowledged, the second with three rounds of stores, so that
       the banks' own REGISTER queues still hold entries when the drain ends. ``phase_dma``: in each bank, a DMA
       read of four never-read lines 60 cycles after the command, another agent writing word 0 of each once its
       READ has reached the L2, and the DATA returning after the sweep (after PHASE_BUSY falls in banks 0 and 1);
       loads of those words afterwards send READ and return the other agent's values; a partial DMA write of a
       Valid and an Invalid word of bank 0's last row that misses before the sweep reaches the row and fills
       after it, both words Registered; DMA reads leave Valid words once a core request has reached the bank
     - DR-06, DR-07, case (c)
   * - ``snoop``
     - FWD_READ of full, partial and unregistered lines, REVOKE and the refetch after another agent's write,
       three snoops to one line answered in order, snoop and DMA hit latency limit of 10 uncontended and while
       a core streams partial writes into the same bank, every other one to the line that is looked up, with
       the hits started at eight phases in a row, answers held while ``l2_snprsp`` credits are withheld
       (4 SNP_DATA on 8 credits, three snoops waiting), a DMA write to another line of that bank meanwhile
       with word 14 left out, whose REVOKE gets SNP_NACK, FWD_READ against a fill of the same line; a commit
       that retires eight dirty pages and installs eight new ones while 96 FWD_READs, 12 DMA reads and 1,000
       partial stores go to other lines, the snoops answered while INSTALL_BUSY is high; on 16 lines of bank
       0, a store of one word and a REVOKE of another sent 8 cycles before to 7 cycles after it, every line
       answering FWD_READ with the stored word alone; a REVOKE that crosses a later REGISTER of the same word,
       once a full-line store whose REGISTER waits for ``l2_req`` credits (with a load of the word behind it)
       and once a retire and reinstall while the REVOKE is held, each followed by a WRITEBACK that the L2
       takes; a store after a REVOKE whose WRITEBACK waits in the bank, and a REVOKE that waits for the
       writeback buffer; a REVOKE released 0 to 47 cycles after an unmap of four Registered lines of its
       bank, every WRITEBACK arriving. ``revoke_fill``: in each bank, a store (and a DMA write)
       of a byte of Registered word 4 and of Invalid word 12 misses, a REVOKE takes word 4 while the DATA is
       held and another agent writes it; word 4 stays Invalid and out of the REGISTER, and a load of it returns
       the other agent's value. ``revoke_waiting``: in each bank, twice with a store and twice with a DMA
       write, a REVOKE of Registered word 0 is held through an unmap, an install at the same PA and a new
       store and REGISTER of word 0, and is released while a write of a byte of word 0 and of Invalid word 8
       waits for its DATA; its WRITEBACK carries the byte, the L2 takes it, and a load of word 0 returns it.
       Eight times, a write of a byte of Registered words 1 and 4 and of Invalid word 12 waits for its DATA
       while a REVOKE of word 4 and a FWD_READ of word 1 are answered with its bytes
     - DR-15
   * - ``lbfull``
     - 32 misses to one bank while the L2 holds DATA for 800 cycles, then a remap of dirty pages of that bank:
       its WRITEBACKs leave and the install ends before any DATA returns; 16 loads with random byte enables
       miss in each bank while the L2 holds DATA for 400 cycles, and a whole-line load of each line then sends
       one READ for the words left out; in each bank, loads holding 0, 4, 8 and 12 line buffers and a DMA read
       of a fresh page missing into the next ones, so that DMA fills come from every line buffer; a phase end
       and an unmap each started while a miss waits 800 cycles for its DATA, PHASE_BUSY and INSTALL_BUSY
       falling only after the load is answered
     - DR-05
   * - ``stores``
     - back-to-back full-line stores to Valid lines one a cycle, one REGISTER each and no READ; stores to
       Registered lines one a cycle with no REGISTER while credits are withheld; stores that register held back
       by the REGISTER queue, none lost, and those lines then take whole-line stores with no REGISTER; partial
       stores; stores with one byte enable clear (byte 60 in half of them) from four cores into one bank, read
       back; each of the 64 byte enables clear in turn, in eight stores of one core into bank 1 and so in each
       of its four input queue slots, read back; in each bank, stores that write byte 0 of every word of fresh
       lines, queued in the input slots behind such stores to Registered lines, miss on all 16 words with one
       READ each and are read back; whole-line stores to Registered lines of a single-page map
       (stash page 352) send no REGISTER, and 32 loads of one of them are taken one a cycle; after an unmap and
       an install of that page in another map a whole-line store sends REGISTER again; an unmap of four dirty
       lines ends once withheld credits return, while the fills of 16 partial-store misses of that bank fill
       its REGISTER queue. ``line_order``: 15 rounds over the four banks, with ``l2_req`` credits withheld and
       one to three REGISTERs of whole-line stores queued in the bank, a partial store's fill queues
       REGISTER(word 0) of a line, a load of words 8 to 15 of that line then misses, in line buffer 0 to 14
       behind misses that wait for their DATA, and the L2 model asserts that the REGISTER arrives before the
       load's READ
     - DR-08
   * - ``reset_core``
     - eight resets, each 0 to 7 cycles after a TLB_WRITE was sent: every write answered (SLVERR where its
       address was taken as the reset arrived) and no entry of it left after the sweep; ``rst_n`` alone with
       misses, stores, DMA bursts, a snoop and control writes in flight; staging writes served during reset;
       STATUS read during reset; nothing taken and no credit granted before the sweep ends (judged against
       STATUS.READY reads); first core request taken within 300 cycles; an access in the first cycle after
       reset on every core and on DMA; a TLB_WRITE held through the reset acts once; DIRTY reads zero after the
       reset; TLB entries written in sets 48 to 63 before the reset are gone after it, so a descriptor with one
       page in each of those sets misses 16 times, each page named once in TLB_MISS_VPN; 6 ``l2_req`` and 2
       ``l2_snprsp`` credits granted from the first cycle after ``rst_n`` rises, and then withheld, carry
       exactly 6 beats and a SNP_DATA; ``rst_n`` low for one and for two cycles with a load at every core and a
       DMA read from the first cycle after it: nothing taken and no credit granted before the sweep ends, but
       a load taken on the edge on which the reset reaches the core ports, and every request answered; a
       one-cycle pulse in a DMA write burst, with the next burst offered at once, which is answered
     - DR-09
   * - ``reset_dma``
     - a DMA write whose B waits for ``bready``, a read whose R waits for ``rready``, and a write in the middle
       of its W beats, each met by ``rst_n`` low for one, two and five cycles: no B or R after the reset for a
       burst from before it, and no ready while ``rst_n`` is low from the second edge on; a write and a read
       offered on the first edge that AXI4 allows after the reset, no ready high before they are taken, and
       both answered; a write and a read served after the next install
     - DR-09
   * - ``reset_ctrl``
     - ``ctrl_rst_n`` alone with a control write, core traffic, misses and DMA bursts in flight and an install
       waiting for a TLB entry; the core domain goes on; staged words and the interrupt clear; a write in the
       first ``ctrl_clk`` cycle after reset; the waiting install finishes after the TLB write; ``ctrl_rst_n`` low
       for one ``ctrl_clk`` cycle at each step of a write and of a read, with no B or R after it for the access
       it cut, and at each of four steps of a PHASE_END write, which starts no phase end where its address or
       data meets the edge that samples ``ctrl_rst_n`` low
     - DR-09, DR-14
   * - ``control``
     - commit answered at once while two TLB misses hold the install; ``csr_irq`` and TLB_MISS_VPN; commit and
       phase end refused with SLVERR while an install or phase end runs; each miss answered over the control
       port; DIRTY counts the REGISTER messages of its map, also when read 0 to 3 cycles after a write of the
       same index to DIRTY_SELECT; phase end and commit act once; a TLB entry written invalid, and one
       replaced in its way, miss until written again; CTRL without PHASE_END does nothing; one descriptor
       committed at each of the 64 map indexes in turn, each commit retiring the index before, with DIRTY 1
       after one REGISTER at every index; ``wstrb`` ignored
     - DR-12, DR-14

Every run ends with a checkpoint (directory, credits, writebacks, DIRTY, STATUS). DIRTY is read for every
map index that the model holds valid and must equal the REGISTER messages of that map that the L2 received
since its commit. Each check prints ``CHECK name ok``
or ``CHECK name FAIL reason``; a mismatch prints ``BENCH FAIL`` with the reason and calls ``$error``, at once
unless ``+keep_going`` is given, in which case the run continues and calls it at the end. The last line is
``BENCH PASS`` only when nothing failed. Under the four-state simulator the top also fails when a control output
of the design is unknown more than four cycles (``RESET_ENTRY_CYCLES``) after ``rst_n`` rises.

Bounds the specification does not state, and which the bench chooses:

- a phase end in a stream must end within 1024 cycles of the CTRL write (the plan's sweep of about 512 cycles,
  with room for draining and acknowledgements),
- the first core request after ``rst_n`` must be taken within 300 cycles, the bound of the Interface
  specification (section Reset) on the clearing sweep,
- after a reset falls, the ports other than the DMA port must be quiet within 4 cycles
  (``RESET_ENTRY_CYCLES``), since the specification registers the resets on entry without bounding the rest.

Results
-------

The runs below are of the present bench and RTL, in Verilator 5.046 as the sign-off builds it (the bench
check of bank_whole11, doc/signoff.rst; ``signoff run signoff/spm_top.toml --only design,bench`` runs the
same). A run named with a comma runs its tests in
turn, each after a reset of both domains. All twelve runs pass, and the check counts are complete, since
no check failed. The twelve runs take 7.2 s of the simulator's CPU time together, against the 40 s that the
sign-off allows.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
   * - ``workload``
     - 11
     - pass
   * - ``basic``
     - 24
     - pass
   * - ``remap``
     - 24
     - pass
   * - ``refuse``
     - 40
     - pass
   * - ``dma``
     - 54
     - pass
   * - ``phase,phase_dma``
     - 54
     - pass
   * - ``snoop,revoke_fill,revoke_waiting``
     - 440
     - pass
   * - ``lbfull``
     - 21
     - pass
   * - ``stores,line_order``
     - 49
     - pass
   * - ``reset_core,reset_dma``
     - 103
     - pass
   * - ``reset_ctrl``
     - 22
     - pass
   * - ``control``
     - 101
     - pass

The same runs pass at ``spm_bank`` and ``spm_map``, whose bench is the same (the ``function`` checks of the
whole runs in doc/signoff.rst).

Figures from the ``workload`` run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Goal
   * - ``bank_accesses_per_cycle``
     - 1.000
     - at least 1.0
   * - ``fill_interval_cycles``
     - 11.83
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

Other measurements of the same runs: the ``snoop`` run saw 8 cycles for both snoop and DMA hits uncontended
and 10 under a contending partial-write stream, and prints the larger as its figures (the bench_max_ figures
of sign-off). All 96 snoops of its commit step were answered while INSTALL_BUSY was high; the ``phase`` run's
phase end in a stream took 545 cycles; ``lbfull`` saw 15 misses held open in one bank; ``reset_core`` saw the
first core request taken 265 cycles after ``rst_n`` rose, against the bound of 300, and after pulses of one
and two cycles the first load, DMA transfer and credit came 265 cycles after the rise, with STATUS.READY; the
four loads taken on the edge that the one-cycle pulse reached the core ports were answered after the sweep.
The TLB_WRITEs sent 0 to 3 cycles before ``rst_n`` fell were answered SLVERR and those sent 4 to 7 cycles
before were answered OKAY.

Fault found: DMA read of a page being retired
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``dma`` run unmaps a single-page map with four dirty lines and, as the first WRITEBACK reaches the L2,
sends a two-beat DMA read of one of its lines. The Interface specification (sections Commands and DMA port)
makes the read wait until the page is retired and then answers it DECERR with zero data. Seen: the read's
lookup hits the page's reverse tag while the WRITEBACKs leave and waits in its bank. Once the page is retired
the bank answers it NACK, in one beat, and the DMA port drives one R beat with DECERR and no ``rlast``. The
port then waits for the line's second beat, which never comes, and no later DMA burst is served. The bank
sends two answer beats only for DATA, while the top's DMA unit takes two for every read line. A DMA write to a
retiring page (one step earlier in the same run) is answered DECERR as it should be, because a write takes
one answer beat.

Fix: the bank now answers a DMA read in two beats whatever its status, so a read held until its page is retired
gets NACK in both beats with no data, and the DMA port answers both R beats DECERR with ``rlast`` on the
second. The partition interfaces document (section Fills and lookups from the top) says so. All twelve runs, ``dma`` included, pass
on the fixed RTL.

Coverage
~~~~~~~~

``signoff run signoff/LEVEL.toml --only coverage -j 4 --out build/cov/LEVEL``, all twelve runs with the failing
step of ``dma`` left out, since the check runs only on a bench whose runs all pass. Before is the bench as
committed at 18:05 UTC on the RTL of 19:10 UTC; after is the bench as it is now on the RTL named above.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Branches before
     - Lines after
     - Branches after
   * - ``spm_bank``
     - 99.49 % (985 of 990)
     - 97.62 % (492 of 504)
     - 100 % (987 of 987)
     - 99.61 % (507 of 509)
   * - ``spm_map``
     - 99.17 % (714 of 720)
     - 98.15 % (318 of 324)
     - 100 % (714 of 714)
     - 99.38 % (319 of 321)
   * - ``spm_top`` (whole hierarchy)
     - 99.46 % (2,396 of 2,409)
     - 98.37 % (1,144 of 1,163)
     - 100 % (2,400 of 2,400)
     - 99.66 % (1,161 of 1,165)

New stimulus reaches every point that the design can reach with specified traffic: lookups while an install,
probe or retire waits for the reverse tag, a write half in the cycle an install wants the bank, REGISTERs
still queued in a bank when a phase end drains, a refusal after installs in several banks, a command taken
as ``rst_n`` falls, and the bank's NACK answer to a DMA read of a retiring page (only in the failing step).
The exclusions below stand in the levels' sign-off configurations, each with its reason:

.. list-table::
   :header-rows: 1

   * - Module, point
     - Reason
   * - ``spm_bank_command``, the clearing sweep waiting for its slot
     - no lookup, fill, core request or write half reaches the bank before the sweep ends, because the top
       grants the bank no credit until then
   * - ``spm_bank_command``, a command code other than the four
     - the map unit sends only the probe, install, retire and phase codes
   * - ``spm_bank_command``, an install finding its set full
     - the map unit installs one page at a time, and only after its probe of the same set found a free way
   * - ``spm_map_commit``, ``spm_map_phase``, default arms
     - no input leads to an unused state code
   * - ``spm_map_install``, default arm
     - the refusal that enters HALT also clears the unit's enable at the same edge, so the arm never runs

Four branches stay uncovered at ``spm_top``: the bank's NACK answer to a DMA read whose page was retired (two
branches, reached only by the failing step), a refusal that waits for WRITEBACKs (only a DMA write into a page
that is being installed, which the specification leaves undefined, can leave Registered words there), and
DIRTY held at 65,535 (it needs 65,535 REGISTER messages of one map, more than 65,535 cycles against 16,000 for
the longest run).

Mutants
~~~~~~~

``signoff run signoff/LEVEL.toml --only mutants -j 4 --out build/mutest_LEVEL/LEVEL``, with the failing step of
``dma`` left out. Before is the bench as committed at 18:05 UTC on the RTL of 19:08 UTC (for ``spm_bank`` the
pending list's figures, which a run at 19:19 UTC repeated); after is the bench as it is now on the RTL named
above. The map unit's run after (20:56 UTC) had the same map RTL and an earlier bank RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, before
     - Control logic, before
     - All modules, after
     - Control logic, after
   * - ``spm_bank``
     - 24 of 30
     - 16 of 20
     - 27 of 30
     - 17 of 20
   * - ``spm_top``
     - 23 of 30
     - 11 of 20
     - 26 of 30
     - 15 of 20
   * - ``spm_map``
     - 28 of 30
     - 14 of 20
     - 28 of 30
     - 14 of 20

The bars are 26 of 30 and 14 of 20, so ``spm_top`` meets both with no mutant to spare. Its run notes that
survivors were not tried for differences that no output uses, because the design is too large; on the RTL of
20:32 UTC that analysis still ran and set two of the control survivors below aside as changing nothing.

Survivors killed by the new checks, with the check that kills each (the mutant names the RTL of the run that
drew it):

- the fully-Registered flags of one page cleared in every cycle, at ``spm_bank`` (page 88) and ``spm_top``
  (page 14): whole-line stores to Registered lines of stash page 352, and the lines registered under
  backpressure stored again, send no REGISTER (``stores``),
- the touched-word flag of word 14 in the fourth lookup entry, and the partial flag of the second: the bursts
  queued behind a waiting line (``dma``),
- a lookup entry of bank 1 never freed after a miss: the bursts across two banks and the unmap after them
  (``dma``),
- the phase-end sweep ignoring its hazard against the access stage: one-word DMA writes across the sweep
  (``phase``),
- a snoop ignoring its hazard against the access stage: the REVOKE beside a store to another word (``snoop``),
- the retire choice that names map 33 for map 35, which loops for ever, and the DIRTY count of map 24 cleared
  in every cycle: the descriptor committed at all 64 indexes (``control``),
- the full-line flag of one input queue slot taking byte 25 as written: each byte enable clear in turn
  (``stores``),
- the read address of the control port loaded in every cycle: the DIRTY reads beside their select and the
  control master's idle payload (``control``),
- the response mask of line buffer 9 and the fill mask of line buffer 3 never loaded, and bit 11 of line
  buffer 14's physical address held at 0: the partial misses in every bank, their READ count and their
  physical pages (``lbfull``),
- the lookup tag of line buffer 12 changing while it waits, and that of line buffer 6 loaded in the wrong
  cycles: the DMA read misses in every line buffer (``lbfull``).

Survivors left, and why:

- ``spm_bank``: the map index in the forward-tag macro, which only an assertion reads (the page flags decide
  the map check), so no output changes; a filled line buffer picked again after its issue and a retire that
  waits for every busy lookup of its bank, which only delay an access by cycles that the specification does
  not bound; the clearing sweep's row held while it waits for its slot, which never happens (the point of the
  first coverage exclusion); a retire that does not wait for a fill in line buffer 13 and a phase end
  that does not wait for a core fill in line buffer 8. The runs start retires and phase ends behind slow
  fills in lower line buffers only; these two remain open.
- ``spm_top``, in the mutant check on the RTL with the reset, credit, fill, order, phase-end and REVOKE
  changes of runs/24 (26 of 30 and 15 of 20): the map index of a retire command to bank 3, which the bank does
  not read (it takes the map from install commands alone); bit 2 of a bank's response credit count, which
  never passes 3 because the crossbar grants 3 credits; the response arbiter of core 0 always preferring bank
  0, which changes only the order of responses from different banks, which the specification leaves free;
  the phase bit of a DMA miss taken during a phase end in line buffer 7 of bank 1, which no run reaches,
  because the DMA port serves one burst at a time and a burst puts four misses in a bank, in line buffers 0
  to 3. In control logic: the phase command's code towards bank 2 loaded in idle cycles, the second beat of
  an answer's byte count, a lookup entry's operation and touched words loaded again while the entry waits,
  and a REVOKE of bank 3 that does not wait for the writeback buffer, which the runs make wait in bank 0
  only. The last two remain open.

``build/mutest_LEVEL/LEVEL/mutants/mutants.csv`` lists every mutant of these runs with its verdict.

Checking the checks
-------------------

The checks were seen to fail on bad input in these ways:

- on earlier RTL versions, which failed ``dma``, ``stores``, ``reset_core`` and the directory checkpoint of
  ``dma`` for faults since fixed, and on the RTL as it is now, which fails ``dma`` at the DMA read of a
  retiring page,
- on 60 copies of the RTL each with one operator changed at a random place (``&`` and ``|``, ``==`` and ``!=``,
  a constant bit, ``+ 1``, ``<``), run in the four-state simulator: 18 of 30 were caught by the runs of the time,
  and 23 of 30 by the runs as they stood before the sign-off's mutant checks, on another draw of places,
- in the sign-off's mutant checks above: each check added for a survivor was run against that mutant alone,
  with the sign-off's mutant bench rebuilt with the new runs, and failed on it while passing without it,
- with an assertion that fails after reset added to a copy of the RTL: it fired in ``dma``, ``snoop`` and
  ``workload`` from a random start, so the design's assertions are on after reset,
- from random starting states in Verilator (``--x-initial unique``, ``+verilator+rand+reset+2``, seeds 1 to 3)
  and in the four-state simulator (a random two-state start of ``spm_top``): before the assertions were held
  off, the bank's access-stage assertion failed at time zero in Verilator and the same assertion and the map
  queue's at the first three edges in the four-state simulator; now every run gives the same verdict as from
  a start of zeros.

``+trace`` prints every accepted request, response and L2 message, and ``+keep_going`` lets a run go on after a
mismatch, for looking into a failure.

Not covered
-----------

- Scan shift and test mode: ``scan_en`` and ``test_mode`` are held low in every run.
- Conflicts whose order the specification leaves free: two cores, or a core and DMA, on one line at once, and a
  REVOKE against a core store of the same words. A snoop against a retire writeback is accepted either way.
- DMA to a page while it is being installed, a DMA write of a partial word into a Valid word racing a fill, and
  DMA bursts that cross a 4 KB boundary (illegal in AXI4).
- Read and write channel interleaving of the DMA slave (AW and AR in turn) is not checked, only the answers.
- Long random traffic: the workload has one mixed section (2,000 core requests, 40 DMA bursts, 60 snoops on
  disjoint lines); everything else is directed, with random data and addresses inside each step.
- The rate of partial stores, of the REGISTER queue under backpressure and of the snoop channel is printed,
  not checked against a number.
- Gate-level runs are the sign-off's; the bench has been run on RTL only.
- DIRTY saturating at 65,535, which no run reaches.
- Mutants of the map unit that change nothing at the block's ports, so no check at the ports can catch them:
  the fields of the phase-end command towards a bank (unused by the bank for that command), an unused bit of
  a TLB row, the descriptor's object size loaded again while the descriptor macro holds the same row, and the
  coherent flag and TLB entry sampled again while the control bridge holds the committed values.
- The surviving mutants listed under Mutants above.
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

The same check on the routed netlists of runs/10 and runs/11 (``make scan``): ``spm_bank`` 4 chains with
23,179 flops, ``spm_map`` 2 chains with 14,991 flops and ``spm_top`` 22 chains with 140,805 flops through the
partitions, all pass.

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
