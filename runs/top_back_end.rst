top-8: the top on the bank's final views, clock tree and routing
================================================================

Run top-8 placed the top on the views of the bank-8 ECO database (``make top-views``, 4 threads), with the bus
registers of the halves, the allocator's parallel search, the count relays in the allocator regions and the scan
output buffers at their ports. It was built from the RTL of ed104b7; the later RTL commit 9f1cb1e changes only
simulation checks outside synthesis. The clock tree and routing were run from its placed database by the ORFS targets
directly, because that commit changed the stage stamps' inputs.

.. image:: acc_top_cts.png
   :width: 700

Placement
---------

::

    worst slack max -110.66
    tns max -30833.66
    u_free_queue/entry_counts[130]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  888.9  999.5 -110.7 (VIOLATED)

568 endpoints fail, in the free queue (-111 ps, from the banks' ``wr_demand`` through the scheduler), the allocators'
free map (-93 ps), the scheduler (-82 ps) and four bits of the bus into ``u_bank7`` (-68 ps). The scan outputs and
the count relays, which top-7 missed by 1,475 and 178 ps, meet.

Clock tree
----------

The first attempt stopped after 33 minutes on a Tcl error in the clock report, before its database was written. The
second repaired setup on the worst tenth of the endpoints and hold with at most 20% more cells.

::

    worst slack max -231.49
    worst slack min -122.35
    tns max -217656.62
    top_clock: registers      slow   5274 pins  insertion min  910.5  max 1220.8  mean 1081.3  skew 310.4 ps
    top_clock: bank pins      slow      8 pins  insertion min  501.1  max  695.7  mean  592.7  skew 194.6 ps
    top_clock: bank flops min slow      8 pins  insertion min  691.8  max  886.3  mean  783.4  skew 194.6 ps
    top_clock: bank flops max slow      8 pins  insertion min  748.7  max  943.3  mean  840.3  skew 194.6 ps
    top_clock: all            slow  skew over the top's registers and the banks' flops 529.1 ps

The tree builder made a tree of 6 buffer levels for the eight bank pins and one of 13 for the 5,274 registers. The
banks' flops arrive about 240 ps ahead of the mean register, so paths into the banks lose that much and paths out of
them fail hold (-146 ps on ``g_alloc[4].u_alloc/rel_base_q[16]``, which hold repair could not fix). The registers'
own insertion of 910 to 1,221 ps over a row 1 mm long is the other cause of the setup misses. The banks' views give
a clock tree path of 191 to 248 ps, so the bank pins should lead the registers by about that much, not by 490 ps.
The tree needs its trunk along the north strip and the banks balanced at their views' latency, which the next run
takes up.

Global routing
--------------

Global routing did not converge. After 20 of its 30 extra passes the congestion report still listed 20,000 tiles
with overflow, about 30,800 tracks over, of which 25,600 lie between x = 400 and 600 um and 18,900 above y = 140 um:
the north centre, where the ingest, the allocators of banks 3 and 4, both halves' 266-bit buses and the free copies
from the south meet. It was stopped there.

A second routing of the same clock tree database (``runs/top8_dirty_route.sh``, ``FLOW_VARIANT=dirty``) was meant to
give a routed database however dirty, for a sign-off run of the top. With ``-allow_congestion`` alone the global
router dropped the clock nets' wide-wire rules one net at a time and started its overflow passes again for each, about
ten minutes a net. With the 22 rules cleared first and two passes it finished with the overflow kept:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          9364883       2413474           25.77%            25 / 29 / 174129

Detailed routing on that (10 threads, at most five passes) reported 140,330 violations 20% into its first pass after
seven minutes and was stopped. The top therefore has no routed database, GDS or views in this run, and its whole
sign-off run was not made.

Checks on the clock tree database
---------------------------------

- ``signoff run signoff/acc_top.toml --early`` on ``4_cts.odb``: lock, placement, constrained, exceptions and sdc
  pass (SIGNOFF PARTIAL); the other checks need the routed database.
- SLVT share (``scripts/check_vt_mix.tcl`` on ``4_cts.odb``): 19.8% of 72,040 cells, within 35%.
- Scan shift simulation on the netlist written from ``4_cts.odb`` with the bank's ECO netlist (``make scan-sim-top``
  with ``SCAN_SIM_TOP_NETLIST`` set to it): ``scan_shift: PASS, 37 chains``.
- Not run on the top: flat timing, IR drop, DRC and LVS, which need the routed database and its SPEF.

Clock tree without repair
-------------------------

To separate the tree from the repairs after it, the tree was built twice more from the placed database of top-8 in a
session that keeps the M5 wire RC that the tree builder used (``FLOW_VARIANT=ctsa`` and ``ctsb``, no repair after
it), once as in the flow and once with ``-no_insertion_delay``.

.. list-table::
   :header-rows: 1

   * - Slow corner (ps)
     - Flow tree, M5 RC, no repair
     - ``-no_insertion_delay``, M5 RC, no repair
     - Flow tree with repair, platform clock RC (``4_cts.odb``)
   * - core registers, insertion
     - 731 to 939
     - 676 to 901
     - 911 to 1,221
   * - banks' flops, insertion
     - 675 to 922
     - 894 to 1,092
     - 692 to 943
   * - skew over registers and banks' flops
     - 264
     - 417
     - 529
   * - setup WNS, hold WNS
     - -689, -894
     - -636, -926
     - -231, -122

The tree as the flow builds it balances the banks' flops with the registers when it is timed with the RC it was
built for. Timed later with the platform's clock wire estimate, whose resistance is 2.7 times that of M5, the
registers' deeper tree reads about 250 ps later. Without the insertion delay the banks' flops come about 190 ps late,
so the flow's setting stays. The next run must time the tree with the RC of the layers the clock is routed on, from
the tree stage through routing.

Next run
--------

- Clock tree: a trunk along the north strip, and the banks' clock pins leading the registers by their views' 191 to
  248 ps instead of about 490 ps.
- Routing at the north centre: the free copies that cross from the south, both halves' buses and the allocators of
  banks 3 and 4 meet in the 96 um ingest region and beside it. The frozen outline is 29 um longer and 4.5 um taller,
  and the halves' registers can stand further out along the strip.
