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

Top-34's slew pins and the bank row in the global router
--------------------------------------------------------

These probes and trials read top-34's databases after its sign-off checks; the ECO changes that they led to were
built as top-35 (``runs/top35_build.rst``).

What the slew pins were
~~~~~~~~~~~~~~~~~~~~~~~

OpenSTA with the sign-off command's Liberty files, top-34's vt-stage database and the sign-off command's SS extraction,
constraints of ``flow/acc_top/func.sdc`` and a limit of 320 ps (a probe session, not the sign-off command): 225 nets
carry pins over the limit.

- 183 nets with 198 pins run from the strip south of the banks to the strip north of them, driven by a BUFx16f at
  one end. The worst, ``net18937`` (``place18938`` to ``wire29837/A``, 1.063 ns), spans 25 um by 140 um, and its
  route runs 70 um along the south strip on M2, 163 um up the centre channel on M5 and 57 um back along the north
  strip on M6: 80 fF and 8.4 kohm in the extraction.
- 313 pins are the SE pins of scan flops, on nets where one buffer drives 40 to 55 of them in a cluster, wired on M2
  and M3. ``net23765`` (``place23766``, BUFx5, 49 loads) gives 446 ps at ``u_free_queue/queue_index[19]``. A placement
  estimate with the ECO's wire figures (``set_wire_rc`` as before its ``repair_design``) reads 254 ps there, under
  the ECO's limit of 270 ps, and the ECO left the net as it was.
- The rest are long nets in the strips with a BUFx2 or BUFx3 driver (for example ``beat_data`` into bank 3, up to
  444 ps) and the test mode and scan enable nets into banks 4 to 7.

Why the nets across the row take the channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks obstruct M1 to M6, so M7 is the only layer over them. OpenROAD's global router closes a routing layer
over a macro when the layers above and below it are both closed there, and counts a layer beyond the routing range
as closed. With M7 as the top routing layer it therefore closes M7 over every bank: its routing resources report
gives M7 2,934,864 original resources with M7 on top and 4,481,184 with M8 in the range.

``runs/top34_bank_row_grt.tcl`` (run at 768d70f, where it was ``scripts/bank_row_grt_trial.tcl``) routes top-34's route-stage database (``5_1_grt.odb``) globally again under one
setting and counts where the 317 signal nets between the strips cross the middle of the bank row. Each run took
2 to 3 minutes on four threads.

.. list-table::
   :header-rows: 1

   * - Setting
     - On M7 over a bank
     - In a channel (M3, M5, M7)
     - More than 10 um beside their pins' x range
     - Guides on M8
   * - ``stock``: M2 to M7 at 0.25, as the route stage
     - 1
     - 144, 121, 37
     - 207
     - 0
   * - ``m8``: M8 in the signal range at no capacity
     - 93
     - 109, 74, 29
     - 131
     - 0
   * - ``m8_m7full``: the same with M7 at full capacity, as the ECO now
     - 191
     - 60, 49, 7
     - 28
     - 0
   * - ``m8_half``: M8 at half capacity
     - 197
     - 55, 44, 11
     - 14
     - 675

The other 10 to 14 nets of each row cross on M3 or M5 in a routing cell at a bank's edge. Two trials outside the
script closed M3 and M5 in the channels: with M7 still closed over the banks the router was still in its overflow
iterations when it was stopped (21 of 30), and with M8 in the range (M7 at 0.25) 42 nets still passed more than 10 um
beside their pins. The ECO takes ``m8_m7full``: its global route has M8 in the signal range at no capacity and M7 at
full capacity, it stops if any guide lies on M8 (the ``m8_half`` setting is the bad input that the same loop
counts), and its detailed route keeps to M2 to M7. The route stage still routes with M7 closed over the banks;
the ECO routes every net again.

The scan enable nets
~~~~~~~~~~~~~~~~~~~~

After ``repair_design``, the ECO splits every net with more than 12 SE loads: the loads are halved along the longer
side of their box until each part has 12 at most, and each part gets a BUFx4f at its centre (``insert_buffer``). The
enable is constant in both modes (case analysis), so no path is timed through these buffers. On top-34's vt-stage
database the split made 736 buffers on 190 nets in under a second, and the estimate at
``u_free_queue/queue_index[19]`` fell from 254 to 65 ps.
