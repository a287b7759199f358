Top-32: late flags selected last, and clock leaves halved
==========================================================

Top-32 is the top built from 55cf164 on bank-13's views, in a work folder of its own (``make top-final
TOP_WORK=...``, then ``make top-eco``). It carries two changes against top-31:

- ``acc_ingest`` and ``acc_sched`` (928de49). The banks' ready flags and write demand meet the early terms of the pop,
  the takes and the port grants in ``acc_late_merge``, and these select between next states formed without them in
  ``acc_late_mux``. Both units are sequentially equivalent to their form at 84ac002 (``runs/late_select_equiv.sh``).
  With ideal wires at SS, the logic from the bank's clock pin to the ingest registers fell from 410 to 327 ps, and to
  the scheduler's port buffers from 452 to 324 ps. Synthesis gave 56,660 cells against 55,895.
- The tree step halves a leaf net wider than 40 um at the median of its longer side until every part spans at most
  40 um (55cf164). On top-31 a part cut along one side only drove flops 98 to 118 um away.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS (ps)
     - TNS (ns)
     - Hold (ps)
     - Notes
   * - synthesis, floorplan and placement (8 threads)
     - 4, 2 and 11 min
     - -1.2
     - 0.00
     - not read
     - top-31: -3.5 ps. The placement repair started at -253.0 ps over 549 endpoints (top-31: -320.7 ps over 894)
   * - clock tree (8 threads)
     - 7 min
     - -0.1
     - 0.00
     - +11.6
     - 780 hold buffers (top-31: 2,398); 37 leaves split with 63 new buffers (top-31: 44); skew over the registers
       and the banks' flops 112.9 ps at SS and 83.4 ps at FF; worst clock slew 60.8 ps at ``u_bank6/clk`` (top-31:
       -73.8 ps, TNS -10.90 ns, clock slew 98.5 ps)
   * - global route and repair
     - 17 min, 0 overflow
     - -5.0 at 2 endpoints
     - -0.01
     - not read (75 hold buffers)
     - the repair started at -22.2 ps over 112 endpoints (top-31: -69.2 ps over 396, and -32.2 ps at 25 after it)
   * - detailed route (14 threads)
     - 68 min
     - -68.9 (extracted, below)
     - -3.02
     - -11.0
     - 37,280 / 7,203 / 5,641 / 204 / 12 / 8 / 8 / 8 / 0 violations after passes 0 to 8
   * - final report and GDS
     - 13 min
     - not read
     - not read
     - not read
     - 12,407 timing repair buffers, 6,422 flops, 489,998 instances with 408,273 fill cells

Route stage
-----------

The ECO's first line reads the route stage's database on its extraction, before any change (top-31's same line
equalled its sign-off run):

.. code-block:: text

   eco: round 1 before: setup -68.9 ps, tns -3016.8 ps, hold -11.0 ps, 956 slew, 0 capacitance violations
   eco: 0 clock pins moved to a nearer leaf buffer

Top-31's line read setup -96.7 ps, TNS -8,745.6 ps, hold -4.5 ps and 1,000 slew pins. A timing session of our own on
the same database and extraction (OpenROAD, slow and fast corners) lists 13 failing setup endpoints, against 312 in
top-31's sign-off run before its ECO:

- 10 in ``half_data`` of the bus register of banks 4 to 7 (worst -68.9 ps at ``half_data[455]``). The path starts at
  ``u_ingest/bus_valid[4]``, passes the OR of the half's four beat flags, the register's load enable, and then a
  buffer tree to its 300 or so flops, behind a BUFx2 that drives 32.9 fF (164 ps of slew). The capture clock is 77 ps
  earlier than the launch clock. On top-31 this class missed by 15 ps at one endpoint.
- 3 in the allocator of bank 3 (``g_alloc[3].u_alloc/free_map``, worst -49.4 ps), behind ``u_bank3/place_base``
  (``top_allocator_class``).

No path behind ``buf_ready`` or ``wr_demand`` fails. Hold misses by up to 11.0 ps at the fast corner into
``u_ingest/entry_data`` from the input ``ing_data``, and by 2.1 ps and less into the ingest head and skid registers.

The ECO
-------

``make top-eco`` at 5c8d0d4, where only a comment of the ECO script had changed, made one round on top-32's routed
database in 104 minutes on 14 threads, 73 of them in detailed routing. Its lines:

.. code-block:: text

   eco: round 1 before: setup -68.9 ps, tns -3016.8 ps, hold -11.0 ps, 956 slew, 0 capacitance violations
   eco: 0 clock pins moved to a nearer leaf buffer
   eco: 0 buffers ahead of early taps
   eco: round 1 repaired: setup -6.3 ps, tns -10.7 ps, hold 8.0 ps, 1390 slew, 0 capacitance violations
   eco: 2810 new or resized cells
   eco: 12 new cells leave the channels
   eco: 282 drivers of nets across the bank row sized to BUFx16f_ASAP7_75t_R
   eco: 66852 nets to route again, 4570 of them touched
   eco: round 1 extracted: setup -46.6 ps, tns -2091.3 ps, hold -10.9 ps, 1439 slew, 0 capacitance violations

Detailed routing ended clean after pass 6 (38,368 / 8,048 / 6,357 / 300 / 19 / 1 / 0). The slew counts are against
the ECO's own 270 ps limit. The round narrowed the half bus register's class and the allocator class, but routing
every net again brought back paths behind ``buf_ready`` that the route stage had met: on its extraction the
worst endpoints are ``u_ingest/recent_tag[4]`` (-46.6 ps, from the free port's ``free_batch``), the ingest head, skid
and slot registers (-34.2 to -29.0 ps), ``u_free_queue/entry_counts[7]`` (-33.3 ps), the allocator of bank 3
(-28.4 ps) and ``half_data[376]`` (-28.2 ps). Hold misses by up to 10.9 ps at ``u_regs/error[0]``, and by 5.4 ps and
less into ``u_ingest/entry_data`` from ``ing_data``. Top-31's same round gave -120.7 ps, TNS -8,781.5 ps and hold
-21.3 ps.
