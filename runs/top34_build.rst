Top-34: both levels built again at HEAD, and a threshold voltage stage after the ECO
===================================================================================

The stage cache was empty on this machine, so both levels were built again from the committed files. Top-34 has the
design and flow of 2dec964 up to its route stage (RTL of d42799b, flow of 02b7f9c). ``make signoff`` on a clean
checkout of 2dec964 had failed acc_top on slack (setup -59.7 ps at SS over 189 endpoints, recovery -30.5 ps over 5,
hold -3.1 ps at FF over 5) and electrical (535 slew pins at SS), figures from its summary lines.

Bank-13 again
-------------

``make bank-views`` rebuilt the bank in 1 h 53 min on 8 threads. ``signoff run signoff/acc_bank.toml -j 6`` on it
gives SIGNOFF PASS with 29 checks and the record's 23 figures exactly, as on every earlier rebuild.

Top-34 up to its route stage
----------------------------

``make top-final`` at f6da0c5, on bank-13's views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS (ps)
     - Hold (ps)
     - Notes
   * - synthesis
     - 4 min
     - not timed
     - not timed
     - 6,821 um2 of cells
   * - floorplan and placement (8 threads)
     - 2 and 11 min
     - -2.2 (TNS -2.9 ps)
     - not read
     - 31 scan flops swapped to SDFHx4 in SLVT
   * - clock tree (8 threads)
     - 6 min
     - -12.7 (TNS -43.0 ps)
     - +10.9
     - 2,537 hold buffers; skew over the registers and the banks' flops 79.6 ps at SS and 63.0 ps at FF; worst
       clock slew 60.3 ps at ``u_bank6/clk``
   * - global route and repair
     - 14 min, 0 overflow
     - +0.2
     - +12.1
     - 33 hold buffers
   * - detailed route (14 threads)
     - 59 min, peak 24.5 GB
     - see below
     - see below
     - 37,154 / 7,560 / 5,851 / 241 / 30 / 7 / 7 / 0 violations after passes 0 to 7

The route stage's database, read by the sign-off command's slack and electrical checks alone (``signoff run
signoff/acc_top.toml -D variant=base --only slack,electrical -j 8``, not a sign-off run): setup -43.7 ps at SS over
160 endpoints (TNS -3.06 ns, worst ``u_ingest/head_select[6]`` to ``skid_batch[2]``), hold -24.6 ps at FF over 142
endpoints and -14.9 ps at TT over 21, and 1,118 slew pins at SS (686 at TT, 668 at FF), in both modes.

What the route stage shows of the failing classes:

- Recovery from ``u_core_reset_sync/stage[1]`` into the port ready flops passes with 95.4 ps, so the 30.5 ps miss
  of 2dec964's sign-off run comes from the ECO's new routes. The same net misses setup at three of the reset copies
  (``alloc_rst_n[1]``, -35.3 ps).
- The worst slew pins in the flow's own session are the banks' inputs on nets that one buffer drives to two or three
  banks across up to 450 um: ``test_mode`` of banks 5 to 7 (2.1 ns at bank 7) and ``beat_data`` of banks 6 and 7
  (1.1 to 1.3 ns), driven by BUFx4 and BUFx5. Sign-off's worst is ``u_ingest/port_relay_tag[13]`` (0.94 ns), one
  of the nets across the bank row.

Threshold voltage stage
-----------------------

``flow/acc_top/vt_swap.tcl`` runs after the ECO (``make top-vt``). The kit's L, R and SL variants of a cell share
footprint and pins, so a swap keeps every wire and the extraction. The stage swaps every combinational cell on a
path within 10 ps of failing setup to SLVT, unless its output has less than 15 ps of hold, then slows the first cell
of each path within 3 ps of failing hold by one step where its output keeps 40 ps of setup. OpenROAD's incremental
timing left the worst slack stale after several hundred swaps (-995 ps where a new session read +5.5 ps, on the
bank), so every pass starts from a full update.

Its run after top-34's ECO is in the next section. The first trial below ran an earlier form of the script with four hold
passes, where the stage runs up to eight and prints what blocks the setup passes when they stop. On the route
stage's database, read by the sign-off command's checks as above:

.. list-table::
   :header-rows: 1

   * - Item
     - Route stage
     - Route stage with the swaps (slow and fast corners)
   * - setup at SS
     - -43.7 ps, 160 endpoints, TNS -3.06 ns
     - -34.5 ps, 26 endpoints, TNS -0.32 ns
   * - hold at FF
     - -24.6 ps, 142 endpoints
     - -13.6 ps, 86 endpoints
   * - hold at TT
     - -14.9 ps, 21 endpoints
     - -1.2 ps, 4 endpoints
   * - slew pins at SS
     - 1,118
     - 1,118
   * - SLVT share
     - 24.30%
     - 24.66%

A second trial with the typical corner loaded as well left the same setup and hold at TT, and hold at FF at 85
endpoints, and took 21 minutes on two threads against 8 for the first on four, so the stage loads the slow and fast
corners only. The miss at TT is on ``u_bank3/rsp_data[21]`` into ``u_return/data[405]``, which no swap reaches.

The setup passes swapped 326 cells. On the 44 paths still within the margin every cell is already SLVT (680 cell
outputs) or a bank pin (43), so what is left there, the allocator class behind ``u_bank3/place_base``, needs more
than a threshold voltage. The hold passes are meant for the few picoseconds that the ECO leaves. Slew is unchanged.

The route stage's layout, from the flow's final report, is ``runs/acc_top34_route_stage.png``.

Top-34's ECO and the threshold voltage stage after it
-----------------------------------------------------

``make top-views`` with ab03456's flow (the ECO's script is 2dec964's). The ECO took about 1 h 40 min, 76 of them in detailed routing (clean after pass 7, peak 33.1 GB). Its lines:

.. code-block:: text

   eco: round 1 before: setup -43.7 ps, tns -3064.9 ps, hold -24.6 ps, 1118 slew, 0 capacitance violations
   eco: round 1 repaired: setup 0.1 ps, tns 0.0 ps, hold 15.0 ps, 1439 slew, 0 capacitance violations
   eco: 3870 new or resized cells
   eco: 261 drivers of nets across the bank row sized to BUFx16f_ASAP7_75t_R
   eco: 67869 nets to route again, 6346 of them touched
   eco: round 1 extracted: setup -42.8 ps, tns -2176.5 ps, hold -7.3 ps, 1592 slew, 0 capacitance violations

The threshold voltage stage then read the ECO's database and SPEF in a session of its own, which gives figures close
to those of 2dec964's sign-off run (-59.7 ps over 189 endpoints, hold -3.1 ps over 5), and closer than the ECO's own
last line:

.. code-block:: text

   vt_swap before: setup -59.4 ps, tns -2535.4 ps, 194 setup endpoints, hold -3.1 ps, 5 hold endpoints, SLVT 23.09%
   vt_swap: setup pass 1, 277 endpoints within 10 ps, 391 cells to SLVT
   vt_swap: setup pass 5, 18 endpoints within 10 ps, 0 cells to SLVT
   vt_swap: cells left on those paths: block 18 slvt 263
   vt_swap setup: setup -18.9 ps, tns -39.9 ps, 4 setup endpoints, hold -3.1 ps, 5 hold endpoints, SLVT 23.75%
   vt_swap: hold pass 1, 5 endpoints within 3 ps, 5 cells slower
   vt_swap after: setup -18.9 ps, tns -39.9 ps, 4 setup endpoints, hold 3.3 ps, 0 hold endpoints, SLVT 23.75%

The stage swapped 464 cells to SLVT and 5 to a slower variant, and took about 5 minutes on four threads.

The sign-off command's slack and electrical checks on the stage's database (``signoff run signoff/acc_top.toml -D
variant=vteco --only slack,electrical -j 6``, with the database copied to a folder of that name before the final
report; not a sign-off run):

.. code-block:: text

   fail slew/func/SS: 534 pins over; worst wire29837/A 1.063 ns (at most 0.32), wire25611/A 0.797 ns (at most 0.32)
   fail slew/func/TT: 330 pins over; ...
   fail slew/func/FF: 333 pins over; ...
   fail slew/shift/SS, TT, FF: the same
   fail setup/func/SS: -0.018868 ns (at least 0), u_bank3/place_base[6] to g_alloc[3].u_alloc/free_map[119]$_SDFF_PN1_/D;
        4 of 15232 endpoints miss, by 0.03991 ns in all

.. list-table::
   :header-rows: 1

   * - Item
     - 2dec964 (``make signoff``, no stage)
     - Top-34 with the stage
   * - setup at SS
     - -59.7 ps, 189 endpoints, 2.41 ns in all
     - -18.9 ps, 4 endpoints, 0.04 ns in all
   * - recovery at SS
     - -30.5 ps, 5 endpoints
     - passes
   * - hold at FF, both modes
     - -3.1 ps, 5 endpoints
     - passes
   * - slew pins at SS
     - 535
     - 534

The ECO's layout is 2dec964's: the slew items name the same pins with the same figures. The 4 setup endpoints left
are the allocator class, where every cell on the paths is already SLVT. The other checks, drc among them, have not
run on top-34.
