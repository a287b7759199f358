Design review
=============

The plan (Attribute compression codec and ring store) was reviewed before design work against the requirements and
the plan alone, and a second review of the plan followed with the slot protocol worked cycle by cycle. Each fault below
was shown with a concrete failing case.

- R1 to R9 come from the first review.
- R10 to R14 come from the second review.
- R15 to R17 were found while the budgets were recomputed for the specification.
- R18 was found by the message model (Slot protocol models).
- R19 was found by the sign-off run of the top. Its fix was reviewed against the ordering rules before its RTL was
  written.

Severity is high where data is lost or wrong or a bound fails, and medium where throughput, area or an error report
fails.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Three slot buffers hold a raw slot for about 2·BATCH + 10 cycles against 3·BATCH, so ingest drops to 0.92 beat
       a cycle at BATCH 8 and 0.67 at BATCH 4.
     - Allocation at the first beat, write demand from buffer entry, and four buffers sized by
       N·BATCH ≥ 2·BATCH + 8 (Attribute compression codec and ring store, section Slot buffers).
     - Workload run with raw data at full ingest rate (``write_rate_conflict_free`` of 2.0).
   * - R2
     - medium
     - A port reading the bank being written takes its write cycles (ingest 0.11 beat a cycle), and a free took a whole
       bank cycle.
     - Conflict-free offsets exclude the bank being written, and a free shares a row write's cycle.
     - Workload conflict-free phase, and a free-heavy phase at full raw ingest with no ingest loss.
   * - R3
     - medium
     - A read named only {batch, pair}, so it could not choose attribute 2p or 2p+1.
     - Reads name {batch, attribute, vertex}.
     - The testbench reads both attributes of every slot it writes.
   * - R4
     - high
     - A valid bit tested before it changed let a duplicate free two cycles later release granules already given to
       another slot, whose rows were then overwritten without an error.
     - Two-bit slot state, tested and changed in one cycle at the bank input stage.
     - Directed duplicate free and duplicate ingest tests, and both Murphi models.
   * - R5
     - high
     - A slot accepted into a full bank waited without bound, and a free of it before publication leaked its granules.
     - Worst-case run reserved at the first beat, ingest held until one is free, free of a WRITING slot applied at
       publication, and a stated publication bound and capacity rule.
     - Full-bank test in run ``full``, ending with FREE_GRANULES at 128 in every bank.
   * - R6
     - medium
     - A write during a core reset landed with OKAY on reset registers, and an APB reset mid-request could land a write
       with an address that no access carried.
     - Core half of the bridge reset from ``presetn``, error answer during ``rst_n``, and held buses loaded only while
       idle.
     - Reset tests for each reset alone, mid-traffic and mid-access, and an access in the first cycle after each.
   * - R7
     - medium
     - A queued free let a later read return data, and a re-ingest of the slot was dropped as an overwrite.
     - A free takes effect when granted, within a stated window, and an ingest of a slot with a queued free waits.
     - Race tests in run ``order``: read after free inside and outside the window, and free followed by re-ingest.
   * - R8
     - medium
     - The header and half A stacked on the west flank (126 um) did not fit a bank of 125 to 128 um at BATCH 4 or 5.
     - Two residual macros on each flank (84 um), and the header at the south end of the logic column.
     - Bank floorplan at the chosen BATCH and the floorplan check in CI.
   * - R9
     - medium
     - BATCH was to be chosen on the synthesized count, but the planned 24,000 cells are placed cells, and the top does
       not scale with BATCH.
     - BATCH set from the placed bank count, the top's size corrected from its own count, and the outline fixed with
       the growth factor.
     - Cell counts at synthesis, placement and routing in the runs table, and the outline derivation of the plan
       (Attribute compression codec and ring store, section RTL freeze).
   * - R10
     - medium
     - At BATCH 8 with each pair compressing to one granule, every slot reserves 4 granules and is trimmed only after
       the next slot has reserved. After two batches a bank holds 32 granules and has 96 free in runs of three, so it
       accepts nothing.
     - After classification the slot is placed again at the first fit of its exact size, counting its own reserved run
       as free, and the rest of the run is released.
     - Directed one-granule fill in run ``full``, and the allocator test of the reference model.
   * - R11
     - high
     - With registered ready a port holds two requests. A free of an idle bank could be granted while an earlier read
       of its slot still waited behind another bank's read in its port, so that read returned the error.
     - Each free records per port the requests held at the end of its acceptance cycle, counts them down on that
       port's grants and is granted only at zero. The window from acceptance to effect was set at 32 cycles, and
       R16 later widened it.
     - Directed race in run ``order``, and the pipeline model with two banks.
   * - R12
     - high
     - A rejected claim or a broken beat sequence never returned its reserved run, so repeated errors used up the
       free map and ingest hung.
     - A rejected claim releases the whole run. A broken sequence abandons the slot (buffer and run released, state
       back to EMPTY), and the interrupting beat starts a new slot.
     - Repeated overwrite and order errors, then FREE_GRANULES back to 128.
   * - R13
     - high
     - The scheduler cannot tell which write grant the bank uses for a header write, so a free granted with it read the
       single-port header macro in the same cycle.
     - At most every second write grant carries a free, and the header is written only in a write grant without one,
       even an idle one. Publication follows the grant that completes rows and header.
     - Free-heavy traffic during raw ingest, and the pipeline model.
   * - R14
     - high
     - An asynchronous assertion of ``presetn`` reached the bridge's core half between two clock edges and left CTRL
       half loaded.
     - The core half is reset from ``presetn`` through ``acc_reset_sync`` on ``clk`` and two plain ``clk`` registers,
       so assertion is synchronous there too.
     - APB reset alone during a CTRL write in run ``reset_apb``, and the crossing check.
   * - R15
     - high
     - At BATCH 8 the four ports read bank 0 back to back while four raw slots of batch 0 arrive. Write grants come one
       in nine cycles, so at the fourth slot's last beat about 28 rows of the older slots are still queued, and that
       slot is published more than 240 cycles later, against the bound of 10·BATCH + 24 (104) that the interface
       note then gave.
     - The interface note states the bound that the rules give, with margin, as 40·BATCH + 32 cycles (352 at
       BATCH 8). Giving row writes a larger share of a busy bank was rejected because it lowers the read rate there.
     - A directed run with all four ports on the bank being written, checking every publication against the bound.
   * - R16
     - high
     - The four ports keep bank 1 busy with reads and frees of bank 1 are accepted in consecutive cycles. Each free
       waits for the reads that its counts hold and for the frees ahead of it, up to 57 cycles after its transfer by
       the scheduler rules, so a read of its slot accepted more than 32 cycles after the free can still return data,
       against the 32-cycle window that the interface note then gave.
     - The interface note states a window of 96 cycles, above the 57 that the rules give (Attribute compression codec
       and ring store, section Publication and free bounds).
     - The same saturated run with four queued frees, reading each slot 97 cycles after its free.
   * - R17
     - high
     - The decoding rule of the plan (Attribute compression codec and ring store, section Decoding) read v[P] from
       half-row s whenever i = P. For a raw attribute with CTRL.provoking_last set, P = BATCH - 1 but half-row s holds
       vertex 0, so a read of vertex BATCH - 1 returned vertex 0.
     - The rule applies to all-CONST and compressed attributes only. A raw attribute reads half-row s + i for every i.
     - Reference model decoder test, and raw workload data with CTRL.provoking_last set, reading every vertex.
   * - R18
     - medium
     - Found by the message model. A slot is freed while still WRITING and ingested again at once. The free makes it
       WRITING_FREED, and the new claim finds that state and is rejected with ERROR.ingest_overwrite, although the
       table of the interface note (Interface of acc_top and acc_bank, section Meeting on one slot, granule, bank,
       queue or register) said the claim sees EMPTY.
     - No change to the design, because holding the claim would need the state of every slot at the north port. The
       interface note states the outcome, and that a slot freed unpublished is not reused within the publication
       bound of R15 after its last beat.
     - Message model variant ``messages_early_reuse``, which fails as expected.
   * - R19
     - high
     - Found by the top's sign-off run (top-25). The return went from the bank output register to the port output
       register in one cycle, about 470 um from the far banks, and missed setup at SS on 253 endpoints, most of them
       from ``u_bank7`` and ``u_bank0``. The worst was -77.5 ps from ``u_bank5/rsp_port[0]`` to
       ``u_return/rsp_data[229]``. Of these paths 211 start at ``rsp_port``, whose compare gated every data bit in
       the merge.
     - A return transport register for every bank at E9 holds the port decoded to a one-hot select, the data and the
       error bit, and the merge of the eight banks feeds the port output register at E10. The latency becomes 11
       cycles against the specification's 12. The other spare cycle is kept for a register on the grant path, where
       no endpoint missed setup in that run. The slot state is still tested at E2 and the residual access made at E5,
       so the ordering rules, the publication and free bounds and the free window of R16 stand (Attribute compression
       codec and ring store, section Publication and free bounds).
     - Workload run, which fails any return without contention or at conflict-free offsets that does not come
       exactly at the specified latency (``read_latency_rd0`` to ``read_latency_rd3``). Free race tests in run
       ``order`` (a free racing 60 reads of its slot, with data before the free and the error after the window) and
       run ``full`` (every freed slot read after its window). Run ``reset_core``, in which the return outputs must be
       low from the second rising edge after the assertion.
