Release run at e0652c7
======================

We ran the release procedure on a clean clone of e0652c7, with ``build/`` linked to the stage cache, as
``make -k -j3 signoff`` and then ``make handoff``. Every stage of both levels was current at that commit, so the run
repeated no flow stage and wrote the top's three timing views. ``make signoff`` took 4,600 s and ended with status 2.
Neither level signed off, so release 1.0 was not made.

.. code-block:: text

   SIGNOFF FAIL acc_bank (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL acc_top (not signed off): 23 passed; failed: routing, drc, lvs, slack, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   flat_timing: 3 sessions failed

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/acc_bank.toml``
     - SIGNOFF FAIL, 28 checks passed, failed record alone: read latency 11 on rd0 to rd3, recorded as 10
   * - ``signoff run signoff/acc_top.toml``
     - SIGNOFF FAIL, 23 checks passed, failed routing, drc, lvs, slack, electrical, levels and record
   * - top setup at SS
     - -90.1 ps, ``u_bank7/buf_ready`` to ``u_ingest/head_pair[0]``, 184 of 15,222 endpoints, 5.755 ns in all
   * - top hold at FF, func and shift
     - -5.1 ps, ``u_regs/returns[63]`` to the scan input of ``returns[49]``, 4 endpoints
   * - top slew over 0.32 ns
     - 607 pins at SS, 444 at TT, 439 at FF, worst 0.949 ns at ``u_ingest/queue_relay_index[62]``
   * - top routing and drc
     - 1,483 to 8,591 corner-spacing errors a layer (M2 to M5) in the router's own check, 51,208 V1 enclosure
       errors in the deck's 562 windows, both with the note that no wire has a patch
   * - top lvs
     - 7 M2 shapes of the database missing from the GDS
   * - top record
     - latency 11 (recorded 10), cell area 8,625.7 um2 (8,388.7), power 272.91 mW (267.15), timed endpoints 31,745
       (27,489)
   * - top levels
     - failed because the bank's report in the same run says FAIL
   * - flat timing
     - 3 of 4 sessions fail: func slow setup -102.3 ps, func fast and shift fast hold -4.7 ps; shift slow passes
   * - scan shift
     - 4 of 4 bank chains and 37 of 37 top chains without mismatch
   * - Vt mix
     - SLVT 7.13% of the bank's 42,865 cells, 21.38% of the top's 67,482
   * - bank utilization and floorplan
     - 52.0%, every floorplan rule passed
   * - withdrawn shape
     - none in the final netlists and databases of both levels
   * - pin straps
     - 3,952 bank pins on M6, nearest wire edge to an M7 strap 0.128 um

Causes
------

The bank's databases are bank-13's. Its sign-off figures were recorded before the return register of c6d43c8
raised the read latency from 10 to 11, and the record check compares against them. We recorded the bank's figures
again on the same databases (``signoff run signoff/acc_bank.toml -j 6 --record``, SIGNOFF PASS with 28 checks, setup
+15.7 ps and hold +6.5 ps as before) and committed them at 7f15f27.

The top's routing, drc and lvs failures have one cause. The ECO stage wrote its databases after
``extract_parasitics``, which drops the router's patches, so the routed database and the GDS made from it lack the
small metal pieces that the router added to clear spacing and enclosure. Since f952380 the stage writes them before
the extraction. The stage has not run in that form. The slack and slew misses are the classes of the section Top-27
ECO in both rounds (runs/top_closure.rst), and the top's record fails on the latency and on figures that moved with
the ECO.

First attempt
-------------

A first attempt at 9ddcc61 was stopped after 20 minutes. The bank's clock-tree stage was stale there, because
ff155e1 had added a label comment to ``scripts/clock_report.tcl``, which is an input of that stage, so the run had
begun to rebuild the signed-off bank. It had written the bank's clock-tree and global-route results in ``base/``
again and started detailed routing. We removed the comment again (bcbc281), and with it the stage digests chain to
bank-13's final stamp, so the inputs are those that bank-13 was built from. We then wrote the clock-tree and route
stamps by hand with the digests of that chain. Every one of the 44,473 instances of the rewritten global-route
database stands in bank-13's routed database with the same cell, place and orientation, and the routed database adds
59,193 fill and decap cells and nothing else. The bank's ``eco/`` results and views were not touched. This was the only hand
edit of a stamp. Before the second attempt we ran every stage target of both levels with the flow commands replaced
by a failing command, and each reported its inputs unchanged.

What did not run
----------------

``make handoff`` then wrote both levels' views into ``build/handoff`` (GDS, LEF, netlist, Liberty and SPEF for each
corner, SDC for each mode and the manifest) in 338 s with status 0. The top's views carry the missing patches of the
ECO database, so they are not fit for integration. The hosted CI was not run at e0652c7, and the top's ECO has not run
with the databases written before the extraction.
