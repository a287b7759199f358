Attribute compression codec and ring store
==========================================

The block stores the attribute vectors of vertex batches in compressed form and returns them one decoded vector at a
time. It sits in each graphics processing cluster between the geometry front end (north) and the attribute
interpolators (south), and is controlled over APB (west). It runs at 1.06 GHz (943 ps) at the SS corner (0.63 V,
100 C) on ASAP7.

``acc_top`` holds ingest, slot allocation, the read scheduler, the return path and the registers. Eight identical
``acc_bank`` partitions stand in one row below the ingest strip and above the scheduler strip. Each bank encodes the
batches steered to it and holds 64 Kbit of packed residuals in four ``fakeram_256x64`` and 256 headers in one
``fakeram7_256x32``, 40 macros in all. The first estimate was about 24,000 placed cells a bank and 18,000 at the top,
42,000 unique and 210,000 placed. The measured sizes that replace it are given under Sizing.

Ports, registers and the outcome of every meeting of two requests are specified in the interface note (Interface of
acc_top and acc_bank).

Structure
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - top
     - ``acc_ingest``
     - north port register, beat order check, steering by batch bits 2:0, ingest bus to the banks
   * - top
     - ``acc_alloc`` (8)
     - 128-granule free map of one bank, in the north strip above it, with reservation, re-placement and release
   * - top
     - ``acc_sched``
     - four reader port registers (two entries each) and one operation a cycle for each bank
   * - top
     - ``acc_free_queue``
     - four-entry free queue for each bank, with the per-port counts of each entry
   * - top
     - ``acc_return``
     - a return transport register for each bank and the merge into the four port output registers
   * - top
     - ``acc_regs``, ``acc_apb_bridge``
     - register file in the core domain, APB3 slave on ``pclk`` and the handshake into the core domain
   * - bank
     - ``acc_stage``
     - four slot buffers of ``BATCH`` x 256 bits, clock gated per beat
   * - bank
     - ``acc_classify``, ``acc_pack``
     - component classes, masks, stride and size, then packing into half-rows
   * - bank
     - ``acc_write``
     - re-placement request, row and header writes in granted cycles, publication, free handling
   * - bank
     - ``acc_read``, ``acc_decode``
     - header and residual access, word and provoking selection, field expansion

SRAMs, clock gates and synchronizers stand behind the wrappers ``acc_res_sram``, ``acc_hdr_sram``,
``acc_clock_gate``, ``acc_sync`` and ``acc_reset_sync``. The banks' ready flags and write demand reach ``acc_ingest``
and ``acc_sched`` last, up to 560 um from their pins. There they meet the earlier terms in ``acc_late_merge``, and the
resulting pop or grant selects between next states formed without them in ``acc_late_mux``. Synthesis keeps both as
modules of their own, so each flag stays one AND-OR and one multiplexer from the registers. The scheduler's take of a
free queue's head, decided from the port buffers and the write demand, likewise selects each queue entry's next value
in ``acc_late_mux``.

Encoding
--------

Each attribute of a slot is encoded on its own from the ``BATCH`` vectors of its batch, v[0] to v[BATCH-1]. The
provoking vertex P is vertex 0, or vertex BATCH-1 when the slot's provoking_last bit is set.

Component classes
~~~~~~~~~~~~~~~~~

Each component c (x, y, z, w, with c = 0 to 3) gets a class.

.. list-table::
   :header-rows: 1

   * - Class
     - Code
     - Condition
     - Residual
   * - RAW
     - 0
     - neither of the others
     - 32 bits, the value
   * - SHARED
     - 1
     - every exponent field (bits 30:23) equal, values not all equal
     - 24 bits, {sign, mantissa} = {bit 31, bits 22:0}
   * - CONST
     - 2
     - every value bit-identical
     - none

Words
~~~~~

Each vertex other than P gets a word. Bits 3:0 are the mask, with bit c set where v[i][c] equals v[P][c] bit for bit
(always set for a CONST component). The residuals of the components whose mask bit is clear follow from bit 4 upward
in x to w order, each of its class's length. The word's length is 4 plus the residual lengths. The stride S of the
attribute is its longest word rounded up to a multiple of 8 bits.

The non-provoking vertices are numbered in increasing vertex order, giving word number j = i - 1 when P = 0 and j = i
when P = BATCH-1.

Layout in half-rows
~~~~~~~~~~~~~~~~~~~

A slot is a sequence of half-rows, 128 bits each. Half-row h of a slot whose base granule is g lies in row 2g + h/2
(rounded down), in half A for even h and half B for odd h. The half-rows of attribute 2p come first and those of
attribute 2p+1 follow at once.

- With every component CONST, the attribute is all-CONST and takes two half-rows, each holding v[P].
- Otherwise, with S at most 64 and compression enabled for the slot, the attribute is compressed. Its first two
  half-rows hold v[P] (so one copy lies in each half), and the words follow, W = floor(128/S) to a half-row. Word j
  lies in half-row 2 + floor(j/W) of the attribute, at bits (j mod W)·S upward, and unused bits are zero.
- Otherwise the attribute is raw, and vertex i is half-row i of the attribute.

.. list-table::
   :header-rows: 1

   * - Form
     - Half-rows of the attribute
   * - all-CONST
     - 2
   * - compressed
     - 2 + ceil((BATCH-1)/W)
   * - raw
     - BATCH

A word with three residuals is at least 4 + 3·24 = 76 bits, so a compressed attribute has S between 32 and 64 and W
between 2 and 4. A slot takes ceil(H/4) granules for its H half-rows, 1 to ceil(2·BATCH/4). With compression disabled,
both attributes are raw and all-CONST is not used.

Header
~~~~~~

The header macro holds one 32-bit word for each of the bank's 256 slots.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - base granule
   * - 14:7
     - classes of attribute 2p, 2 bits a component, x in bits 8:7
   * - 18:15
     - stride code of attribute 2p
   * - 26:19
     - classes of attribute 2p+1
   * - 30:27
     - stride code of attribute 2p+1
   * - 31
     - provoking select (1 for vertex BATCH-1)

The stride code is 0 for a raw attribute and S/8 (4 to 8) for a compressed one. An all-CONST attribute has code 15
and every class CONST. The classes of a raw attribute are written as zero and not read. The slot's size follows from the
two codes.

Decoding
~~~~~~~~

To read vertex i of an attribute, the header gives the attribute's first half-row s (0 for attribute 2p, the half-row
count of attribute 2p for 2p+1) and its form.

- For an all-CONST attribute, or a compressed one with i = P, the result is v[P], from half-row s.
- For a raw attribute the result is half-row s + i.
- For a compressed attribute, one residual access reads half-row s + 2 + floor(j/W), which holds the word, and the copy
  of v[P] in the other half, which is half-row s or s + 1. Component c is v[P][c] where the class is CONST or the mask
  bit is set, {r[23], v[P] exponent, r[22:0]} for a SHARED residual r, and r for a RAW one.

The decoder rebuilds every vector without loss.

Memory map
----------

The residual store of a bank is 256 rows of 256 bits, two rows to a granule. The macro address is the row number, so
granule g holds rows 2g and 2g + 1. Half A and half B each have their own address in a read, and both take the same
address in a row write.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance role
     - Row bits
     - Half
   * - ``fakeram_256x64`` 0
     - half A, low word
     - 63:0
     - A
   * - ``fakeram_256x64`` 1
     - half A, high word
     - 127:64
     - A
   * - ``fakeram_256x64`` 2
     - half B, low word
     - 191:128
     - B
   * - ``fakeram_256x64`` 3
     - half B, high word
     - 255:192
     - B
   * - ``fakeram7_256x32``
     - header
     - 31:0 of the header word
     - none

The header macro's address is the slot's header index {batch[6:3], pair}, and its word has the layout given under
Encoding. A half-row of 128 bits is bits 127:0 or 255:128 of a row, so component x of a stored vector lies in
bits 31:0 of its half.

Read and write pipelines
------------------------

Reads have one fixed latency for every bank, so returns on a port come back in request order and need no ready. Edge
E\ *n* ends cycle *n*, and the request is transferred at E0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - E0
     - reader port register
     - south centre
   * - E1
     - scheduler grant for each bank
     - south centre
   * - E2
     - bank input register, slot state test and change
     - bank, up to about 470 um away
   * - E3
     - header macro clocked
     - bank
   * - E4
     - header register, addresses of both halves formed
     - bank
   * - E5
     - residual macros clocked, each half at its own address
     - bank
   * - E6
     - residual row register
     - bank
   * - E7
     - decode register (word and provoking vector selected)
     - bank
   * - E8
     - bank output register
     - bank
   * - E9
     - return transport register (one-hot port select, reset, with data and error)
     - between the bank and the south centre
   * - E10
     - port output register, after the AND-OR merge of the eight banks
     - south centre

The return is valid in cycle 11, so the latency is 11 cycles against the specification's 12, on every port and every
bank. We kept two spare cycles, one for a transport register on the grant path and one on the return path, to be
added for all banks at once if the far banks missed timing. Run top-25 missed setup at SS on 253 endpoints from the
bank outputs (``rsp_port``, ``rsp_data``, ``rsp_valid``) into the port output registers. The worst was -77.5 ps from
``u_bank5/rsp_port[0]`` to ``u_return/rsp_data[229]``. The return register is therefore now in place. The register of
each bank holds the return with its port already decoded to a one-hot select, which takes the compare out of the merge
cycle. No endpoint from the scheduler into the banks missed setup in that run, and the grant register is not added.
One spare cycle remains, and with it the latency would be 12.

A beat reaches its bank two register stages after the north port register. The hold decision ends in the ingest bus
register at the north centre, and a transport register beside each bank's allocator takes the beat flags the rest of
the way and starts the reservation. Index, data and CTRL take their second stage at the centre. The bank classifies a
slot in the cycle after its last beat, asks its allocator for the re-placement at the exact size, packs one vertex a
cycle for each attribute, and writes one row in each write grant. A row is chosen at E2 of the grant from the rows
ready then and is written at E5, so a grant that finds no row ready is idle.

Scheduler rules
~~~~~~~~~~~~~~~

The scheduler gives each bank one operation a cycle. Verification and the pipeline model use these rules as written.

- A read is granted from one of the ports that request the bank, in round robin.
- Otherwise the bank gets a write grant when it has write work: a ready row, a header to write, or an eligible free.
- Write work that has waited 8 cycles takes the next cycle. A write grant clears the wait count, unless the head of
  the bank's free queue is eligible in that cycle and either the grant may not carry it or another free is queued
  behind it. Queued frees that have waited therefore take consecutive write grants, a free in every second one.
- A free is eligible at the head of its bank's queue once its per-port counts are zero. At acceptance it records how
  many requests each port holds at the end of that cycle before the cycle's grants, and each grant of that port counts
  one down in the cycle after it.
- A write grant carries the eligible free only if the bank's previous write grant carried none.
- The bank writes a header only in a write grant without a free, even one with no row to write.
- A slot is published at E2 of the grant that completes its rows and its header.

A free reads the header at E3 and a row write uses the residual macros at E5, so the two share a cycle. The header
write also uses the header macro at E3, and the alternation above keeps it apart from the free's header read without the
scheduler knowing which grant the bank will use for it.

Slot buffers
~~~~~~~~~~~~

A slot holds its buffer from its first beat until its last row has left the buffer and the next slot's first beat has
landed. For one beat a cycle into one bank, the N buffers must cover that time, which gives N·BATCH ≥ 2·BATCH + 8 with
the planned terms below.

.. list-table::
   :header-rows: 1

   * - Term
     - Planned cycles
     - Measured
   * - beats
     - BATCH
     - BATCH
   * - classification
     - 1
     - 1
   * - re-placement round trip (request out, first fit in the allocator, result in)
     - 2
     - 2
   * - first row, from the new base to the first row write
     - 2
     - 0
   * - row writes of a raw slot (2·BATCH half-rows)
     - BATCH
     - BATCH
   * - release, from the last row to the next first beat in the buffer
     - 3
     - 2
   * - total
     - 2·BATCH + 8
     - 2·BATCH + 5

Four buffers give 4·BATCH ≥ 2·BATCH + 8, which holds for BATCH ≥ 4. At BATCH 4 the margin is zero (16 cycles against
16), and at BATCH 8 it is 8 cycles. If the measured terms besides the beats and row writes add up to 8 + e cycles,
four buffers need BATCH ≥ 4 + e/2, so the measured terms replace the planned ones here before BATCH is fixed. The raw
workload run at full ingest rate checks the result.

The measured terms come from the raw run at ``BATCH`` = 4 (a buffer is claimed again 13 cycles after its last claim
at the earliest). The first row leaves the buffer in the cycle in which the new base arrives, because the row grant
takes the base from the allocator's result directly.

The bank also places its slots one at a time, so its re-placement loop must fit in ``BATCH`` cycles as well. The loop
is the bank's request register, the allocator's search and result register, the bank's input register and the
bank's next request, 4 cycles. The allocator therefore serves a request in the cycle in which it arrives, because
one more register in the loop would hold one bank to 1.6 vectors a cycle. A reservation in the same cycle defers the
request by one cycle, and the 3 spare cycles of the buffers at ``BATCH`` = 4 absorb such delays.

Publication and free bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot's own work after its last beat is fixed by the rules above. The beat takes 2 cycles to the buffer, then come
1 cycle of classification and 2 of re-placement. The slot then needs BATCH row grants and one more at most for the
header, if the free alternation puts a free on its last row grant. Write work waits at most 8 cycles, so these
BATCH + 1 grants lie at most 9 cycles apart, and the last row is written 4 edges after its grant. That gives
5 + 9·(BATCH + 1) + 4 = 9·BATCH + 18 cycles (90 at BATCH 8) when no older write work waits in the bank.

A read at the head of its port waits for at most three reads of the other ports and one series of consecutive write
grants, because a second series would need 8 more read grants in the bank. A free accepted in the cycle of the read's
transfer or later counts the read, so the series carries at most the six frees that the bank's queue and the free port
can hold. That is 12 write grants, and one more for a row or a header when the next queued free is not yet eligible.
A read therefore waits at most 3 + 13 = 16 cycles at the head of its port.

A free waits for its per-port counts, then for the frees ahead of it, then for its own write grant. Each port holds
two requests at most. The first is at the head of its port in the cycle of the free's transfer at the latest and the
second follows it, so both are granted within 2·16 + 1 = 33 cycles. The counts are zero two cycles after the last
grant, 35 cycles after the transfer. Every free accepted earlier has zero counts by then too, because the requests
that it counts are among these. The free's grant then follows within 21 cycles:

- With up to five frees ahead of it in its bank's queue and the free port, the bank waits at most 8 cycles and then
  takes them and the free in at most 12 consecutive write grants, 8 + 11 = 19 cycles.
- When the head of the free port is a free of another bank held by that bank's full queue, the head enters after the
  queue's first take (8 + 1 cycles), and the free reaches its own queue 3 cycles later. Its bank then waits at most
  8 cycles and grants it in the second write grant, 9 + 3 + 8 + 1 = 21 cycles.

With one cycle from the grant to E2, a free takes effect within 35 + 21 + 1 = 57 cycles of its transfer. The
interface note states 96 cycles, which leaves 39 cycles of margin.

The publication bound assumes that no older write work waits in the bank. When the four ports hold a bank with reads,
write grants come at least once in nine cycles, and older slots in the other three buffers add 9 cycles a row. That
gives up to about 9·(4·BATCH + 2) + 9 cycles for publication. Queued frees only make write grants come more often.
Row and header writes alone get one write grant in nine cycles of a busy bank, because a larger share would cost read
rate there. The interface note (Interface of acc_top and acc_bank, sections Encoding and publication and Frees) states
bounds that cover the worst case with margin, publication within 40·BATCH + 32 cycles of the last beat (352 at
BATCH 8) and the effect of a free within 96 cycles of its transfer. The note Design review carries both cases (R15 and
R16).

The return transport register (E9) does not change these bounds. It lies after the bank output register, while the
slot state is still tested at E2 and a read still makes its residual access at E5, so a read's outcome and data are
settled before the register. A request leaves its port at its grant, and the per-port counts of a free follow grants,
not returns. The publication and free bounds derived above, and those stated in the interface note, therefore stand,
as does the rule that granules released by a free wait for the residual access of every earlier read. A read is
placed against the window of a free by the cycle of its transfer, not of its return, and the window does not change.
Only the return comes one cycle later. A register on the grant path would instead move the slot state test to E3, and
these bounds would then have to be derived again.

Capacity rule
~~~~~~~~~~~~~

Ingest accepts a slot for a bank only while the bank has a free run of ceil(2·BATCH/4) granules (4 at BATCH 8). A
bank whose free granules lie in shorter runs accepts nothing until a free joins them, and ingest stops for every bank
behind that first beat. A bank that holds k slots (stored or being written) has at most k + 1 free runs, so it always
accepts when its free granules number at least (k + 1)·(ceil(2·BATCH/4) − 1) + 1. At BATCH 8 with one-granule slots
this means at most 31 slots. The worst blocked state is 32 one-granule slots spaced four apart, with 96 granules free
in runs of three. Re-placement at the exact size removes the holes that reservation alone left (Design review, R10),
but frees in any order can still split the free space, so the rule stands.

Floorplan
---------

Bank area
~~~~~~~~~

The first estimate is 5,000 um2 of cells for the estimated 24,000 placed cells (an average of 0.21 um2, with scan flops
and placement repair). The slot buffers dominate, with 4·BATCH·256 flip-flops, 8,192 at BATCH 8, or about 3,000 um2 as
SDFHx1 (0.36 um2 each). The macros take 4 x 16.72 x 42 + 8.36 x 42 = 2,809 + 351 = 3,160 um2. At 52% utilization, with
macros counted, a bank needs (5,000 + 3,160) / 0.52 = 15,700 um2. The first estimate places the bank at about
116 x 136 um (15,780 um2), which the section RTL freeze revises.

Outline
~~~~~~~

The banks stand in one row with ``u_bank0`` at the west end.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Holds
   * - north strip
     - 15 um high, full length
     - ingest bus, the allocator of each bank above it, ingest pins, ``clk`` and ``rst_n`` at the centre
   * - bank row
     - 136 um high
     - eight banks of 116 um with seven plain channels of 10 um
   * - south strip
     - 30 um high, full length
     - scheduler, port registers and free queues at the centre, return registers along the length, reader and free pins
       at the centre
   * - west end
     - 20 um wide
     - APB bridge, registers, APB reset synchronizers, APB, ``pclk``, ``presetn`` and scan pins

The length is 20 + 8 x 116 + 7 x 10 = 1,018 um and the height 15 + 136 + 30 = 181 um. With the edge margins and the
rounding of the bank to the row and track grids, the first estimate is 1,020 x 185 um, 5.5:1.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that the README names. The outline follows from the bank runs and from the top's
global routing. Bank-8 placed 8,882 um2 of cells and macros (50% of its 17,859 um2 core) and ended at 9,886 um2 after
the clock tree, routing and the ECO (55%), a growth of 1.11 from placement to routing. At 52% of the routed area the
bank core is 9,886 / 0.52 = 19,010 um2.

The first freeze kept the strips of the estimate (15 um north, 30 um south) and the bank's aspect of 1.24. Top-8 showed
that the strips cannot carry the top at that height. Its global routing ended about 30,800 tracks over, nearly all at
the centre, and its placed netlist has about 2,300 nets across the centre line of the strips (200 to 530 in the north
strip alone, 950 in the south strip alone and 820 that join both strips). The router derates M2, M4 and M6 to about
20, 15 and 11 tracks a micron, 46 in all, so 45 um of strips give 2,070 tracks against 2,300 wires. At 60% use the
strips need 2,300 / (46 x 0.6) = 83 um. We take 35 um north and 53 um south (88 um, 57% at the centre), since the
return path and the scheduler make the south strip the busier one.

Taller strips at the bank height of the first freeze would take the outline to 4.5:1. The bank is therefore set to
the first estimate's height of 136 um and widened to hold the same 19,010 um2, which keeps the row near 5.5:1.

.. list-table::
   :header-rows: 1

   * - Figure
     - At freeze
     - Built by top-8 (bank-8)
   * - bank core
     - 139.7 x 136.1 um (19,010 um2)
     - 120.1 x 148.9 um (17,859 um2)
   * - bank outline
     - 140.8 x 137.2 um
     - 121.2 x 150.0 um
   * - bank step and channel
     - 150.720 um, 9.9 um
     - 131.136 um, 10.0 um
   * - strips
     - 35 um north, 53 um south, 20 um west
     - 15 um north, 30 um south, 20 um west
   * - top die
     - 1,216.9 x 226.5 um (5.37:1)
     - 1,060.2 x 196.3 um (5.40:1)

The margins are 0.54 um at both levels. The bank origins step on a 0.192 um grid, which keeps the banks' pins on the
top's M7 tracks. From the freeze on, an RTL change needs a reason from a report, a review or a failing test.

The channels carry no cells. The one between ``u_bank3`` and ``u_bank4`` carries the few signals between the north and
south centres (the check of ingest against queued frees). Signals to and from the registers run through the west end,
which joins both strips.

Bank floorplan
~~~~~~~~~~~~~~

The bank is a logic column between two macro flanks. Staging stands at the north edge beside the ingest pins, decode
at the south edge beside the scheduler and return pins, and packing, writing and reading between them.

- Half A's two macros stand on the west flank, mirrored (MY) so that their pins face east into the column.
- Half B's two macros stand on the east flank in R0, with their pins facing west.
- Each flank stack is 2 x 42 um plus a 1 um gap, so it fits the bank at every BATCH, and stands at the south end of the
  flank beside the read pipeline.
- The header macro stands at the south end of the column, beside the read pipeline's first stage, with its pins
  facing the logic.

Each ``fakeram_256x64`` has 139 signal pins on M4 along its left edge, so each flank brings 278 pins into the column
over 84 um, one pin per 0.3 um, and the header adds 75 at the south end. M4 has a 48 nm pitch, so these pins take one
track in six.

The bank's pins are on M6, centred on the top's M7 tracks so that the top's vertical wires land on them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Spacing
   * - north
     - beats, CTRL bits, reservation, re-placement, releases, ``buf_ready``, ``clk``, ``rst_n``
     - 332
     - 0.41 um over 136.8 um
   * - south
     - grants, ``wr_demand``, returns, error events, scan
     - 162
     - 0.63 um over the 102 um of the column

Timing budgets
--------------

Top ports
~~~~~~~~~

The budgets are the specification's and count from the mean clock arrival at the port registers. Every port is
registered at the port, and the port registers stand beside their pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input delay
     - Output delay
     - Left inside (setup, 30 ps uncertainty)
   * - ``ing_*``
     - north
     - 420 ps
     - 470 ps
     - 493 ps in, 443 ps out
   * - ``rd*``, ``free_*``
     - south
     - 380 ps
     - 420 ps
     - 533 ps in, 493 ps out
   * - ``apb_*``
     - west
     - 4.0 ns of ``apb_clk``
     - 4.0 ns
     - 5.97 ns each way
   * - every port in ``shift``
     - all
     - 4.0 ns
     - 4.0 ns
     - 5.97 ns each way

Ports are driven by ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF. The ready outputs fall under the same names, so
``rdK_req_ready`` and ``free_ready`` have the 420 ps budget.

Partition ports
~~~~~~~~~~~~~~~

Every bank input is registered at the bank input stage and every output comes from a register at the bank edge, and
the top drives and captures them from registers up to about 470 um away. We therefore give the top most of the cycle.

.. list-table::
   :header-rows: 1

   * - Bank ports
     - Budget (from the mean clock arrival)
     - Left inside the bank
   * - every input but ``clk``
     - arrives 400 ps after the edge
     - 513 ps to the input register, less its setup
   * - every output
     - must leave 400 ps before the edge
     - 513 ps from the clock edge to the pin

The top path is then checked as a whole against the bank's Liberty view. The bank side needs about 100 ps (clock to
output and a few um of wire), so the split leaves the top about 400 ps on the far-bank paths below.

Far-bank paths
~~~~~~~~~~~~~~

The centre of the row is at about x = 519 um and the middle of ``u_bank0``'s south edge at about x = 78 um, 441 um
apart. With up to 30 um across the strip, the grant path (E1 to E2) and the return path as first planned (from the bank
output register straight to the port output register) run about 470 um in one cycle. The allowances below come from
the SS library tables and the layer RC of the kit, and are estimates until the first placement run.

.. list-table::
   :header-rows: 1

   * - Item
     - Grant path
     - Return path
   * - clock to output, top register (DFFHQNx1 at SS)
     - 90 ps
     - in the bank's share
   * - 470 um of repeated M6 or M7 wire (about 0.55 ps/um with BUFx4 at SS)
     - 260 ps
     - 260 ps
   * - four chain multiplexers above the repeaters they replace
     - none
     - 60 ps
   * - setup of the capturing register
     - in the bank's share
     - 25 ps
   * - 5% derate
     - 18 ps
     - 17 ps
   * - total against the 400 ps budget
     - 368 ps
     - 362 ps

The return path missed this estimate on the routed top (see Read and write pipelines). Of its failing paths in run
top-25, 211 start at a bank's ``rsp_port``, whose compare with the port number gates every data bit in the merge. The
return now takes two cycles, from the bank output register (E8) to its bank's transport register (E9), which the
placer puts between the bank and the south centre, and from there through the merge to the port output register
(E10).

The long east-west wires run on M6 in the strips. The ingest bus takes index, data and CTRL from the north centre to
every bank. One register at the centre could not reach both ends of the row in a cycle (run top-5 missed the end banks'
inputs by up to 197 ps at placement), so each half of the row has its own bus register among its four banks, loaded only with a
beat for one of them. Its load flag is a register of its own in ``acc_ingest``, equal to the OR of the half's four
beat flags, because that OR in front of the enable of about 260 flops was run top-32's worst path after routing
(-68.9 ps). Loading in every cycle would have met the same timing, but each bank's input register would then also
take the beats of the other half, which raised the bank's power from 30.29 to 31.88 mW in its sign-off run.

The allocator registers the first-beat flag in the same cycle as the bank's transport register, and registers the
releases too, so its search and mark start from flops beside it. A reservation takes the cycle whenever both requests
come. The reservation searches the map alone. The re-placement searches for every size at once with its own reserved
run counted as free, and its size picks the mark and the base last, because the size and the run come late from the
bank. The allocator keeps its free-granule count in step with the map from the sizes it marks and releases. Status
sent to the west end (free-granule counts and error events) crosses up to about 1,000 um. The counts pass three
registers on the way, so FREE_GRANULES lags the free map by 3 cycles. The error events of each bank are registered
beside the bank before they are merged, and ERROR shows an event 4 cycles after the bank flags it. The read
multiplexer is registered, and the bridge takes its value one cycle after the access.

The first-beat hold also depends on the free queue, which stands at the south centre, the height of the bank row away
from the ingest register. The ingest keeps a copy of the queue and of the port buffer, registered twice on the way
north, and of the frees accepted at the port in the last two cycles, and compares the head with them, so that the
check starts from flops beside the head. A free granted in the two cycles before is still in the copy, so a first
beat can stay held two cycles after its free has taken effect.

The macro timing views are typical only (0.70 V, 25 C), and the sign-off timing applies a 10% derate to them, so every
macro path figure is an estimate. The header read (E3 to E4) and the residual read (E5 to E6) start with 218 ps from the
macro clock to its output in that view.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
   * - ``core_clk``
     - ``clk``
     - 943 ps
     - 10 ns
   * - ``apb_clk``
     - ``pclk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns

Uncertainty is 30 ps for setup and 8 ps for hold in both modes. Setup is checked at SS with 5% OCV and hold at SS and
FF. In ``shift``, ``scan_en`` and ``test_mode`` are held at 1 by case analysis, and in ``func`` both are held at 0. The
bank has only ``core_clk``.

The top's clock tree balances the banks' clock pins, counting each bank's own insertion delay from its Liberty view,
against the top's registers. Its trunk runs from the clk pin down the centre channel to the middle of the row's
height, where it splits into equal branches to the two strips, and in each strip a binary tree of equal branches
reaches one tap in the column of each bank. The tree builder works below the taps. The clock pin of each bank hangs
one level above its north tap, and buffers ahead of the early taps balance the mean arrivals of the taps. The port
registers at the north centre, south centre and west end are held near the mean arrival, because the port budgets
count from it.

Resets and the APB crossing
---------------------------

``rst_n`` is asserted asynchronously and released synchronously by an ``acc_reset_sync`` beside its pin, then sent to
each bank and to the west end as a registered synchronous reset. The banks have no asynchronous reset, since the ASAP7
scan flops (SDFH) have none. Apart from the reset synchronizers, every flop resets synchronously, and a reset does not
disturb a scan shift.

The only crossing is the APB bridge. A four-phase request and acknowledge pass through ``acc_sync`` two-flop
synchronizers, and the address, write data and read data are held stable while they cross and load only while the
handshake is idle. Each crossing path has ``set_max_delay -ignore_clock_latency`` of one core period (943 ps, the
specification's longest) and ``set_false_path -hold``. No clock group is declared, because it would remove that bound.

The bridge's APB half is reset by ``presetn`` through an ``acc_reset_sync`` on ``pclk``. Its core half is reset from
``presetn`` through an ``acc_reset_sync`` on ``clk`` followed by two plain ``clk`` registers, so both the assertion and
the release reach it on a clock edge and a half-loaded CTRL write cannot occur. The core half also sees ``rst_n`` and
answers every access made during a core reset with PSLVERR. The interface note (Interface of acc_top and acc_bank,
section Resets) gives the outcome of each reset alone.

Power
-----

Both levels use one supply pair (VDD, VSS). The specification's 2.5% static IR drop per rail is shared between the
levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.70 V (the typical corner of the IR check)
     - Path
   * - bank
     - 1.0%
     - 7.0 mV
     - from the bank's M6 pins to every cell and macro pin
   * - top
     - 1.5%
     - 10.5 mV
     - from the M9 feed points to the bank pins and the strip cells

The macros are counted at full rate, with 1.4 mW per ``fakeram_256x64`` and 0.8 mW per ``fakeram7_256x32``. That is
4 x 1.4 + 0.8 = 6.4 mW a bank (9.1 mA at 0.70 V) and 51.2 mW for the 40 macros. The logic power comes from the
workload run on the final netlist, and is entered here from the first power run.

- The bank has rails on M1 and M2 and straps on M5 (vertical) and M6 (horizontal). Its M6 straps are its power pins.
  The macros' M4 power pins are tied to the M5 straps above them.
- The top's M7 straps run over the banks and land on the banks' M6 straps. M8 and M9 form the mesh above them, and the
  feed points stand on M9.
- In the strips and the west end the top's own cells get rails on M1 and M2, tied up to M7 and the mesh.

Routing layers and Vt mix
-------------------------

The banks route on M1 to M6 with their pins on M6. The top routes signals on M1 to M7 and carries power only on M8
and M9 above that. The banks block M1 to M6 and M7 is vertical, so all east-west top wiring runs in the strips, on M2,
M4 and M6. The strips are sized for them in the section RTL freeze.

SLVT cells may be at most 35% of the cells at each level, and LVT is unrestricted. The share is counted on the final
netlist of each level.

Scan
----

Each bank has four chains and the top has four core chains and one APB chain, 37 in all.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chain
   * - 4·b + k (b = 0 to 7, k = 0 to 3)
     - chain k of ``u_bank``\ *b*
   * - 32 to 35
     - top core chains
   * - 36
     - APB chain

A chain stays in one clock domain, and the flops of ``acc_sync`` and ``acc_reset_sync`` are left out. Clock gates take
``test_mode`` on their test enable. The scan ports stand in the RTL with ``scan_out`` tied low, and the chains are
stitched in the layout. Synthesis does not map to scan flops or clock gates (the kit's don't-use list), so
``acc_clock_gate`` instantiates its ICG and scan insertion puts in the SDFH flops. Chain lengths come from the first
scan insertion of each level.

In mode ``func`` the serial ports are timed as ports of their chain's clock, and the core chains' ports over two cycles
(a multicycle path of 2). Scan enable is held low there, and no flop captures SI. The chip reads ``scan_out`` only in
mode ``shift``, and the value on these paths is not used in ``func``. The two cycles cover a bank's chain that crosses
up to 1 mm of the row to the west edge. Mode ``shift`` times the same ports against their 4 ns budget.

Technology change
-----------------

The current SRAM release withdraws ``fakeram_256x128``, on which the residual store was planned as two macros a bank.
We rebank each store on four ``fakeram_256x64``, as the memory map above gives, and keep the header on one
``fakeram7_256x32``. The rebanking leaves the read latency as it was, since both halves of a row are still read in
one access, and the write rate stays at one row a cycle. The return transport register, added later for timing, sets
the latency given under Read and write pipelines.

The kit set-up script copies the ASAP7 platform into the build folder without the withdrawn shape's views (LEF,
Liberty and Verilog model) and without the lines that name it, and changes nothing else. Every level is built from that
copy. A netlist and database check finds no instance of the withdrawn shape in the synthesized and final netlists and
databases of every level, and the testbench measures the read latency on every port.

Sizing
------

Cells are counted at the first synthesis of each level and again after placement, with scan flops and placement repair.
The planned sizes are placed sizes, so ``BATCH`` is set, within 4 to 8, to the value whose placed bank comes nearest the
first estimate. The slot buffers scale with ``BATCH`` at 1,024 flip-flops a step, and the buffer margin shrinks with it
(see Slot buffers). Nothing at the top scales with ``BATCH``, so the first estimate of the top is corrected from its own
count if it differs. Per-cycle throughput does not depend on ``BATCH``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
   * - bank cells at synthesis, BATCH 4, 5, 6, 8
     -
     - 29,618, 32,044, 34,506, 39,843 (trial synthesis, run batch-trial)
   * - bank cells, synthesized in the flow at BATCH 8 and 4
     -
     - 56,833 (bank-2) and 33,874 (bank-5)
   * - bank cells, placed with scan flops and repair, BATCH 4
     - 24,000
     - about 35,250 instances (bank-5)
   * - top cells, placed
     - 18,000
     - 54,863 at synthesis (with the eight banks as black boxes) and 72,040 after the clock tree with repair (run
       top-8)
   * - chosen ``BATCH``
     - 8
     - 4

Every ``BATCH`` gives a bank above the first estimate, and the count falls with ``BATCH``, so ``BATCH`` is 4.
The four slot buffers then hold 4,096 flip-flops, and the buffer rule above holds with 2 cycles to spare. The top's
size is corrected to its own count. The one-cycle first-fit search and mark over 128 granules, with the reservation
and every re-placement size searched in parallel, costs about 4,400 cells an allocator. The bank and top sizes
together make about 417,000 cells after routing of the bank and the top's clock tree (bank-8, top-8) against the
planned 210,000, which moves the outline. The outline is fixed at RTL freeze from these counts.

The first estimates in the table below are replaced by the measured counts at ``BATCH`` = 4.
They are the planned sizes from here on, and the specification's ceilings are twice the synthesized counts. Neither
level is padded or cut to meet the first estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Planned size (synthesized)
     - Specification's ceiling
     - Last sign-off run
   * - ``acc_bank``
     - 24,000
     - about 34,000
     - 68,000
     - 33,602 synthesized, 42,865 placed and routed (bank-13)
   * - ``acc_top``
     - 18,000
     - about 56,000
     - 112,000
     - 55,722 synthesized, 70,797 placed and routed after the ECO (top-25)

Model checking
--------------

The slot protocol (allocate, write, publish, read, free, reuse) is checked in Murphi before its RTL. One model covers
the messages at one bank, two slots, three granules and two readers. The other follows the bank pipeline cycle by
cycle with the scheduler rules above, and uses two banks so that a read can wait behind another bank's read in its
port. ``make model`` runs both. The note Slot protocol models gives what each model leaves out, the decisions that they
forced and their state counts.
