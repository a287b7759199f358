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

Sign-off after the ECO
----------------------

The DRC deck takes most of a full sign-off run at the top, so this run leaves it out: ``make top-views`` and then
``signoff run signoff/acc_top.toml -j 8`` with every other check (``--only``), on the ECO's database of 5c8d0d4.
It is not a full sign-off run. It ends ``SIGNOFF FAIL acc_top (not signed off): 25 passed; failed: slack,
electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults; not run: drc``. The failing checks:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 847 s
           fail slew/func/SS: 374 pins over; worst u_ingest/queue_relay_index[50]$_DFF_P_/D 0.8858 ns (at most 0.32), ...
           fail slew/func/TT: 303 pins over; ...
           fail slew/func/FF: 294 pins over; ...
   FAIL  slack        34 of 39 items passed, 849 s
           fail setup/func/SS: -0.059834 ns (at least 0), free_batch[0] to u_ingest/recent_tag[4]$_DFF_P_/D; 129 of
                15228 endpoints miss, by 2.107 ns in all
           fail hold/func/TT: -0.003952 ns (at least 0), u_regs/overwrite_q$_SDFF_PN0_/QN to u_regs/error[0]$_SDFF_PN0_/D;
                2 of 15206 endpoints miss
           fail hold/func/FF: -0.010937 ns (at least 0), u_regs/overwrite_q$_SDFF_PN0_/QN to u_regs/error[0]$_SDFF_PN0_/D;
                4 of 15206 endpoints miss, by 0.02427 ns in all

.. list-table::
   :header-rows: 1

   * - Check
     - top-32 after its ECO (this run, no drc)
     - top-31 after its ECO (``make signoff-top`` at 0ba17be)
   * - slack, setup at SS
     - -59.8 ps, 129 endpoints, -2.11 ns
     - -120.7 ps, 224 endpoints, -8.82 ns
   * - slack, hold at FF
     - -10.9 ps, 4 endpoints
     - -21.3 ps, 55 endpoints
   * - electrical, slew pins at SS / TT / FF
     - 374 / 303 / 294
     - 496 / 352 / 341
   * - clocks
     - passed (16 of 16)
     - passed (16 of 16)
   * - drc
     - not run
     - passed on 562 of 2,806 windows
   * - levels
     - failed in this run: the bank's report predated the changes to ``acc_ingest`` and ``acc_sched``, which the
       bank's bench simulates; passed once the bank was signed off again (below)
     - passed
   * - record
     - fails: latency 11 recorded as 10, cell area 8,620.4 against 8,388.7 um2, excepted endpoints 544 against 548,
       power 275.59 against 267.15 mW, timed endpoints 31,753 against 27,489 (all recorded from top-25)
     - failed on the same figures
   * - lvs, routing, crossings, equiv, gatesim, mutants, ir, sdc, constrained, goals and the rest
     - passed (25 checks in all)
     - passed (27 checks in all, drc among them)

The failing setup endpoints at SS, counted once each from the run's ``sta.tsv``:

- 51 in the ingest head, skid and slot registers, now from ``g_alloc[0].u_alloc/run_free`` (worst -34.2 ps at
  ``u_ingest/skid_pair[1]``). The allocator's status flag enters the pop as an early term, ahead of
  ``acc_late_merge``, and on the ECO's routes it came last. No path from ``buf_ready`` fails.
- 43 in the allocators, from the banks' ``place_base`` (worst -28.4 ps at ``g_alloc[3].u_alloc/free_map[92]``;
  top-31: 109).
- 21 from ``u_sched``'s request registers into ``u_free_queue``'s per-port counts (worst -33.3 ps at
  ``entry_counts[7]``).
- 6 in ``half_data``, from the ingest's read pointer and beat flags (worst -28.2 ps).
- 4 in ``u_sched`` from ``u_bank7`` and 4 others, among them the worst path: the free port's input ``free_batch[0]``
  into ``u_ingest/recent_tag[4]`` (-59.8 ps).

Hold misses at four endpoints in ``u_regs``, the worst from ``overwrite_q`` to ``error[0]`` (-10.9 ps at FF). The
project's own checks (flat timing, scan shift, Vt mix, withdrawn shape) were not run on top-32.

The bank was then signed off again on its unchanged databases with the new top-level modules in its bench (``make
signoff-bank`` at fccfb4f, 1,030 s): ``SIGNOFF PASS acc_bank: 29 passed``, record 23 of 23 (the random read rate
now 3.229 against 3.252 recorded, inside its tolerance). ``signoff run signoff/acc_top.toml --only levels`` then
passes, so top-32 fails slack, electrical and record.

DRC and the project's own checks on top-32
------------------------------------------

The DRC deck ran alone on the same layout, in a run of its own (``signoff run signoff/acc_top.toml -j 6 --only drc``
at 9de2b1f, whose layout inputs equal 5c8d0d4's, 6,261 s): ``PASS drc, 3 of 3 items passed`` on 562 of the die's
2,806 windows. Its 378,514 markers lie in 19 rules that stock blocks break too, which the command does not judge.
With the run above, every sign-off check has now run on top-32's layout, in two runs; neither is a sign-off run.

The project's own checks ran on top-32's and bank-13's final databases (``make -k own-checks`` at 9de2b1f):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - passed: 4 of 4 bank chains, and 37 of 37 at the top with the bank's netlist in each copy (longest 2,239 flops)
   * - Vt mix
     - passed: SLVT 7.13% of 42,865 cells in the bank, 23.13% of 67,523 cells at the top (limit 35%)
   * - flat timing
     - fails 3 of 4 sessions: func slow setup -100.3 ps (-42.1 ps from register to register), hold +9.7 ps; func
       fast hold -10.6 ps; shift fast hold -10.6 ps; shift slow passes (setup +198.6 ps, hold +9.7 ps). Top-31 after
       its ECO: 4 of 4 failed, -133.0 ps setup, -21.0 ps hold at fast
   * - withdrawn shape
     - passed: no ``fakeram_256x128`` in the final netlists and databases of either level
   * - bank utilization
     - passed: 52.0% (cells 6,717 um2, macros 3,160 um2, core 19,010 um2)
   * - bank pins against the top's M7 straps
     - passed: 3,952 bank pins on M6, 242 M7 straps, nearest wire edge 0.128 um from a strap

Reading the ingest head's path from ``g_alloc[0].u_alloc/run_free`` in the run above: the flag passes one AND3 into
``bank_open``, which enters ``acc_late_merge`` as the select beside ``buf_ready``; moving it to the flag side would
leave one AND in front of the merge's AO22 all the same, so that change gains no gate. The loss is in the wire from
bank 0's allocator (about 380 ps over the buffers) and in the launch flop, an SDFHx1 whose QN takes 158 ps into
18.4 fF. Top-33 takes the second part up in the flow (``flow/acc_top/flop_drive.tcl``).
