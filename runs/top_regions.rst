Top regions, free queue grants and clock trunk (top-12 and later)
=================================================================

Top-11 placed at -690.0 ps. Its placement map (``top11_placement_map.png``, cells coloured by unit) shows why: the
allocator regions spanned every bank's full width in the north strip, and the placer keeps other cells out of a region,
so the bus registers of the two halves (white) went to the south strip (mean y 52 um), under the banks whose north pins
they drive. Their wires filled the channels, and the free queues (yellow) spread 300 um west of the scheduler (blue).

.. list-table::
   :header-rows: 1

   * - Group of failing endpoints, top-11 placement
     - Endpoints
     - Worst (ps)
   * - ``u_bank7`` to ``u_free_queue`` (write demand, scheduler, per-port counts)
     - 262
     - -687.7
   * - bus registers of the halves to ``u_bank7`` and ``u_bank6``
     - 16
     - -623.2
   * - ``u_bank0`` to ``u_bank3`` to their allocators
     - 518
     - -540.3
   * - ``u_ingest`` to the bus registers
     - 272
     - -521.8

Changes for top-12:

- RTL: the free queue counts each read grant a cycle late, from a register beside the scheduler, so the banks' write
  demand no longer reaches every queue entry in its cycle (``rtl/acc_free_queue.sv``).
- Regions sized to their members: 60 um for each allocator, centred on its bank, one region for each half's bus
  register between the allocators of its second and third bank, and one for the scheduler and the free queues at the
  south centre, above the return path's port registers. Global placement subtracts the area of every fixed cell of the
  die (1,373 um2 of taps) from each region's, so the allocator beside the ingest moves clear of it, whole, instead of
  being clipped (a 46 um region failed with GPL-0301).
- Signal wires are estimated at 24.6 ohm/um and 0.176 fF/um before routing, the mean over the layers that top-11's
  routed nets longer than 100 um used (M2 19%, M3 12%, M4 27%, M5 9%, M6 23%, M7 9%), in place of the platform's
  32.3 ohm/um.
- M8 straps twice as dense (10.8 um pitch), for the top's 2.03% static drop; not yet measured.
- An own clock trunk (``flow/acc_top/clock_trunk.tcl``): from the clk pin down the centre channel to the middle of the
  row's height, split into equal branches to the two strips, and in each strip a binary tree to one tap in each bank's
  column. The tree builder works below the sixteen taps. Each bank's clock pin hangs on the net one level above its north
  tap. Trials on top-11's placement (tree only, no repair):

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers, slow (ps)
     - Bank pins, slow (ps)
     - Skew with the banks' flops, slow (ps)
   * - stock, top-11
     - 752.6 to 983.5
     - 501.1 to 712.4
     - 288.9
   * - trunk, one tap a column
     - 557.3 to 957.7
     - 489.4 to 671.5
     - 400.3
   * - trunk, north and south taps, banks on the taps
     - 685.5 to 799.3
     - 612.0 to 641.8
     - 200.5
   * - trunk, north and south taps, banks one level up
     - 654.7 to 805.8
     - 580.8 to 585.1
     - 174.6

A tap for a whole column was moved by the tree builder to the centroid of its sinks, over the bank, and legalized into
the south strip, 140 um from its pin, hence the separate north and south taps.

Top-12
------

``make top-place`` and ``make top-cts`` on the bank-10 views. The map (``top12_placement_map.png``) shows the bus
registers in the north strip, the channels clear but for the register file's status wires in the first, and the
scheduler and free queues together at the south centre.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-11
     - top-12
   * - placement WNS, fresh session on ``3_place.odb`` (ps)
     - -690.0
     - -72.7
   * - placement TNS (ns)
     - -677.9
     - -3.3
   * - failing endpoints at placement, before repair
     - 3,970 (at sign-off)
     - 971
   * - after the tree: setup WNS (ps), TNS (ns)
     - -926.3, -1,067
     - -159.9, -70.1
   * - after the tree: hold (ps)
     - +15.4
     - +19.8
   * - clock: registers, bank pins, skew with the banks' flops (slow, ps)
     - 752.6 to 983.5, 501.1 to 712.4, 288.9
     - 608.9 to 780.7, 581.6 to 587.1, 222.4

The flow's report after the placement repair printed -143.2 ps and -10.7 ns in the same session. A fresh session on the
written database, with the same constraints and estimates, gives -72.7 ps and -3.3 ns, and its groups are:

.. list-table::
   :header-rows: 1

   * - Group, top-12 placement
     - Endpoints
     - Worst (ps)
   * - ``u_bank7`` to ``u_ingest`` (the bank's ready flag into the first-beat hold)
     - 51
     - -72.7
   * - ``u_bank2`` to its allocator
     - 6
     - -63.1
   * - ``u_bank6`` to its allocator
     - 42
     - -57.0
   * - ``u_bank3`` to its allocator
     - 1
     - -2.9

The worst path spends 192 ps in the bank, 343 ps on 540 um of wire with a slew of 418 ps at a repeater (one of 72 slew
violations that setup repair left), and 500 ps in the ingest's pop logic. After the tree the worst endpoint is the
same path (-159.9 ps), then the merged bank error events (``ev_overwrite``, -206 ps before repair), which gather the
eight banks' flags in one cycle.

Top-12's global routing (``do-5_1_grt`` on its tree database) did not converge: after 25 of 30 passes 465 tracks
stayed over, 421 of them horizontal, all at x 375 to 425 um and 825 to 850 um, inside the allocator regions of banks 2
and 5. The nets there are the allocators' own and the ingest bus, which crosses those two allocators twice, on its way
to the register of its half and back to the half's inner banks. The run was stopped.

Top-13 and top-14
-----------------

Changes after top-12:

- RTL: the ingest meets the banks' ready flags last in its pop (``rtl/acc_ingest.sv``), and each bank's error events
  are registered beside it before they are merged (``rtl/acc_top.sv``).
- Slew repair again after the setup repair at placement, which had left 72 slew violations.
- Allocator regions of 100 um (top-14), so that each allocator spreads over a sixth of the strip. Top-13 had the RTL
  changes with 60 um regions and was stopped during placement.

Top-14 ran outside the flow's stamps, from the same configuration, by ``runs/top14_run.sh``.

.. list-table::
   :header-rows: 1

   * - Figure, placement
     - top-12
     - top-14
   * - WNS, fresh session, the project's wire estimate (ps)
     - -72.7
     - -23.1
   * - TNS (ns)
     - -3.3
     - -0.06
   * - failing endpoints
     - 100
     - 3, all from ``rst_n`` to reset copies (``set_max_delay`` of 943 ps)
   * - worst ``core_clk`` endpoint, in the flow's session (ps)
     - -143.2
     - -15.5

The flow's own report comes from its detailed placement step, which reads the platform's wire figures again
(``detail_place.tcl`` sources ``setRC.tcl``), so it judges the placement with 32.3 ohm/um: -160.1 ps on the same
``rst_n`` paths there. ``flow/acc_top/post_place.tcl`` now reads the project's figures again before its repair. The
reset path runs from the pin to the core reset synchronizer, which was placed 150 um away, toward its copies, and
then to the west end in 941 ps; the synchronizer now stands in the ingest region beside the pin (top-15).

Top-14 after its tree: setup -111.5 ps and TNS -56.8 ns after repair (-152.5 ps before it, 1,257 endpoints), hold
+20.0 ps with 5,130 hold buffers. The banks' clock pins lie within 3.6 ps of each other, but the registers spread over
212 ps at the slow corner (583.2 to 795.0 ps), so the skew over the registers and the banks' flops is 247.2 ps. Per tap,
the registers' mean arrivals run from 699 to 891 ps while each tap spreads by 20 to 50 ps: the tree builder builds
each tap's tree on its own, and the taps with few registers come out early. A balance step after the tree
(``flow/acc_top/clock_balance.tcl``) now puts a chain of buffers ahead of each early tap. Tried on top-14's tree, it
added 29 buffers (23 ps each) and brought the taps that it traced to within a buffer of the latest.

Top-14's global routing had 12,782 tracks over after 5 passes and 4,687 after 15, 4,046 of them at y 180 to 190 um,
around the two bus-register regions (x 300 to 325 and 900 to 925 um), where the 266 registers of each half and their
1,300 pins sat in 48 um. It was stopped after 19 passes. Top-15 (reset synchronizer in the ingest region) had the same
regions and was stopped during placement.

Top-16
------

Allocator regions of 80 um, and each half's bus registers in the two gaps on either side of the allocator of its
third bank from the outer end (half 0: 282.8 to 351.3 and 433.5 to 478.3 um; half 1: 738.7 to 803.4 and 885.6 to
954.2 um), with the reset synchronizer in the ingest region, the project's wire figures in the placement repair, and
the tap balance after the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-14
     - top-16
   * - placement WNS (ps), TNS (ns), project's wire figures
     - -23.1, -0.06 (fresh session)
     - -65.6, -0.11 (flow's report, now with the same figures)
   * - worst placed endpoint
     - ``rst_n`` to ``west_rst_n``
     - ``u_bank4`` to ``g_alloc[4].u_alloc/place_new_base[1]``, alone below -5.2 ps
   * - after the tree: setup WNS (ps), TNS (ns)
     - -111.5, -56.8
     - -46.7, -11.6
   * - after the tree: hold (ps), hold buffers
     - +20.0, 5,130
     - +19.8, 4,397
   * - registers' clock arrivals, slow (ps)
     - 583.2 to 795.0
     - 763.1 to 827.3
   * - skew over the registers and the banks' flops, slow and fast (ps)
     - 247.2, 163.7
     - 66.8, 51.6
   * - global routing, tracks over after 5 passes
     - 12,782
     - 31,796

The tap balance put 36 buffers ahead of 11 of the 16 taps (up to 8 ahead of the two smallest, whose registers
arrived 169 ps before the latest tap's mean) and brought the skew over the registers and the banks' flops from
247 ps to 67 ps. Setup after the tree improved with it, from -111.5 ps to -46.7 ps.

Global routing overflowed more than before, and was stopped after 15 passes with 27,574 tracks over. After 5 passes,
23,000 of the 31,796 tracks over lay at y 175 to 200 um in the two gaps nearer the ingest (x 450 to 500 and 750 to
800 um), where the placer had put all 256 data registers of each half. Top-17 gives each gap a region of its own with
half of the data bits.

Top-17
------

Each gap holds 128 of its half's data registers, as intended (counted in the placed database). The placement map
(``top17_placement_map.png``) shows them in narrow stacks at the gaps' edges nearer the ingest.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-16
     - top-17
   * - placement WNS (ps), TNS (ns), fresh session
     - -65.6, -0.11
     - -14.5, -0.07
   * - after the tree: setup WNS (ps), TNS (ns)
     - -46.7, -11.6
     - -88.3, -19.8 (worst ``u_ingest/read_pointer``)
   * - after the tree: hold (ps)
     - +19.8
     - +19.9
   * - skew over the registers and the banks' flops, slow and fast (ps)
     - 66.8, 51.6
     - 60.1, 51.8
   * - global routing, tracks over after 5, 10, 15, 20 and 30 passes
     - 31,796, 22,271, 27,574, stopped
     - 16,681, 7,612, 8,501, 6,180, 1,315 (the flow stops on it)

After 30 passes the flow's global routing stopped with 1,315 tracks over (M3 591, M2 422), spread over both gaps of
each half and the allocators between them. The overflow after 20 passes lies in the inner gaps only (x 450 to 500 um, 3,699 tracks, and 750 to 800 um, 2,440),
three quarters of it vertical, at y 175 to 200 um, where the strip meets the banks' north edges. The outer gaps, with
the same number of registers, stay clear. The inner gap lies between the ingest, the allocator that moved clear of it,
and the outer gap, so it carries the bus from the ingest to the outer gap, the outer gap's outputs back to the inner
bank, and its own registers' inputs and outputs; top-12's single region between the second and third banks did not
overflow.

Global routing of the placed database alone (``global_route`` with the flow's layer adjustments, no clock tree)
reproduces the tree database's overflow within 3% after 5 and 10 passes (16,455 and 7,422 tracks on top-17's
placement), so an arrangement can be judged at placement.

Top-18 (trial, not kept)
------------------------

Top-18 moved each half's bus registers to the gaps on either side of the allocator of its second bank from the outer
end, away from the allocators beside the ingest. Its placement missed timing: -131.9 ps, TNS -0.58 ns, on the ingest's
paths to the registers in the outer gaps (``half_data[272]``, 425 um from the ingest). Global routing of its
placement had 14,501, 2,705 and 2,612 tracks over after 5, 10 and 15 passes (top-17's placement: 16,455, 7,422 and
8,281), nearly all in half 1's inner gap (x 885 to 954 um, 2,283 tracks), and was stopped there. The repository keeps
top-17's arrangement, which meets the placement target.

Top-17's overflow, read again
-----------------------------

The overflow that top-17's global routing kept after 30 passes lies in the bank row, not in the strips: at the
mouths of the channels between banks and along the banks' edges (x 300 to 330 and 905 to 935 um, y 150 to 190 um),
911 of its entries in routing cells with no capacity left over a bank, from a few nets such as ``_0608_`` and one in
``g_alloc[3].u_alloc`` that detour over the banks. Counted in the placed database, channels 1, 2, 4 and 5 held 1,025
cells of the top module (the half bus registers' QN inverters, INVx4, and their NOR2 and AO21 hold multiplexers) and
1,036 repair buffers, whose wires leave the channels over the banks' edges. Channel 0 held 1,200 cells of the register
block and overflowed nowhere; the centre channel carries the row's north-south wires.

Top-19a and top-19 (trials, not kept)
-------------------------------------

Top-19a put a placement blockage in every channel. The global placer subtracts every blockage from each region's
area, so every region reported a negative density (GPL-0302) and placement diverged (GPL-0304).

Top-19 put the 1,774 inverters and hold multiplexers of the bus registers into their flops' regions. Global
placement diverged late (HPWL 1.46e6 um rising to 1.96e6 um), the slew repair inserted 5,358 buffers (top-17:
1,620), and timing repair began at -1,342 ps over 2,194 endpoints (top-17: -501 ps). It was stopped there.

Top-20a and top-20
------------------

Top-20 leaves the regions as in top-17 and clears the channels instead (``flow/acc_top/channel_clear.tcl``): after
global placement, and again before the last legalization, every placed cell whose centre lies in a channel other
than the centre one moves straight to the nearer strip at the same x, and the channels are blocked for the detailed
placer until placement ends. On top-17's placed database this moved 3,280 cells; legalization and
``improve_placement`` then left them legal, at most 10.5 um from where they were put, for 1% more wire length.
Without the blockages, legalization put 1,137 of them back in the channels.

Top-20a, the first version, stopped in legalization with DPL-0036 on 18 ``wire`` buffers that the slew repair had
put over the banks, which have no row within reach. Top-20 moves cells over the banks to the strips as well.

Top-20 placed on the bank's early views while the bank was rebuilt (bank-11), and then again on its final views. The
early views, written from the bank's clock tree database, give its outputs about 94 ps more clock-to-output than the
final ones (``buf_ready``: 481 ps against 387 ps at the smallest load), so the early run's timing is not a figure of
the design; it served to judge routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-17
     - top-20 on early views
     - top-20
   * - cells moved to the strips after global placement, before and after the last legalization
     - none
     - 3,407, 219, 28
     - 3,346, 207, 30
   * - placement WNS (ps), TNS (ns)
     - -14.5, -0.07
     - -80.3, -1.09
     - -32.9, -0.28
   * - after the tree: setup WNS (ps), TNS (ns), hold (ps)
     - -88.3, -19.8, +19.9
     - -153.3, -82.8, +19.7
     - -93.1, -22.1, +19.8
   * - skew over the registers and the banks' flops, slow and fast (ps)
     - 60.1, 51.8
     - 98.9, 84.6
     - 61.9, 50.9
   * - global routing of the placement alone, tracks over
     - 7,422 after 10 passes
     - 0 after 9 passes (3.5 minutes)
     - not run
   * - the flow's global routing after the tree, tracks over
     - 1,315 after 30 passes
     - 0 after 9 passes
     - 0 after 8 passes
   * - after global routing and its repair: setup WNS (ps), endpoint TNS (ns), failing endpoints
     - not reached
     - -257.0, -281.0, 2,167
     - -203.6, -173.1, 2,083

The flow's global routing converged for the first time in any run of the top. Setup after global routing is much
worse than after the tree: before its repair the worst path read -309 ps (``half_data[494]``), against -93 ps with
placement-estimated wires, on the long wires from the banks to the return path and the allocators.

Detailed routing of the early run went from 43,109 violations after the first pass to 3,420 after the fourth and
then stayed near 2,100 (2,349, 2,231, 2,142, 2,113 after passes 6 to 9), at about 11 minutes a pass with another
run beside it. The router's report after five passes puts 1,723 of the 2,349 violations at x 158 to 172 um and y
194 to 200 um (shorts and end-of-line keep-outs on M2 to M5, nets of the register block): the register block's
cells, about 1,200, which global placement puts in the first channel beside the APB bridge, had been moved to the
north strip at the same x and packed over the channel's mouth. The rest lie along the banks' north edges, 10 to 20
in each 50 um. The early run was stopped after nine passes, and top-20's uncapped detailed routing after one.
Top-20's database is routed by ``runs/top20_dirty_route.sh``, five passes, and kept as a dirty database for a
whole sign-off run. Top-21 leaves the first channel to the register block.

Top-20, routed dirty, and its sign-off run
------------------------------------------

``runs/top20_dirty_route.sh`` capped detailed routing at five passes: 41,614 violations after the first, 1,949 after
the fifth. Fill, the final report, GDS and the slow and fast views followed. Sign-off's own routing check finds the
same 1,949 violations: 1,106 at x 150 to 175 um, y 175 to 200 um (the register block's cells over the first
channel's mouth), 324 at x 450 to 475 um, y 175 to 200 um (half 0's bus-register gates and buffers, moved out of
the channel between banks 2 and 3 and packed over its mouth), and 10 or fewer in each other 25 um square. Moving
the cells straight out of a channel thus leaves a pile at its mouth that global routing passes but detailed
routing cannot; the moved cells need spreading along the strip, not only to its edge.

The whole sign-off run at 84bf309 (``signoff run signoff/acc_top.toml -j 8 --record``):

- pass: structure, crossings, equiv, placement, bench, coverage, grid, parasitics, corners, rtl, gatesim, macros,
  power, constrained, exceptions, sdc, ir (static, 28 pin shapes a rail on M9) and mutants;
- fail: electrical (slew over 0.32 ns at 464 pins at SS, worst 0.54 ns in the ingest), slack (setup -222.2 ps at
  SS over 2,001 of 13,094 endpoints, TNS -148.7 ns, worst ``read_pointer_last`` to ``half_data[332]``; -33.7 ps at
  TT; hold -2.9 ps at FF on 8 ``ing_data`` inputs), clocks (``pclk`` drives its 61 registers with no tree; their
  clock slew is 108 ps at TT against 60), lvs (57 shorts, from the router's violations) and routing (30 of 34
  rules).

Own checks on the same database with bank-11: scan shift 37 of 37 chains, Vt mix 24.13% SLVT of 66,738 cells,
withdrawn shape clean. Flat timing fails in all four sessions: every annotated driver has its parasitics (the
7,050 unannotated ones reach no load: 827 clock-tree dummy loads in each bank copy and unread inputs), but its worst
figures lie on ports (setup -843.4 ps at ``scan_out[31]``, hold -763.8 ps at ``ing_data[78]``, func, slow),
whose external delays the script sets against an ideal port clock while the registers' clocks are propagated.

Top-21 (stopped)
----------------

Top-21 leaves the first channel to the register block: 2,084 cells moved after global placement (top-20: 3,346).
Placement -29.5 ps, TNS -0.34 ns; after the tree -98.2 ps, TNS -22.0 ns, hold +19.2 ps, skew 63.2 and 52.5 ps;
global routing 0 tracks over after 8 passes; after its repair -183.4 ps, endpoint TNS -153.0 ns. Its detailed
routing was killed by the kernel for want of memory twice, beside top-20's sign-off run and flat timing (39,773,
10,080 and about 9,000 violations in its first three passes the first time). A detailed router of the top needs
about 24 GB, so it runs beside nothing larger than one sign-off check.

A third attempt (6 threads, alone beside the bank's sign-off run) was stopped in its first pass at 90% (29,069
violations), to leave memory for top-22, which carries the same change.

Top-22
------

Changes after top-21, each from a report of top-20 or top-21:

- Cells leaving the channels are spread over the strips (``flow/acc_top/channel_clear.tcl``, ``spread_to_strips``):
  each goes to the nearest bin of 4.32 um by eight rows, from its own x at the row's edge, whose fill stays under
  70% with it added, instead of the strip's edge row at its own x, where legalization packed the wedges seen in
  ``top20_placement_map.png``. A scratch legalization of top-21's global placement (2,084 moved cells) gave 11 bins
  over 85% fill, the fullest at 101%, without the spreading, and none over 85% with it (fullest 74%).
- ``pclk`` is on the tree builder's net list (``flow/acc_top/clock_trunk.tcl``), so the APB registers get a tree.
- Resistance-aware global routing (``ENABLE_RESISTANCE_AWARE = 1``). On top-20's worst path the routed nets lay
  mostly on M2 and M3: ``u_ingest/rebuffer25196`` 113 of 153 um on M2, ``wire24317`` 75 of 103 um on M2, and the
  BUFx3 behind the worst slew pin drove 168 of 197 um on M3 (read from ``6_final.def``), against the 24.6 ohm/um
  that placement estimates for every wire.

``make top-route TOP_WORK=build/acc_top22`` at 0f9ad9d, from top-21's floorplan:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-20
     - top-22
   * - cells moved out of the channels after global placement, then before the last legalization
     - 3,346, then not read
     - 2,084, then 140
   * - strip bins over 85% fill after placement
     - not read (wedges up to 101% in top-21's scratch legalization)
     - 0 (fullest 79%, x 471 um)
   * - placement: setup WNS (ps), TNS (ns)
     - -32.9, -0.28
     - -23.4, -0.18
   * - after the tree: setup WNS (ps), TNS (ns), hold (ps)
     - -93.1, -22.1, +19.8
     - -96.1, -14.4, +19.6
   * - skew over the top's registers and the banks' flops, slow and fast (ps)
     - 61.9, 50.9
     - 62.6, 52.0
   * - global routing: tracks over; use of M2, M3, M6, M7
     - 0 after 8 passes; 28.6%, 10.5%, 23.0%, 1.1%
     - 0 after 9 passes; 27.0%, 9.5%, 28.1%, 2.6%
   * - after global routing, before its repair: setup WNS (ps)
     - -309 (``half_data[494]``)
     - -63.6 (``u_free_queue/entry_counts[233]``)
   * - after global routing and its repair: setup WNS (ps), endpoint TNS (ns), failing endpoints
     - -203.6, -173.1, 2,083
     - -14.8, -0.05, 8

Resistance-aware layer assignment removed most of the loss between placement estimates and global-route
parasitics: before repair the worst path read -63.6 ps against top-20's -309 ps.

Detailed routing of top-22 in the flow (10 threads) gave 40,517 violations after pass 0, then 9,062, 7,477, 884
and 514 after pass 4 (top-20: 41,614, 12,306, 10,480, 2,960, 2,187), then 495 to 489 through pass 14, at 2 to 3
minutes a pass; it was stopped there, since the remaining 50 passes of the flow's limit would have taken about two
hours. The router's report after pass 10 (493 violations) has no pile: 8 or 9 in each 25 um along the banks' north
and south edges, and none elsewhere.

.. list-table::
   :header-rows: 1

   * - Violations after pass 10, top-22
     - North edge
     - South edge
   * - shorts on M5 with the bank's obstruction (wires ending inside it to reach an M6 edge pin)
     - 142
     - 63
   * - shorts on M6 with the bank's obstruction
     - 49
     - 27
   * - shorts on M7 with the top's VDD and VSS straps
     - 67
     - 39
   * - spacing on M7 to the top's VDD and VSS straps
     - 71
     - 35

The bank's pins are M6 rectangles 0.032 um deep at its edge (``rsp_data[19]``: 31.44 to 31.696 by 0.064 to 0.096 um),
and its abstract, written with ``-bloat_occupied_layers``, covers M1 to M6 from 0.019 um of the edge inward, so a
wire that reaches a pin from M5 ends inside the obstruction. The violations are structural, not congestion.
Top-22 is routed by ``runs/top22_route.sh``: the flow's global routing, detailed routing capped after pass 5, on 14
threads, then fill, the final report, GDS and the views.

Bank-12 and top-23
------------------

Top-22's detailed-routing violations (about 490, all along the banks' north and south edges) were counted against
the pins' places: each bank's edge pins are M6 bars whose centre tracks are the top's M7 tracks, and the top's M7
supply straps (0.544 um wide, VDD and VSS 5.44 um apart) crossed the banks at a pitch of 10.88 um, which does not
divide the banks' step of 150.72 um. About one pin in eight lay under a strap or within the wide-wire spacing of
0.072 um of one, from 332 pins on each bank's north edge and 162 on its south edge: about 500 pins in all, the
count of violations. Such a pin can only be reached from M5, whose wire end lies inside the bank's obstruction.

Changes, each from that count or from a report of top-22's sign-off run:

- The top's M7 straps stand at a pitch of 10.048 um, a fifteenth of the banks' step, with their centre lines at
  2.512 um + k * 5.024 um from each bank's origin (``flow/acc_top/pdn.tcl``), and the bank's edge pins keep their
  centre tracks 0.40 um from those lines (``flow/acc_bank/floorplan.tcl``): half a strap, the wide-wire spacing and
  half a wire make 0.36 um. North pins now stand at least 0.32 um apart (five tracks), south pins 0.512 um.
- ``flow/acc_top/pin_straps.tcl`` (the floorplan's POST_PDN hook) fails the floorplan on any bank pin under or beside
  a strap. On its first run it failed with 224 pins, since pdngen's offset places a strap's centre line, not its
  edge; corrected, the nearest wire edge to a strap is 0.128 um. ``make pin-straps-fails`` runs it on a top
  database with one bank moved by three M7 tracks: it fails with 13 pins.
- The M9 straps stand at 21.6 um (from 43.2). Top-22's sign-off run, which counts each bank's own power (30 mW) into
  the top's 269 mW, dropped 1.57% on VDD at ``u_bank0``.
- Flow margins: hold 30 ps (from 20; top-22's sign-off run missed hold by 1.3 ps on six bank inputs from
  ``u_sched``), slew and capacitance 20% (top-22's run found 526 pins over the slew limit at SS).
- Clock leaves (``flow/acc_top/clock_leaves.tcl``, after the tree): a leaf net whose flops spread over more than 40 um
  is split along its longer side, each part with a new buffer of the leaf's type at its flops' centre, and a leaf
  buffer more than 15 um from its flops' centre moves there. The register block in channel 0 had leaf buffers in
  the south strip, 47 to 77 um from their flops, and one leaf net 75 um long.
- Sink clusters at most 25 um across at the tree builder. This alone changed none of the register block's leaves.

A trial top on the bank's early views (clock tree database, placement parasitics; ``TOP_WORK=build/acc_top_early``)
served to check the floorplan, the tree and the leaves before the bank was routed. On its tree the worst clock slew
at a register was 104.3 ps at SS (``u_regs/error[1]``), and 57 clock pins were over 60 ps; after
``clock_leaves.tcl`` (27 leaf nets split, 3 buffers moved), the three worst were bank clock pins at 60.1 to 63.4 ps
and no register pin was over 60 ps. Its timing is not comparable with the final views': the early views put the
banks' clock latency 22 to 34 ps above the routed bank's (192.6 and 254.7 ps, min and max, at SS).

Top-23 (``make top-cts`` and ``make top-route`` on bank-12's final views, 4 threads to the tree, 14 to route) against
top-22, and a variant, top-23b, with top-22's repair margins (no slew or capacitance margin, hold 20 ps), placed
beside it from the same floorplan and stopped after placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-22
     - top-23b
     - top-23
   * - placement: setup WNS (ps), TNS (ns)
     - -23.4, -0.18
     - -199.1, -18.4
     - -63.1, -0.32
   * - after the tree: setup WNS (ps), TNS (ns), hold (ps)
     - -96.1, -14.4, +19.6
     - not run
     - -89.7, -18.5, +29.8 (7,013 hold buffers)
   * - clock leaves split and buffers moved
     - none
     - not run
     - 31 split (32 new buffers), 3 moved
   * - skew over the top's registers and the banks' flops, slow and fast (ps)
     - 62.6, 52.0
     - not run
     - 91.9, 66.4 (the registers alone: 62.3, 43.4)
   * - worst clock slew at a register or bank clock pin, SS (ps)
     - not measured (84.5 at TT in the sign-off run)
     - not run
     - 70.4 (``bank_overwrite[7]``)
   * - global routing: tracks over; use of M2, M6, M7
     - 0 after 9 passes; 27.0%, 28.1%, 2.6%
     - not run
     - 0 after 12 passes; 27.7%, 27.6%, 2.6%
   * - after global routing: setup WNS (ps) before and after its repair, failing endpoints after
     - -63.6, -14.8, 8
     - not run
     - -67.3, -17.1, 35 (endpoint TNS -0.13 ns); hold +30.1 ps

Both variants started the placement's setup repair near -570 ps (``half_data[157]``, the ingest's read pointer to
the bus registers); the slew and capacitance margins left the repair far less to do. The skew over registers and
bank flops grew since the bank's own clock tree paths in bank-12's views span 192.6 to 254.7 ps at SS.

The repair after global routing stopped twice on GRT-0183, a heap underflow in the incremental router's maze search,
on a net that the repair had just made: on the early-view trial with the tree's non-default rules in place, and on
top-23's first route stage with them taken off. The stage now repairs without the slew and capacitance margins, as
top-22 did (``flow/acc_top/pre_global_route.tcl``), and passed.

Detailed routing of top-23 (the flow's own, 14 threads, uncapped): 40,157 violations after pass 0, then 8,858,
7,473, 519, 85, 25, 4, 4 and 0 after pass 8, in 59 minutes (peak 25.1 GB); top-22 had stayed near 490 from pass 5
on. The banks' edge pins under the M7 straps were the whole of top-22's remainder.

Top-24 and top-25: the top on bank-13, a way round GRT-0183, and the top's ECO
------------------------------------------------------------------------------

Top-24 is the top on bank-13's views (``make top-cts``; the database in ``build/acc_top``). Its stages to the tree:
placement -73.3 ps, TNS -0.12 ns (target -47 ps, missed); after the tree -68.1 ps, TNS -12.5 ns, hold +29.5 ps
(7,204 hold buffers); skew over the registers and the banks' flops 94.1 ps slow, 69.4 ps fast (the registers alone
75.3 and 52.3 ps; bank clock pins within 3.5 ps); worst clock slew 57.5 ps at SS (``u_bank5/clk``). Its route stage
stopped on GRT-0183 inside the flow's ``repair_design`` after global routing, as the early-view trial had; the
logs of both show the crash in that command, on a net that it had just made, and never in the setup and hold repair
that follows it. The flow's ``repair_design`` there times each new buffer with the incremental global router at the
buffer's unlegalized location.

Top-25 is top-24's tree database routed again at d9082c4 (``make top-views``, 14 threads): the repair after global
routing now runs ``repair_design`` on placement estimates with the 20% slew and capacitance margins, legalizes its
buffers, and routes them in one incremental step of its own (``flow/acc_top/pre_global_route.tcl``). Global routing
reached 0 tracks over after 7 passes; ``repair_design`` inserted 6 buffers, and global-routing parasitics then read
1,536 slew pins over the limit; setup -58.9 ps before the timing repair and -3.5 ps at 2 endpoints after it, hold
+30.0 ps. Detailed routing: 41,218 / 9,739 / 7,791 / 497 / 54 / 27 / 7 / 3 / 3 / 0 violations after passes 0 to 9,
in 67 minutes (peak 25.3 GB). One run passed, so the crash is avoided there, not shown to be gone.

The ECO (``flow/acc_top/eco.tcl``, ``make top-eco``) reads the routed database with the final report's SPEF for each
corner. On top-23 it read the sign-off run's figures exactly (setup -118.90 ps, hold -12.86 ps, 456 slew pins). On
the extracted wires, the trunk taps' mean register arrivals at SS no longer matched: on top-23, 813 to 844 ps for
the large taps but 776.6 ps at ``clktrunk_49_net`` (584 registers, ``u_return`` among them), whose output registers
then lay 58 ps ahead of the port registers' mean in the sign-off run, and the worst setup path (bank 0 to
``u_return/rsp_data[342]``) was captured there. The ECO adds BUFx12 buffers ahead of each tap more than 15.75 ps
ahead of the registers' mean, before any repair. Repair-only trials on top-23 (``ECO_REPAIR_ONLY=1``, not routed):

.. list-table::
   :header-rows: 1

   * - top-23, flow's reading on its SPEF
     - setup WNS (ps), TNS (ns)
     - hold (ps)
     - slew pins
   * - as routed
     - -118.9, -31.5
     - -12.9
     - 456
   * - taps balanced (3 buffers: 2 at ``clktrunk_49_net``, 1 at ``clktrunk_50_net``)
     - -99.8, -18.0
     - +9.9
     - 456
   * - repaired (1,681 new or resized cells)
     - -15.3, -0.06
     - +8.1
     - not comparable: a split net keeps its old SPEF

On top-25 (the flow's reading of its own routed SPEF): as routed, setup -98.7 ps, TNS -19.1 ns, hold -2.7 ps,
1,327 slew pins; 5 balance buffers at taps 20.4 to 39.2 ps early (``clktrunk_37_net`` 2, ``clktrunk_49_net``,
``clktrunk_50_net`` and ``clktrunk_38_net`` 1 each), after which hold read +8.8 ps and TNS -15.5 ns; then
``repair_design`` to 0.30 ns (1,540 buffers in 1,028 nets), setup repair (489 cells resized, 347 of them by
threshold) and hold repair (159 buffers): setup -15.2 ps, TNS -0.04 ns, hold +8.0 ps, 2,241 new or resized cells.
Every signal wire is then routed again. The incremental global router's end step, with every net dirty, was still
in its maze search after 33 minutes and was stopped; the ECO now routes the whole die globally again (646 s, 0 tracks
over).

Top-25 after its ECO, whole sign-off run (``signoff run signoff/acc_top.toml -j 10 --record``, every stage of both
levels current at 9ce1924): SIGNOFF FAIL, 27 checks pass, routing, drc (3,963 s), lvs, ir, clocks and levels among
them. Against top-23's run: setup -77.5 ps at SS over 615 endpoints, 12.74 ns in all (top-23: -118.9 ps, 832,
31.5 ns), worst from ``u_bank5/rsp_port[0]`` to ``u_return/rsp_data[229]``; output setup -2.2 ps at ``scan_out[34]``;
hold -2.8 ps at FF at 2 endpoints, ``u_sched/gnt_read[4]`` into ``u_bank4`` (top-23: -12.9 ps at 25); port skew now
within 47.15 ps. Slew over 0.32 ns at 730 pins at SS, worst 1.01 ns at ``u_ingest/queue_relay_index[80]``: the
ECO's buffer there, a BUFx2 at (621.9, 74.1) um in the centre channel, drives 118 um north to its flop at (631.4,
192.4) um. The ECO sized it on the layer table's estimate, and its own slew count after repair (975 pins) could not
judge it, since a split net keeps its old SPEF. The ECO's figures after repair (setup -15.2 ps) were thus far from
sign-off's (-77.5 ps). Flat timing (``make flat-timing``): setup -92.2 ps (func, slow), hold -6.8 ps at fast on the
same ``gnt_read`` path through bank 4's input buffers.
