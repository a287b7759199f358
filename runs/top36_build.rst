Top-36: both levels built again with setup uncertainty at the banks' clock pins
================================================================================

Top-35's constraints gave the banks' clock pins (``u_bank*/clk``) a hold uncertainty alone. In OpenSTA an
uncertainty set on a pin replaces the clock's for both checks, so every path into a bank was timed for setup with no
uncertainty, by the flow and by sign-off alike: in a two-flop test in ``sta`` with the kit's TT views, setup slack
was 404.87 ps with the clock's 30 ps, 434.87 ps once the capturing flop's clock pin was given ``-hold`` alone, and
404.87 ps again with ``-setup 30`` added there. The constraints of both top modes and the top's constraints after
the clock tree now give those pins 30 ps of setup uncertainty as well (cefcee5), and ``make check-sdc-uncertainty``
reads the constraint files for any object given one check alone. Flat timing is unchanged by it: its bank clock
pins are hierarchical, and the same test with a hierarchical pin showed that this OpenSTA applies no uncertainty
set on one.

The stage cache was empty on this machine, so both levels were built again from the committed files at a80d031:
``make bank-views`` (2 h 1 min on 8 threads; the bank's inputs are those of bank-13, and the bank was not signed off
again), then ``make top-views``.

Stages up to the route stage
----------------------------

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
     - 57,168 cells, 6,821 um2
   * - floorplan and placement (8 threads)
     - 1 and 8 min
     - -4.95 (TNS -9.05 ps)
     - not read
     - top-34: -2.2 ps, TNS -2.9 ps
   * - clock tree (8 threads)
     - 5 min
     - +0.01 (TNS 0)
     - +11.15
     - 799 hold buffers (top-34: 2,537); skew over the registers and the banks' flops 113.7 ps at SS and 83.8 ps at
       FF; worst clock slew 68.9 ps at ``u_regs/free_copy[60]``
   * - global route and repair
     - 14 min, 0 overflow
     - +0.061 at the end of the repair
     - +12.0
     - 61 hold buffers
   * - detailed route (14 threads)
     - 65 min, peak 24.4 GB
     - see below
     - see below
     - 37,307 / 7,487 / 5,889 / 230 / 18 / 14 / 14 / 1 / 1 / 0 violations after passes 0 to 9

The setup and hold figures of this table are the flow's own, on placement and global-route estimates.

The route stage's database, read by the sign-off command's slack and electrical checks alone (``signoff run
signoff/acc_top.toml -D variant=base --only slack,electrical -j 4``, not a sign-off run; 4 min 40 s):

- setup -58.7 ps at SS in func over 174 endpoints (TNS -3.19 ns): 102 in the allocators (worst ``u_bank3/place_base[5]``
  to ``g_alloc[3].u_alloc/free_map[118]``), 51 in ``u_ingest``, 20 in ``u_sched`` and 1 in ``u_free_queue``. No
  path into a bank fails: the worst of the 2,456 bank input endpoints has +55.0 ps at SS (``u_bank7/beat_index[1]``)
  with the 30 ps now counted;
- hold -20.4 ps at FF over 108 endpoints (0.49 ns in all, worst ``u_sched/gnt_vertex[14]`` into
  ``u_bank4/gnt_vertex[2]``; 54 in ``u_ingest``, 16 at ``u_bank4``'s inputs, 16 in ``u_regs``) and -1.1 ps at TT over
  1, in both modes;
- slew over the limit at 1,104 pins at SS (worst ``u_ingest/port_relay_tag[3]``, 0.881 ns) and 664 at TT and 661 at FF,
  in both modes.

Top-34's route stage, timed with the banks' clock pins at no setup uncertainty, read -43.7 ps over 160 endpoints, hold
-24.6 ps at FF over 142, and 1,118 slew pins at SS in the same checks (``runs/top34_build.rst``).

The ECO, the threshold voltage stage and sign-off's slack and electrical checks
-------------------------------------------------------------------------------

``make top-views`` went on through the ECO (1 h 46 min; detailed routing 66 min, clean after pass 10, peak 34.3 GB),
the threshold voltage stage, the final report, GDS and views. Their lines:

.. code-block:: text

   eco: round 1 before: setup -58.7 ps, tns -3185.9 ps, hold -20.4 ps, 1115 slew, 0 capacitance violations
   eco: 709 scan enable buffers on 192 nets with more than 12 SE loads
   eco: round 1 repaired: setup -7.1 ps, tns -17.2 ps, hold 15.0 ps, 618 slew, 0 capacitance violations
   eco: 4539 new or resized cells
   eco: 257 drivers of nets across the bank row sized to BUFx16f_ASAP7_75t_R
   eco: 67782 nets to route again, 7314 of them touched
   eco: round 1 extracted: setup -52.0 ps, tns -2556.5 ps, hold -9.4 ps, 629 slew, 0 capacitance violations
   vt_swap before: setup -52.0 ps, tns -2633.0 ps, 120 setup endpoints, hold -9.4 ps, 13 hold endpoints, SLVT 22.79%
   vt_swap: cells left on those paths: block 68 slvt 759
   vt_swap after: setup -25.2 ps, tns -795.2 ps, 53 setup endpoints, hold -1.8 ps, 1 hold endpoints, SLVT 23.37%

``signoff run signoff/acc_top.toml --only slack,electrical -j 8`` on the final database (5 min 42 s; not a whole
sign-off run, which did not fit in the time left; no --record):

- setup -25.2 ps at SS in func over 53 of 15,232 endpoints, 0.795 ns in all: 43 in ``u_ingest`` (worst
  ``u_bank7/buf_ready`` into ``u_ingest/slot_tag[1]``) and 10 in the allocators. No path into a bank fails: the worst
  of the 2,456 bank input endpoints has +20.3 ps at SS (``u_bank7/beat_data[240]``) with the 30 ps counted;
- hold -1.8 ps at FF over 1 endpoint (``u_sched/wait_count[16]`` into ``wait_count[17]``'s scan input), in both modes;
  hold at TT passes; recovery passes;
- slew over the limit at 70 pins at SS, 44 at TT and 43 at FF in both modes, worst
  ``u_ingest/queue_relay_index[120]`` at 0.514 ns against 0.32 ns.

The whole sign-off runs
-----------------------

Both levels were then judged whole with ``--record`` on the same databases, at 0d024a1 with the pending list that
this record's commit holds (every stage reported its inputs unchanged under ``make bank-views top-views``):

- ``signoff run signoff/acc_bank.toml -j 4 --record`` (30 min, peak 8.0 GB): SIGNOFF PASS, 28 checks, record not
  compared (its 21 figures written). Setup +15.7 ps and hold +6.5 ps, 42,865 cells and 6,651 um2 as on bank-13;
  power 30.77 mW (30.29 recorded before), the random read rate 3.229 (3.252 before, ingest idle); IR drop 0.48% (VSS)
  and 0.45% (VDD); drc on 42 of 210 windows; coverage 99.5% of lines and 98.6% of branches; mutants 28 of 30 and 17 of
  20 (survivors 14, 27, 101, 104 and 108).
- ``signoff run signoff/acc_top.toml -j 8 --record``, first attempt (1 h 22 min, peak 24.0 GB), started beside the
  bank's run: SIGNOFF FAIL on two items of the run itself. The top read the bank's sign-off folder at its start,
  before the bank's run had written a report there, so levels failed (``no run of its own has judged this GDS``) and
  the power check counted no bank copy (33.41 mW, against 279.6 mW recorded for top-35 with the banks counted). And a
  pending row ``acc_top:record``, added for the run because the committed record held top-35's hold figure, failed
  because a run with ``--record`` compares nothing. Its figures were not kept. The Makefile now runs the bank's
  sign-off ahead of the top's.
- ``signoff run signoff/acc_top.toml -j 8 --record`` again, once the bank's report stood, without that row:
  SIGNOFF OPEN, 27 checks pass, slack and electrical open, record not compared (1 h 17 min, peak 24.3 GB). Levels
  passes on the bank's run, and power counts each bank copy with its run's 30.77 mW: 279.57 mW. Its 23 figures
  replace top-35's in ``runs/signoff.csv``: hold -1.798 ps (-22.642 before), setup -25.219 ps (-26.226), cell area
  8,862.61 um2 (8,856.56), wire 1.607 m (1.599), power 279.575 mW (279.579); 31,761 timed and 544 excepted
  endpoints, 57,160 synthesized cells. Drc ran on 562 of 2,806 windows; IR drop 0.61% (VDD and VSS); coverage 99.7%
  of lines and 99.0% of branches; mutants 27 of 30 and 20 of 20 (survivors 5, 9 and 19).

The slack and electrical items repeat the figures above. The 70 slew pins at SS lie on 52 nets
(``runs/top36_slew_nets.tcl`` on the final database, which gives each net's driver, sinks, span and wire by layer):

.. list-table::
   :header-rows: 1

   * - Nets
     - Pins over
     - What they are
   * - 29
     - 29
     - single-sink nets from the strip south of the banks (y about 50 um) to ``u_ingest/queue_relay_index`` and two
       of its buffers in the north strip (y about 192 um), at x = 602 to 666 um, each driven by a ``BUFx16f`` and
       145 to 205 um long, mostly on M3 (M5 for five): the centre channel's nets across the bank row
   * - 21
     - 24
     - nets of 145 to 225 um along the strips: 17 driven by ``BUFx3``, 2 by ``BUFx16f`` on M2, one each by ``BUFx5``
       and ``BUFx2``; 10 of them into ``u_return`` (``data`` and one select net of 4 pins)
   * - 1
     - 13
     - a ``u_ingest`` net of 30 sinks behind a ``BUFx5``, 147 um
   * - 1
     - 4
     - the output of the scan flop ``half_data[451]`` (``SDFHx1``), 95 um to three sinks, one of them an allocator's
       scan input

The project's own checks
------------------------

``make -k own-checks`` at 0d024a1 on the same databases (beside the sign-off runs): scan shift passes at both levels
(4 of 4 chains in the bank's ECO netlist, 37 of 37 at the top, longest 2,239 flops); Vt mix passes (bank 7.13% SLVT of
42,865 cells, top 23.37% of 70,297); no ``fakeram_256x128`` in the final netlists and databases; bank utilization
52.0% and every floorplan item passes; 3,952 bank pins on M6 keep 0.128 um from the 242 M7 straps. Flat timing fails
3 of 4 sessions:

.. code-block:: text

   flat_timing: mode func corner slow: worst setup slack -57.3 ps, worst hold slack 21.3 ps
   flat_timing: mode func corner slow: register to register: worst setup slack -47.0 ps, worst hold slack 21.3 ps
   flat_timing: mode func corner fast: worst setup slack 169.7 ps, worst hold slack -1.8 ps
   flat_timing: mode shift corner slow: worst setup slack 246.9 ps, worst hold slack 25.6 ps
   flat_timing: mode shift corner fast: worst setup slack 477.6 ps, worst hold slack -1.8 ps

The worst setup path in func at the slow corner starts at the input ``ing_valid`` and ends at
``u_ingest/head_batch[3]``; the hold misses are ``u_sched/wait_count[16]`` into ``wait_count[17]``, the endpoint that
sign-off's slack check also fails.

make signoff on a clean clone
-----------------------------

``make -k -j2 signoff`` on a clean clone of a3c2c2a (the commit that holds the renewed record and pending list), with
the stage cache linked as ``build`` (1 h 49 min, peak 25.0 GB): every stage of both levels reported its inputs
unchanged; the bank ended SIGNOFF PASS (28 checks, record 23 of 23 items), then the top SIGNOFF OPEN (27 checks pass,
slack and electrical open under their pending rows, record 25 of 25 items, levels on the bank's run of the same
make); lock had nothing to compare beside a clone (N/A at both levels). The own checks repeated the figures above, and
make exited 2 on flat timing alone, which stays open in the pending list.

