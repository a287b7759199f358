Runs
====

Every run that decided something, newest last. Timing is at the slow corner with 30 ps of setup uncertainty and 5%
derates. Placement timing uses ideal clocks and placement-estimated wires, and every SRAM path in it rests on the
typical-only fakeram views, so those figures are estimates. Up to top-35 the top's constraints gave the banks' clock
pins hold uncertainty alone, so paths into the banks were timed for setup with none. Cells exclude taps, endcaps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - BATCH
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - bank-1
     - acc_bank
     - 8
     - placement, no scan
     - -55.0
     - -23.2
     - not read
     - not run
     - not run
     - 64,309 at synthesis
     - 11,496 at synthesis
   * - bank-2
     - acc_bank
     - 8
     - placement, no scan
     - -23.5
     - -1.8
     - -17 before repair
     - not run
     - not run
     - 56,833 at synthesis, 55,632 placed
     - 11,140 at synthesis
   * - batch-trial
     - acc_bank
     - 4, 5, 6, 8
     - synthesis only
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 29,618, 32,044, 34,506, 39,843
     - 4,651, 5,219, 5,748, 6,865 (cells only)
   * - bank-3
     - acc_bank
     - 4
     - placement with scan flops and four chains
     - -63.5
     - -11.9
     - -12.5 before repair
     - not run
     - not run
     - 38,653 at synthesis, 38,963 placed
     - 8,428 at synthesis with SRAMs, 50% of the core placed
   * - bank-4
     - acc_bank
     - 4
     - placement with scan
     - -9.8
     - -0.04
     - not read
     - not run
     - not run
     - 38,808 at synthesis, 39,688 placed instances
     - not recorded
   * - bank-5
     - acc_bank
     - 4
     - placement with scan
     - +47.3 (worst path)
     - 0
     - -12.4 before repair
     - not run
     - not run
     - 33,874 at synthesis, about 35,250 placed instances
     - 8,925 with SRAMs, 50% of the core
   * - bank-6
     - acc_bank
     - 4
     - global route
     - +1.6
     - 0
     - met with 6 ps margin
     - 0
     - not run
     - 7,881 hold buffers added to the placed cells
     - 9,847 with SRAMs, 55% of the core
   * - bank-7
     - acc_bank
     - 4
     - detailed route, fill, GDS
     - +9.95
     - 0
     - +0.77 at the fast corner
     - 0
     - 0 router violations
     - 42,596 routed
     - not recorded
   * - top-1
     - acc_top
     - 4
     - placement on placeholder bank views
     - -304
     - -140
     - +27
     - 1.39 (placer's estimate)
     - not run
     - 55,341 at synthesis, 57,853 placed
     - 6,356 at synthesis (cells only)
   * - top-2
     - acc_top
     - 4
     - placement on placeholder bank views
     - -857
     - -79.7
     - not read
     - about 70% of placer tiles overflowed (routability estimate)
     - not run
     - 49,182 at synthesis, 67,377 placed
     - not recorded
   * - top-3
     - acc_top
     - 4
     - placement on placeholder bank views
     - -552
     - -59.0
     - not read
     - about 70% of placer tiles overflowed (routability estimate)
     - not run
     - 42,766 at synthesis, 60,419 placed
     - not recorded
   * - top-4
     - acc_top
     - 4
     - placement on placeholder bank views
     - -415
     - -21.7
     - not read
     - about 70% of placer tiles overflowed (routability estimate)
     - not run
     - 43,496 at synthesis, 61,162 placed
     - not recorded
   * - top-5
     - acc_top
     - 4
     - placement on early bank views, detailed placement failed and was run again without regions
     - -2,201
     - not recorded
     - not read
     - not read
     - not run
     - not recorded
     - not recorded
   * - top-7
     - acc_top
     - 4
     - placement on early bank views
     - -1,475 (scan output), -198 on the rest
     - -11.6
     - not read
     - not read
     - not run
     - 54,863 at synthesis, 58,805 placed
     - 6,306 at synthesis (cells only)
   * - bank-8
     - acc_bank
     - 4
     - rebuilt to GDS, ECO, whole sign-off run
     - +10.2 (sign-off extraction)
     - 0
     - +6.5
     - 0
     - 0 router violations; drc passed
     - 43,139 standard cells after the ECO
     - 9,886 with SRAMs, 55% of the core
   * - top-8
     - acc_top
     - 4
     - clock tree on the bank's final views; global routing did not converge
     - -110.7 placed, -231 after the tree
     - -30.8 placed, -217.7 after the tree
     - -122 after the tree
     - about 30,800 tracks after 20 passes
     - not run
     - 72,040 standard cells after the tree
     - not recorded
   * - bank-9
     - acc_bank
     - 4
     - frozen outline, clock tree; stopped in detailed routing for the register-array fix
     - +1.5 after the tree
     - 0
     - +5.9 after the tree
     - 0
     - not run
     - not read
     - not read
   * - bank-10
     - acc_bank
     - 4
     - frozen outline, register arrays mapped word by word, GDS, ECO with scan-input buffers, SIGNOFF PASS
     - +15.0 (sign-off extraction)
     - 0
     - +6.3
     - 0
     - 0 router violations; drc passed
     - 42,819 standard cells after the ECO
     - 9,868 with SRAMs, 51.9% of the core
   * - top-9
     - acc_top
     - 4
     - placement on bank-9's early views, new outline; global routing as a check
     - -132.8
     - -33.0
     - not read
     - 58,120 tracks after 10 passes, 43,187 of them at the centre channel
     - not run
     - not read
     - not read
   * - top-10
     - acc_top
     - 4
     - placement with the rows of every channel cut and the half-row registers moved; stopped
     - -1,993
     - not read
     - not read
     - not run
     - not run
     - 10,528 long-wire buffers
     - not read
   * - top-10b
     - acc_top
     - 4
     - placement with the rows of every channel cut; stopped
     - -1,950
     - not read
     - not read
     - not run
     - not run
     - not read
     - not read
   * - top-11
     - acc_top
     - 4
     - frozen outline on bank-10's views; clock tree; flow's global routing did not converge; routing that keeps the
       overflow in detailed routing
     - -690.0 placed, -926.3 after the tree
     - -677.9 placed, -1,067.3 after the tree
     - +15.4 after the tree
     - 26,078 tracks after 5 passes; 193,579 kept after 2 passes
     - 523,622 router violations after the first detailed pass
     - 75,476 standard cells after the tree
     - not read
   * - top-12
     - acc_top
     - 4
     - regions sized to their units, own clock trunk; clock tree; global routing stopped after 25 passes
     - -72.7 placed (fresh session), -159.9 after the tree
     - -3.3 placed, -70.1 after the tree
     - +19.8 after the tree
     - 465 tracks after 25 passes
     - not run
     - not read
     - not read
   * - top-14
     - acc_top
     - 4
     - 100 um allocator regions, ingest and event RTL changes; clock tree; global routing stopped after 19 passes
     - -23.1 placed (fresh session), -111.5 after the tree
     - -0.06 placed, -56.8 after the tree
     - +20.0 after the tree
     - 4,687 tracks after 15 passes
     - not run
     - not read
     - not read
   * - top-16
     - acc_top
     - 4
     - 80 um allocator regions, both gaps of a half as one bus-register region, tap balance; global routing stopped
       after 15 passes
     - -65.6 placed, -46.7 after the tree
     - -0.11 placed, -11.6 after the tree
     - +19.8 after the tree
     - 27,574 tracks after 15 passes
     - not run
     - not read
     - not read
   * - top-17
     - acc_top
     - 4
     - one bus-register region for each gap with half of the bits; the flow's global routing stopped on its
       overflow after 30 passes
     - -14.5 placed, -88.3 after the tree
     - -0.07 placed, -19.8 after the tree
     - +19.9 after the tree
     - 1,315 tracks after 30 passes
     - not run
     - not read
     - not read
   * - top-18
     - acc_top
     - 4
     - trial: bus registers in the gaps around the second bank from the outer end; placement, then global routing
       of the placement alone, stopped after 15 passes
     - -131.9 placed
     - -0.58 placed
     - not run
     - 2,612 tracks after 15 passes
     - not run
     - not read
     - not read
   * - top-19a, top-19
     - acc_top
     - 4
     - trials: blockages in every channel (global placement diverged); the bus registers' gates in their regions
       (stopped in timing repair at placement)
     - -1,342 at the start of placement repair (top-19)
     - not read
     - not run
     - not run
     - not run
     - 5,358 slew-repair buffers (top-19)
     - not read
   * - bank-11
     - acc_bank
     - 4
     - rebuilt from the committed files by ``make bank-views`` on a new machine; whole sign-off run at 3ec235d
       (``signoff run signoff/acc_bank.toml -j 8 --record``): SIGNOFF PASS, 27 checks passed
     - +14.96 (flow's report after the ECO); +15.0 at sign-off
     - 0
     - +6.29 (flow's report after the ECO); +6.3 at sign-off
     - 0
     - drc passed at sign-off
     - not read
     - not read
   * - top-20a
     - acc_top
     - 4
     - channels cleared after placement; stopped in legalization (DPL-0036)
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - not read
     - not read
   * - top-20 (early views)
     - acc_top
     - 4
     - on bank-11's early views: channels cleared; global routing converged; detailed routing stopped after nine
       passes
     - -80.3 placed, -153.3 after the tree, -257.0 after global routing
     - -1.09 placed, -82.8 after the tree
     - +19.7 after the tree
     - 0 after 9 passes
     - 2,113 router violations after nine passes
     - not read
     - not read
   * - top-20
     - acc_top
     - 4
     - on bank-11's final views: channels cleared; global routing converged; detailed routing capped at five passes
       (``runs/top20_dirty_route.sh``)
     - -32.9 placed, -93.1 after the tree, -203.6 after global routing
     - -0.28 placed, -22.1 after the tree
     - +19.8 after the tree
     - 0 after 8 passes
     - 1,949 router violations after five passes; sign-off run: setup -222.2 ps, 57 shorts
     - not read
     - not read
   * - top-21
     - acc_top
     - 4
     - first channel left to the register block; global routing converged; detailed routing killed for memory
     - -29.5 placed, -98.2 after the tree, -183.4 after global routing
     - -0.34 placed, -22.0 after the tree
     - +19.2 after the tree
     - 0 after 8 passes
     - about 9,000 router violations in the third pass when stopped
     - not read
     - not read
   * - top-22
     - acc_top
     - 4
     - strips spread, pclk tree, resistance-aware global routing; global routing converged; the flow's detailed
       routing stopped after pass 14; routed by ``runs/top22_route.sh`` (detailed routing capped after pass 5)
     - -23.4 placed, -96.1 after the tree, -14.8 after global routing
     - -0.18 placed, -14.4 after the tree, -0.05 after global routing
     - +19.6 after the tree
     - 0 after 9 passes
     - 514 after pass 4, 489 to 495 from pass 5 to 14, all at the banks' edge pins
     - not read
     - not read
   * - bank-12
     - acc_bank
     - 4
     - edge pins clear of the top's M7 straps; ``make bank-views`` at 3333e72 on a new machine; whole sign-off run
       (``signoff run signoff/acc_bank.toml -j 6 --record``): SIGNOFF FAIL, 25 checks pass, slack and electrical fail
     - -0.73 (flow's report after the ECO); -1.0 at sign-off
     - 0
     - +6.6 at sign-off
     - 0
     - drc passed at sign-off
     - 42,865 standard cells
     - not read
   * - bank-13
     - acc_bank
     - 4
     - bank-12 with the ECO of 682a702 (slew split from 0.30 ns, setup repair to 5 ps), in ``build/acc_bank13``;
       whole run of a copy of the configuration pointed there: all 27 checks pass (record: no row for the copy);
       moved to ``build/acc_bank``, where ``make bank-views`` at d9082c4 found every stage current, and signed off
       by ``signoff run signoff/acc_bank.toml -j 6 --record``: SIGNOFF PASS, 27 checks pass
     - +15.7 at sign-off
     - 0
     - +6.5 at sign-off
     - 0
     - drc passed at sign-off
     - not read
     - not read
   * - top-23
     - acc_top
     - 4
     - on bank-12's final views: M7 straps at 10.048 um, pins clear of them, M9 at 21.6 um, slew and capacitance
       margins, clock leaves split; global routing converged; detailed routing clean after pass 8; final, GDS, views
     - -63.1 placed, -89.7 after the tree, -17.1 after global routing
     - -0.32 placed, -18.5 after the tree, -0.13 after global routing
     - +29.8 after the tree, +30.1 after global routing
     - 0 after 12 passes
     - 0 router violations after pass 8
     - 69,453 standard cells
     - not read
   * - top-23b
     - acc_top
     - 4
     - top-23 with top-22's repair margins, placed beside it and stopped after placement
     - -199.1 placed
     - -18.4 placed
     - not run
     - not run
     - not run
     - not read
     - not read
   * - top-24
     - acc_top
     - 4
     - on bank-13's final views (``make top-cts``); its route stage stopped on GRT-0183 inside the flow's
       repair_design after global routing
     - -73.3 placed, -68.1 after the tree
     - -0.12 placed, -12.5 after the tree
     - +29.5 after the tree
     - 0 after 7 passes (then the crash)
     - not run
     - not read
     - not read
   * - top-25
     - acc_top
     - 4
     - top-24's tree database routed at d9082c4 (repair_design after global routing on placement estimates), then
       the top ECO of 914a15e (tap balance, slew, setup and hold repair, whole die routed again);
       ``make top-views`` at HEAD finds every stage of both levels current; whole sign-off run with ``--record``: SIGNOFF FAIL, 27 pass, slack and electrical fail
     - -3.5 after global routing; -98.7 routed (flow's SPEF), -15.2 after the ECO's repair; -77.5 at sign-off
     - -19.1 routed (flow), -0.04 after the ECO's repair; -12.74 at sign-off
     - +30.0 after global routing; -2.7 routed, +8.0 after the ECO's repair; -2.8 at sign-off (FF)
     - 0 after 7 passes; 0 in the ECO's global routing
     - 0 router violations after pass 9, and after pass 7 of the ECO's route; drc and routing passed at sign-off
     - 70,797 standard cells after the ECO
     - not read
   * - top-26a
     - acc_top
     - 4
     - top-25's netlist placed with the extraction's wire figures for signals (28 ohm/um, 0.200 fF/um); stopped in
       the setup repair after placement
     - -1,730 at the start of the repair after placement (top-25: -537)
     - -1,881 (end-point sum at that point)
     - not read
     - not run
     - not run
     - 100,476 after the repair before detailed placement (22,779 buffers; top-25: 2,230)
     - not read
   * - top-26
     - acc_top
     - 4
     - the return transport register (c6d43c8) and the scan order to the ports, ``make top-final``; built on a
       netlist that the Icarus-clean merge of 551014b then changed, so not current at HEAD
     - -17.9 placed, -69.3 after the tree, -19.8 at 10 endpoints after global routing
     - -0.03 placed, -3.16 after the tree
     - +28.5 after the tree (8,779 hold buffers, margin 30 ps), +30.0 after global routing
     - 0
     - see top_closure.rst
     - 61,275 placed
     - not read
   * - top-27
     - acc_top
     - 4
     - 551014b's RTL with the hold changes of b41b4c9 (14 ps at the banks' clock pins in the modes, 39 ps in
       the flow until the ECO, margin 12 ps), ``make top-final``; its first detailed routing was stopped after pass 0
       (37,591 violations) to free the machine for top-28, and the route stage was run again at 5ff281c, where
       synthesis gives the same netlist
     - -13.7 placed, -98.5 after the tree, -16.1 after global routing, -84.0 routed (flow's extraction)
     - -0.07 placed, -9.49 after the tree, -8.62 routed
     - +11.1 after the tree (1,943 hold buffers), +12.0 after global routing, -21.6 routed at FF
     - 0
     - 0 after pass 9
     - see top_closure.rst
     - not read
   * - top-28
     - acc_top
     - 4
     - the shallower allocator search of 35b895e; stopped in the setup repair after placement and reverted (5ff281c)
     - -772 at the start of the repair after placement, -405 after 470 iterations
     - -406 (start-point sum at that point)
     - not read
     - not run
     - not run
     - not read
     - not read
   * - top-27 ECO
     - acc_top
     - 4
     - ``make top-eco`` on top-27 at ff155e1, every wire routed again; round 1 routed and extracted, round 2 stopped
       on a duplicate buffer name; then two runs routing only the touched nets (fb76675, c02c6ff), stopped
     - -42.8 by the repair's estimates, -147.6 extracted after round 1 (full route); touched nets: not extracted
     - -0.70 by the estimates, -9.69 extracted after round 1
     - -4.4 at FF after round 1 (4 endpoints)
     - 0
     - 0 after pass 11 (full route); touched nets: DRT-1231 in pass 2, then 1,745 to 1,751 from pass 4 to 26
     - 3,326 new or resized cells
     - not read
   * - top-30
     - acc_top
     - 4
     - the third allocator search (``runs/top30_alloc_search.patch`` on ff155e1, from a separate worktree); stopped in
       the setup repair after placement, never on main
     - -1,149 at the start of the repair after placement, -438 after 1,220 iterations
     - -377 (start-point sum at that point)
     - not read
     - not run
     - not run
     - not read
     - not read
   * - top-27 ECO, kept guides
     - acc_top
     - 4
     - ``make top-eco`` on top-27 at e892efc, every wire routed again, untouched nets on their own guides; round 1
       routed and extracted, round 2 stopped in its detailed routing (44,733 violations after pass 0) to free the
       machine for the sizing trial
     - -42.8 by the repair's estimates, -138.5 extracted after round 1
     - -0.70 by the estimates, -7.49 extracted after round 1
     - -23.7 at FF after round 1 (29 endpoints)
     - 0
     - 0 after pass 30 (43,010 after pass 0)
     - 3,326 new or resized cells
     - not read
   * - top-27 crossers, global route
     - acc_top
     - 4
     - ``runs/top27_crosser_grt.tcl`` at e892efc on round 1's repaired placement: global routing as the ECO's, then
       with M3 and M5 closed in the channels; not routed
     - -70.4 and -82.6 (global-route parasitics)
     - -1.65 and -1.83
     - not read
     - 0 and 0
     - not run
     - as round 1
     - not read
   * - top-27 ECO, crossing drivers sized
     - acc_top
     - 4
     - round 1 of flow/acc_top/eco.tcl at dcc5adb outside the stamps (``FLOW_VARIANT=eco_trial``, ``ECO_NEW_GUIDES=1``),
       routed and extracted; 269 drivers of nets across the bank row sized to ``BUFx16f``
     - -42.8 by the repair's estimates, -87.4 extracted (flow's extraction, SS alone)
     - -0.70 by the estimates, -5.62 extracted
     - +1.7 at FF (0 endpoints)
     - 0
     - 0 after pass 7 (38,985 after pass 0)
     - 3,326 new or resized cells and 269 sized drivers
     - not read
   * - top-27 ECO, both rounds
     - acc_top
     - 4
     - ``make top-eco`` at 9ddcc61, rounds 1 and 2 routed and extracted, report and GDS (``eco/6_final``)
     - -90.1 extracted, SS alone (round 1: -87.4); -34.8 by round 2's estimates
     - -5.75 extracted (round 1: -5.62)
     - -5.1 at FF (4 endpoints; round 1: +1.7)
     - 0
     - 0 after pass 7 in each round (round 2: 39,253 after pass 0)
     - 216 new or resized cells in round 2
     - not read
   * - release run
     - both
     - 4
     - ``make -k -j3 signoff`` and ``make handoff`` on a clean clone of e0652c7, every stage current; bank SIGNOFF FAIL
       on its record alone, top SIGNOFF FAIL (23 checks passed)
     - -90.1 (sign-off, SS)
     - -5.755
     - -5.1 at FF (4 endpoints)
     - 0
     - fails: the ECO's database has no router patches
     - 67,482 top cells in the Vt count
     - 275,670 die
   * - bank-13 again
     - acc_bank
     - 4
     - ``make bank-views`` from an empty cache at 717e9dd's bank inputs, then ``signoff run signoff/acc_bank.toml -j 6``
       at 35789dd: SIGNOFF PASS, 29 checks, every recorded figure repeated
     - +15.7 (sign-off)
     - 0
     - +6.5
     - 0
     - passed
     - 42,865
     - 6,651 cells
   * - top-31
     - acc_top
     - 4
     - ``make top-final`` at 35789dd (bridge reset and dropped-run fixes, eight threads to the tree), no ECO; sign-off
       on the route stage's database: SIGNOFF FAIL, 25 checks passed, drc passed in its own run
     - -3.5 placed, -73.8 after the tree, -32.2 after global routing, -96.7 routed (sign-off, SS)
     - -0.01 placed, -10.90 after the tree, -8.75 routed
     - +11.7 after the tree (2,398 hold buffers), -4.5 routed at FF (6 endpoints)
     - 0
     - 0 after pass 8; sign-off drc passed on 562 of 2,806 windows
     - 64,711 in the final report, fill, taps and ties aside
     - 8,323.8 cells
   * - top-31 ECO
     - acc_top
     - 4
     - ``make top-eco`` at 0ba17be (one round, two clock pins moved to nearer leaf buffers), then ``make signoff-top``:
       SIGNOFF FAIL, 27 checks passed; fails slack, electrical and record
     - -27.5 repaired (estimate), -120.7 routed (sign-off, SS)
     - -8.82 routed
     - -21.3 routed at FF (55 endpoints)
     - 0
     - 0 after pass 8; sign-off drc passed on 562 of 2,806 windows
     - 67,132 in the Vt count
     - 8,582.2 cells
   * - top-32
     - acc_top
     - 4
     - ``make top-final`` at 55cf164 (late flags selected last in ``acc_ingest`` and ``acc_sched``, clock leaves halved
       to 40 um), in a work folder of its own
     - -1.2 placed, -0.1 after the tree, -5.0 after global routing, -68.9 routed (flow's extraction, SS)
     - 0.00 placed, 0.00 after the tree, -3.02 routed
     - +11.6 after the tree (780 hold buffers), -11.0 routed at FF
     - 0
     - 0 after pass 8
     - 56,660 synthesized
     - 6,778 at synthesis
   * - top-32 ECO
     - acc_top
     - 4
     - ``make top-eco`` at 5c8d0d4 (one round, no clock pin moved), then sign-off below
     - -6.3 repaired (estimate), -46.6 routed (flow's extraction, SS)
     - -2.09 routed
     - +8.0 repaired, -10.9 routed at FF
     - 0
     - 0 after pass 6
     - not counted
     - not read
   * - top-33
     - acc_top
     - 4
     - ``make top-final`` at 3d01f20's inputs (strong launch flops, the free queue's take selected last, half
       registers loaded in every cycle), in a work folder of its own
     - -2.3 placed, +0.2 after the tree, +0.03 after global routing, -67.2 routed (flow's extraction, SS)
     - 0.00 placed, 0.00 after the tree, -1.31 routed
     - +11.5 after the tree (906 hold buffers), -0.9 routed at FF
     - 0
     - 0 after pass 5
     - 55,928 synthesized
     - 6,705 at synthesis
   * - top-33 ECO
     - acc_top
     - 4
     - ``make top-eco`` from a worktree at 3d01f20 with 02b7f9c's ``eco.tcl`` (one round; the first attempt stopped
       in legalization), then ``signoff run --only slack,electrical``: both fail, 324 slew pins at SS
     - -14.5 repaired (estimate), -29.4 routed (flow's extraction), -31.4 (sign-off, SS, 84 endpoints)
     - -1.39 routed, -1.41 sign-off
     - +15.0 repaired, -1.2 routed and in sign-off at FF (2 endpoints)
     - 0
     - 0 after pass 7
     - not counted
     - not read
   * - top-34
     - acc_top
     - 4
     - ``make top-final`` at f6da0c5 (2dec964's design and flow up to the route stage) on the rebuilt bank-13, then
       ``signoff run --only slack,electrical -D variant=base``: both fail, 1,118 slew pins at SS
     - -2.2 placed, -12.7 after the tree, +0.2 after global routing, -43.7 routed (sign-off, SS, 160 endpoints)
     - -0.003 placed, -0.043 after the tree, -3.06 routed
     - +10.9 after the tree (2,537 hold buffers), -24.6 routed at FF
     - 0
     - 0 after pass 7
     - not counted
     - 6,821 at synthesis
   * - top-34 route stage with the threshold voltage swaps
     - acc_top
     - 4
     - ``flow/acc_top/vt_swap.tcl`` on the route stage's database (slow and fast corners), then ``signoff run --only
       slack,electrical``: both fail, 1,118 slew pins at SS
     - -34.5 (sign-off, SS, 26 endpoints)
     - -0.32
     - -13.6 at FF (86 endpoints), -1.2 at TT (4)
     - 0
     - not routed again
     - 326 cells to SLVT, SLVT 24.66%
     - not read
   * - top-34 ECO and threshold voltage stage
     - acc_top
     - 4
     - ``make top-views`` with ab03456's flow (one ECO round, then the stage), then ``signoff run --only
       slack,electrical`` on the stage's database: slack fails on setup alone, electrical on 534 slew pins at SS
     - +0.1 repaired (estimate), -42.8 routed (ECO's extraction), -59.4 read by the stage, -18.9 after it (sign-off, SS,
       4 endpoints)
     - -2.18 routed, -0.04 after the stage (sign-off)
     - +15.0 repaired, -7.3 routed (ECO's extraction), -3.1 read by the stage, passes after it (sign-off)
     - 0
     - 0 after pass 7
     - 464 cells to SLVT, 5 slower, SLVT 23.75%
     - not read
   * - top-35 ECO and threshold voltage stage
     - acc_top
     - 4
     - ``make top-views`` at 32e2674 on top-34's route stage (the ECO's global route with M7 open over the banks, the
       scan enable nets split), then the whole sign-off run ``signoff run signoff/acc_top.toml -j 8 --record``:
       slack fails on setup and hold, electrical on 43 slew pins at SS
     - +0.1 repaired (estimate), -75.7 routed (ECO's extraction), -26.2 after the stage (sign-off, SS, 9 endpoints)
     - -1.60 routed, -0.07 after the stage (sign-off)
     - +15.0 repaired, -31.5 routed (ECO's extraction), -22.6 at FF after the stage (sign-off, 129 endpoints)
     - 0
     - 0 after pass 7
     - 736 scan enable buffers; SLVT 23.58%
     - not read
   * - top-36
     - acc_top
     - 4
     - both levels built again at a80d031 (setup uncertainty at the banks' clock pins), ``make bank-views top-views``,
       then ``signoff run --only slack,electrical`` on the route stage, and the whole sign-off runs of both levels
       with ``--record`` at 0d024a1 on the final databases: bank SIGNOFF PASS, top SIGNOFF OPEN (slack, electrical;
       70 slew pins at SS); ``make -k -j2 signoff`` on a clean clone of a3c2c2a gave the same verdicts, record passing
     - -4.95 placed, +0.01 after the tree, -58.7 routed (sign-off, SS, 174 endpoints), -52.0 after the ECO
       (extraction), -25.2 after the stage (sign-off, SS, 53 endpoints)
     - -0.009 placed, -3.19 routed, -0.80 after the stage (sign-off)
     - +11.2 after the tree (799 hold buffers), -20.4 routed at FF, -1.8 at FF after the stage (sign-off, 1 endpoint)
     - 0
     - 0 after pass 9; ECO 0 after pass 10
     - 709 scan enable buffers; SLVT 23.37%
     - 6,821 at synthesis

Records:

- ``bank_trial.rst``: bank-1, bank-2 and the BATCH trial, which set BATCH to 4.
- ``bank_place_b4.rst``: bank-3, the first placement with scan at BATCH 4.
- ``bank_timing_fix.rst``: bank-4 and bank-5, the RTL changes that closed placement timing.
- ``bank_clock_route.rst``: bank-6, the scan enable tree, the SRAM clocks, the pin access fault and global route.
- ``top_place.rst``: top-1 to top-7, the placements of the top and the RTL and flow changes between them.
- ``bank_route.rst``: bank-7, the bank routed to GDS.
- ``bank_eco.rst``: bank-8, the bank rebuilt, its ECO and its first whole sign-off run.
- ``top_back_end.rst``: top-8, the top on the bank's final views, its clock tree and the routing that did not converge.
- ``top_outline.rst``: bank-9 and bank-10 at the frozen outline, top-9 to top-11 around them.
- ``top_regions.rst``: top-12 to top-25 and bank-12, regions sized to the top's units, the free queue's grant register, the
  clock trunk and its tap balance.

- ``top_closure.rst``: top-25's failing classes, the wire estimates against the extraction, top-26a, top-26 and
  top-27, the hold into the banks, the ECO in rounds, the third allocator search (top-30), the buffer-ready class,
  the nets across the bank row and the ECO's two rounds.
- ``release_run.rst``: the release run at e0652c7, its failures and causes, and the stopped first attempt.
- ``top31_build.rst``: both levels built again from the committed files, bank-13 repeated, top-31 with the bridge
  reset and dropped-run fixes, its sign-off before the ECO, and its ECO with the sign-off run after it.
- ``top32_build.rst``: top-32, the banks' late flags selected last and the clock leaves halved, through its ECO and
  the sign-off run after it.
- ``top33_build.rst``: top-33, strong launch flops, the free queue's take selected last and the half registers loaded
  in every cycle, and why they went back to a load flag of their own.
- ``top34_build.rst``: both levels built again at HEAD, top-34's route stage and what it shows of the failing
  classes, and the threshold voltage stage after the ECO tried on the route stage's database, and top-34's slew pins and the
  global router's closed M7 over the banks.
- ``top35_build.rst``: top-35, the ECO with M7 open over the banks and the scan enable nets split, the threshold
  voltage stage and the whole sign-off run after it.
- ``top36_build.rst``: top-36, both levels built again with setup uncertainty at the banks' clock pins, the sign-off
  command's slack and electrical checks on its route stage, the whole sign-off runs of both levels, the slew pins by
  net, the project's own checks and make signoff on a clean clone.

One-off scripts of earlier trials stay in runs/ only where a record cites them. Each ran outside the flow's stamps at
the commit that added it:

.. list-table::
   :header-rows: 1

   * - Script
     - Commit
     - Record
   * - ``top8_dirty_route.sh`` and ``top8_dirty_route.tcl``
     - 32ef4ac (the Tcl last changed at 3daccae)
     - ``top_back_end.rst``, and ``top11_dirty_route.sh`` reuses the Tcl
   * - ``top11_dirty_route.sh``
     - 6f294be
     - ``top_outline.rst``
   * - ``top14_run.sh``
     - 6394d3a
     - ``top_regions.rst``
   * - ``top20_dirty_route.sh``
     - 9ba4d90
     - ``top_regions.rst``
   * - ``top20_eco_trial.tcl``
     - 9d31219
     - the ECO stage's notes (flow/acc_top/eco.tcl)
   * - ``top22_route.sh``
     - 31bd2f1
     - ``top_regions.rst``
   * - ``top30_alloc_search.patch``
     - applied to ff155e1 in a separate worktree
     - ``top_closure.rst``
   * - ``top27_crosser_probe.tcl`` and ``top27_crosser_grt.tcl``
     - e892efc, with the database and SPEF paths given by environment
     - ``top_closure.rst``
   * - ``top27_eco_touched_nets.patch``
     - applied as fb76675 and c02c6ff, reverted by 868f2ab
     - ``top_closure.rst``
   * - ``late_select_equiv.sh``
     - 928de49 (proves the RTL of each later commit against 84ac002)
     - ``top32_build.rst``
   * - ``free_queue_take_equiv.sh``
     - c3cd082 (proves the RTL of each later commit against 9de2b1f)
     - ``top33_build.rst``
   * - ``half_load_equiv.sh``
     - d42799b (proves acc_top of each later commit, banks as black boxes, against 9de2b1f)
     - ``top33_build.rst``
   * - ``top34_bank_row_grt.tcl``
     - 768d70f, where it stood as ``scripts/bank_row_grt_trial.tcl``, on top-34's ``5_1_grt.odb``
     - ``top34_build.rst``
   * - ``top36_slew_nets.tcl``
     - the commit that added it, on top-36's final database, with the pins of sign-off's slew report in a file
     - ``top36_build.rst``
