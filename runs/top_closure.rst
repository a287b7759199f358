Top closure
===========

Top-25's recorded sign-off run (at c956c01) failed setup at SS on 615 endpoints, 12.74 ns in all, with output setup
missed at ``scan_out[34]``. We sorted the failing endpoints of ``timing/func/SS/sta.tsv`` by the unit of the start
and end points, and read the worst path of each class on the sign-off database with the sign-off SPEF.

Failing setup endpoints of top-25
---------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - TNS (ns)
     - Worst path
   * - bank return into ``u_return``
     - 253
     - -77.5
     - -4.86
     - ``u_bank5/rsp_port[0]`` to ``u_return/rsp_data[229]``
   * - bank to allocator
     - 155
     - -69.9
     - -3.53
     - ``u_bank4/place_base[1]`` to ``g_alloc[4].u_alloc/place_new_base[0]``
   * - register block
     - 2
     - -53.2
     - -0.07
     - ``u_regs/free_relay[59]`` to ``u_regs/free_relay[123]``
   * - ingest bus
     - 26
     - -49.6
     - -0.49
     - ``u_ingest/read_pointer_last`` to ``half_data[464]``
   * - bank write demand into the scheduler
     - 114
     - -46.5
     - -2.89
     - ``u_bank7/wr_demand`` to ``u_sched/head_req[1]``
   * - bank buffer ready into the ingest
     - 44
     - -24.3
     - -0.68
     - ``u_bank7/buf_ready`` to ``u_ingest/head_batch[3]``
   * - scheduler to free queue
     - 18
     - -23.2
     - -0.19
     - ``u_sched/head_valid[0]`` to ``u_free_queue/queue_index[215]``
   * - allocator internal
     - 3
     - -13.4
     - -0.03
     - ``g_alloc[4].u_alloc/reserve`` to ``g_alloc[4].u_alloc/free_map[28]``
   * - scan ports (output setup)
     - 1
     - -2.2
     - -0.00
     - ``g_alloc[7].u_alloc/free_map[61]`` to ``scan_out[34]``
   * - scheduler grants into the banks
     - 0
     - 
     - 
     - 

The bank return class starts at ``rsp_port`` on 211 of its 253 endpoints: the port compare gated every data bit of the
merge. Its banks are 7 (103), 0 (47), 6 (40), 2 (32), 5 (30) and 1 (1). No grant into a bank misses setup, so only the
return transport register is added (specification, Read and write pipelines), and the latency becomes 11.

The bank outputs carry a large clock-to-output from the banks' views at SS: 361 ps at ``place_base[1]`` and 449 ps at
``wr_demand``, from a clock pin that the tree drives 108 ps ahead of the registers. The allocator path then spends
780 ps in the one-cycle first-fit search (``OR5``, ``AO32``, ``AND5`` and a fanout of 20 on the way), which the plan
keeps in one cycle because one more register in the re-placement loop would hold a bank to 1.6 vectors a cycle. The
write demand path spends 230 ps in four buffers across the row before the scheduler's request logic.

Wire estimates against the extraction
-------------------------------------

We compared, for every signal and clock net of top-25's routed database with a span over 20 um (and every clock net),
the routed length by layer with the span and with the sign-off extraction (``scripts/wire_calibration.tcl`` and
``wire_calibration.py``):

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Routed / span
     - R per um of span (ohm)
     - C per um of span (fF)
   * - signal, 20 to 50 um
     - 7,055
     - 1.15
     - 46.4
     - 0.211
   * - signal, 50 to 100 um
     - 4,633
     - 1.11
     - 32.8
     - 0.200
   * - signal, 100 to 200 um
     - 5,386
     - 1.09
     - 25.9
     - 0.200
   * - clock, under 50 um
     - 361
     - 1.18 to 1.60
     - 78.9 to 107.1
     - 0.197 to 0.268
   * - clock, 50 to 200 um
     - 73
     - 1.05 to 1.13
     - 16.4 to 21.1
     - 0.190 to 0.201

The placement figures are 24.6 ohm/um and 0.176 fF/um for signals and M5's 19.3 ohm/um and 0.172 fF/um for the clock.
The worst slew pin of the sign-off run shows where the estimate fails: ``u_ingest/queue_relay_index[80]`` is driven
by the ECO's BUFx2 ``wire33679`` at (559.7, 51.6) um across the bank row to (567.4, 192.2) um, and its route is 319 um
long for a span of 148 um, 49 um on M2, 92 um on M3, 59 um on M4 and 119 um on M5.

Run top-26a: calibrated signal wires at placement
-------------------------------------------------

We gave placement the extraction's figures for signal wires (28.0 ohm/um, 0.200 fF/um) on top-25's netlist. Global
placement then took 2,130 iterations against top-25's 669, its timing-driven step ended at -17.97% of area against
+8.99%, and the repair after it found 7,349 slew and 1,644 capacitance violations (top-25: 983 and 37) and inserted
22,779 buffers (top-25: 2,230). The setup repair after placement started at -1,730 ps over 4,301 endpoints against
top-25's -537 ps over 1,089. We stopped the run there. The allocator regions are sized to their members, and the
larger wire figures add buffers in them during global placement; we read this as the cause, without a trial to
prove it. The placement keeps its figures, and only the ECO's new wires use the extraction's.

Tap estimates against the extraction
------------------------------------

On top-25's tree database we estimated each trunk tap's mean register arrival at SS with several clock wire figures
and compared it with the extracted arrival that the ECO reads on the routed database. The error is not a scale:

.. list-table::
   :header-rows: 1

   * - Clock wire figures
     - Spread of the error over taps (ps)
     - Standard deviation (ps)
   * - M5, 19.3 ohm/um, 0.172 fF/um (the flow's)
     - 58.5
     - 18.4
   * - M7, 12.5 ohm/um, 0.147 fF/um
     - 51.0
     - 14.5
   * - long clock nets, 15 ohm/um, 0.185 fF/um
     - 57.6
     - 17.2
   * - 40 ohm/um, 0.21 fF/um
     - 101.3
     - 34.4
   * - short clock nets, 85 ohm/um, 0.25 fF/um
     - 204.7
     - 74.5

Taps 49 (u_return, 571 registers) and 37 come out 30 ps later in the estimate than in the extraction, and taps 15 and
16 about 20 ps earlier, with every figure. The tree stage keeps M5, and the ECO mends the taps on the extracted wires.

Run top-26: the return register, scan order and the reworked ECO
-----------------------------------------------------------------

Top-26 is the RTL of c6d43c8 (return transport register, latency 11) with the chains ordered to their ports
(1a20934), built by ``make top-final`` from synthesis on bank-13's views. The placement's figures use top-25's wire
estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - top-24 and top-25
     - top-26
   * - placement, setup (ps) and TNS (ns)
     - -73.3, -0.12
     - -17.9, -0.03
   * - scan chain ends from their ports (um)
     - up to 1,298
     - 10.0 to 12.9
   * - after the tree, setup (ps), TNS (ns), hold (ps)
     - -68.1, -12.5, +29.5
     - -69.3, -3.16, +28.5
   * - hold buffers after the tree
     - 7,204
     - 8,779
   * - skew over the registers and the banks' flops, SS (ps)
     - 94.1
     - 112.0
   * - global routing overflow
     - 0
     - 0 (GRT-0183 not met, the second run of the workaround)
   * - after global routing and its repair, setup (ps), hold (ps)
     - -3.5 at 2 endpoints, +30.0
     - -19.8 at 10 endpoints, +30.0

The placement meets the first milestone's -47 ps. Its worst paths are the ingest bus (``half_data[237]``) and the
allocators' re-placement (``g_alloc[7].u_alloc/rsv_base[0]``). The transport registers add 1,064 flops, 266 to each core
chain (1,587 or 1,586 flops), and tap 49 over ``u_return`` now holds 960 registers. The tree's worst clock slew is
115.6 ps at ``u_regs/acc_rdata[16]`` (top-25: 57.5 ps), which we have not read further.

Hold into the banks
-------------------

The flow read +30.0 ps of hold after global routing on top-25, and sign-off read -2.8 ps at FF on
``u_sched/gnt_read[4]`` into ``u_bank4``. We timed that path in each session on the same databases:

.. list-table::
   :header-rows: 1

   * - Term at FF (ps)
     - route estimate
     - routed, extracted
     - after the ECO, sign-off
     - flat
   * - launch clock at ``u_sched/gnt_read[4]``
     - 414.2
     - 410.7
     - 424.2
     - 424.2
   * - data at ``u_bank4/gnt_read``
     - 475.9
     - 470.9
     - 481.6
     - 481.3
   * - clock at ``u_bank4/clk``
     - 343.9
     - 368.4
     - 388.5
     - 388.5
   * - hold requirement at the pin
     - 95.1
     - 95.1
     - 95.1
     - 99.1 equivalent
   * - slack
     - +36.1
     - +6.6
     - -2.8
     - -6.8

Three terms move the bank's clock pin and its requirement:

- The route estimate has every bank clock pin at 340 to 345 ps and the extraction at 364 to 381 ps (+24.5 ps on this
  pin). The trunk reaches the banks on M6 segments of 75 to 157 um, extracted at about 14 ohm/um against the layer
  table's 11.9, with 52 to 73% of their capacitance in coupling. The top's own registers move by -3 to +12 ps.
- The ECO's new routing of every net, clock nets included, adds 20.1 ps more at banks 4 to 7
  (``clktrunk_19_net`` from 13.2 to 20.9 fF), and the ECO timed its result on the old SPEF.
- The bank's fast view gives the input's hold without the 5% derate and at zero slew: 95.1 ps where the bank's own
  netlist needs 99.1 ps.

Of top-25's endpoints within 10 ps of the 30 ps margin after global routing, 19 of 3,751 registers fell below -8 ps by
sign-off and none below -20 ps, while 6 of 15 bank inputs fell below -20 ps (to -38.9 ps). The bank pins set the
margin. We count 7,283 hold buffers in top-25's routed database and 7,442 after its ECO (instances named ``hold``
followed by digits). The fixes (b41b4c9):

- func and shift check hold into the banks with 14 ps of uncertainty at their clock pins, 6 ps over the clocks' 8 ps,
  for the view's missing derate; flat timing removes it. In sign-off's session the path then reads -8.8 ps.
- After the tree the flow gives the banks' clock pins 25 ps more (39 ps) until the ECO, which reads the mode's SDC.
- The global hold margin comes down from 30 to 12 ps.
- The ECO extracts its own routed result, and its second round repairs hold on those wires (adec0ed).

Top-26 routed
-------------

We timed top-26's routed database with the flow's extraction (``6_final.spef``, read for the corner, the mode's SDC
with the tree built), before any ECO. Detailed routing went 37,050 / 7,493 / 5,931 / 344 / 107 / 94 / 31 / 28 / 28 / 0
violations in 75 minutes on 14 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-25 routed (same reading)
     - top-26 routed
   * - setup at SS (ps), TNS (ns)
     - -98.7, -19.1
     - -77.6, -8.83
   * - failing setup endpoints
     - not counted
     - 405
   * - hold at FF (ps)
     - -2.7
     - -1.9 (``u_return/data[919]`` to ``u_return/rsp_data[23]``)
   * - slew misses at SS, FF
     - 1,327 at SS
     - 1,129, 701

.. list-table::
   :header-rows: 1

   * - Class of top-26's failing setup endpoints
     - Endpoints
     - Worst (ps)
     - TNS (ns)
   * - bank to allocator
     - 168
     - -77.6
     - -3.28
   * - ingest bus
     - 163
     - -66.9
     - -4.19
   * - bank buffer ready into the ingest
     - 19
     - -37.5
     - -0.52
   * - other (``free_valid`` to ``u_ingest/recent_valid``)
     - 3
     - -32.0
     - -0.07
   * - scheduler to free queue
     - 42
     - -31.0
     - -0.67
   * - allocator internal
     - 10
     - -22.5
     - -0.11
   * - bank return into ``u_return``, scan ports, bank write demand
     - 0
     -
     -

The return register removed the bank return class, and the chain order removed the scan port miss. The allocator
class is now the worst: ``u_bank4/place_base[2]`` to ``g_alloc[4].u_alloc/place_new_base[0]``.

Allocator search
----------------

The re-placement search took the bank's ``place_base`` through the reserved run's decode, the fit test over the map
with that run counted free, the 128-way first-one search and its encoder (about 525 ps after the buffers from the
bank pin, with an ``OR5`` of 102 ps and an ``AND5`` of 61 ps on the way). The reserved run always holds a fit of the
slot's exact size at ``place_base``, so the first fit with it counted free is the earlier of the first fit in the map
alone and the lowest start under ``place_base`` that the free granules just below it allow. The first is found from
the map register, and ``place_base`` then steers a bit select of the map, a subtraction of at most ``RUN`` - 1, a
7-bit comparison and the final selects (35b895e).

That search rests on the reserved run lying in the map and outside its free granules, which ``acc_alloc`` now asserts
(26ac8c0; ``runs/alloc_invariant_fails.sv`` makes it fire). We compared the two searches on random maps with the
reserved run held (``runs/alloc_search_compare.sv``): 40,000 vectors gave no mismatch, and a copy that ignores the
free granules below gave 267 mismatches in 2,000 vectors. A Yosys induction between the two modules without that
invariant leaves all 519 compared outputs unproven, as it must, since the searches differ where the reserved run
overlaps the free map. The bench and the four-state check passed with the new search.

Top-28 placed it and was stopped in the setup repair after placement. Global placement took 1,795 iterations (top-27:
804), and the repair started at -772 ps over 1,303 endpoints and stood at -405 ps after 470 iterations, with
``g_alloc[4].u_alloc/free_map[17]`` and ``g_alloc[3].u_alloc/free_map[89]`` as its worst endpoints (top-27: -434 ps,
ending at -13.7 ps). We read only the endpoints. Our reading is that the map update (``place_mark``) now waited for
the subtraction and the comparison in series, so 5ff281c reverts the search and keeps the assertion. A second form
(run top-29x, placed from a separate worktree, never on main) compared every start under ``place_base`` with the map's
first fit at once (``place_index + d < place_base`` for each ``d``) and shifted the decoded run for each, so that the
free granules below only picked among them. Its placement was worse: global placement took 602 iterations, the setup
repair after placement started at -1,242.5 ps over 1,910 endpoints and stood at -653.0 ps after 1,930 iterations,
again on ``g_alloc[4].u_alloc/free_map``, and we stopped it. Both forms make the map update depend on a bit select of
the map by the bank's late ``place_base``, which the earlier search did not, and we take that as the common cause
without having read the paths. The class keeps the earlier search and stays open at top-26's -77.6 ps.

Top-27 routed
-------------

Top-27's route stage ran again at 5ff281c, whose synthesis gives 551014b's netlist. Global routing had 0 overflow,
and its repair left setup -16.1 ps at 31 endpoints and hold +12.0 ps. Detailed routing went 37,591 / 7,132 / 5,676 /
496 / 70 / 22 / 23 / 23 / 0 violations. Read with the flow's extraction in the same way as top-26, before any ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-26
     - top-27
   * - setup at SS (ps), TNS (ns), failing endpoints
     - -77.6, -8.83, 405
     - -84.0, -8.62, 311
   * - hold at FF (ps), failing endpoints
     - -1.9, 1
     - -21.6, 274
   * - hold at SS (ps)
     - +38.1
     - -12.0
   * - slew misses at SS, FF
     - 1,129, 701
     - 1,369, 911

.. list-table::
   :header-rows: 1

   * - Class of top-27's failing setup endpoints
     - Endpoints
     - Worst (ps)
   * - bank to allocator
     - 117
     - -84.0
   * - bank buffer ready into the ingest
     - 51
     - -83.9
   * - scheduler to free queue
     - 49
     - -58.3
   * - ingest bus
     - 57
     - -39.7
   * - bank write demand into the scheduler
     - 35
     - -19.7
   * - bank return into ``u_return`` (``u_bank0/rsp_data[26]`` into its transport register)
     - 1
     - -20.2
   * - into the banks
     - 1
     - -6.9

No hold miss at FF lies on a bank input. 271 of the 274 are the north inputs (``ing_data[176]`` into
``u_ingest/entry_data[432]``, -21.6 ps), which the 12 ps margin no longer covers on the extracted wires, and the rest
are scan paths inside the top. These are for the ECO's hold repair on the extracted wires, which has not run yet.

Allocator search, third form
----------------------------

The third form (run top-30, placed from a separate worktree at ff155e1 with ``runs/top30_alloc_search.patch``) kept
every subtraction and comparison off ``place_base``. It decoded ``place_base`` once, and for every count ``d`` of
free granules under the run it formed in AND-OR trees over the 128 granules both the map bit at
``place_base - 1 - d`` and whether the map's own first fit starts below ``place_base - d`` (from an exclusive prefix
OR of the map's fits, formed from registers). The count then picked among those results. On 40,000 random maps with
the reserved run held, ``runs/alloc_search_compare.sv`` found no mismatch against the search on main, and a copy that
ignores the free granules under the run gave 15 mismatches in 2,000 vectors.

Its placement was the worst of the three:

.. list-table::
   :header-rows: 1

   * - Figure after placement
     - top-27 (search on main)
     - top-30 (third form)
   * - global placement iterations
     - 938
     - 1,003
   * - buffers from the first repair_design (nets)
     - 2,404 (1,089)
     - 8,408 (2,452)
   * - setup repair start (ps), endpoints
     - -434.7, 560
     - -1,149.0, 1,722
   * - setup repair after 1,220 iterations (ps)
     - ended at -65.9, -13.7 after the stage
     - -438.5; we stopped it

This time we read the worst path (``u_bank5/place_base[1]`` to ``g_alloc[5].u_alloc/free_map[83]``, -1,108 ps on
the placement's estimates). The decoded base crosses the allocator's region through a chain of five ``BUFx6f`` and
three ``BUFx16f`` (about 450 ps), the 128-way AND-OR gathers the choice (``OR5``, ``OR4``, ``NOR3``), and the single
choice bit is carried back across the region to every map bit through another buffer chain (about 400 ps) before
the last ``OR4`` and ``AOI211``. The logic is shallower than on main, but a choice made at one point and sent to 128
map bits costs two region-wide wires in series. The search on main forms each map bit from its own group of eight
and the 16 group prefixes, so only the base's decode crosses the region. The earlier two forms had the same shape,
a single choice bit sent to every map bit, so the three attempts fail for this one cause. The class stays open in
signoff/pending with its figure from the routed top.

Buffer-ready class
------------------

The buffer-ready class (51 endpoints at -83.9 ps on top-27 before the ECO) is ``u_bank7/buf_ready`` into the ingest's
head, skid and slot registers. We read the path and its surroundings on top-27's routed database:

- The bank's slow view gives 460.5 ps from its clock pin to ``buf_ready``, against 341.1 ps to ``place_base``.
- The ingest's head registers lie at x = 580 to 597 um, and the pin of ``u_bank7`` at x = 1,147.4 um. Three
  ``BUFx16f`` carry it there in about 230 ps. Bank 0's pin is at x = 92.4 um and misses nothing.
- The ingest spends about 400 ps from the pin to ``head_batch[5]`` (``AND3``, ``AOI22``, ``AND4``, ``OR2``, ``OR5``,
  then the pop's fanout).

No spare cycle exists for a transport register. A first beat taken in cycle t is registered on the ingest bus in
t+1, beside the bank in t+2 and at the bank's input in t+3, where ``acc_write`` claims the buffer, so the bank's
``buf_ready`` first shows the claim in t+4. The ingest spaces first beats to one bank BATCH (4) cycles apart, so it
reads ``buf_ready`` again in exactly that cycle. A stale copy would let a second slot open on a claimed buffer.
Useful skew on the ingest's 52 head, skid and slot registers has no room either, because paths out of them already
miss (``u_ingest/skid_valid`` into ``entry_data[480]``, -39.7 ps). Centring the head registers between banks 0 and 7
would move them about 35 um nearer to bank 7, worth some 15 ps. The class needs either the bank's ready register
nearer its pin (a bank rebuild) or an earlier form of the ready flag, and stays open.

Top-27 ECO, every wire routed again
-----------------------------------

``make top-eco`` ran on top-27 at ff155e1 (14 threads). Its first round, in the round's own lines:

.. code-block:: text

   eco: round 1 before: setup -84.0 ps, tns -8624.7 ps, hold -21.0 ps, 1388 slew, 0 capacitance violations
   eco: round 1 repaired: setup -42.8 ps, tns -701.1 ps, hold 8.1 ps, 1567 slew, 0 capacitance violations
   eco: 3326 new or resized cells
   eco: 31 new cells leave the channels
   eco: 66139 nets to route again
   eco: round 1 extracted: setup -147.6 ps, tns -9608.0 ps, hold -13.8 ps, 2103 slew, 0 capacitance violations

Global routing had 0 overflow, and detailed routing went 38,562 / 7,981 / 6,481 / 536 / 80 / 24 / 24 / 17 / 2 / 2 / 2
/ 0 violations. The slew counts of the repaired and extracted lines are against the round's 270 ps. Round 2 then
stopped at once (``invalid command name "NULL"``), because its balance buffer took the name that round 1 had given
its own.

We read round 1's extracted result with each corner alone, against the libraries' slew limits:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-27 routed
     - after round 1
   * - setup at SS (ps), TNS (ns), failing endpoints
     - -84.0, -8.62, 311
     - -147.6, -9.69, 280
   * - hold at FF (ps), failing endpoints
     - -21.6, 274
     - -4.4, 4 (``rd0_req_attr`` into ``u_sched/head_req``)
   * - slew misses at SS, FF
     - 1,369, 911
     - 823, 535

.. list-table::
   :header-rows: 1

   * - Class after round 1
     - Endpoints
     - Worst (ps)
   * - other (``u_free_queue/in_head_tag[2]`` into ``u_ingest/port_relay_tag[2]``)
     - 9
     - -147.6
   * - bank buffer ready into the ingest
     - 51
     - -130.9
   * - bank to allocator
     - 98
     - -69.8
   * - ingest bus
     - 33
     - -51.5
   * - scheduler to free queue
     - 17
     - -40.1
   * - bank write demand into the scheduler
     - 70
     - -28.1
   * - bank return into ``u_return``
     - 2
     - -19.4

The repair mended most of the hold and slew misses, and the allocator and scheduler classes gained 14 and 18 ps. The
two worst paths, though, were made by the routing. The ``wire28828`` buffer (``BUFx2``) now drives 63.3 fF with a
1,039 ps edge, and ``u_bank7/buf_ready`` reaches the ingest 83 ps later than before on the same three buffers
(``wire26458`` 117.1 ps against 45.0 ps). Neither net was touched by the repair. Every signal wire had been destroyed
and routed again, so nets that the repair had never looked at came back longer. Since fb76675 a round destroys only
the wires of nets whose pins changed or moved (new, resized or moved cells, and every net whose pin list changed),
and the detailed router keeps the rest. Where the router stops with DRT-1231 at a pin beside a kept wire, as on
top-20, that pin's net loses its wire too and the route is run again. The balance buffers are named by round.

Top-27 ECO, touched nets only
-----------------------------

To keep the wires that the round was repaired on, fb76675 and c02c6ff destroyed only the wires of nets whose pins
changed or moved, and left the rest to the detailed router. The repair was the same as above (3,326 new or resized
cells), and 5,543 nets lost their wires in place of 66,139. Global routing kept 0 overflow.

- First run (fb76675): 50,836 violations after pass 0 and 2,151 after pass 1, then ``[ERROR DRT-1231] Pin
  g_alloc\[5\].u_alloc/rel_count_q\[0\]$_DFF_P_/D does not have access point`` in pass 2. The stage's own retry did
  not fire, because the Tcl error carries only the code.
- Second run (c02c6ff): the retry read the pin from the router's lines and removed the wires of 112 nets on that cell
  and the cells within 2 um. The route then went 52,806 / 3,894 / 3,090 and stalled at 1,745 to 1,751 violations
  from pass 4 to pass 26, when we stopped it. Pass 25's report gave 633 shorts, 431 end-of-line keep-outs, 315 metal
  spacings, 280 cut spacings and 84 end-of-line spacings, nearly all between a net that the repair made and a kept
  wire (``place_done[0]`` against ``net30293`` on M5, ``net18997`` against ``net28816`` on M2).

The router does not move the kept wires out of the way, so this form cannot finish. 868f2ab returns the stage to
routing every wire again, with the round-named balance buffers that round 2 needs, and keeps the touched-net form as
``runs/top27_eco_touched_nets.patch``. Round 2 of the full-route form has not run on top-27. Round 1's result
(above) is the best ECO database so far and is not a sign-off candidate.

Round 2's repair alone
----------------------

To see what round 2 can recover, we ran its repair alone on round 1's routed and extracted database at 8568cc6
(``ECO_ROUND=2 ECO_REPAIR_ONLY=1``, outside the stamps, written unrouted):

.. code-block:: text

   eco: round 2 before: setup -147.6 ps, tns -9685.5 ps, hold -4.2 ps, 823 slew, 0 capacitance violations
   eco: round 2 repaired: setup -76.1 ps, tns -2357.6 ps, hold 8.0 ps, 822 slew, 0 capacitance violations
   eco: 620 new or resized cells
   eco: 20 new cells leave the channels

These figures are the repair's own, with the new wires estimated, so only a routed and extracted round 2 will tell
what it leaves. The slew count of the repaired line is against round 2's 300 ps.

Top-27 ECO, untouched nets on their own guides
----------------------------------------------

Round 1 had lost 63.6 ps by routing every net on a new global route, so e892efc keeps the routed database's guides for
every net that the repair did not touch. All signal wires are still destroyed, which avoids the stall against kept
wires. The whole die is globally routed again (558 s, 0 overflow), and then the 63,550 untouched nets get their old
698,150 guides back, so only the 5,543 touched nets take the new ones. ``make top-eco`` ran at e892efc (14 threads)
and reproduced the repair exactly:

.. code-block:: text

   eco: round 1 repaired: setup -42.8 ps, tns -701.1 ps, hold 8.1 ps, 1567 slew, 0 capacitance violations
   eco: 3326 new or resized cells
   eco: 66139 nets to route again, 5543 of them touched
   eco: 63550 untouched nets keep their 698150 guides
   eco: round 1 extracted: setup -138.5 ps, tns -7477.3 ps, hold -23.7 ps, 2031 slew, 0 capacitance violations

Detailed routing converged slowly, at 43,010 / 10,506 / 8,850 / 1,557 / 830 / 749 / 664 / 595 / 480 / 424 / 302 /
163 / 77 violations, then 40 to 1 from pass 14 to pass 29, and 0 after pass 30 (2 h 46 min for the round, against
about 85 minutes with new guides everywhere). Pass 5's report put 564 of its 749 violations in a 10 x 10 um area north
of the channel between ``u_bank4`` and ``u_bank5`` (x 760 to 770 um, y 190 to 200 um) and 179 at x 470 um. The first
area holds 47 new ``BUFx2`` long-wire buffers in one row. The new guides of their nets were routed against the other
nets' new routes, while those nets went back to their old guides, so the two sets overlap there. The last violation
was an M3 spacing to VSS at (470.7, 195.5) um, which held from pass 21 to pass 29.

One corner loaded at a time, as sign-off reads it:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-27 routed
     - round 1, new guides (ff155e1)
     - round 1, kept guides (e892efc)
   * - setup at SS (ps), TNS (ns), failing endpoints
     - -84.0, -8.62, 311
     - -147.6, -9.69, 280
     - -138.5, -7.49, 214
   * - hold at FF (ps), failing endpoints
     - -21.6, 274
     - -4.4, 4
     - -23.7, 29
   * - slew misses at SS, FF
     - 1,369, 911
     - 823, 535
     - 828, 556

.. list-table::
   :header-rows: 1

   * - Class after round 1, kept guides
     - Endpoints
     - Worst (ps)
   * - other (``u_free_queue/in_head_tag[2]`` into ``u_ingest/port_relay_tag[2]``)
     - 13
     - -138.5
   * - bank buffer ready into the ingest
     - 47
     - -92.1
   * - bank to allocator
     - 77
     - -71.5
   * - register block (``u_regs/free_relay``)
     - 1
     - -63.5
   * - bank return into ``u_return``
     - 3
     - -49.0
   * - ingest bus
     - 33
     - -46.9
   * - scheduler to free queue
     - 39
     - -42.9
   * - into the banks
     - 1
     - -16.8

The kept guides brought the buffer-ready class back from -130.9 to -92.1 ps and TNS from -9.69 to -7.49 ns, but the
worst path stayed where it was. The hold misses at FF are register to register inside ``u_free_queue``, ``u_sched``
and ``u_return`` (``entry_counts[240]`` into ``entry_counts[241]``, -23.7 ps). New guides on the untouched nets are
therefore not what the round loses. The cause is in the nets that cross the bank row (next section).

Nets across the bank row
------------------------

The banks fill the die from y = 53.6 to 190.7 um, so a net from the south strip (free queue, scheduler, return) to the
north strip (ingest, register block) spans at least 137 um with no place for a repeater, since the channels stay free
of cells. Round 1's routed database has 319 such signal nets, 234 of them driven by a ``BUFx2``, and their routes
run on the resistive vertical layers M3 and M5 as often as on M7:

.. list-table::
   :header-rows: 1

   * - Net into
     - Driver
     - Span (um)
     - Routed (um)
     - By layer (um)
   * - ``u_ingest/port_relay_tag[2]``
     - ``wire28828`` (``BUFx2``)
     - 152
     - 306.8
     - M3 180.3, M6 55.7, M2 26.9, M5 23.6, M4 20.4
   * - ``u_ingest/queue_relay_index[0]``
     - ``wire29661`` (``BUFx2``)
     - 151
     - 303.8
     - M5 190.2, M6 43.2, M4 34.9, M3 19.1, M2 16.5
   * - ``u_ingest/port_relay_tag[12]``
     - ``wire28773`` (``BUFx2``)
     - 164
     - 246.3
     - M7 138.8, M2 59.3, M4 22.1, M3 21.6
   * - ``u_ingest/port_relay_tag[21]``
     - ``wire25693`` (``BUFx16f``)
     - 146
     - 188.4
     - M3 147.0, M2 41.3

M3 has 36 ohm/um in the platform's table and M7 12.5, so 180 um of M3 behind a ``BUFx2`` gives the 0.8 to 1.2 ns
edges at the relay registers' D pins (``queue_relay_index[21]`` 1,247 ps at SS in the round's own report), far
above what the repair's wire estimates gave. The same registers carried the worst slews of top-25's sign-off run
(``queue_relay_index[80]``, 1.01 ns).

To size the driver's share, ``runs/top27_crosser_probe.tcl`` (run at e892efc on round 1's database and SPEF, not
legalized or routed) swapped every buffer that drives a crossing net for ``BUFx16f`` on the same wires:

.. code-block:: text

   probe extracted: setup -138.5 ps, tns -7489.5 ps, hold -23.7 ps, 828 slew
   probe: 269 crosser drivers sized to BUFx16f
   probe upsized: setup -92.1 ps, tns -7188.8 ps, hold -23.7 ps, 663 slew

The drivers account for 46 ps of the worst path and 165 slew pins. The rest is the wire itself, so the next step
is at the route: crossing nets need a strong driver at the strip's edge and their vertical run on M7. The stage does
neither yet.

The global router chooses the channels itself. ``runs/top27_crosser_grt.tcl`` (at e892efc, on round 1's repaired
placement written by ``ECO_ROUND=1 ECO_REPAIR_ONLY=1``, outside the stamps) routed the die globally as the ECO does,
and then again with M3 and M5 in the seven channels derated to 5% of their tracks:

.. list-table::
   :header-rows: 1

   * - Global route
     - Crossers with an M3 or M5 run over 60 um
     - Crossers' guides on M3, M5, M6, M7 (um)
     - Setup, TNS, slew misses (global-route parasitics)
   * - as the ECO routes (717 s)
     - 286 of 319
     - 26,694, 20,544, 6,164, 5,242
     - -70.4 ps, -1.65 ns, 944
   * - channels closed to M3 and M5 (869 s)
     - 45 of 319
     - 9,302, 6,554, 33,754, 39,803
     - -82.6 ps, -1.83 ns, 1,186

M7 carries 1.6% of its derated resources over the whole die in the ECO's own global route, so it is far from full, yet
the router sends 286 crossers down a channel. We have not read its capacity over the banks gcell by gcell. Closed
channels moved them onto M7, but with long M6 runs along the strips, and the estimate got worse, so the channels stay
as they are. This is the first attempt at the crossing nets. The next is at their drivers, which the sizing probe
above puts at 46 ps of the worst path.

Top-27 ECO with the crossing drivers sized
------------------------------------------

The second attempt at the crossing nets sizes every buffer that drives one to ``BUFx16f``. Placed after the repair,
the step found 28 (6ec3762), because the repair's repeaters stand over the banks until legalization moves them into a
strip. Since dcc5adb it follows legalization, and the sized cells are legalized again with every other cell held and
the channels blocked. We ran round 1 at dcc5adb outside the stamps (``FLOW_VARIANT=eco_trial``, 14 threads), with
``ECO_NEW_GUIDES=1`` so that every net took the new global route, as at ff155e1:

.. code-block:: text

   eco: round 1 repaired: setup -42.8 ps, tns -701.1 ps, hold 8.1 ps, 1567 slew, 0 capacitance violations
   eco: 269 drivers of nets across the bank row sized to BUFx16f_ASAP7_75t_R
   eco: 66139 nets to route again, 5606 of them touched
   eco: round 1 extracted: setup -87.4 ps, tns -5486.3 ps, hold -8.3 ps, 1857 slew, 0 capacitance violations

Detailed routing went 38,985 / 8,062 / 6,176 / 419 / 49 / 1 / 1 / 0 violations, clean after pass 7, and the round
took 81 minutes. One corner loaded at a time:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-27 routed
     - round 1, new guides (ff155e1)
     - round 1, kept guides (e892efc)
     - round 1, crossing drivers sized (dcc5adb)
   * - setup at SS (ps), TNS (ns), failing endpoints
     - -84.0, -8.62, 311
     - -147.6, -9.69, 280
     - -138.5, -7.49, 214
     - -87.4, -5.62, 176
   * - hold at FF (ps), failing endpoints
     - -21.6, 274
     - -4.4, 4
     - -23.7, 29
     - +1.7, 0
   * - slew misses at SS, FF
     - 1,369, 911
     - 823, 535
     - 828, 556
     - 524, 432

.. list-table::
   :header-rows: 1

   * - Class, crossing drivers sized
     - Endpoints
     - Worst (ps)
   * - bank buffer ready into the ingest
     - 40
     - -87.4
   * - bank to allocator
     - 92
     - -63.4
   * - other (``ing_valid`` into ``u_ingest/skid_pair[1]``)
     - 12
     - -54.2
   * - ingest bus
     - 25
     - -37.9
   * - scheduler to free queue
     - 6
     - -9.2
   * - bank return into ``u_return``
     - 1
     - -7.1

No path from the south strip into the relay registers fails any more, hold at FF is met, and the slew misses fell by
a third against the unsized round. The worst class is now the bank's buffer-ready flag (top_buffer_ready), then the
allocator (top_allocator_class). This is the best ECO database of top-27 so far, but it is a single round outside the
stamps. Since this result the stage routes on the new global route by default (``ECO_KEEP_GUIDES=1`` for the kept
guides), and round 2, ``make top-eco``, the views and a sign-off run have not run in that form.

Top-27 ECO in both rounds
-------------------------

``make top-eco`` ran both rounds at 9ddcc61 on 14 threads, with the crossing drivers sized and every net on the new
global route. Round 1 repeated the trial to the violation count and the extracted line, and took 76 minutes. Round 2
repaired on round 1's extraction and routed every net again:

.. code-block:: text

   eco: round 2 before: setup -87.4 ps, tns -5617.3 ps, hold 2.2 ps, 524 slew, 0 capacitance violations
   eco: round 2 repaired: setup -34.8 ps, tns -374.1 ps, hold 8.3 ps, 657 slew, 0 capacitance violations
   eco: 216 new or resized cells
   eco: 14 drivers of nets across the bank row sized to BUFx16f_ASAP7_75t_R
   eco: 69093 nets to route again, 549 of them touched
   eco: round 2 extracted: setup -90.1 ps, tns -5782.5 ps, hold -5.1 ps, 877 slew, 0 capacitance violations

Detailed routing went 39,253 / 7,792 / 6,187 / 364 / 78 / 7 / 7 / 0 violations, clean after pass 7, in 52 minutes,
and the round took 70 minutes. One corner loaded at a time (``routed_timing``, the flow's SPEF):

.. list-table::
   :header-rows: 1

   * - Figure
     - round 1
     - round 2 (``eco/6_final``)
   * - setup at SS (ps), TNS (ns), failing endpoints
     - -87.4, -5.62, 176
     - -90.1, -5.75, 184
   * - hold at FF (ps), failing endpoints
     - +1.7, 0
     - -5.1, 4
   * - slew misses at SS, FF
     - 524, 432
     - 607, 439

.. list-table::
   :header-rows: 1

   * - Class, round 2
     - Endpoints
     - Worst (ps)
   * - bank buffer ready into the ingest
     - 51
     - -90.1
   * - bank to allocator
     - 94
     - -76.3
   * - bank write demand into the scheduler
     - 32
     - -26.9
   * - ingest bus
     - 5
     - -48.8
   * - other (``free_valid`` into ``u_ingest/recent_valid[0]``)
     - 2
     - -40.2

Round 2 made every figure worse. Its repair mended 549 nets, which its estimate put at -34.8 ps, but the stage then
routes all 69,093 signal nets again on a new global route, so the wires of every path change and the gains are lost
to new detours. The write-demand class, which passed after round 1, fails at 32 endpoints, and the four hold misses
at FF are short paths whose wires changed after the hold repair (scan input ``u_regs/returns[49]`` from
``returns[63]``, -5.1 ps, and three relay-to-copy registers in ``u_ingest``). The database that the hand-off views
and the sign-off run read is round 2's. A second round that keeps round 1's routes on the untouched nets, or a stage
that keeps the better round, is the next change to the stage, and neither has run.
