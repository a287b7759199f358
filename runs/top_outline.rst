top-9 to top-11: the frozen outline, the channels and the routed top
=====================================================================

Top-8 did not route: its global routing ended about 30,800 tracks over at the centre of the row. The runs below
rebuilt the bank at the outline of the RTL freeze (bank-10) and the top around it.

Outline
-------

The placed netlist of top-8 has about 2,300 nets across the centre line of the strips. The router derates M2, M4 and
M6 to about 46 tracks a micron of strip, so the 45 um of strips gave 2,070 tracks there. The strips are now 35 um
north and 53 um south, and the bank keeps its frozen core area (19,010 um2) at the plan's height of 136 um, so the
top is 1,216.9 x 226.5 um (5.37:1). The plan's section RTL freeze has the derivation.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-8
     - top-9 and later
   * - bank outline
     - 121.2 x 150.0 um
     - 140.8 x 137.2 um
   * - strips, north and south
     - 15 and 30 um
     - 35 and 53 um
   * - top die
     - 1,060.2 x 196.3 um
     - 1,216.9 x 226.5 um

Bank-9 and bank-10
------------------

Bank-9 built the bank at the new outline through its clock tree (setup +1.5 ps, hold +5.9 ps, no global routing
overflow) and was stopped in detailed routing for the register-array fix below. Its early views served top-9.

Bank-10 was synthesized with register arrays mapped to flip-flops word by word before the memory passes. Yosys had
merged the two fixed-index words of ``u_pack``'s ``accumulator`` and ``data_position`` into one wide word named
after the first, so the ``rtl`` check paired 1,159 registers wrongly:

::

    MEMORY_SHARE: Consolidating write ports of memory acc_pack.accumulator by address: Merging ports 0, 1 (address 0).
    OPT_MEM_WIDEN: Widening base width of memory data_position in module acc_pack by factor 2.

With the hook the ``rtl`` check passed on a synthesized netlist (8,963 of 8,973 registers proved, the other ten by
64 random runs, outputs 180 of 180), for 0.2% more cell area (8,178.0 against 8,160.4 um2). The bank's ECO then
stopped on a NULL terminal, because the slow pins of the rebuilt bank are scan-enable pins that ``findITerm`` did not
resolve. It now finds them through the timer. The ECO added one slew buffer (on a scan-enable leaf net) and 666 hold
buffers, and the router ended with no violation.

.. list-table::
   :header-rows: 1

   * - bank-10 (slow corner for setup, fast for hold, flow's own reports)
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - clock tree
     - +1.5
     - +5.9
   * - routed, before the ECO
     - +11.7
     - -2.5
   * - after the ECO
     - +20.0
     - +5.5

``signoff run signoff/acc_bank.toml --record`` on that database passed 25 checks. ``rtl`` failed only because its
pending row had nothing left to cover, and ``electrical`` failed on one port:

::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]

The scan inputs join the chains after the ports are buffered, and hold repair had put a buffer behind the other
three. The ECO now buffers every scan input that drives its chain directly (``scan_in[2]`` and ``scan_in[3]`` in the
run again), and the pending row is gone. The run on the new ECO database (at 6af5ab2) gave:

::

    SIGNOFF PASS acc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - bank-10, sign-off run
     - Result
   * - setup and hold, both modes, slow and fast
     - +15.0 ps, +6.3 ps
   * - static IR drop
     - 0.46% (VSS), 0.38% (VDD), within 1.0%
   * - power
     - 30.1 mW
   * - coverage, lines and branches
     - 99.5%, 98.5%
   * - mutants, all and control
     - 28 of 30, 17 of 20

The routed bank has 42,819 standard cells, 51.9% of its core with the macros (``make bank-utilization``), 7.17%
SLVT (``scripts/check_vt_mix.tcl``), and ``make scan-sim-bank`` passes on its ECO netlist (4 of 4 chains). The
withdrawn-shape check finds nothing in its final netlist and database.

top-9: the new outline
----------------------

Top-9 placed the top on bank-9's early views. Placement reached WNS -132.8 ps, TNS -33.0 ns. The worst path runs
from ``half_data[89]`` to ``u_bank0/beat_data[89]`` (-132.8 ps) and the next from ``u_bank7/wr_demand`` through the
scheduler to the free queue (-120.5 ps). A global routing of the placed database (10 passes, congestion allowed)
ended with 58,120 tracks over, but the strips were nearly clear:

.. list-table::
   :header-rows: 1

   * - Where
     - Overflow (tracks)
   * - bank row, x = 500 to 700 um (the centre channel and its mouths)
     - 43,187
   * - bank row, elsewhere
     - 857
   * - north strip
     - 508
   * - south strip
     - 2

The placer had put about 2,800 logic cells in the centre channel, 10 um wide: 981 of the free queue, the rest from
the ingest, the return chains and the scheduler. The plan keeps the channels free of cells.

top-10: channels and half-row registers
---------------------------------------

Placement blockages over the channels made the global placer add their 9,610 um2 to the fixed area of every region,
so each region read a negative free area and the placer diverged (GPL-0305). The rows in the channels are cut
instead (``MACRO_ROWS_HALO_X`` = 5 um, more than half a channel).

Top-10 also moved each half-row bus register to the middle of its four banks after global placement, to shorten the
path of top-9's worst endpoint. That failed: the inverter behind each register stayed near the ingest, and the
placed design read -1,993 ps at ``u_bank7/beat_index[7]``, with 10,528 long-wire buffers against 1,072 in top-9. The
move was taken out again.

Top-10b cut the rows of every channel and left the half-row registers where the global placer put them. Placed on
bank-10's early views, it was no better: 10% of the half-row registers and 436 cells of ``g_alloc[3]`` (mostly
buffers from the placement repair) stood over ``u_bank0`` and at the west end, and the worst path ran from
``u_bank3/place_base[1]`` through ``g_alloc[3]`` out to x = 114 um and back three times (-1,950 ps after repair,
-2,468 ps before it). The cause was not found. Top-11 therefore keeps the rows and blocks only the centre channel.

top-11: the routed top
----------------------

Top-11 was built by ``make top-views`` on the views of bank-10's ECO database, with the centre channel blocked for
global placement only (the first attempt stopped in detailed placement, DPL-0036, on repair buffers that landed in
the blocked channel). Its placement and clock tree ran on the views of the first bank-10 ECO; the bank's ECO was run
again with its scan-input buffers while the top's tree was built, and the routing read the new views, which differ
only in the input pins of ``scan_in[2]`` and ``scan_in[3]``.

.. list-table::
   :header-rows: 1

   * - top-11, slow corner (flow's reports)
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - placement (ideal clocks)
     - -690.0
     - -677.9
     - not read
   * - after the clock tree and its repair
     - -926.3
     - -1,067.3
     - +15.4

The worst placed path runs from ``u_bank7/wr_demand`` through the scheduler to the free queue's ``entry_counts``.
With the centre channel closed, the free queue spread over 320 um of the south strip (x = 253 to 567 um for 80% of
its cells), the scheduler over 180 um, and half of the half-row registers went into the south strip and the other
channels. Placement timing is therefore worse than in top-9 (-132.8 ps), and the top's timing stays open.

The clock tree is better balanced than in top-8:

::

    top_clock: registers      slow   5274 pins  insertion min  752.6  max  983.5  mean  832.4  skew 230.9 ps
    top_clock: bank flops min slow      8 pins  insertion min  694.6  max  905.9  mean  787.4  skew 211.3 ps
    top_clock: all            slow  skew over the top's registers and the banks' flops 288.9 ps

Global routing in the flow (30 passes allowed) still had 26,078 tracks over after its fifth pass, all in the bank
row: in the channels, where the placer had put logic, and around them. It was stopped in its ninth pass.

A routing that keeps the overflow (``runs/top11_dirty_route.sh``, 10 threads, not part of the flow) was started from
the tree database to give a routed database however dirty. Its global routing stopped after two passes with the
overflow kept:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3347547       1273002           38.03%             4 /  1 / 80176
    M3             4211241        911210           21.64%             1 /  6 / 59686
    M4             3242498        947624           29.23%             5 /  1 / 19326
    M5             3104663        317380           10.22%             1 /  8 / 30907
    Total         17902078       3972210           22.19%            13 / 21 / 193579

Its first detailed pass ended with 523,622 violations after 43.5 minutes, the second with 107,067 after 40.2 minutes,
and a third was running at the landing.
The third pass ended with 57,326 violations (6,429 s for the three passes), and the final stage and the GDS merge
followed, so the top has a routed database and a GDS, both dirty.

Sign-off and flat timing on the dirty top
-----------------------------------------

``signoff run signoff/acc_top.toml --record -j 8`` was started on that database at 1ba3e17. At the time of this
record these checks had reported (the run was still going with drc, after 3,055 s):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, equiv, bench, placement, coverage, grid, rtl, power, macros, parasitics, corners
     - pass
   * - structure
     - fail: 27 unread inputs without an ``[[allow]]`` entry (``apb_pwdata[10]`` and up)
   * - crossings
     - fail: 259 crossings without a ``[[crossing]]`` entry, the reset inputs among them
   * - gatesim
     - fail, 0 of 24: the simulation-only checks at the end of ``acc_bank`` fire in the runs that start every flop
       at one (``acc_bank.sv:572``, a row written and read in one cycle), because they wait only for ``rst_n``
       high and not for a first reset as the other modules' checks do
   * - electrical
     - fail: 2,313 pins over the slew limit at the slow corner (worst 1.143 ns against 0.32 ns), 3 over the
       capacitance limit
   * - slack
     - fail: setup -968.8 ps (``u_bank7/wr_demand`` to the free queue, 3,970 of 13,054 endpoints), hold -159.2 ps
       (100 endpoints, ingest to the half-row registers), one scan output -132.9 ps
   * - clocks
     - fail: port skew 138.1 ps against 47.2 ps at the slow corner (450 of 1,260 port registers), clock slew 847 ps at
       ``half_data[248]`` (9 pins over 60 ps)
   * - ir
     - fail: 2.03% on VSS and VDD against 1.5%, fed from the 28 M9 pin shapes of each net
   * - lvs
     - fail: 353 shorts in the dirty routing, VDD to VSS among them
   * - routing
     - fail, 4 of 40 items: the router's violations by rule, for example 410 end-of-line keep-outs on M3
   * - mutants
     - pass (survivors 13 and 18 of the all-modules draw, answered in the verification notes)
   * - constrained, exceptions, sdc
     - pass

Flat timing (``make flat-timing``, both modes, slow and fast, with each bank copy's SPEF) ran all four sessions
and failed each: the top's SPEF leaves 7,108 drivers unannotated, and the slack is negative.

.. list-table::
   :header-rows: 1

   * - Flat timing, top-11 with bank-10
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, slow
     - -1,036.8
     - -813.6
   * - func, fast
     - -546.3
     - -573.4
   * - shift, slow
     - -183.0
     - -813.6
   * - shift, fast
     - +134.6
     - -573.4

The hold figures are far worse in flat timing than in the sign-off run (-159 ps); the unannotated drivers were not
traced and may account for part of it.
