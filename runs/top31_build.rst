Both levels built again: bank-13 and top-31
===========================================

The stage cache was empty on this machine, so ``make`` built both levels from the committed files. The bank's
inputs are those of bank-13. The top's RTL carries two fixes: the APB bridge's request synchronizer has no reset
(cb2684d), and the dropped-run assertion and case analysis follow ``RUN_MAX`` (f79939f, the same constraints at
``BATCH`` = 4). The top's ECO makes one round (b853a63), and the stages from the floorplan to the clock tree run on
eight threads (9c535ca). The top built so is top-31.

Bank-13 again
-------------

``make bank-views`` rebuilt the bank from synthesis to its timing views in 2 h 16 min on 8 threads: 14 minutes to
the clock tree, 55 for the route stage, 5 for the final stage and 61 for the ECO, which routes the bank again and
shared the machine with a CI run. The sign-off run on the result (``signoff run signoff/acc_bank.toml -j 6`` at
35789dd) gives the recorded figures of bank-13 exactly, so its record check passes:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   figures: ... synth_cells=33602 ... cell_area_um2=6651 wire_length_um=2.4933e+05 power_mw=30.294 period_ns=0.943
            setup_slack_ns=0.01568 hold_slack_ns=0.006495 timed_endpoints=36936 ...
   SIGNOFF PASS acc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bank's own checks on the same databases: scan shift 4 of 4 chains (``make scan-sim-bank``), utilization 52.0%
(``make bank-utilization``), SLVT 7.13% of 42,865 cells (``scripts/check_vt_mix.tcl``).

Top-31
------

``make top-final`` at 35789dd, on bank-13's views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS (ps)
     - TNS (ns)
     - Hold (ps)
     - Notes
   * - floorplan and placement (8 threads)
     - 3 and 13 min
     - -3.5
     - -0.01
     - not read
     - top-27: -13.7 ps
   * - clock tree (8 threads)
     - 10 min
     - -73.8
     - -10.90
     - +11.7
     - 2,398 hold buffers (top-27: 1,943); skew over the registers and the banks' flops 113.6 ps at SS and 83.4 ps
       at FF (top-27: 119.2 and 85.1); worst clock slew 98.5 ps at ``u_regs/returns[84]`` (top-27: 63.8)
   * - global route and repair
     - 11 min to route, 0 overflow
     - -32.2 at 25 endpoints
     - -0.36
     - +12.1 (60 hold buffers)
     - top-27: -16.1 ps at 31 endpoints
   * - detailed route (14 threads)
     - 68 min, peak 25.0 GB
     - see sign-off below
     - see sign-off below
     - see sign-off below
     - 30,347 / 7,185 / 5,907 / 256 / 27 / 10 / 5 / 5 / 0 violations after passes 0 to 8
   * - final report and GDS
     - 15 min
     - not read
     - not read
     - not read
     - 12,842 timing repair buffers, 6,419 flops, 490,224 instances with 408,808 fill cells

The placement and the tree are close to top-27's. Global routing's repair left twice top-27's miss (-32.2 against
-16.1 ps), led by ``g_alloc[3].u_alloc/place_new_base[0]``, the allocator class of ``signoff/pending``.

Sign-off before the ECO
-----------------------

The ECO (``make top-eco``, one round, about 75 minutes) and the sign-off run after it (about 75 minutes, most of it
the DRC deck) did not both fit before this record was written. We therefore judged the route stage's database with
``-D variant=base``, which ``signoff/acc_top.toml`` provides for this, in two runs side by side: every check but drc
(``--only``, 6 jobs) and drc alone (``--only drc``). Neither is a full sign-off run.

The first run took 3,049 s:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 567 s
           fail slew/func/SS: 1000 pins over; worst u_ingest/queue_relay_index[6]$_DFF_P_/D 1.039 ns (at most 0.32), ...
           fail slew/func/TT: 519 pins over; ...
           fail slew/func/FF: 535 pins over; ...
   FAIL  slack        36 of 39 items passed, 571 s
           fail setup/func/SS: -0.096695 ns (at least 0), u_free_queue/in_head_tag[4]$_DFFE_PP_/QN to
                u_ingest/port_relay_tag[4]$_DFF_P_/D; 312 of 15222 endpoints miss, by 8.75 ns in all
           fail hold/func/FF: -0.004519 ns (at least 0), u_return/data[230]$_DFF_P_/QN to
                u_sched/wait_count[29]$_SDFFE_PP0P_/SI; 6 of 15200 endpoints miss, by 0.01618 ns in all
   FAIL  clocks       14 of 16 items passed, 1140 s
           fail slew/func/TT: 62.512 ps (at most 60), u_regs/returns[84]$_SDFFE_PN0P_/CLK; 3 of 6419 pins over
   FAIL  record       16 of 24 items passed, 0 s
   SIGNOFF FAIL acc_top (not signed off): 25 passed; failed: slack, clocks, electrical, record; not applicable:
     frozen, antenna, rebuilt, faults; not run: drc

.. list-table::
   :header-rows: 1

   * - Check
     - top-31, route stage (this run)
     - top-27 after its ECO (release run at e0652c7)
   * - slack, setup at SS
     - -96.7 ps, 312 endpoints, -8.75 ns
     - -90.1 ps, 184 endpoints, -5.76 ns
   * - slack, hold at FF
     - -4.5 ps, 6 endpoints
     - -5.1 ps, 4 endpoints
   * - electrical, slew pins at SS / TT / FF
     - 1,000 (as the report gives it) / 519 / 535
     - 607 / 444 / 439
   * - clocks
     - fails clock-pin slew at TT, 62.5 ps at 3 pins
     - passed
   * - routing, lvs, drc
     - passed (drc on 562 of the die's 2,806 windows, 3,075 s, in its own run)
     - failed, the ECO's database without the router's patches
   * - crossings
     - passed, 8 of 8 (the request synchronizer has no reset)
     - passed
   * - ir, grid, power, gatesim, rtl, equiv, mutants, bench, coverage, levels, goals
     - passed
     - passed (levels failed on the bank's report)
   * - record
     - fails: latency 11 recorded as 10, excepted endpoints 544 against 548, power 272.64 against 267.15 mW,
       setup, timed endpoints 31,741 against 27,489
     - failed on the same figures

The worst setup path and most of the slew pins are the nets across the bank row into the relay registers of
``u_ingest``, whose drivers the ECO sizes (``top_bank_row_nets`` in ``signoff/pending``), so this run shows the
database that the ECO starts from, not the result that ``make signoff`` judges. The excepted endpoints fell by 4. The
request synchronizer's two flops lost their reset pins, which may account for them; we did not list the endpoints. The record check compares with figures
recorded from top-25, and the top is recorded again only once the rest passes.

The project's own checks on the same database (``CHECKS_TOP_RESULTS`` at ``base/``): flat timing fails 3 of 4
sessions (func slow setup -131.0 ps, func fast and shift fast hold -4.5 ps, shift slow passes). Scan shift passes
through all 37 chains with the bank's netlist, SLVT is 22.14% of 64,772 cells, the withdrawn shape is absent from
both levels, and the bank pins keep clear of the M7 straps (nearest wire edge 0.128 um).

Top-31 after its ECO
--------------------

``make top-eco`` at 0ba17be made the ECO's one round on top-31's routed database in 88 minutes on 14 threads (peak
33.2 GB). Before it, the stage moves a flop whose clock pin lies more than 40 um from its leaf buffer to a sibling
buffer within 10 um of it (0ba17be): the tree step had split one leaf of tap ``clktrunk_38_net`` along x only, and
its part 4 drove ``ev_overwrite``, ``u_regs/returns[84]`` and ``u_return/data[206]`` from 98 to 118 um away, where
sign-off read the clock-pin slew of 62.5 ps at TT. Two flops moved; ``u_return/data[206]`` and ``alloc_rst_n[2]``
(50.1 um) had no sibling buffer near them and stayed. The ECO's own lines:

.. code-block:: text

   eco: round 1 before: setup -96.7 ps, tns -8745.6 ps, hold -4.5 ps, 1000 slew, 0 capacitance violations
   eco: 2 clock pins moved to a nearer leaf buffer
   eco: 0 buffers ahead of early taps
   eco: round 1 repaired: setup -27.5 ps, tns -363.5 ps, hold 8.0 ps, 1538 slew, 0 capacitance violations
   eco: 2748 new or resized cells
   eco: 25 new cells leave the channels
   eco: 275 drivers of nets across the bank row sized to BUFx16f_ASAP7_75t_R
   eco: 66553 nets to route again, 4458 of them touched
   eco: round 1 extracted: setup -120.7 ps, tns -8781.5 ps, hold -21.3 ps, 1702 slew, 0 capacitance violations

Detailed routing took 55 minutes, with 38,538 / 7,898 / 6,223 / 271 / 25 / 5 / 4 / 4 / 0 violations after passes 0
to 8. The slew counts after the repair are against the ECO's own 270 ps limit.

Sign-off, ``make signoff-top`` at 0ba17be (the views, then ``signoff run signoff/acc_top.toml -j 8``), 76 minutes in all:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 804 s
           fail slew/func/SS: 496 pins over; worst u_ingest/queue_relay_index[13]$_DFF_P_/D 0.9859 ns (at most 0.32), ...
           fail slew/func/TT: 352 pins over; ...
           fail slew/func/FF: 341 pins over; ...
   FAIL  slack        32 of 39 items passed, 809 s
           fail setup/func/SS: -0.12074 ns (at least 0), u_bank7/buf_ready to u_ingest/head_batch[6]$_DFFE_PP_/D;
                224 of 15222 endpoints miss, by 8.822 ns in all
           fail hold/func/SS: -0.002883 ns (at least 0), ev_overwrite$_SDFF_PN0_/QN to u_regs/overwrite_q$_SDFF_PN0_/D;
                2 of 15200 endpoints miss, by 0.004097 ns in all
           fail hold/func/TT: -0.014594 ns ..., 7 of 15200 endpoints miss
           fail hold/func/FF: -0.021311 ns (at least 0), ev_overwrite$_SDFF_PN0_/QN to u_regs/overwrite_q$_SDFF_PN0_/D;
                55 of 15200 endpoints miss, by 0.2374 ns in all
   PASS  clocks       16 of 16 items passed, 1427 s
   PASS  drc          3 of 3 items passed, 4280 s
           note: the deck ran on 562 of the die's 2806 windows; --seed draws others
   FAIL  record       16 of 25 items passed, 0 s
   SIGNOFF FAIL acc_top (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen,
     antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - top-31 after its ECO (this run)
     - top-31, route stage (run above)
   * - slack, setup at SS
     - -120.7 ps, 224 endpoints, -8.82 ns
     - -96.7 ps, 312 endpoints, -8.75 ns
   * - slack, hold at FF
     - -21.3 ps, 55 endpoints, -0.24 ns
     - -4.5 ps, 6 endpoints
   * - electrical, slew pins at SS / TT / FF
     - 496 / 352 / 341
     - 1,000 (as the report gives it) / 519 / 535
   * - clocks
     - passed (16 of 16)
     - fails clock-pin slew at TT, 62.5 ps at 3 pins
   * - drc, lvs, routing, crossings, ir, gatesim, rtl, equiv, mutants, bench, coverage, levels, goals and the rest
     - passed (drc in this run, on 562 of 2,806 windows)
     - passed (drc in its own run)
   * - record
     - fails: latency 11 recorded as 10, cell area 8,582.2 against 8,388.7 um2, excepted endpoints 544 against
       548, power 273.03 against 267.15 mW, setup, timed endpoints 31,741 against 27,489
     - fails on the same figures but cell area

What the ECO gained and lost:

- Slew: the pins over the limit fell from 1,000 to 496 at SS. The worst are still the relay registers of ``u_ingest``
  at the north end of the nets across the bank row (0.99 ns at ``queue_relay_index[13]``), whose drivers the ECO
  sized to BUFx16f; the nets themselves run 137 um and more down the channels (``top_bank_row_nets``). One failing
  setup path still crosses the row, ``u_free_queue/in_head_tag[4]`` to ``u_ingest/port_relay_tag[4]`` (-91.2 ps),
  the worst path before the ECO.
- Clock: the clocks check passes. The two moved flops no longer hang on a 98 to 118 um leaf wire.
- Setup: worse by 24 ps. Of the 224 failing endpoints at SS, 109 lie in the allocators (``g_alloc``), fed from the
  banks' ``place_base`` (``top_allocator_class``); 51 in ``u_ingest``, fed from ``u_bank7`` (the head, skid and slot
  registers behind ``buf_ready``); 47 in ``u_sched``, fed from the banks (mostly its head and skid request
  registers); the other 17 are scattered (endpoints counted once, from the run's ``sta.tsv``). The worst path is now the buffer-ready class, ``u_bank7/buf_ready`` into the ingest head
  (``top_buffer_ready``): 472 ps from the bank's clock pin to the pin, 231 ps over three repeaters to ``u_ingest``,
  and 423 ps through the five gates that form pop and the buffers to ``head_batch[6]``, against a capture clock
  88 ps later than the bank's. The ECO's estimate after its repair was -27.5 ps; the full detailed route of all
  66,553 nets and the extraction gave -120.7 ps, as on top-27, where round 1 went from -42.8 ps estimated to -87.4 ps
  extracted.
- Hold: worse, -21.3 ps against -4.5 ps. The worst path starts at ``ev_overwrite``, one of the two flops that the
  clock step moved: its clock now arrives through ``clkbuf_1_1_0_clktrunk_38_net_part1`` at 428.7 ps at FF, and the
  capture flop ``u_regs/overwrite_q`` is clocked at 507.9 ps from tap ``clktrunk_12_net``. The ECO timed the moved
  pins on the source SPEF, which has no wire for them on their new nets, so its hold repair saw the path met (hold
  +8.0 ps after the repair). The other failing endpoints at FF include the input-port paths from ``ing_data`` into
  ``u_ingest/entry_data`` (-11.7 ps at ``entry_data[220]``), which the new route moved, and the bank input
  ``u_bank4/gnt_attr_odd`` (-10.0 ps). Routing every net again costs hold without the move too: top-27's round 1
  went from +8.1 ps after its repair to -8.3 ps extracted.

The project's own checks on the ECO's databases (``make -k own-checks`` at 0ba17be): flat timing fails all 4
sessions (func slow: setup -133.0 ps, hold -2.3 ps; func fast and shift fast: hold -21.0 ps; shift slow: hold
-2.3 ps). Scan shift passes through all 37 chains of the top and the 4 of the bank, SLVT is 21.51% of 67,132 top
cells and 7.13% of the bank's 42,865, the withdrawn shape is absent from both levels' final netlists and databases,
the floorplan check and the bank's utilization (52.0%) pass, and the bank pins keep clear of the M7 straps (nearest
wire edge 0.128 um).
