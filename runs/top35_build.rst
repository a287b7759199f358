Top-35: the ECO with M7 open over the banks and the scan enable nets split
==========================================================================

Top-35 is top-34's route stage (``runs/top34_build.rst``) with the ECO of 768d70f and the threshold voltage stage
after it, built by ``make top-views`` on this machine. The two changes to the ECO answer the two classes of slew
pins that top-34's sign-off checks left (534 pins at SS), found as ``runs/top34_build.rst`` tells in its last
section: M7 open over the banks in the ECO's global route, and the scan enable nets split to 12 SE loads a buffer.

The ECO and the threshold voltage stage
---------------------------------------

``make top-views`` at 32e2674 on top-34's route stage (its stamps unchanged). A first run at 768d70f stopped before
detailed routing, since this OpenROAD takes the detailed router's layers from ``set_routing_layers`` only (DRT-0509);
its global route had run with M7 open (1,736,015 um, no guide on M8). The ECO of the second run took about
1 h 45 min, 75 min of them in detailed routing (clean after pass 7, peak 34.2 GB). Its lines:

.. code-block:: text

   eco: round 1 before: setup -43.7 ps, tns -3064.9 ps, hold -24.6 ps, 1118 slew, 0 capacitance violations
   eco: 736 scan enable buffers on 190 nets with more than 12 SE loads
   eco: round 1 repaired: setup 0.1 ps, tns 0.0 ps, hold 15.0 ps, 667 slew, 0 capacitance violations
   eco: 4606 new or resized cells
   eco: 262 drivers of nets across the bank row sized to BUFx16f_ASAP7_75t_R
   eco: 67869 nets to route again, 7269 of them touched
   eco: round 1 extracted: setup -75.7 ps, tns -1604.9 ps, hold -31.5 ps, 622 slew, 0 capacitance violations

The global router's resources report now gives M7 4,481,184 resources, against 2,934,864 in top-34's ECO. In the
final DEF, the wires that cross the bank row total 51.4 mm, 28.0 mm of it on M7 (top-34: 66.0 mm, 6.2 mm on M7), and
196 nets carry more than 100 um of M7 (top-34: 39).

The threshold voltage stage:

.. code-block:: text

   vt_swap before: setup -75.7 ps, tns -2374.5 ps, 164 setup endpoints, hold -31.5 ps, 251 hold endpoints, SLVT 22.85%
   vt_swap: setup pass 8, 28 endpoints within 10 ps, 0 cells to SLVT
   vt_swap: cells left on those paths: block 28 slvt 433
   vt_swap setup: setup -26.2 ps, tns -68.3 ps, 9 setup endpoints, hold -31.5 ps, 251 hold endpoints, SLVT 23.72%
   vt_swap: hold pass 6, 201 endpoints within 3 ps, 0 cells slower
   vt_swap after: setup -26.2 ps, tns -68.4 ps, 9 setup endpoints, hold -22.6 ps, 131 hold endpoints, SLVT 23.58%

The sign-off command's slack and electrical checks on the stage's database (``signoff run signoff/acc_top.toml -D
variant=eco35 --only slack,electrical -j 6``, the database copied to a folder of that name; not a sign-off run):

.. list-table::
   :header-rows: 1

   * - Item
     - Top-34
     - Top-35
   * - slew pins at SS, TT, FF (both modes)
     - 534, 330, 333
     - 43, 20, 18
   * - worst slew
     - 1.063 ns at ``wire29837/A`` (a net across the row)
     - 0.436 ns at ``u_ingest/queue_relay_index[237]``
   * - setup at SS
     - -18.9 ps, 4 endpoints
     - -26.2 ps, 9 endpoints, 0.068 ns in all (``u_bank4/place_base[1]`` to ``g_alloc[4].u_alloc/place_new_base[5]``)
   * - hold at FF, both modes
     - passes
     - -22.6 ps, 129 endpoints, 0.64 ns in all
   * - hold at TT, both modes
     - passes
     - -12.3 ps, 4 endpoints
   * - recovery
     - passes
     - passes

The hold misses at FF are three groups: 104 endpoints of ``u_ingest`` from the ingest ports (``ing_data``,
``ing_valid``, ``ing_pair``), at -9.5 ps at worst (``ing_data[113]`` into ``entry_data[113]``: +4.5 ps on top-34);
17 in ``u_regs`` from tap ``clktrunk_38`` to tap ``clktrunk_12`` (-22.6 ps at worst); 8 register to register in
``u_ingest``. At ``u_regs/return_q[1]`` the clock arrives 33 ps earlier than on top-34 (0.461 against 0.494 ns at FF),
and at ``u_regs/returns[33]`` at the same time (0.500 against 0.502 ns). The ECO balances the taps and repairs hold on the route
stage's extraction and then routes every net again, the clock nets too. The trunk's wires lie on the same layers as
on top-34 (2.72 mm on M7 against 2.74 mm, and the same within 4% on M2 to M6); which part of the tree makes the
33 ps has not been read. The cells on the ``u_regs`` paths are RVT already, so the stage's hold passes cannot slow
them further.

The project's own checks
------------------------

``make -k own-checks`` at 32e2674 on top-35 and bank-13: scan shift passes on 4 of 4 bank chains and 37 of 37 top
chains, Vt mix 23.58% SLVT of 70,481 top cells (7.13% of 42,865 in the bank), no withdrawn shape in either level's
final netlist or database, bank utilization 52.0%, and the bank pins keep 0.128 um from the M7 straps. Flat timing
fails 3 of 4 sessions: setup -41.1 ps in func at the slow corner (register to register), hold -22.3 ps at the fast
corner in both modes; shift at the slow corner passes.

The whole sign-off run
----------------------

``signoff run signoff/acc_top.toml -j 8 --record`` on top-35 (1 h 40 min; drc on 562 of 2,806 windows): 27 checks
pass, slack and electrical stay open with the figures above, and record failed only because nothing failed under the
pending row acc_top:record any more; the run wrote its 23 figures to ``runs/signoff.csv`` (cell area 8,856.56 um2,
power 279.6 mW, 31,761 timed and 544 excepted endpoints, wire 1.599 m). That row is removed; the verdict with the new
pending list has not been run again.
