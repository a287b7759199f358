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
