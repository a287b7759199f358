top-1: first placement of acc_top
=================================

The top was synthesized with ``acc_bank`` kept as a black box and placed on bank views written from the bank-2
placement (a LEF abstract and one Liberty view a corner, each written in its own session from the bank's constraints
without ``set_driving_cell``). Every figure here rests on those placeholder views and is an estimate.

.. image:: acc_top_place.png
   :width: 700

The outline follows the bank's LEF: 1153.9 x 210.9 um (5.47:1), banks 132.9 x 164.5 um at a step of 142.848 um, so the
channels are 9.95 um. The north strip is 15.8 um, the south strip 30.05 um and the west end 20.0 um. Cell area over
strip area, taps included, is 26.2% in the north strip, 4.9% in the south strip, 3.6% in the west end and 6.0% in the
channels.

::

    Cells at synthesis          55,341 (6,356 um2), of which the eight allocators 37,935
    Cells after placement       57,853 (3,219 repair buffers, 64 ties) and 13,955 taps
    WNS -304 ps, TNS -140 ns, 735 failing endpoints; hold WNS +27 ps (slow corner, ideal clocks)

Diagnosis
---------

- Ingest, 586 endpoints, -304 ps: from ``u_ingest/head_batch`` through the steering and hold logic to the ingest bus
  registers, about 20 cell stages, ending up to 500 um from the north centre where the placer pulled the bus
  registers toward the far banks.
- Allocators, 140 endpoints, -123 ps: from the ingest bus register ``bus_first[0]`` to ``free_map`` of a far
  allocator, a long wire followed by the one-cycle first-fit search and mark.
- APB, 9 endpoints, -139 ps: from the FREE_GRANULES copies, which the placer spread along the row toward the
  allocators, to the read multiplexer at the west end. An earlier run also missed the 943 ps crossing bound from the
  held APB address to the core read data by 75 ps for the same reason.

The top is also over its size: 55,341 cells against the plan's 18,000 and the sign-off limit of 1.5 times the locked
36,000. The allocators are two thirds of it.

A west-end fence for the bridge and registers was tried and dropped, because detailed placement failed on repair
buffers (DPL-0036).

top-2 to top-4: RTL changes
---------------------------

Each run changed the RTL at the causes above and was measured after detailed placement, before setup repair.

- top-2: a transport register per bank for the beat flags, the ingest's 256-bit data in two entries whose load
  enables come from flops, one search engine shared by reservation and re-placement, registered releases, and one more
  register on the APB read path.
- top-3: the free-granule count kept in step with the map instead of a popcount, three copy registers on the way to
  the registers, two stages for the free copies that the ingest compares against.
- top-4: each allocator registers the first-beat flag itself, the count's late select, and each bank's take decision
  from its own status only.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells at synthesis
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Placed cells
   * - top-1
     - 55,341
     - -304
     - -140
     - 735
     - 57,853
   * - top-2
     - 49,182
     - -857
     - -79.7
     - 341
     - 67,377
   * - top-3
     - 42,766
     - -552
     - -59.0
     - 263
     - 60,419
   * - top-4
     - 43,496
     - -415
     - -21.7
     - 199
     - 61,162

top-1 was measured on an older synthesis, so its WNS is not comparable with the later runs, whose worst paths are in
the allocators. In top-4 about 104 endpoints in the allocators fail by up to 415 ps (``free_count``, ``free_map``,
``rsv_base``), about 89 in the ingest by up to 243 ps, and 6 on the APB read path by up to 60 ps. ``scan_in`` to
``u_bank7`` (-118 ps) and one bank ``rst_n`` (-36 ps) fail too.

Most of what remains is placement. The global placer reported about 70% of its tiles overflowed in routability mode,
and allocator and ingest cells drifted into the channels and the south strip, adding 300 to 500 ps of detour to the
worst paths. The next attempt is in the flow: a region for each allocator above its bank and for the ingest at the
north centre, and blockages in the channels. In the RTL, the reservation base can be computed every cycle from the
registered map, which takes the search out of the reservation path.

Not run: clock tree, routing, IR drop, and the top's own scan chains.

top-5 to top-7: regions, halves of the bus and the parallel search
------------------------------------------------------------------

These runs used bank views written from the bank's clock tree database with placement estimates (``make
bank-early-views``), so that the top could be placed while the bank routed. Every figure here is an estimate.
Timing is after setup repair at placement, with ideal clocks.

- top-5 added scan flops and chains at the top, a placement region for each allocator over its bank and one for the
  ingest at the north centre, and setup repair after detailed placement. Detailed placement failed
  (``[ERROR DPL-0036] Detailed placement failed``, on 785 instances), because it keeps every cell that is not a member
  out of a region, and the repair buffers are not members. The regions now serve global placement only and are
  removed after it. Run on again from the repaired placement, the design showed the ingest bus to the end banks (-197
  ps at ``beat_data``), the allocators' search (-170 to -335 ps), and two scan outputs at -2,201 ps.
- top-6 put the two bus registers of the halves inside the ingest, whose region then held them at the centre. It was
  stopped at global placement, and the registers moved to the top level.
- top-7 had the bus registers of the halves and the allocator's parallel search.

::

    top-7   WNS -1475.2 ps (scan_out[35]), TNS -11.6 ns, 441 failing endpoints
            next worst: u_bank7/beat_data[32] -198.4, u_regs/free_relay[60] -178.0, u_bank6/beat_data -158.9,
            u_free_queue/entry_counts -63.6 (189 endpoints), u_sched/head_req -37.7, g_alloc[*] free_map -31.6

.. list-table::
   :header-rows: 1

   * - Endpoints
     - top-5 (ps)
     - top-7 (ps)
   * - bank ``beat_data`` and ``beat_index``
     - -197
     - -198 (5 endpoints)
   * - allocators
     - -335
     - -32
   * - free queue
     - -182
     - -64
   * - scheduler
     - -131
     - -38
   * - ingest
     - -120
     - -41
   * - registers
     - -110
     - -178
   * - scan outputs
     - -2,201
     - -1,475

The scan outputs of core chains 33 and 35 end at flops 500 and 1,000 um from the west edge, and the stitcher's buffer
drove the whole wire to the port. A port has no slew limit, so the repair resized the buffer and left the wire whole.
The first relay register of bank 7's free-granule count was placed at the west end, 1 mm from the allocator. The
next run moves each such scan buffer beside its port before the repair, and holds the count relays in the allocator
regions about two thirds and one third of the way west.

In mode ``func`` the scan ports had a bound of one core period. Bank 6 and 7 chains cross the row to the west edge, and
placement estimates gave them about 1,100 ps. Scan enable leaves these paths unobserved in ``func``, so they are now
timed over two cycles there, and mode ``shift`` times them against their budget.

