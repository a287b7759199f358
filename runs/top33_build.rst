Top-33: strong launch flops, the free queue's take selected last, half registers loaded in every cycle
=======================================================================================================

Top-33 is the top built on bank-13's views in a work folder of its own (``make top-final TOP_WORK=...``), with the
inputs of 3d01f20: the RTL of b84924b and the flow of d7a115c, and the ECO's hold margin of 3d01f20. Its changes
against top-32:

- ``acc_free_queue`` (c3cd082): each queue entry's next value is formed for both outcomes of the scheduler's take,
  which selects between them last in ``acc_late_mux``. ``runs/free_queue_take_equiv.sh`` proves the unit
  sequentially equivalent to its form at 9de2b1f (1,012 equiv cells, none unproven); a copy with the taken-place
  condition moved by one fails it (640 unproven).
- The bus registers of the two halves load in every cycle, with no load enable (c3cd082, kept apart in b84924b).
  The first attempt of this build stopped in the floorplan: with both halves loading the same data in every cycle,
  synthesis had merged half 0's 264 flops into half 1's, and the region of half 0 matched no instance. Each half's
  ``always_ff`` is now kept, as the reset copies are.
- ``flow/acc_top/flop_drive.tcl`` (d7a115c): scan flops within 100 ps of failing setup at placement, before the
  repair, and within 20 ps on the ECO's extraction, are swapped to ``SDFHx4_ASAP7_75t_SL``. Synthesis maps every
  register to DFFHQNx1, the scan swap keeps its drive, and the resizer never picks a scan flop (``SDF*`` is barred
  so that it adds none).
- The ECO repairs hold to a 15 ps margin, from 8 (3d01f20).

After this build the half registers went back to loading only with a beat for their half, from a load flag of their
own (d42799b, below), so HEAD's RTL is not top-33's in that part.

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
   * - synthesis
     - about 5 min
     - not read
     - not read
     - not read
     - 55,928 cells, 6,705.2 um2 (top-32: 56,660, 6,778.5 um2)
   * - floorplan and placement (8 threads)
     - 2 and 11 min
     - -2.3
     - 0.00
     - not read
     - the flop step swapped 36 flops; the repair started at -150.6 ps over 172 endpoints (top-32: -253.0 ps over
       549) and ended at -2.3 ps, TNS -2.6 ps, at ``g_alloc[7].u_alloc/free_map[114]`` (top-32: -1.2 ps)
   * - clock tree (8 threads)
     - 6 min
     - +0.2
     - 0.00
     - +11.5
     - 906 hold buffers (top-32: 780); 33 leaves split with 53 new buffers; skew over the registers and the banks'
       flops 109.1 ps at SS and 79.8 ps at FF (top-32: 112.9 and 83.4 ps); worst clock slew 74.8 ps at
       ``alloc_rst_n[2]`` (top-32: 60.8 ps)
   * - global route and repair
     - 20 min, 0 overflow
     - +0.03 after the repair
     - 0.00
     - not read (63 hold buffers)
     - the repair started at -31.6 ps over 76 endpoints (top-32: -22.2 ps over 112, and -5.0 ps after it)
   * - detailed route (14 threads)
     - 79 min
     - -67.2 (extracted, below)
     - -1.31
     - -0.9
     - 34,362 / 6,671 / 5,145 / 155 / 1 / 0 violations after passes 0 to 5 (top-32: 37,280 after pass 0, clean
       after pass 8)
   * - final report and GDS
     - 17 min
     - not read
     - not read
     - not read
     -

Route stage
-----------

The ECO's first line reads the route stage's database on its extraction, before any change:

.. code-block:: text

   eco: round 1 before: setup -67.2 ps, tns -1310.4 ps, hold -0.9 ps, 970 slew, 1 capacitance violations

Top-32's same line read setup -68.9 ps, TNS -3,016.8 ps, hold -11.0 ps and 956 slew pins. A timing session of our
own on the same database and extraction (OpenROAD, slow and fast corners, every failing endpoint once) lists 141
failing setup endpoints (top-32: 13) and 2 hold misses of 0.9 ps and less:

- 7 in ``half_data`` of the east half (worst -67.2 ps at ``half_data[372]``). The load enable is gone, so the path
  is now the data: ``u_ingest/read_pointer_last`` (already an SDFHx4 in SLVT) through two buffers of 39 and 48
  loads to the select of the 256-bit read multiplexer of the ingest buffer, one AND-OR, and then six repeaters to the
  east half, 333 ps from the multiplexer to the register's D pin; the capture clock is 87 ps earlier than the
  launch clock. On top-32 the load enable of this register failed instead.
- 47 in the allocators of banks 2, 3, 4, 6 and 7 (worst -39.6 ps at ``g_alloc[4].u_alloc/place_new_base[1]``, from
  ``u_bank4/place_base[1]``, which leaves the bank 397 ps after its clock pin; ``top_allocator_class``).
- 59 in the ingest head, skid, slot and buffer registers, worst -15.4 ps at ``u_ingest/entry_data`` and -10.8 ps
  and less in the head and skid registers; 20 in ``u_sched``'s request registers (worst -12.5 ps); 8 in
  ``u_free_queue``'s port buffer (worst -16.3 ps at ``in_skid_tag[9]``, from the free port's ``free_valid``, whose
  input passes hold buffers before it branches).

No endpoint of ``u_free_queue``'s per-port counts fails (top-32 after its ECO: 21). The total is lower than
top-32's (TNS -1.31 against -3.02 ns) but spread over more endpoints, most of them within 16 ps.

The ECO
-------

The first round (``make top-eco`` at 3d01f20) stopped in its legalization with the channels blocked: one repair
buffer, ``wire29613``, found no site within the legalizer's default reach of 500 sites and 100 rows (27 um each
way). 02b7f9c lets those two legalizations move a cell up to 100 um across and 80 um up or down, since a buffer over
the middle of a bank lies up to 69 um from the nearest strip row, and the round was run again with that script on
the same database (from the worktree at 3d01f20, with 02b7f9c's ``eco.tcl``), in 91 minutes on 14 threads, 63 of
them in detailed routing. Its lines:

.. code-block:: text

   eco: round 1 before: setup -67.2 ps, tns -1310.4 ps, hold -0.9 ps, 970 slew, 1 capacitance violations
   eco: 0 clock pins moved to a nearer leaf buffer
   eco: 4 buffers ahead of early taps
   eco: round 1 balanced: setup -67.2 ps, tns -1153.2 ps, hold -5.4 ps, 970 slew, 1 capacitance violations
   flop_drive: 0 scan flops within 20 ps of failing setup swapped to SDFHx4_ASAP7_75t_SL
   eco: round 1 repaired: setup -14.5 ps, tns -56.3 ps, hold 15.0 ps, 1360 slew, 0 capacitance violations
   eco: 3399 new or resized cells
   eco: 55 new cells leave the channels
   eco: 272 drivers of nets across the bank row sized to BUFx16f_ASAP7_75t_R
   eco: 66423 nets to route again, 5579 of them touched
   eco: round 1 extracted: setup -29.4 ps, tns -1394.8 ps, hold -1.2 ps, 1384 slew, 0 capacitance violations

Detailed routing ended clean after pass 7 (36,527 / 6,935 / 5,185 / 159 / 2 / 1 / 1 / 0). The slew counts are
against the ECO's own 270 ps limit. The flop step found no scan flop within 20 ps, since the failing paths start at
the banks' pins, at ports or at flops that the placement step had already swapped. The 15 ps hold margin took 903
hold buffers for 878 endpoints, and hold after routing every net again misses by 1.2 ps at most (top-32's round,
with 8 ps: -10.9 ps). Setup after the round, -29.4 ps with TNS -1.39 ns, is better than top-32's round (-46.6 ps,
-2.09 ns), but the round again brought back the ingest head class that its repair had met: the worst endpoints are
``u_ingest/head_select``, ``head_batch``, ``head_pair`` and ``slot_tag`` (-29.4 to -26.9 ps), with
``u_ingest/recent_tag[8]`` from the free port at -28.2 ps. A timing session of our own on the round's database
and extraction lists 84 failing setup endpoints (TNS -1.41 ns): 56 in ``u_ingest`` (the head, skid and slot
registers, worst -29.4 ps, and ``recent_tag`` at -31.1 ps), 27 in the allocators (worst -16.6 ps) and 1 in
``u_sched``; none in ``half_data`` or in ``u_free_queue``; and 2 hold misses of 1.2 ps and less in ``u_regs``.

Sign-off checks after the ECO
-----------------------------

``make top-views`` from the worktree, then ``signoff run signoff/acc_top.toml -j 12 --only slack,electrical`` at
3d01f20's configuration with ``build/acc_top`` on top-33's folder (394 s). It is not a sign-off run: only these two
checks ran. Both fail:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 393 s
           fail slew/func/SS: 324 pins over; worst u_ingest/wire28918/A 0.9598 ns (at most 0.32), ...
           fail slew/func/TT: 233 pins over; ...
           fail slew/func/FF: 232 pins over; ...
   FAIL  slack        36 of 39 items passed, 394 s
           fail setup/func/SS: -0.03135 ns (at least 0), free_batch[4] to u_ingest/recent_tag[8]$_DFF_P_/D; 84 of 15228
                endpoints miss, by 1.409 ns in all
           fail hold/func/FF: -0.001187 ns (at least 0), u_regs/ingest_beats[25]$_SDFFE_PN0P_/QN to
                u_regs/returns[28]$_SDFFE_PN0P_/SI; 2 of 15206 endpoints miss, by 0.001973 ns in all

The setup figures equal our own session's (84 endpoints, -1.41 ns). Against top-32's sign-off run after its ECO:
setup -31.4 ps over 84 endpoints against -59.8 ps over 129, TNS -1.41 against -2.11 ns, hold -1.2 ps at 2
endpoints against -10.9 ps at 4, and 324 slew pins at SS against 374. The worst slew is on the nets across the bank
row into ``u_ingest``'s relay registers, as before (``top_bank_row_nets``).

Build notes
-----------

The ECO ran from a worktree at 3d01f20 with ``TOP_WORK`` on top-33's folder, because HEAD's RTL had moved on and
its stamps would have started the top again from synthesis. A second ``make top-eco`` from the main checkout,
started by mistake at the same time, did start synthesis again and removed the synthesis stamp before both were
stopped; no database or netlist of top-33 was written by it. The stamp was written again from the same hash
expression at 3d01f20, and every stage's stamp was then checked equal to its inputs there before the ECO started.

The half registers after top-33
-------------------------------

Loading the half registers in every cycle is the same at every bank's ports in the cycles that the bank reads them,
but not in the others: each bank's input register then also takes the beats of the other half. The bank's sign-off
run with the top-level modules of 3d01f20 in its bench (``make signoff-bank``, its databases unchanged) failed only
its record, on power: 31.881 mW against 30.294 recorded (tolerance 0.606 mW), 28 checks passed. Eight banks would
carry about 12.7 mW more for a path that a flag register removes as well.

d42799b therefore gives each half a load flag of its own: a register in ``u_ingest`` set from the grant of the
half's four takes, formed in ``acc_late_merge`` like the takes themselves, so that the register is equal to the OR of
the half's four beat flags and no gate stands between it and the buffers of the enable.
``runs/half_load_equiv.sh`` proves ``acc_top``, with the banks as black boxes, sequentially equivalent to its form
at 9de2b1f (31,691 equiv cells, none unproven; this covers the free queue's change too, 3 min 55 s). A copy whose
flags ignore banks 3 and 7 fails it: Yosys stops with ``No SAT model available for cell u_bank0 (acc_bank)`` once
the points it cannot prove reach the banks' outputs, so that failure shows as an error rather than as a count of
unproven cells. ``make bench`` passes all twelve runs.

``make signoff-bank`` at d42799b then gives ``SIGNOFF PASS acc_bank: 29 passed``, record 23 of 23 (power 30.770 mW
against 30.294, inside its tolerance). The top has not been built with d42799b's RTL.

The picture of top-33 after its ECO, from the flow's final report, is ``runs/acc_top33_routed.png``
(``final_all.webp.png`` scaled to 2,400 pixels across); the README keeps top-32's, whose layout has the sign-off runs.
