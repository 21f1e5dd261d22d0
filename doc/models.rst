Protocol models
===============

Two Murphi models check the coherence protocol of the block before its RTL is written. The message model (``model/protocol.m``) lets the block, a second cluster of the same kind and the L2 directory exchange the messages of the Interface specification over credit-limited channels. The pipeline model (``model/pipeline.m``) runs one bank cycle by cycle, with its word-state row, full-Registered bit, line buffers and phase bit, against an environment that plays the cores, the map unit, the L2 and the other cluster. Rumur translates each model to C, and ``make -C model`` compiles and runs them with four threads. A run that takes more than 300 s fails.

Both models check the same four properties:

* Ownership. A word that the directory names a cluster as owner of is Registered there or travels in that cluster's WRITEBACK, and a Registered word is owned by its cluster, or its REGISTER or a REVOKE of it is on the way. When a phase ends, no word is Registered in two places.
* Data. A load returns, and a partial store merges into, the value of the last store before it in the order that DeNovo gives: program order within a phase and the phase order across phases. In the message model every copy that its cluster may read must hold that value at every step. In the pipeline model a load must see every store ahead of it in the bank's input queue, which implies that two requests of one core to one line are served in order.
* Order. Channels and queues keep their order, snoop answers leave in the order of the snoops, and the L2 side asserts that every answer fits the oldest snoop it has sent. A message that a state does not expect (DATA without a READ, REG_ACK or WB_ACK without their request, a READ of a word that the directory names the reader as owner of) is an assertion failure.
* Deadlock. Stores, phase ends, retires, requests and snoops are counted, so the work of a run is finite. From every state a quiet state (all channels, queues and line buffers empty) must be reachable, which Rumur checks as a liveness property. The message model also fails on a state in which nothing can happen unless it is quiet.

DeNovo gives the latest value only to programs without data races (talk "Stash: Have Your Scratchpad and Cache it Too", slide "DeNovo Coherence (2/2)"). The models let a load race with a store of the other cluster and check ownership and progress for it, but not its value. Two clusters storing one word in one phase are allowed where ``WRITE_RACES`` is set. The word's value is then unchecked until a later whole-word store, while ownership and progress are still checked.

Message model
-------------

* The block has one stash line of two words, which a retire and install can move from global line 0 to global line 1 (a remap). The other cluster keeps global line 0. Both clusters keep the word states Invalid, Valid and Registered, send READ, REGISTER and WRITEBACK, and answer FWD_READ and REVOKE as the Interface specification says, with the corrections below.
* Block operations: load (READ of the missing word), whole-word store, partial store (READ first if the word is Invalid, then merge), full-line store (REGISTER with the full mask unless every word was Registered), retire with its WRITEBACK, install, and phase end. The other cluster loads, stores whole words and ends its phases.
* Phase end: the command stops new requests and sets the phase bit of a fill in flight, the accepted request finishes, the sweep turns Valid words Invalid, and the phase ends when every REGISTER is acknowledged. The next phase starts when both clusters have ended theirs.
* The L2 takes each request channel in order. A READ of words that another cluster owns sends FWD_READ and waits without stopping the channel. A REGISTER names its sender as owner at once and revokes the old owner. A WRITEBACK takes the data of the words that the directory still names its sender as owner of, and serves a READ whose FWD_READ it crossed.
* Channels, one set a cluster, counted in beats (WRITEBACK, DATA and SNP_DATA take two): request 3, response 2, snoop 1, snoop response 2.

Size: two words, two global lines, two stores in the run (a full-line store writes one new value to every word), two phase ends, one retire. The run ``protocol-races`` allows write races with one word and three stores, which is the smallest size at which a REVOKE crosses a later REGISTER of the same word.

Pipeline model
--------------

The bank pipeline is that of the Plan (section "Pipeline and stage budgets") from bank arbitration on, with only the stalls that the Plan and the Partition interfaces state:

* Issue: arbitration and the hazard check (as first written, the line lock of the line buffers alone), which register a command at the SRAM inputs.
* SRAM: the command reads or writes the data row and the state row of one line.
* Read register: the row read last cycle. A read-modify-write merges here and issues its write in this cycle's slot, so its write reaches the SRAM two cycles after its read, and nothing else issues in that slot.

Accesses and their slots:

.. list-table::
   :header-rows: 1

   * - Access
     - Slots
     - Notes
   * - core load
     - 1
     - a miss takes a line buffer and sends READ
   * - core store of some words, whole or partial
     - 2, read-modify-write
     - REGISTER for words not Registered before, and a partial store to an Invalid word misses
   * - core full-line store
     - 1, blind write
     - reads and sets the full-Registered bit at issue, REGISTER (full mask) if it was clear
   * - fill write
     - 2, read-modify-write
     - writes the words of its READ that are still Invalid (or leaves them Invalid if its phase bit is set), answers its load or merges its partial store
   * - FWD_READ
     - 1
     - SNP_DATA with the Registered words asked for, else SNP_NACK
   * - REVOKE
     - 2, read-modify-write
     - makes the Registered words asked for Invalid and writes them back (see finding 7)
   * - sweep step, retire step
     - 2 each a line
     - phase end and retire

Priority at issue: the write slot of a read-modify-write, fill write, snoop, core request, then sweep and retire steps. The bank holds a 2-slot input queue, a 1-slot lookup queue, a 3-beat queue towards the map unit and two line buffers, the last reserved for writebacks. The environment sends core requests, takes the oldest message towards the map unit (the L2 answers a READ with its current values then), returns WB_ACK, and plays the other cluster: its reads of words that the bank owns arrive as FWD_READ, and its stores as REVOKE, or silently where the bank does not own the word. It also issues one PHASE and one RETIRE command.

Size: one line of two words, three core requests, two accesses of the other cluster, three stores, write races allowed. The run ``pipeline-two-lines`` has two lines and three line buffers (two for misses) with two core requests and one access of the other cluster.

Decisions
---------

We had to decide the following to write the models, since the specification does not fix them. Those marked as a correction are findings below.

* The other cluster follows the same rules as the block, including the corrections, since it is another instance of the block.
* Each channel and each bank queue keeps its order. A message's beats travel together, and the fill beats of one DATA reach the line buffer together.
* The L2 keeps taking requests from a cluster while a READ of that cluster waits for a snoop answer or a WRITEBACK, because the WRITEBACK that a SNP_NACK announces can sit behind later requests on the same channel.
* A READ asks for the missing words of its request only.
* All maps are coherent. Phase ends of the two clusters meet at a barrier, which stands for the software's synchronization between phases.
* The message model serves the block's requests one at a time, so order within a bank is the pipeline model's job.
* The input queue is served in order. A core request to a line that has a busy miss buffer waits at its head (the line lock), and the requests behind it wait too. A miss buffer stays busy, and keeps its line locked, until its fill write issues.
* A core load or partial store issues only while a miss buffer is free beyond the one that a missing access in the SRAM stage may still take. A store issues only while the queue towards the map unit has a beat free for its REGISTER, and a REVOKE only while the writeback buffer is free and two beats are free for its WRITEBACK. The beats are held from issue.
* A retire step issues only when no fill of the page is in flight (a correction) and the writeback buffer is neither busy nor claimed by the retire step ahead of it. The page is installed again at the same address when the retire ends.
* The full-Registered bit is set by a full-line store and by a read-modify-write whose row ends all Registered, and cleared by every write of the row that leaves a word not Registered, as in the Bank note.
* The response buffer and the crossbar always have room, the sweep's share of one cycle in four against snoops is not modeled (the counted snoops cannot starve it), and each command runs alone.

Findings
--------

Each finding was a counterexample of the model as first written from the Interface specification, the Partition interfaces and the Plan. The models now carry the correction, and the listed run of ``make -C model`` puts the fault back and must stop at the error named. The design note of the bank (Bank) and the Integration notes already hold some of the corrections, as said below. Where a correction is for the Interface specification, the Partition interfaces or the Integration notes, those documents are wrong as they stand.

1. REG_ACK before the old owner has answered (``protocol-fault1``, "two Registered copies after the barrier"). The block stores word 0, its REGISTER is acknowledged, and the phase ends. In the next phase the other cluster stores word 0. The L2 names it owner, sends REVOKE to the block and REG_ACK to the other cluster at once, and both phase ends complete while the REVOKE is still on its way. After the barrier both hold word 0 Registered, and the block's loads return its old value.

   Correction. Interface specification, section "L2 router channels", answer to REGISTER, and Integration notes, section "The L2 directory's duties": REG_ACK follows once the directory names the cluster as owner and every previous owner has answered its REVOKE. The last paragraph of that section of the Integration notes ("nothing from the directory beyond acknowledging the REGISTERs sent before it") must say that the phase end needs the REG_ACK of every REGISTER that its accepted requests generated, each given only after that REVOKE's answer.

2. A WRITEBACK that takes words another cluster has registered since (``protocol-fault2``, "a Registered word is owned, registering, or being revoked"). The block owns word 0 from an earlier phase. The other cluster stores word 0 while the block retires the page. The L2 takes the other cluster's REGISTER (REVOKE to the block), then the block's WRITEBACK, and, as "WB_ACK once the L2 holds the data and the words have no owner" reads, writes the old data and clears the owner. The other cluster's Registered word then has no owner, and a later READ returns the block's old value.

   Correction. Interface specification, section "L2 router channels", answer to WRITEBACK: the L2 takes the data of the words that the directory still names this cluster as owner of and drops the others, whose REVOKE crossed this WRITEBACK, then answers WB_ACK. The Integration notes already say so.

3. A WRITEBACK that passes a REGISTER of its line (``protocol-fault3``, "the directory's owner holds the word or is writing it back"). The block stores word 0, and its REGISTER waits in the queue. The page is retired, and its WRITEBACK overtakes the REGISTER, as a separate REGISTER queue in the map unit's request arbiter would let it. The L2 drops the WRITEBACK (no owner yet) and then names the block owner of a word it no longer holds. The next FWD_READ gets SNP_NACK, and no WRITEBACK follows.

   Correction. Interface specification, section "L2 router channels", and Integration notes, section "The L2 directory's duties": the block sends the messages of one line on ``l2_req`` in the order of the events that made them, and the L2 takes one cluster's requests in the order they arrive. Partition interfaces, section "Bank and map unit": the bank hands READ, REGISTER and WRITEBACK of one line to the map unit in that order, and the map unit keeps it on ``fab_req``. The Bank note keeps the order inside the bank (section "Writes and REGISTER").

4. A retire that does not wait for a fill in flight (``protocol-fault4``, "load returns a value that is not the latest"). A partial store to an Invalid word sends READ. The page is retired before DATA returns, so the merge finds no page and the store is lost. After the page is installed again, a load returns the old value.

   Correction. Interface specification, section "Commands" (Retire), and Partition interfaces, section "Bank and map unit" (RETIRE): the retire waits until every fill of the page's lines has been written and its requests answered, then writes back the Registered words. The Bank note already does this (section "Commands").

5. A phase end that waits only for the REGISTERs sent before the command (``protocol-fault5``, "the owner or the L2 lacks the latest value after the barrier"). A partial store misses, the phase-end command follows, DATA arrives after it, and the merge sends REGISTER. The phase ends without its REG_ACK, and the L2 does not know the new value after the barrier. This is the case of DR-18 in the Design review. The Interface specification is right. The Integration notes still say "the REGISTERs sent before it" (see finding 1).

6. A SNP_NACK resolved from the owner field (``protocol-fault6``, deadlock). The other cluster reads word 0 while the block stores it in the same phase (a read race). The block retires the page and answers the FWD_READ with SNP_NACK. The L2 takes the WRITEBACK first. The block installs the page again and stores word 0, and the L2 takes that REGISTER before the SNP_NACK. Its owner field then names the block, so it waits for a WRITEBACK that never comes.

   Correction. Interface specification, section "L2 router channels" (the paragraph on SNP_NACK), and Integration notes, section "The L2 directory's duties": on SNP_NACK to a FWD_READ the L2 takes the words from the first WRITEBACK of that cluster covering them that it takes after sending the snoop, which can arrive before the SNP_NACK. A SNP_NACK to a REVOKE needs no data. The L2 keeps taking the cluster's requests meanwhile, since that WRITEBACK can sit behind others.

7. A REVOKE that crosses a later REGISTER of the same word (``protocol-fault7`` and ``pipeline-fault3``, "the directory's owner holds the word or is writing it back", with write races). The block and the other cluster store word 0 in one phase. The L2 takes the block's REGISTER, then the other cluster's, and revokes the block. Meanwhile the block has stored word 0 again (after a retire, or by a full-line store) and sent a new REGISTER. The REVOKE, meant for the older registration, makes the new copy Invalid, and the L2 then takes the new REGISTER and names the block owner of a word it holds Invalid. The next FWD_READ of the word gets SNP_NACK with no WRITEBACK to follow, and the L2 hangs. The block cannot tell the two registrations apart, and neither can the L2, because REGISTER and the REVOKE's answer travel on different channels. A data race of the software must not hang the L2.

   Correction. Interface specification, section "L2 router channels" (REVOKE) and section "Coherence" (its table): after SNP_ACK(mask') the block sends WRITEBACK(mask') with the revoked words' data. The L2 drops it unless it again names the block as owner, which is exactly the crossing case. This costs one WRITEBACK for each REVOKE that takes words. Partition interfaces, section "Fills and lookups from the top", and the Bank note (sections "Line buffers and fills" and "Snoops and DMA"): the REVOKE's WRITEBACK goes through the writeback buffer, which is then no longer used by RETIRE alone, and a REVOKE waits for that buffer and for two beats towards the map unit. Sending it only when a REGISTER of the page's map index is unacknowledged would save the messages in most cases, but the models check only the unconditional rule.

   The bank builds the unconditional rule, and the documents named above hold it. Its writeback buffer holds both beats of the WRITEBACK, so a REVOKE waits for the buffer alone. REGISTERs queued after the WRITEBACK and every READ wait until it has left, which keeps, for the words it gives up, the order of the model's single queue towards the map unit.

8. No hold behind a read-modify-write (``pipeline-fault1``, "a line with no access in flight holds the latest values"). With the line lock as the only hazard check, a store to word 0 issues and a full-line store to the line issues in the next cycle. The blind write lands between the store's read and write, and the store's write then puts back word 0's old value and word 1's old state. The later full-line store is lost, though its REGISTER went out. Hand runs of the same fault with some core requests switched off found three more cases of the same gap:

   * A partial store issued in the cycle after a partial store of the same word merges into the old value.
   * A retire step issued in the cycle after a store reads the row before the store's write lands, so its WRITEBACK carries the old value and its clear then removes the store.
   * Without any race, with one core request at a time and no retire: the block owns word 0 from an earlier phase, a partial store to word 1 misses, and the other cluster stores word 0. The REVOKE of word 0 issues one cycle before the fill write, the fill reads the row before the REVOKE's write lands, and its own write makes word 0 Registered again, although the directory gives it to the other cluster.

   Correction. Plan, section "Pipeline and stage budgets" (the hazard check of cycle 3), and Interface specification, section "Requests that meet": an access waits at issue for one cycle when the access in the SRAM stage is on the same line and either writes the line two cycles after reading it (a store of part of a line, a fill write, a REVOKE, a sweep or retire step) or is a core load or partial store of a line not marked fully Registered, which may miss. The model lets FWD_READ go at once, since it writes nothing and reads only Registered words. A REVOKE therefore waits at most two cycles behind a read-modify-write of its line, and a fill against a snoop keeps the outcome that the Interface specification gives. The same hold keeps a second miss to a line from starting before the first has taken its line buffer. The Bank note (section "Hazards") already has a rule that covers these cases, with every load blocking and snoops waiting too.

9. A REVOKE that leaves the full-Registered bit set (``pipeline-fault2``, "the full bit marks only lines whose words are all Registered"). A full-line store sets the bit, a REVOKE makes word 0 Invalid, and the bit stays set, so the next full-line store of the line would send no REGISTER for word 0. The Bank note already clears the bit on REVOKE (section "Snoops and DMA"), so no document needs a change.

Two more results need no correction. The phase bit never changes an outcome in either model, because the PHASE command drains the line buffers before the sweep, so a fill with the bit set lands before the sweep and its Valid words would be swept anyway. It matters only for maps that are not coherent and for DMA fills, which the models leave out. A hand run of the message model without the bit found the same 961,092 states as with it. And the first two-line pipeline model issued a second retire step while the first still held its claim on the writeback buffer, which lost the first line's WRITEBACK. The model now waits for the claim, as the Bank note's RETIRE does when it waits for the writeback buffer.

Bench tests
-----------

Each counterexample becomes a scenario of a testbench run. The rules of findings 1, 2, 3 and 6 bind the bench's L2 model, which must follow them and assert them.

.. list-table::
   :header-rows: 1

   * - Finding
     - Run
     - Scenario
   * - 1
     - ``phase``
     - A core stores a word that the bench's L2 names another owner of, and the bench delays that owner's SNP_ACK by 200 cycles and sends REG_ACK after it. PHASE_BUSY stays high until the REG_ACK, and a load in the next phase returns the stored value.
   * - 2
     - ``remap``
     - A core registers a word. After a phase end the bench's other agent registers it while a commit retires its page, and the bench L2 takes the REVOKE's answer and then the WRITEBACK. The other agent's value survives, and the block's later load returns it.
   * - 3
     - ``remap``
     - A full-line store to a line and, in the next cycle, a commit that retires its page. The bench L2 asserts that the REGISTER arrives before the WRITEBACK.
   * - 4
     - ``remap``
     - A partial store to an Invalid word, then a commit that retires its page while the bench holds DATA for 300 cycles. After the page is mapped again a load returns the stored bytes.
   * - 5
     - ``phase``
     - The scenario of DR-18: a partial store to an Invalid word just before the phase-end command, with REG_ACKs held by the bench.
   * - 6
     - ``snoop``
     - The bench's other agent reads a word that the block owns while a commit retires its page. The bench L2 takes the WRITEBACK before the SNP_NACK, a core then stores the word again, and the other agent's read completes with the written-back data.
   * - 7
     - ``snoop``
     - Words 0 to 14 of a line are Registered. With ``l2_req`` credits withheld, a full-line store's REGISTER waits in the bank while the bench's other agent registers word 0 and the block answers the REVOKE; a load of word 0 then waits too. The REGISTER, the WRITEBACK of word 0 and the load's READ reach the L2 in that order, and the load returns the stored value. In a second case the REVOKE is held in the network while the page is unmapped (the L2 drops word 0 of the retire's WRITEBACK), installed at the same PA and word 0 stored again; the WRITEBACK after the late SNP_ACK gives the L2 the new value. The bench L2 asserts that it never names the cluster owner of a word that the block holds Invalid after a REVOKE's answer, once 1,000 cycles with credits have passed without that word's WRITEBACK, and that no READ names a word that it names the cluster owner of. Two more steps check the order in the bank: a store after a REVOKE whose WRITEBACK waits sends its REGISTER after the WRITEBACK, and a REVOKE released 0 to 47 cycles after an unmap meets the retire steps on the writeback buffer without losing a WRITEBACK.
   * - 8
     - ``stores``, ``snoop``
     - Two cores send a store of word 0 and a full-line store of one line in consecutive cycles, then a load (returns the full-line store's data). A miss to word 1 whose DATA ends in the cycle that a REVOKE of word 0 of the same line arrives, swept over offsets of 0 to 3 cycles (word 0 ends Invalid, so a later load of it sends READ).
   * - 9
     - ``stores``
     - Full-line store, REVOKE of one word, full-line store again: a REGISTER with the full mask follows the second store.

Results
-------

Runs of ``make -C model`` on the development machine with four threads, each named by its make target:

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time (s)
   * - ``protocol``
     - 2 words, 2 global lines, 2 stores, 2 phase ends, 1 retire
     - 961,092
     - 40
   * - ``protocol-races``
     - 1 word, 2 global lines, 3 stores, write races
     - 498,473
     - 20
   * - ``pipeline``
     - 1 line, 2 line buffers, 3 requests, 2 snoops, 3 stores, write races
     - 4,031,613
     - 90
   * - ``pipeline-two-lines``
     - 2 lines, 3 line buffers, 2 requests, 1 snoop, write races
     - 1,220,451
     - 24

Times were taken on a shared machine under load and vary by a factor of two between runs. Translating and compiling each run takes a further 30 s or so for the message model and 15 s for the pipeline model. Each fault run uses one thread, so that it stops at the same error every time, and ends within 30 s. The whole target takes about 10 minutes.

Not modeled
-----------

* DMA reads and writes, maps that are not coherent, install with its probe and refusal, the TLB, descriptors and reset. DMA fills that land after the phase-end sweep, which the Bank note leaves with their fetched words Invalid, are therefore not checked.
* More than one bank, the crossbar, the map unit's arbitration between banks, and the per-beat timing of two-beat messages.
* The sweep's guaranteed share against snoops and the response buffer's backpressure.
* Sizes beyond those in the table: one stash line in the message model, at most two lines and three line buffers in the pipeline model. The message model with write races and three stores at two words ran past 15 minutes and was cut to one word.
