Interface of acc_top and acc_bank
==================================

The block stores the attribute vectors of vertex batches in compressed form and returns them one vector at a time.
The geometry front end writes on the north edge, the attribute interpolators read and free on the south edge, and
control runs over APB on the west edge. The plan (Attribute compression codec and ring store) derives the sizes and
budgets behind the behaviour given here.

All numbers below are for the parameter ``BATCH`` (vertices in a batch, 4 to 8). Its value is ``acc_pkg::BATCH`` and
the ID register reports it. A cycle is one period of ``clk``. A transfer on a valid/ready port happens in a cycle whose
rising edge samples both signals high.

Ports of acc_top
----------------

Every input is sampled by a register at the port, and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Function
   * - north
     - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock (943 ps), core reset (active low, asynchronous assertion)
   * - north
     - ``ing_valid``, ``ing_ready``
     - in, out
     - 1, 1
     - beat handshake, with ``ing_ready`` registered
   * - north
     - ``ing_batch``, ``ing_pair``
     - in
     - 7, 4
     - slot of the beat
   * - north
     - ``ing_data``
     - in
     - 256
     - one vertex, with attribute 2p in bits 127:0 and attribute 2p+1 in bits 255:128
   * - south
     - ``rdK_req_valid``, ``rdK_req_ready`` (K = 0 to 3)
     - in, out
     - 1, 1
     - read request handshake, with ready registered
   * - south
     - ``rdK_req_batch``, ``rdK_req_attr``, ``rdK_req_vertex``
     - in
     - 7, 5, 3
     - vector to read
   * - south
     - ``rdK_rsp_valid``, ``rdK_rsp_data``, ``rdK_rsp_error``
     - out
     - 1, 128, 1
     - decoded return, without ready
   * - south
     - ``free_valid``, ``free_ready``, ``free_batch``, ``free_pair``
     - in, out, in, in
     - 1, 1, 7, 4
     - slot release, with ``free_ready`` registered
   * - west
     - ``pclk``, ``presetn``
     - in
     - 1, 1
     - APB clock (10 ns, asynchronous to ``clk``) and APB reset (active low)
   * - west
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - APB3 request
   * - west
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - APB3 response
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 37, 37
     - scan (``scan_out`` is driven low in the RTL, and the chains are stitched in the layout)

Port timing
~~~~~~~~~~~

The budgets are the specification's, counted from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (max)
     - Output delay (max)
   * - ``ing_*``
     - 420 ps
     - 470 ps
   * - ``rd*``, ``free_*``
     - 380 ps
     - 420 ps
   * - ``apb_*``
     - 4.0 ns of ``apb_clk``
     - 4.0 ns of ``apb_clk``
   * - every port in mode ``shift``
     - 4.0 ns
     - 4.0 ns

Ports are driven by ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF. ``rdK_req_ready`` and ``free_ready`` have no budget
of their own in the specification and are held to the decoded return's 420 ps.

Data units
----------

- A vector is FP32x4, 128 bits, with component x in bits 31:0, y in 63:32, z in 95:64 and w in 127:96.
- A slot is one attribute pair (attributes 2p and 2p+1, p = 0 to 15) of one batch. Ingest and free name it by
  {batch, pair}. Its bank is batch bits 2:0 and its header index in the bank is {batch[6:3], pair}, 8 bits.
- A read names one vector by {batch, attr, vertex}. The pair is attr bits 4:1 and attr bit 0 selects 2p or 2p+1.
- A granule is 512 bits, two residual rows. Each bank has 128 granules in 256 rows of 256 bits.
- A row is split into half A (bits 127:0, macros 0 and 1) and half B (bits 255:128, macros 2 and 3). In a read, each
  half has its own address.

Ingest
------

A slot is written as ``BATCH`` beats, vertex 0 first, one vertex a beat. The first beat of a slot is a beat whose
{batch, pair} differs from the previous beat's, or any beat after a complete slot.

The first beat is held in the north port register until all of these hold:

- its bank has a free slot buffer,
- its bank has a run of ceil(2·BATCH/4) contiguous free granules (4 at ``BATCH`` = 8),
- no free of the same slot accepted before the cycle in which the beat leaves the port register has yet to take
  effect, and
- at least ``BATCH`` cycles have passed since the previous first beat to the same bank left the port register.

Only a broken beat order brings two first beats to one bank closer than ``BATCH`` cycles, and the last condition holds
the later one until then. The port register holds two beats, so one more beat can be transferred behind a held first
beat, and ``ing_ready`` is low from the cycle after that transfer until the first beat has left.

The other beats of a slot are never held. One beat a cycle is accepted while nothing holds a first beat. Each slot uses
the values of CTRL.compress_enable and CTRL.provoking_last in effect in the cycle in which its first beat leaves the
port register, and a later write of CTRL does not change a slot already started.

Consecutive first beats to one bank therefore leave the port register at least ``BATCH`` cycles apart. Status returns
to the ingest stage within 4 cycles, so ``BATCH`` must be at least 4.

Slot claim
~~~~~~~~~~

When the first beat passes its bank's allocator, the first free run of the worst-case size is reserved for the slot.
One cycle later, at the bank input stage, the slot state is tested and changed.

.. list-table::
   :header-rows: 1

   * - State at the first beat
     - Outcome
   * - EMPTY
     - the slot becomes WRITING and its beats fill a buffer
   * - WRITING, WRITING_FREED or VALID
     - the beats are consumed and nothing is stored. The reserved run is released and ERROR.ingest_overwrite is set

Beat order
~~~~~~~~~~

A beat whose {batch, pair} differs from the slot being filled before all ``BATCH`` of its beats have arrived sets
ERROR.ingest_order, also when the interrupted slot's claim was rejected. An interrupted slot whose claim succeeded is
abandoned. Its buffer and its reserved run are released, and its state returns to EMPTY (from WRITING or
WRITING_FREED). One whose claim was rejected keeps its state, as the Slot claim table gives. The interrupting beat is
the first beat of a new slot, and is held and claimed as any first beat.

Encoding and publication
~~~~~~~~~~~~~~~~~~~~~~~~

After its last beat the slot is classified and encoded as the plan (Attribute compression codec and ring store,
section Encoding) gives. Once its exact size is known, the slot is moved to the first free run of that size in the
free map of the bank, counting its own reserved run as free, and the rest of the reserved run is released. The rows
and the header are then written, and the slot is published. Publication turns WRITING into VALID, and WRITING_FREED
into EMPTY with its granules released.

Every slot whose claim succeeds is published within 40·BATCH + 32 cycles (352 at ``BATCH`` = 8) of the transfer of its
last beat. This covers four ports holding the bank with reads while older slots wait to be written. With no read on
the bank the bound is 9·BATCH + 18 cycles.

A bank whose free granules are split into runs shorter than the worst case accepts no new slot until a free joins
them. Ingest then stops for every bank, since there is one north port. This is the capacity rule.

Reads
-----

A read of a VALID slot returns the vector exactly as it was ingested. A read of a slot in any other state, or with
``rdK_req_vertex`` at or above ``BATCH``, returns zero data with ``rdK_rsp_error`` set and sets ERROR.read_invalid.

Returns on each port come back in request order. Without contention the return is valid exactly 11 cycles after the
transfer of the request (against the limit of 12), on every port and from every bank. A request waits longer only when
another port or a write grant holds its bank, or when the request ahead of it in its port waits. Write grants follow
the scheduler rules of the plan (Attribute compression codec and ring store, section Scheduler rules). The outcome of
a read is decided when its grant reaches the bank input stage (E2), as the bank pipeline below gives. The return then
passes the bank output register (E8), a transport register for its bank in the top (E9) and the port output register
(E10).

Conflict-free offsets means that the four ports read four different banks, none of which is being written. There each
port returns one vector a cycle while ingest writes two vectors a cycle.

Frees
-----

A free names a slot. It is queued for the slot's bank (four entries a bank) and takes effect when its bank's scheduler
grants it, at the bank input stage, at most 96 cycles after its transfer at the port. The free port holds two frees.
``free_ready`` falls when both are held, which happens when the older one's bank queue is full.

.. list-table::
   :header-rows: 1

   * - State when the free takes effect
     - Outcome
   * - VALID
     - the slot becomes EMPTY and its granules are released
   * - WRITING
     - the slot becomes WRITING_FREED. Its granules are released when it would have been published
   * - EMPTY or WRITING_FREED
     - nothing changes, and ERROR.free_invalid is set

Meeting on one slot, granule, bank, queue or register
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - read and free of one slot accepted in the same cycle
     - the read is taken first and returns the data
   * - read accepted before a free of its slot
     - returns the data. The free is granted only after every read accepted in the same cycle or earlier, on any
       port, has been granted
   * - read accepted after a free of a VALID slot, before the free takes effect
     - returns the data or the error, and both are correct
   * - read accepted after the bound of a free of its slot (section Frees) has passed
     - returns the error (unless the slot was written again)
   * - free and first beat of one slot
     - a free accepted before the cycle in which the beat leaves the north port register is applied first. The claim
       then sees EMPTY if the slot was VALID. If the slot was still WRITING, it stays WRITING_FREED until it would have
       been published, and a claim before then is rejected as an overwrite. The front end must therefore not reuse
       a slot that it freed unpublished until the publication bound (section Encoding and publication) has passed
       after the last beat of that slot. A free accepted in that cycle or later finds the new slot WRITING and makes
       it WRITING_FREED
   * - free of a slot and its abandonment in one cycle
     - the free applies first and finds WRITING, and sets no error. The abandonment then makes the slot EMPTY and
       releases its run. A new slot that claims the same buffer in that cycle is not affected
   * - two frees of one slot, back to back
     - the first applies. The second finds EMPTY or WRITING_FREED and sets ERROR.free_invalid
   * - two ingests of one slot
     - the second claim is rejected and sets ERROR.ingest_overwrite. The data of the first slot is kept
   * - granules released by a free
     - are not written again until every read granted before the free has made its residual access
   * - free and re-placement in one bank
     - a release that leaves the bank in cycle c is seen by every search from cycle c + 2
   * - reads from several ports to one bank
     - round robin between the ports. Write work that has waited 8 cycles takes the next cycle, and queued frees that
       have waited then take consecutive write grants
   * - free with a row write
     - a free shares the cycle of a row write. At most every second write grant carries a free, and the header is
       written in a write grant without one
   * - hardware event and W1C write of the same ERROR bit in one cycle
     - the bit is set
   * - counter increment and APB read in one cycle
     - the read returns the value before the increment

Free queue and port order
~~~~~~~~~~~~~~~~~~~~~~~~~

Each reader port holds up to two requests. Outside reset, ``rdK_req_ready`` is low in a cycle exactly when its port
held two requests after the edge before. When a free is accepted, it records for each port how many requests that
port holds at the end of that cycle, the one accepted in the same cycle included and a grant in that cycle not yet
subtracted. Each grant of that port counts one down in the cycle after the grant. The free can be granted once every
count is zero. This keeps the rule for reads accepted before the free when the bank of the free is idle and an
earlier read waits behind another read in its port.

Registers
---------

The registers are reached over APB3, 32 bits wide, at word addresses. ``apb_paddr`` bits 1:0 must be zero. Every
access ends with one ``apb_pready`` high cycle after a number of wait states that depends on the clock ratio and is not
specified. An access to an address not in the table, or with bits 1:0 nonzero, ends with ``apb_pslverr`` high, reads
zero, and sets ERROR.apb_address. A write to a read-only register is ignored and ends without an error.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0xACC001xx
     - bits 31:8 0xACC001, bits 7:0 ``BATCH``
   * - 0x004
     - CTRL
     - RW
     - 0x00000002
     - bit 0 provoking_last, bit 1 compress_enable, other bits read zero
   * - 0x008
     - ERROR
     - W1C
     - 0x00000000
     - bit 0 ingest_overwrite, bit 1 ingest_order, bit 2 read_invalid, bit 3 free_invalid, bit 4 apb_address
   * - 0x010 to 0x02C
     - FREE_GRANULESn
     - RO
     - 128
     - free granules in bank n (0 to 128), at most 3 cycles behind the free map
   * - 0x030
     - INGEST_BEATS
     - RO
     - 0
     - beats transferred at the north port, wrapping at 2^32
   * - 0x034 to 0x040
     - RETURNSK
     - RO
     - 0
     - cycles with ``rdK_rsp_valid`` high, wrapping at 2^32

Resets
------

``rst_n`` and ``presetn`` are independent. Each is asserted asynchronously and released synchronously inside the block.
``rst_n`` must stay low for at least 8 ``clk`` cycles and ``presetn`` for at least 4 ``pclk`` cycles, with both
clocks running.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - core reset alone (``rst_n`` low)
     - every slot becomes EMPTY, the free maps, buffers and queues are cleared, reads and returns in flight are dropped,
       and the registers take their reset values. A return can still be valid after the first rising edge of ``clk``
       after ``rst_n`` falls, with correct data, and none is valid after the second. ``ing_ready``, ``rdK_req_ready``
       and ``free_ready`` are low during the reset and until every bank has left it. An APB access counts as made
       during the core reset when the bridge's core half takes it while the core is in reset. Such accesses end with
       ``apb_pslverr`` and never wait for the reset to end. They change nothing and do not set ERROR.apb_address. An
       access whose setup phase starts less than four ``pclk`` cycles plus two ``clk`` cycles before ``rst_n`` rises
       can reach the core half after the reset and complete normally, address errors included.
   * - APB reset alone (``presetn`` low)
     - both halves of the APB bridge are reset. Core registers keep their values. An access in flight may or may not
       take effect, but never with an address or data that no access carried. ``apb_pready`` stays low until the
       bridge has left reset, so an access started in the first cycle after ``presetn`` rises waits and then completes
       normally.
   * - first cycles after ``rst_n`` rises
     - the ports raise their ready within 8 cycles. The first accepted transfer on each port behaves as after any
       reset. An APB access whose setup phase starts after ``rst_n`` has risen completes normally at the rated clocks.

The bridge's core half is reset from ``presetn`` through a synchronizer on ``clk`` followed by two plain ``clk``
registers, so that assertion also reaches it on a clock edge and cannot catch a write strobe half way.

Ports of acc_bank
-----------------

The partition has no asynchronous reset. Every input is registered at the bank input stage and every output comes from
a register. The plan (Attribute compression codec and ring store, section Partition ports) gives the port timing.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered in the top
   * - ``ctrl_compress``, ``ctrl_provoking_last``
     - in
     - 1, 1
     - CTRL bits that go with a first beat (valid with ``beat_first``)
   * - ``beat_valid``, ``beat_first``, ``beat_abort``
     - in
     - 1, 1, 1
     - a beat for this bank, its first-beat flag, and abandon of the slot being filled (may come without a beat, and
       comes before the beat of the same cycle)
   * - ``beat_index``, ``beat_data``
     - in
     - 8, 256
     - header index and vertex
   * - ``rsv_valid``, ``rsv_base``
     - in
     - 1, 7
     - the reserved run's base granule, one cycle after the first beat
   * - ``place_valid``, ``place_base``, ``place_count``
     - out
     - 1, 7, 3
     - re-placement request with the reserved base and the exact size (1 to 4), held until ``place_done``
   * - ``place_done``, ``place_new_base``
     - in
     - 1, 7
     - re-placement result
   * - ``gnt_read``, ``gnt_write``, ``gnt_free``
     - in
     - 1, 1, 1
     - grant of this cycle (``gnt_free`` only with ``gnt_write``)
   * - ``gnt_port``, ``gnt_index``, ``gnt_attr_odd``, ``gnt_vertex``
     - in
     - 2, 8, 1, 3
     - the read's port and vector, or in ``gnt_index`` the slot of a free
   * - ``wr_demand``
     - out
     - 1
     - rows or a header are waiting to be written
   * - ``buf_ready``
     - out
     - 1
     - a slot buffer is free
   * - ``rsp_valid``, ``rsp_port``, ``rsp_data``, ``rsp_error``
     - out
     - 1, 2, 128, 1
     - decoded return at the bank output register
   * - ``rel_free_valid``, ``rel_free_base``, ``rel_free_count``
     - out
     - 1, 7, 3
     - granules released by a free of a VALID slot
   * - ``rel_pub_valid``, ``rel_pub_base``, ``rel_pub_count``
     - out
     - 1, 7, 3
     - granules released when a WRITING_FREED slot would be published
   * - ``rel_drop_valid``, ``rel_drop_base``, ``rel_drop_count``
     - out
     - 1, 7, 3
     - a whole reserved run released by a rejected claim or an abandoned slot
   * - ``err_overwrite``, ``err_free_invalid``
     - out
     - 1, 1
     - one-cycle event flags for ERROR
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - four scan chains

Bank pipeline
~~~~~~~~~~~~~

A grant from the scheduler is registered at the bank input stage (E2). There the slot state is tested and changed for
every operation of the cycle in this order: publication of a slot, the granted read or free, then a claim. The header
macro is clocked at E3, the header register loads at E4, the residual macros are clocked at E5 with each half at its
own address, the row register loads at E6, the decode register at E7 and the bank output register at E8.

A write grant's row is chosen at E2 from the rows ready then and written at E5. A write grant without a free may also
write the header at E3. A slot is published at E2 of the grant after which all its rows and its header are written.
The releases of a grant leave the bank at E5.
