Verification
============

The block is verified at its ports by one self-checking testbench, ``hilo_tb``. It was written from the interface specification and the package of formats and hash functions, without reference to the RTL behind the ports, so it checks what a user of the block relies on. The slices are exercised where they stand, inside the top.

Structure
---------

The bench holds one ``hilo_top`` as ``dut`` and drives it the way its neighbours would. It contains the following parts.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - part
     - what it does
   * - clocks and resets
     - ``clk`` at ``+period_ns``, ``apb_pclk`` at 10 ns, ``test_clk`` at 1.25 ns only in the scan run. Resets are asserted and released away from clock edges.
   * - TLB model
     - Holds every entry that it has sent a fill for and sends exactly one evict for each, whatever removes it. It reuses an index only after the index's evict was accepted, evicts every entry that an entry beat names and every entry of the VMID in a VMID-wide beat, and sends fills and evicts in one stream in the order they were created.
   * - fill and command drivers
     - Offer items from their queues with random idle cycles between them and hold valid and data until the transfer.
   * - ``inv_ready`` driver
     - Random backpressure at a rate that each run sets. It never looks at ``fill_ready``.
   * - APB3 master
     - Setup and access phases on ``apb_pclk``, inputs changed 1 ns after the edge. An access that is not complete after 64 cycles is an error, and one that meets ``apb_presetn`` is abandoned.
   * - monitor
     - Samples every handshake at the rising edge of ``clk``, the fill stream before the command stream, and passes them to the TLB model and the reference model.

Every wait in the bench is bounded, and every run has a watchdog, so a deadlock ends as a failure with a message saying what had not drained. A run ends with ``BENCH PASS`` only when no check failed. Each failed check prints ``BENCH ERROR`` and the run then ends with ``BENCH FAIL``.

Reference model
---------------

The reference model (``hilo_ref_model``) keeps every incarnation of every entry index, from the cycle its fill was accepted to the cycle its evict was accepted, and every command that may still cause beats. It decodes commands the way the interface describes. A CMD_TLBI_S2_IPA with ``TG`` 0 gives one probe per leaf size. With ``TG`` 1 and at most 16 pages it gives a 4 KB probe per page and one probe per 2 MB and 1 GB block touched. Every other range, and CMD_TLBI_S12_VMALL, is VMID-wide.

When a command is accepted, the model lists the entries that the command must have named before the next sync completes. These are the entries whose fill was accepted before the command or in the same cycle and whose evict was not, for a leaf that one of the command's probes names exactly, or any entry of the VMID for a VMID-wide command. An entry on the list is excused when its evict is accepted before the sync completes, because the TLB no longer holds it by then. An evict accepted in the cycle of the completion comes too late to excuse it.

An entry may be named at a beat when some incarnation of that index was filled before the beat and some open command covers it. A command covers an entry when it is VMID-wide for the entry's VMID, or when one of its probes shares size, VMID and the whole 32-bit hash with the entry's leaf, because such aliases share slice, bucket and tag. Entries filled after the command, and entries whose evict was accepted before the completion, may therefore be named or not, as the interface leaves them free. The bench does not count names, since an index can appear more than once.

The open commands at a beat are those accepted after the last completed sync and before the oldest sync still open. This follows the ordering row of the interface, where a completion follows every beat of earlier commands and precedes every beat of later ones.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - required entries
     - At each sync completion, every entry that a command before that sync had to name was named by an entry beat, or covered by a VMID-wide beat for its VMID, after the command was accepted, or had its evict accepted before the completion. The last line of a run gives how many required entries were excused by their evict.
   * - no stray names
     - Every named index and every VMID-wide beat is covered by an open command.
   * - sync order
     - Every sync completion matches the oldest open CMD_SYNC, so completions are one per CMD_SYNC and in order.
   * - exact tracking
     - Where a run sets it, a VMID-wide beat is allowed only for a VMID-wide command. Set while tracking is on and no slice has overflowed.
   * - fallback
     - Where a run sets it, each command must give a VMID-wide beat for its VMID before its sync completes. Set while tracking is off, and for a probe of a dropped leaf.
   * - beat format
     - ``inv_kind`` is 0, 1 or 2. An entry beat has lane valids 0001, 0011, 0111 or 1111. A beat that is not taken stays the same until it is.
   * - core reset
     - From the second ``clk`` edge of ``rst_n`` low, both readies and ``inv_valid`` are low. After the release both readies stay low for the first five ``clk`` edges (two synchroniser edges, two reset-pipeline edges and one for the ready flops) and are high within 64 cycles, and ``inv_valid`` stays low until they are. A command taken at the first edge of a reset is counted as lost.
   * - scan ports
     - ``scan_out`` and ``scan_frame`` are low in every functional cycle.
   * - scan frame
     - With ``test_mode`` high, ``scan_frame`` toggles at exactly the phase-0 edges of ``test_clk``, counted from the first edge after ``test_mode`` rises. Edges 1, 5, 9 and so on fire phase 0, except the first edge of the frame that follows a change of ``scan_en``. The change is taken at the last edge of its frame, whichever edge of the frame first sees it.
   * - merge turns
     - While all eight slices name runs of entries together, so that every beat queue offers an entry, no slice that has named part of its run misses more than eight entry beats in a row before its run ends. Each VMID-wide beat of a command accepted meanwhile comes out before any slice has named its whole run, and two of them never come out back to back before then. These are the merge's round-robin pointer and the decoder's turn (Top, Merge).
   * - memory test after an APB reset
     - After ``apb_presetn`` alone, ``BIST_BUSY`` reads clear within 2,860 ``clk`` cycles (the test's 2,600 with a 10% margin) of the write that could have started the test. A test that ran then reads ``BIST_DONE`` set, ``BIST_FAIL`` clear and ``BIST_RESULT`` 0xff00.
   * - memory test length
     - No done flag of ``BIST_RESULT`` reads set earlier than 2,304 ``clk`` cycles after the write that started the memory test, which is 90% of the 2,560 cycles that March C- needs for ten accesses to each of 256 words. A slice whose test skips reads ends early and fails this check.
   * - pair period
     - Evict and fill pairs into one slice, with every victim at place k of its chain, every fill into an empty bucket and free records available, take at most k + 4 cycles a pair, counted between the acceptances of the 7th and the 32nd fill. This is the evict path of the slice chapter: a fill starts in the head write cycle of a head unlink, or in the cycle after a search that ends on a later record.
   * - search turn
     - An evict offered behind eight probes that each walk a chain of 64 records, with 16 fills behind it, has all 16 fills taken within 3 x (64 + 8) + 4 x 16 = 280 cycles of being offered. A search gets the walker after the running walk and at most one more probe, so three walks bound its wait.
   * - ``ENABLE`` during a memory test
     - When ``ENABLE`` is set and cleared again while a memory test runs, ``STATUS`` reads ``INIT_BUSY`` clear until the test ends and in the eight reads after. The initialiser belongs to the setting of ``ENABLE``, and that setting is withdrawn before the test ends.
   * - unknown values
     - No control output and no field of a taken beat is unknown after the first reset. Verilator has two states, so this check only acts in a four-state simulator.
   * - registers
     - Read values, ``apb_pslverr`` and completion within 64 cycles as the register table gives them.

Runs
----

The bench reads ``+test=NAME`` and ``+seed=N``. Every run starts with both resets asserted together and released at random offsets. The numbers that the specification sets are printed as ``FIGURE`` lines.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - run
     - what it covers
     - review finding
   * - ``workload``
     - Each slice holds a chain of 448 records in one bucket, of another VMID than the two target entries at its head. Eight rounds of a TLBI per slice make every slice walk its whole chain eight times while a fill stream of other keys keeps ``fill_valid`` high. A sync follows the first round and another the last. ``walk_nodes_per_100_cycles`` is 100 times the nodes walked per slice in rounds two to eight (7 times 448) over the cycles between the two sync completions, so the pipeline latency at both ends cancels. ``workload_from_ns`` and ``workload_to_ns`` give that window for power.
     -
   * - ``fill_rate``
     - 900 fills into slice 0 without gaps. ``slice_fills_per_1000_cycles`` counts from the 100th to the last acceptance. Then 300 evict and fill pairs, as a full TLB sends them, give ``slice_pairs_per_1000_cycles``. Last, each slice in turn takes 32 pairs whose victims are first in their chains and 32 whose victims are second, each fill into an empty bucket, for the pair period.
     - DR-4
   * - ``latency``
     - One entry of each leaf size in every slice, each alone in the map. Each size is tried with the TLBI's other two probes placed in five ways: in two other slices, together in one other slice, the smaller or the larger of them in the entry's slice, and both there. A probe that shares the entry's slice reads another bucket, so it finds it empty. The bench finds the addresses with the plan's hash and checks that the package's ``leaf_hash`` gives the same value. Each count must be exactly the ten register stages of the plan: 10 cycles for 4 KB, 11 for 2 MB and 12 for 1 GB, whichever the placement, and the first beat must carry the entry alone in lane 0. ``first_inv_cycles`` is the worst count over the 120 cases of ``clk`` edges from the TLBI's acceptance to the first entry beat with ``inv_valid`` high and ``inv_ready`` held high. A 4 KB leaf is probed first, so its count is the one the specification bounds, and the 2 MB and 1 GB counts include the one or two cycles their probes follow it.
     -
   * - ``ordering``
     - 150 fills queued for slice 3, then a TLBI for the last one, accepted after it and also offered with it. Evict and fill back to back on one bucket in both orders, and a fill followed by its own evict. Evicts of the two records at the head of a chain back to back, then probes and refills of that chain. A TLBI of a 300-entry chain, in slice 2 and then in slice 6, with ``inv_ready`` at 15% while all 300 evicts come back. The TLB then takes fewer entries a cycle than the slice finds, so the slice's beat queue fills and wraps while it drains. Then, in each slice in turn, bank pressure on the forwarding buffer: with a fresh map, a chain whose records lie in banks 0, 0 and 2 by turns is walked back to back while new fills take spare records of bank 0, so their node writes wait behind the walk until nine or ten slots are taken, after which every entry is probed and evicted. Then, in each slice in turn, head and bank pressure together: each bucket that the probes of one TLBI read holds one record of bank 0, and four bursts of four TLBIs and six fills follow, the first two fills of a burst on one head word, so that head writes and node writes meet at slots 4 and 5. Every entry is probed afterwards. Then, in each slice in turn, an evict with 16 fills behind it follows eight TLBIs that each walk a 64-record chain (search turn). Then, in each slice in turn and with a fresh map, 14 fills pile their node writes up behind the walks of a chain in banks 0, 0 and 2, so that one record's write is the last to enter slot 4. That record is freed and given out again to the sixth fill of a head and bank pressure burst, whose head write then enters slot 4 while the record's write is staged beside it (stale slot key), and every entry is probed. Last, with the TLB emptied, four rounds of the ``workload`` walks over chains of 448 records while fills stream in.
     - DR-1, DR-2, DR-3, DR-9
   * - ``overflow``
     - Slice 0 filled with exactly 1,024 records, shuffled by evicts and refills so that the first and last records given out sit inside chains, and every entry named. Then 1,044 fills, so the last 20 are dropped. ``OVERFLOW``, ``STATUS`` and ``DROPS`` are read, writes to them are refused, and a probe of a dropped leaf gives a VMID-wide beat. The evicts that follow bring the drop count to zero, while the flag stays set and a probe of a live leaf still gives a VMID-wide beat. The next setting of ``ENABLE`` clears the flag and the counts, and tracking is exact again. Then three entries A, B and C of one slice are invalidated by a CMD_TLBI_S12_VMALL while the TLB holds back their evicts, and the map is emptied in one of five ways: ``ENABLE`` cleared before the command or after it, ``rst_n`` alone, ``apb_presetn`` alone, or a memory test. After ``ENABLE`` is set again, 1,025 fills into the slice drop the last one, entry D. The evicts of A, B and C then find no record, and ``DROPS`` must read 0, ``ERRORS`` 2 and the slice's ``OVERFLOW`` bit 1. A TLBI of D's leaf with ``TG`` 0 and a CMD_SYNC follow with ``inv_ready`` high. The beats before the completion must be exactly one VMID-wide beat for D's VMID for each probe of the TLBI in the slice, because the others find empty buckets, and D's own evict then raises ``ERRORS`` to 3. The five ways run in slice 0, with D's 2 MB and 1 GB probes placed in the five ways of the ``latency`` run, and one way, chosen by the seed, runs again in another slice with both those probes in the slice.
     - DR-5, DR-6
   * - ``commands``
     - Ranges of 1, 16 (``NUM`` 15 and ``SCALE`` 4) and 17 pages across a 2 MB boundary, ``TG`` 2, CMD_TLBI_S12_VMALL, ``TG`` 0 with ``NUM`` and ``SCALE`` set, an unknown opcode, two syncs back to back, entries of a second VMID and a 4 KB alias. Then 300 random commands and fills with ``inv_ready`` at 15%. Last, merge turns with ``inv_ready`` high: every slice holds 40 entries of one 4 KB leaf, the 2 MB and 1 GB probes of each leaf miss every such bucket, and the TLB holds back its evicts. One TLBI of each leaf is sent, so all eight slices walk at once, and four CMD_TLBI_S12_VMALL of VMIDs without entries follow once eight beats have come out.
     -
   * - ``registers``
     - Every register, writes to read-only and unmapped offsets, byte address bits 1:0. The memory test started, refused while it runs and while ``ENABLE`` is set, and passed, with each slice's done flag polled for the length check. A second memory test runs with ``ENABLE`` set and cleared during it. ENABLE after the test with exact tracking across all slices. Clearing ENABLE gives VMID-wide beats. An evict of an entry that is not in the map counts a protocol error, and the next ENABLE clears it. Fills of size 3 have no effect.
     - DR-6
   * - ``resets``
     - ``rst_n`` held while registers are read (``ID`` succeeds, others fail). Each reset alone and both together, 40 ns each from random starts, in mid-traffic with a register read under way, with commands, fills and register reads offered in the first cycle after. VMID-wide beats until ENABLE is set again with the TLB empty. ``apb_presetn`` alone while slice 0 holds 600 records, then 1,024 fills into slice 0 without overflow.
     - DR-6, DR-7
   * - ``crossing``
     - Each reset alone started at every 5 ns step across a write of ``CTRL``, a read of ``STATUS`` and a write of ``BIST_CTRL``. Afterwards ``ENABLE`` is clear. After ``rst_n`` no memory test runs. After ``apb_presetn`` a test that the write started runs to its end and passes. The same holds for ``apb_presetn`` pulsed halfway through a test. A finished memory test does not start again when either reset is pulsed alone, and its result can still be read after ``apb_presetn``.
     - DR-7
   * - ``scan``
     - ``scan_frame`` and ``scan_out`` stay low with ``test_clk`` running and ``test_mode`` low. ``scan_en`` is set high a cycle before ``test_mode`` rises. ``scan_frame`` must then toggle at edges 1, 5 and 9. ``scan_en`` falls between edges 10 and 11, so edge 13 gives no toggle and capture toggles at 17, 21 and 25. It rises between edges 26 and 27, so edge 29 gives none and shift resumes at 33 and 37. Four more entries change ``scan_en`` just before edges 9 and 25, 10 and 26, 11 and 27, and 12 and 28, the first to fourth edges of a frame, and each must miss the toggles at edges 13 and 29. ``test_mode`` then falls inside a frame for three cycles and rises again, and the toggles must start again at edge 1. A third entry raises ``test_mode`` while ``test_clk`` is high and ``clk`` is low, and ``scan_frame`` must stay low until the first ``test_clk`` edge after it, then toggle at edges 1, 5 and 9. Last, functional traffic with ``test_clk`` and ``scan_en`` still moving.
     -
   * - ``random``
     - 2,500 random fills, evicts, TLBIs, ranges, VMID-wide and unknown commands and syncs on a small pool of colliding leaves and aliases, with gap and backpressure rates changed every 500 steps. Then hot head words in each slice in turn: 24 leaves in eight buckets (two head words, since buckets 4w to 4w+3 share word w) take 700 steps of fills, evicts and TLBIs without gaps and with ``inv_ready`` high. A chain of 120 records of another VMID under bucket 4w keeps the walks long, and half of the evicts go to the entry filled last, so a freed record is soon written again. Exact tracking catches a head or node write that a later write to the same word lost. Last, each slice in turn gets a TLBI offered in every cycle for 1,500 cycles, which keeps its head table busy with probe reads, while fills to random buckets of the slice and evicts arrive without gaps, so many writes wait in the slice at once. A buffer pressure phase (2,500 cycles a slice) then keeps one slice's head port busy with TLBIs whose three probes all land there, while fills to random buckets and 10% evicts arrive at full rate. The forwarding buffer then holds 9 to 10 of its 11 slots. Every live entry is probed afterwards under exact tracking.
     -

The ``workload`` run's chain length is bounded by capacity, because the chain and the fills of the stream must fit in the 1,024 records of a slice together. Each TLBI sends three probes, and the 2 MB and 1 GB probes of the targets are placed in buckets without a chain, so every slice also starts two short probes a round. A slice that spends c cycles starting each probe reaches at best 100 times 448 over (448 + 3c) nodes per 100 cycles, which is 98 for c of 3.

The record numbers that the slices give out cannot be seen at the ports. The ``overflow`` run therefore frees the first four and last four entries it filled and refills the slice, so that whichever end of the free list the initialiser starts from, those records come back inside chains.

Results
-------

The table gives the runs as listed for sign-off, on the RTL as it stood when this page was written. Before the hot-word and probe-pressure traffic and the memory test length check were added, every run also passed with each of the seeds 1 to 12, which makes 132 runs. The new traffic has been run with the listed seeds only. After the pair period, the search turn, the stale slot key and the memory test with ``ENABLE`` toggled were added, the ``ordering`` run passed with each of the seeds 1 to 41, and the ``fill_rate`` and ``registers`` runs with each of the seeds 1 to 12, with the same pair periods every time.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - run
     - result
     - figures and findings
   * - ``test=workload,seed=1``
     - pass
     - ``walk_nodes_per_100_cycles`` 98.6 against a goal of at least 98, from 7 rounds of 448 nodes in 3,179 cycles (454 cycles a round). Over the seeds 1 to 12 the figure lies between 98.0 and 99.2.
   * - ``test=fill_rate,seed=2``
     - pass
     - ``slice_fills_per_1000_cycles`` 500.0, ``slice_pairs_per_1000_cycles`` 170.7 (166.5 to 172.0 over the seeds). The pair period is 4.96 cycles with first victims and 6.00 with second victims in every slice, against 5 and 6 allowed. The run ends at 19 us (5 us before the pair period).
   * - ``test=latency,seed=3``
     - pass
     - ``first_inv_cycles`` 12. Every one of the 120 cases gives 10 cycles for 4 KB, 11 for 2 MB and 12 for 1 GB, with each of the seeds 1 to 13. The run ends at 13 us.
   * - ``test=ordering,seed=4``
     - pass
     - The walks under fills take 1,361 cycles for 3 rounds. In every slice a node write enters the forwarding buffer 51 or 54 times while slots 2 to 10 are taken, and all 11 slots are full for 51 to 57 cycles. A new head write enters slot 4 while a node write enters slot 5 four times in every slice but slice 5, which sees it three times. One of these comes from the stale slot key phase, and before that phase the head and bank pressure phase alone gave 0 to 3 such meetings a slice over seeds 1 to 40. The stale slot key state is reached once in every slice. ``make cover`` fails when a slice misses any of the three states. Its check passes on this run and fails, as ``cover_bad.sh`` expects, on the ``latency`` run and on the ``ordering`` run at seed 12, whose slice 0 misses the stale slot key state. Over seeds 1 to 41 that state is missed in one slice at each of the seeds 1, 12 and 28 and reached everywhere else, and every one of those runs passes. The search turn lets the 16 fills through 200 cycles after the evict in every slice, against 280 allowed. The run ends at 143 us (97 us before the search turn and the stale slot key).
   * - ``test=resets,seed=8``, ``test=random,seed=11``, ``test=commands,seed=6``
     - pass
     - 8, 28 and 9 required entries were not named but had their evict accepted before the sync completed, which the interface allows.
   * - ``test=crossing,seed=9``
     - pass
     - After ``apb_presetn`` the memory test ran to its end and passed. ``BIST_BUSY`` read clear 2,574 to 2,619 cycles after the write that started it, over all seeds.
   * - ``test=overflow,seed=5``
     - pass
     - D's TLBI gives 1, 1, 2, 2 and 3 VMID-wide beats before its completion in the five ways of slice 0, and 3 in slice 4. The run passes with each of the seeds 1 to 13 and ends at 71 us.
   * - ``test=registers,seed=7``, ``test=scan,seed=10``
     - pass
     - In the ``registers`` run ``INIT_BUSY`` reads clear during and after the memory test with ``ENABLE`` set and cleared.
   * - ``test=commands,seed=6``, merge turns
     - pass
     - The 320 entries come out in 87 entry beats. Every slice misses at most 4 entry beats in a row, the four VMID-wide beats come out after 19, 20, 21 and 22 entry beats, one entry beat between each two, and the first run is complete at beat 68. The figures are the same with each of the seeds 1 to 14.

The changed checks and the checks on names were each seen to fail on a faulty copy of the top, made by wrapping the RTL in a model that alters its ports. Entry beats dropped now and then fail the ``ordering`` and ``resets`` runs with missing names, and beats with one index changed fail the ``commands`` and ``random`` runs with stray and missing names. A ``scan_frame`` that ignores a change of ``scan_en`` fails the ``scan`` run at edges 13 and 29, and one that toggles at every phase fails it at edge 2. A memory test that an APB reset stops and clears fails the ``crossing`` run on ``BIST_DONE`` and ``BIST_RESULT``, and a ``BIST_BUSY`` that stays set fails it 3,190 ns after the write.

The mutant draw of sign-off was run on this bench through the top. It catches 26 of 30 general mutants (86.7%, bar 85%, one more proved equivalent) and, before the size-3 case below, 18 of 20 control mutants. The reset release check catches the core reset skipping its synchroniser, the per-slice latency catches slice 4 clocked on the falling edge, the test-mode entry with ``test_clk`` high catches phase gates that open with ``test_mode`` low, and the buffer pressure phase catches a slot's gate enable. With the ``size3_ahead`` case of the ``latency`` run (in each slice, an evict of a size-3 leaf offered one or two cycles ahead of a TLBI must leave the first invalidation at exactly 10 register stages, with a 12-record chain in the leaf's bucket), the draw through the top catches 26 of 30 general mutants (86.7%, bar 85%) and 19 of 20 control mutants. The ``registers`` run also checks that size-3 fills made while tracking is off and evicted after ENABLE count no protocol error. One surviving general mutant, the compare of a head lookup against a head write entering slot 10, was shown equivalent by an sby proof (abc pdr) that no head write can enter slot 10 after reset, run on ``hilo_update`` and ``hilo_fwd_buffer`` as the slice wires them, with every other input free. The proof is kept in ``tests/proofs/`` and runs with ``make proofs``, which CI runs too. ``gated_copies.py`` writes copies of ``hilo_update.sv`` and ``hilo_fwd_buffer.sv`` into ``build/proofs/gated`` in which every flop behind a clock gate is clocked by ``clk`` and loads when the gate's enable or ``scan_en`` is high, and it stops when it does not find exactly one such block in the update pipeline and three in the buffer. ``proof_top.sv`` joins the two copies as ``hilo_slice`` does, and ``head_grant_rule.sv`` assumes that the head port is granted to the update pipeline only in a cycle of its own read. ``head_slot.sby`` proves the assertion of ``head_slot_check.sv`` with abc pdr in 3 to 7 s, and ``head_slot_cover.sby`` reaches a head write entering slot 9 after 14 cycles with ``scan_en`` low since reset, so the proof is not vacuous. The bad case ``tests/cases/checks/head_slot_no_grant.sby`` leaves out the grant rule and must fail, because a grant without a read then moves an unlink to its head write with the buffer full. ``tests/proofs/run.sh`` fails unless all three give these results. Two limits stay with it: the proof runs on the rewritten copies rather than on the RTL itself, and the grant rule is assumed, not proved against the slice's memory arbiter. The bank pressure phase of the ``ordering`` run catches the node write lost with slots 2 to 10 full, and the head and bank pressure phase that follows it catches slot 5 overwritten beside a head write into slot 4. In each burst of that phase the walker reads a head and a record of bank 0 in every other cycle and the fills read their head words in the cycles between, so head writes wait in slots 0 to 3 and node writes in slots 6 to 10. The sixth fill's two writes then take slots 4 and 5. With the mutant its head write takes slot 5 as well, so its node write is lost and the entry is not named when every entry is probed afterwards. With the change made by hand in a copy of the RTL, and in the draw's own netlist, the ``ordering`` run fails with each of the seeds 1 to 7. The draw through the top then catches 28 of 30 general mutants (93.3%) and 19 of 20 control mutants, and the draw through the slice 28 of 30 and 18 of 20, as before the phase, since its survivors are other mutants. The phase adds 15 us of simulated time to the ``ordering`` run (82 to 97 us).

Two mutants of the draw through the top survived that draw. For the buffer mutant we believe that no input reaches the state that it needs. A bank-0 write drained from slot 0 to the wrong word needs a node write to enter slot 0 with every other slot taken. A fill, an unlink made as its search ends and the writes of a head unlink each start only with two slots free, so only an unlink that waited after its search, or the write of a freed record, can do that. An unlink waits only when a search ends with at most one slot free, and we do not think that can happen. The walker reads no node bank in the cycle before a search starts or in the cycle of its head read, and the free list reads a bank in at most one cycle of any two, so every bank with a node write waiting drains one of them in those two cycles. From the cycle after the head read until the search ends, neither the walker nor the update pipeline reads the head table, so a waiting head write drains in each of those cycles, and a search that finds its record lasts at least three cycles. A fill whose data cycle starts the search began with two slots free and brings two writes, and its head write drains before the search ends. So at least two writes leave between the last check of free slots and the end of the search. The walker reads no bank in the search's last cycle and the next one either, so a record freed straight after its unlink does not find slot 0 as the only free slot. This argument is not a proof. An unbounded proof of that state (abc pdr, on the slice's walker, update pipeline, forwarding buffer and free list with the macros' read data left free) did not finish in 25 minutes and is not kept. The walker mutant (the next probe's taint, stored inverted) was taken at the time to move outputs only in time, because it holds back the release of a freed record, and the bench then checked no cycle timing there. The pair period check now catches it, as described under the survivors of the last draw below.

A later proof takes the place of that argument. ``slice_occupancy.sby`` shows by k-induction of depth 6 (smtbmc with Yices, about 2 s) that in ``hilo_slice`` a search that finds its record ends with at least two slots free, that slot 0 never holds a node write and that no walk is ever tainted. It runs on the slice with gated copies of the walker, the update pipeline and the buffer. The queues, the macros and their data, the node and head addresses, the walker's compares, the buffer's word compares and the counters of the initialiser and the memory test are cut free in every cycle, which only adds behaviour. ``match_rule.sv`` keeps the one fact of the cut word compares that the proof needs, that a staged write matches only a valid slot of its own target, and the 25 invariants of ``slice_invariants.sv`` are proved together with the checks. ``ENABLE`` may rise and fall in any cycle. The proof first assumed, in ``enable_rule.sv``, that ``ENABLE`` is set once after reset and never cleared and that it does not rise while a memory test is pending or running. Three invariants held only under that rule (a clear ``ENABLE`` means an idle slice with an empty buffer, a memory test means a clear ``ENABLE``, the initialiser means a set one), and one now takes their place: while a memory test is pending or running with ``ENABLE`` set, either ``ENABLE`` has just risen or the initialisation is pending, so the slice does not track. Without the rule the proof takes about 2 s. ``slice_occupancy_cover.sby`` still runs under the rule, which only narrows the behaviour that it searches, and reaches a node write entering slot 1 with slots 2 to 10 taken after 24 cycles and a search that ends with exactly two slots free after 32, so the checks are not vacuous. On this model the buffer mutant is equivalent, since every drain select of slot 0 is low. Sign-off's own analysis does not decide it, so the draw still lists it as a survivor.

Without the rule the occupancy proof failed after 16 cycles on the frozen RTL, and its trace was a design fault, not a fault of the proof (DR-20). ``init_pending`` was set in the cycle after ``track_enable_input`` rose, so in the rising cycle ``tracking`` was high and ``hold`` low for one cycle before the initialiser emptied the map. In the trace ``ENABLE`` rose while a memory test ran, a search started in that cycle, its head unlink waited in ``UNLINK_READ`` until the test ended, and a later walk was tainted when the unlink went ahead. A slice simulation then showed the ordinary case with no memory test: a fill taken in the rising cycle was written and cleared by the initialiser, and its TLBI later gave neither an entry beat nor a VMID beat. A probe taken in that cycle walked tables that were not yet initialised, and with a loop planted in the macros it never ended. The RTL now holds in the rising cycle as well.

``enable_window.sby`` proves by k-induction, on the same cut model, that from the rise of ``ENABLE`` until the initialiser has run no fill leaves its queue, the walker starts nothing and the only probe taken is a sync marker. The window is tracked by a monitor of its own rather than by the RTL's ``hold``. ``enable_window_cover.sby`` reaches a marker taken while the slice waits, a probe walk and an evict after the initialiser, and a fill after 8 cycles. The bad cases ``enable_window_planted.sby`` and ``slice_occupancy_planted.sby`` run the window proof and the occupancy checks without the enable rule on a copy of ``hilo_slice.sv`` with the two old lines restored, and fail after 2 and 16 cycles. ``run.sh`` stops unless ``sed`` changed exactly those lines. ``make enable-window`` runs the slice simulation of ``tests/unit/enable_window``, which offers a fill, a probe and an evict at each cycle around the rise of ``ENABLE`` and checks that every fill is named by its TLBI, and then the same bench on the planted copy, which must fail on its own check. Both run in CI. The proof holds nothing about how long the initialiser runs, since its counter is cut, and the interface does not say whether a sync marker may complete while the slice initialises (the RTL lets it). That software cannot reach the window from its side was read from the RTL and not simulated. The control unit sets ``ENABLE`` in the cycle in which it toggles the acknowledge, the acknowledge crosses a two-stage synchroniser into ``apb_pclk`` before ``apb_pready``, and each slice registers ``ENABLE`` once, so every slice holds before the write completes.

Survivors of the last draw
~~~~~~~~~~~~~~~~~~~~~~~~~~

The draw before the checks below left mutants 27 and 108 alive through the top (28 is the head slot compare proved above) and mutants 8, 31, 102 and 104 through the slice, where the draw changes ``dut.u_slice0`` alone. For each one we worked out from the RTL which inputs let it change an output, made the change by hand in a scratch copy of the RTL outside the repository, with the changed slice chosen by a plusarg, and ran the bench on that copy. The draw itself was then run again on both levels.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - mutant
     - change
     - check that catches it
   * - 8, slice
     - ``may_start`` stuck at 0 in ``STATE_UNLINK_DATA``
     - Pair period, ``fill_rate`` run. A fill can no longer start in the head write cycle of a head unlink, so pairs with first victims take 6.00 cycles against 5.
   * - 31, slice
     - ``valid[4]`` stuck at 1 in ``node_match``
     - Stale slot key, ``ordering`` run. The staged node write of a record that was the last to leave slot 4 matches that free slot, while the head write beside it takes slot 4 as the lowest free one. The head write wins, the record is never written, and its entry is not named when its TLBI comes.
   * - 102, slice
     - ``search_turn`` never set
     - Search turn, ``ordering`` run. Every ready probe goes ahead of the waiting search, so the 16 fills behind the evict are taken after 453 cycles against the bound of 280.
   * - 104, slice
     - ``init_pending`` kept when ``ENABLE`` falls
     - ``ENABLE`` during a memory test, ``registers`` run. The initialiser of the withdrawn setting starts when the test ends, and ``STATUS`` reads ``INIT_BUSY`` set.
   * - 108, top
     - ``next_taint`` of slice 1's walker read inverted
     - Pair period, ``fill_rate`` run. A victim second in its chain is unlinked through its predecessor, and with the free list's two records ready it waits in the holding register for a node write of its own. The flop's hold path reads the inverted value as well, so from the end of each search it toggles every cycle, the release misses its cycle and the next evict waits. Pairs with second victims take 11.00 cycles against 6.

The record that the stale slot key phase gives out again was found with a monitor in a scratch copy of the RTL. In a fresh map the first four node writes of the pile still drain before the walks hold bank 0, so the eleventh is the last to enter slot 4 in every slice. The same monitor saw the head write enter slot 4 beside that record's write in all eight slices of the ``ordering`` run at seed 4, which is the seed that sign-off runs, and ``make cover`` now counts that state in every slice. The phase runs in every slice so that a draw in another slice meets it too.

With these checks the draw through the slice catches 30 of 30 general mutants and 20 of 20 control mutants. Two more of each part are proved equivalent by sign-off, and it sets aside general mutant 11 (a clock gate's test pin) and control mutant 108 of that draw (the head macro's enable while the walker reads). The draw through the top catches 28 of 30 general mutants (93.3%) and 20 of 20 control mutants, where the draw before caught 19, and its two survivors are mutants 27 and 28. The bench's simulation time as sign-off reports it (``rtl_simulation_s``) went from 10.6 s to 11.6 s through the top and from 9.3 s to 10.2 s through the slice.

Faults that passed the tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two one-line faults, each visible at the ports of ``hilo_top``, passed every run of the bench and every other test of ``make ci``. Their lines were known when the two checks below were written; the rules come from Hilo-RMAP interface, Test mode, and Top, Merge. Each fault was made by hand in a scratch copy of the RTL outside the repository, and the bench built on that copy.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - check that catches it
   * - ``hilo_test_clock``: the retiming flop and the hold flop load in every cycle but the frame's last, not only in the last (``!(frame_end)``)
     - Scan frame, ``scan`` run. A change that first meets the first, second or fourth edge of a frame is taken in that frame, the hold closes a cycle that is not phase 0, and ``scan_frame`` still toggles at edges 13 and 29. A change that first meets the third edge sets the hold over the next phase 0 either way, which is why the earlier entry, changing ``scan_en`` before edges 11 and 27, passed. The run fails with six errors with each of the seeds 1, 2, 3, 5, 7, 9, 10, 12 and 20.
   * - ``hilo_merge``: the pointer and the decoder's turn move only in cycles without a beat or with the completion (``!(beat_fire && !sync_complete)``)
     - Merge turns, ``commands`` run. While every queue offers an entry a beat goes out in every cycle, so the pointer stands still and the slices after it take every lane; with 12 of the seeds 1 to 14, one to four slices miss 19 to 49 entry beats in a row. The decoder's turn stays clear, so its four VMID-wide beats wait until every slice queue is empty and come out back to back after the last entry beat, which fails the run with each of the seeds 1 to 14 (four to eight errors).

All eleven runs at their listed seeds were run on both copies. Only the ``scan`` run fails on the first (six errors) and only the ``commands`` run on the second (six errors); every other run passes on both, as all eleven pass on the RTL.

Mutant 27 still survives the draw. It changes an output only when a node write of bank 0 drains from slot 0, so a node write must first enter slot 0 with every other slot taken. ``slice_occupancy.sby`` proves that this never happens, now with ``ENABLE`` free in every cycle, which covers the bench's clearing and setting of ``ENABLE`` and the memory test with ``ENABLE`` toggled. On the proof's model the mutant therefore changes no output, with the limits given above (gated copies rather than the RTL, the assumed match rule, and ``scan_en`` low since reset). Sign-off's own analysis does not decide it within its time limit, so it is listed as a survivor, as mutant 28 is.

Building and running
--------------------

The bench is built by Verilator with ``--binary --timing`` from the project root, with ``rtl/hilo_pkg.sv`` first, then the rest of ``rtl/``, ``model/``, ``tb/models/fakeram_256x64.sv`` and ``tb/``, and top module ``hilo_tb``. Each run is the binary with its plusargs and ``+period_ns=1.111``.

Netlist simulations
-------------------

Two own checks simulate the final netlists of the top and its eight slices together in Verilator, with the cell functions taken from the kit's Liberty and the testbench's macro model. Every flop and macro word starts at a random value. Flops with an asynchronous set or reset use a model that follows the level of those pins, because the model derived from Liberty reacts only to an edge.

``check-bist`` starts the memory test through ``BIST_CTRL`` and polls STATUS until ``BIST_DONE``. It passes when ``BIST_RESULT`` reads 0xff00 and a monitor at the pins of every macro saw the 2,560 March C- accesses in order. ``check-dr14`` runs from three seeds with ``test_clk`` stopped and ``test_mode`` and ``scan_en`` low. It resets both domains for 40 ns, writes and reads back CTRL, and sends one TLBI and a sync while tracking is off. It then sets ENABLE and puts one fill into each slice, followed by a TLBI by IPA of each and a sync, then the evicts. The SE net of every scan flop and clock gate must stay low throughout.

``tests/cases/checks/netlist_sim_bad.sh`` fails each check once, with a stuck bit in one macro (``BIST_RESULT`` 0xff20) and with the ``test_mode`` input of the scan-enable gate tied high in a copy of the top netlist.

Verilator has two states, so neither check sees unknowns; that stays the job of the four-state reset simulation in Icarus. ``check-bist`` runs one seed.
