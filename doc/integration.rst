Integration notes
=================

``acc_top`` is delivered as one hard block for each graphics processing cluster. It contains its eight ``acc_bank``
partitions, each a copy of one hardened bank, and 40 SRAM macros (four ``fakeram_256x64`` and one ``fakeram7_256x32`` a
bank). Every level is built on the copy of the ASAP7 kit that the kit set-up script writes without the withdrawn
``fakeram_256x128``, so the chip must not expect that shape in any view. The rebanked store is described in the note
Rebanked memory map.

The figures below come from the last recorded sign-off runs, top-25 for ``acc_top`` (recorded at commit c956c01) and
bank-13 for ``acc_bank``, on whose views top-25 was built. Figures that rest on the SRAMs' typical-only views are
estimates, as the section Caveats explains. The current top, top-31, is not recorded, since its sign-off run fails
(run record Both levels built again: bank-13 and top-31, section Top-31 after its ECO), and the figures below have
not been read again on it.

Outline and pins
----------------

The die is 1,216.944 x 226.530 um (5.37:1) with a core margin of 0.54 um. The banks are 140.778 x 137.160 um and stand
in one row from ``u_bank0`` at the west end to ``u_bank7`` at the east end, at x = 20.544 um + k x 150.720 um and y =
53.568 um, which leaves channels of 9.942 um. Above the row lies a north strip of about 35 um, below it a south strip of
about 53 um, and the west end is 20 um wide.

The pins are placed in ordered groups at their edges by ``flow/acc_top/floorplan.tcl``, and adjacent pins stand
0.096 um apart. The table gives the places in top-25's final layout, which match the abstract view.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Pins
     - Layer
     - Span (um)
   * - north, centre
     - ``ing_valid``, ``ing_batch``, ``ing_pair``, ``ing_data``, ``ing_ready``, ``clk``, ``rst_n``, west to east
     - 271
     - M5
     - x = 595.596 to 621.516
   * - south, centre
     - ``rd0_*``, ``rd1_*``, ``free_*``, ``rd2_*``, ``rd3_*``, west to east
     - 601
     - M5
     - x = 579.660 to 637.260
   * - west
     - ``pclk``, ``presetn``, ``apb_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, south to north
     - 159
     - M4
     - y = 56.940 to 72.108
   * - top of the block
     - ``VDD``, ``VSS``
     - 56 straps each
     - M9
     - full height, at a pitch of 21.6 um

The block routes signals on M1 to M7 and carries its power mesh on M8 and M9, and its abstract view blocks every layer
from M1 to M9 over the whole outline. Chip signals therefore route around it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
     - Mean arrival at the registers (SS, TT, FF)
   * - ``core_clk``
     - ``clk``
     - 943 ps
     - 10 ns
     - 755.9, 574.8, 471.5 ps
   * - ``apb_clk``
     - ``pclk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns
     - 62.8, 46.5, 37.2 ps

Uncertainty is 30 ps for setup and 8 ps for hold, with 5% derates on cells and wires. The port budgets count from the
mean clock arrival at the port registers, so the chip's registers on these paths must see their clock at about the
time the block's port registers do, 755.9 ps after ``clk`` at SS. Sign-off found every one of the 1,259 core port
registers within 41.0 ps of the mean at SS (the limit is 47.15 ps).

The only crossing inside the block is the APB bridge. The block's SDC bounds every path between the clocks by one core
period, so the chip needs no constraint between ``clk`` and ``pclk`` of its own.

Resets
------

``rst_n`` and ``presetn`` are independent and active low. Each is asserted asynchronously and released through an
``acc_reset_sync`` beside its pin. Most of the block resets synchronously from registered copies of the core reset,
so ``clk`` must run while ``rst_n`` is low, and both clocks must run while ``presetn`` is low. The interface note
(Interface of acc_top and acc_bank, section Resets) gives the shortest pulses and the outcome of every access around
a reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - core (``rst_n``)
     - The ready flops of every port clear at once, and everything else resets on the next edges: every slot becomes
       EMPTY, free maps, buffers and queues are cleared, reads in flight are dropped and the registers take their
       defaults. The ports stay not ready until every bank has left reset, so the chip needs no count of its own.
       APB accesses during the reset end with ``apb_pslverr`` and change nothing.
   * - APB (``presetn``)
     - Both halves of the APB bridge reset, the core half through its own synchronizer on ``clk``. Core registers and
       slots keep their contents. An access in flight may or may not take effect, but never with an address or data
       that no access carried.

In mode ``shift``, ``test_mode`` bypasses every reset synchronizer, so the reset pins reach their flops directly.

Port timing
-----------

Every functional input is sampled by a register at its pin and every output comes from a register, so each port path
on the chip side is one register-to-pin or pin-to-register path. Ports are timed with a ``BUFx4_ASAP7_75t_L`` driver
and a 10 fF load. The budgets below are the input and output delays of ``flow/acc_top/func.sdc``, and the slacks are
the worst that sign-off found in top-25, setup at SS and hold at FF, the worst corner for every group.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Budget
     - Setup slack
     - Hold slack
   * - north
     - ``ing_*`` inputs
     - 420 ps
     - +70.7 ps (``ing_data[239]``)
     - +19.3 ps
   * - north
     - ``ing_ready``
     - 470 ps
     - +206.4 ps
     - +94.8 ps
   * - south
     - ``rdK_req_*`` inputs
     - 380 ps
     - +3.7 ps (``rd2_req_valid``)
     - +43.2 ps
   * - south
     - ``rdK_req_ready``, ``rdK_rsp_*``
     - 420 ps
     - +202.7 ps (``rd2_rsp_data[22]``)
     - +26.9 ps
   * - south
     - ``free_*`` inputs
     - 380 ps
     - +1.5 ps (``free_valid``)
     - +49.6 ps
   * - south
     - ``free_ready``
     - 420 ps
     - +296.0 ps
     - +74.6 ps
   * - west
     - ``apb_*`` inputs
     - 4.0 ns of ``apb_clk``
     - +5,726.0 ps
     - +29.9 ps
   * - west
     - ``apb_*`` outputs
     - 4.0 ns of ``apb_clk``
     - +5,804.2 ps
     - +48.2 ps
   * - west
     - ``scan_in[35:0]``
     - 380 ps over two cycles
     - +205.7 ps
     - +33.4 ps
   * - west
     - ``scan_out[35:0]``
     - 380 ps over two cycles
     - −2.2 ps (``scan_out[34]``)
     - +130.7 ps
   * - west
     - ``scan_in[36]``, ``scan_out[36]``
     - 4.0 ns of ``apb_clk``
     - +5,821.5 ps, +5,840.1 ps
     - +31.0 ps, +48.8 ps
   * - north, west
     - ``rst_n``, ``presetn``
     - one core period to the synchronizer
     - +876.1 ps, +905.8 ps
     - not timed

The scan ports carry nothing in mode ``func``, since scan enable is held low there and the chip reads ``scan_out`` only
in mode ``shift``. The block times them as ports of their chain's clock so that the chip need not. The miss at
``scan_out[34]`` comes from a top chain that ends at the east end of the row. In mode ``shift`` every port has 4.0 ns,
the least setup slack at a port is +4,491.8 ps (``scan_out[34]``), and the reset pins, which reach their flops
directly there, keep the one-period bound with +163.5 ps at ``rst_n``.

Power
-----

The block has one supply pair (``VDD``, ``VSS``). Its supply pins are the M9 straps, and the chip connects its bumps or
upper grid to them.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Straps
   * - bank
     - M1, M2
     - rails on every row
   * - bank
     - M5
     - 0.12 um at a pitch of 5.4 um, tied to the SRAMs' M4 supply pins
   * - bank
     - M6
     - 0.288 um at a pitch of 5.4 um, the bank's supply pins
   * - top
     - M1, M2, M5, M6
     - rails and straps as in the bank, for the strip and west-end cells
   * - top
     - M7
     - 0.544 um at a pitch of 10.048 um, at the same place over every bank, landing on the banks' M6 straps
   * - top
     - M8
     - 1.6 um at a pitch of 10.8 um
   * - top
     - M9
     - 1.6 um at a pitch of 21.6 um, the block's supply pins

The specification's static IR limit of 2.5% a rail is shared between the levels, because their drops add. Both
checks run at the typical corner (0.70 V) with the workload's power. They hold every supply pin at the ideal supply
over its whole length, which is each of the bank's 26 M6 straps of a net and each of the top's 56 M9 straps of a net.
The chip must therefore feed every M9 strap, and its own drop down to them lies outside these shares.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured on VDD
     - Measured on VSS
     - Run
   * - bank, M6 pins to every cell and SRAM pin
     - 1.0%
     - 0.447% (3.13 mV)
     - 0.472% (3.30 mV)
     - bank-13
   * - top, M9 straps to the bank pins and strip cells
     - 1.5%
     - 1.030% (7.21 mV, in ``u_bank0``)
     - 1.016% (7.11 mV, in ``u_bank7``)
     - top-25

The two worst drops add to 1.50% of the supply.

At full rate the block takes 267.2 mW in top-25's sign-off run, from the activity of run ``test=workload`` (mode
``func``, TT). The eight banks count with 30.15 mW each from the workload run of bank-13, 241.2 mW in all, and the cells
of the top take 26.0 mW, of which 6.1 mW is clock power. Each bank's figure includes 21.4 mW for its five SRAMs, which
is the power of their typical Liberty views under the workload (15.0 mW) plus the specification's 1.4 mW for each
``fakeram_256x64`` and 0.8 mW for the ``fakeram7_256x32`` (6.4 mW). The power and the IR drops are therefore estimates,
and the SRAM share errs high.

Scan
----

The block has 37 scan chains. Chains 0 to 35 are clocked by ``clk`` and chain 36 by ``pclk``, and no chain crosses
between them. The chains are stitched after global placement by ``flow/common/scan_stitch.tcl`` in a serpentine order,
and the synchronizer flops are left out. The top then stitches its own five chains again with
``flow/common/scan_order.tcl``, at the same lengths, so that each starts and ends at the flops nearest its ports. Top-25
was built before that step, with the serpentine order alone. The ASAP7 scan flop (SDFH) has only an inverting output,
so a chain of odd length returns its input inverted.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chain
     - Clock
     - Length
   * - 4b + k (b = 0 to 7, k = 0 to 2)
     - chain k of ``u_bank``\ *b*
     - ``clk``
     - 2,239
   * - 4b + 3 (b = 0 to 7)
     - chain 3 of ``u_bank``\ *b*
     - ``clk``
     - 2,238
   * - 32, 33
     - top core chains
     - ``clk``
     - 1,321
   * - 34, 35
     - top core chains
     - ``clk``
     - 1,320
   * - 36
     - APB chain
     - ``pclk``
     - 18

To shift, the chip holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks at 10 ns, and the longest chain in the
table fills in as many cycles as it has flops. With ``test_mode`` at 1 the clock gates pass the clock and the reset
synchronizers are bypassed. In mode ``func`` both inputs must be 0. The scan-shift simulation (``make scan-sim``,
``scripts/scan_shift_sim.sh``) holds ``rst_n`` and ``presetn`` high, drives ``clk`` and ``pclk`` from one 10 ns clock,
and shifts a pattern through every chain of the final netlists of top-25 and bank-13. It passed with no mismatch on all
37 chains. The order of each chain is in ``scan_chains.txt`` beside each level's placed database.

Hand-off views
--------------

``make`` builds the hand-off through its default target ``all``, which is ``handoff``. The target writes one folder
for each level, ``build/handoff/acc_bank`` and ``build/handoff/acc_top`` (``HANDOFF_DIR`` moves them), from the eco
variant of each level's flow in ``build/NAME/results/asap7/NAME/eco``. It depends on ``bank-views`` and ``top-views``,
which bring every flow stage and the ECO up to date first, and the top uses the bank's views. The recipe is in
``mk/handoff.mk``. A folder is written again only when one of its inputs changes in content, and a missing input stops
the target.

.. list-table::
   :header-rows: 1

   * - File
     - Made by
     - Corner or mode
   * - ``NAME.gds``
     - GDS step of the flow (``6_final.gds``). The top's GDS has the bank's layout merged in. The kit's SRAMs have no
       layout, so their cells are empty.
     - all
   * - ``NAME.lef``
     - ``flow/NAME/views.tcl``, an abstract with pins, supply pins and obstructions over every occupied layer
     - all, written in the slow session
   * - ``NAME_slow.lib``
     - ``flow/NAME/views.tcl`` in a session that holds this corner alone
     - SS, 0.63 V, 100 C
   * - ``NAME_typical.lib``
     - ``flow/NAME/views.tcl`` in a session that holds this corner alone
     - TT, 0.70 V, 25 C
   * - ``NAME_fast.lib``
     - ``flow/NAME/views.tcl`` in a session that holds this corner alone
     - FF, 0.77 V, 0 C
   * - ``NAME.v``
     - final report step of the flow (``6_final.v``), with the chains stitched. The top's netlist names ``acc_bank``
       as a cell.
     - all
   * - ``NAME_slow.spef``, ``NAME_typical.spef``, ``NAME_fast.spef``
     - copies of ``6_final.spef``, the extraction of the final report step
     - one extraction for all three corners
   * - ``NAME_func.sdc``
     - ``scripts/handoff_sdc.tcl`` from ``flow/NAME/func.sdc``
     - mode ``func``
   * - ``NAME_shift.sdc``
     - ``scripts/handoff_sdc.tcl`` from ``flow/NAME/shift.sdc``
     - mode ``shift``
   * - ``MANIFEST``
     - the make recipe, with one line for each file above giving its size in bytes, its SHA-256 and what made it,
       separated by tabs
     -

Each Liberty view is written from the routed database and its SPEF in a session that holds its corner alone, because
with both corners in one session the fast view got the slow clock-to-output. The SDC of these sessions has no
``set_driving_cell``, since the timing model would count the driver into every arc. The bank's views come from
``flow/acc_bank/views.sdc``, which carries the SRAMs' 10% derate and leaves ``scan_en`` and ``test_mode`` free, so they
hold the arcs of both modes at the core period. The top's views come from ``func.sdc`` with the input drive set to
zero, so they model mode ``func`` only. The top's typical session reads the bank's typical view.

The kit has one set of extraction rules, so the flow extracts each level once and every corner gets a copy of that
SPEF. The sign-off command extracts again from the same database with the same rules and sets the via resistances
itself, to the values that the flow's ``setRC.tcl`` gives V1 to V8. We compared its SPEF with the flow's for the bank
and for top-25 (``diff``). They differ only in the date and, at the top, in the header's hierarchy divider (``|`` in
sign-off's file, ``/`` in the flow's), so we hand off the flow's file. Some of the top's net names hold a slash from a
flattened module (``g_alloc\[2\]\.u_alloc/net22846``). OpenSTA matches them to the flat netlist, and other readers
have not been tried.

The mode SDCs take their port budgets from a procedure of the sign-off command (``/opt/signoff/sdc.tcl``), which finds
the register nearest the mean clock arrival. ``scripts/handoff_sdc.tcl`` loads the final database, reads the SPEF for
each of the three corners, reads the mode's SDC and writes what it resolved to with ``write_sdc``, in one session for
each level and mode. The written files name every budget's reference register and source nothing, so a chip flow
reads them without the sign-off command. Their values are in ps and fF, which their first line states with
``set_units``. Because the session holds all three corners, the reference register is the one nearest the mean at all
of them, and it can differ from the one that sign-off picks in each of its single-corner sessions.

We ran the hand-off recipe on top-25 and the current bank database with the views' prerequisites held back
(``make handoff -o bank-views -o top-views``), since the RTL has changed since top-25 and its stages would run again.
Top-25 has no typical view, so the target stopped on the missing ``acc_top_typical.lib``, and the rest was run with a
copy of its slow view under that name. Read back in OpenSTA from the handed-off netlist, slow Liberty, slow SPEF
and ``func`` SDC, the bank gave sign-off's worst slacks at SS (setup +15.7 ps, hold +21.3 ps), and the top gave
sign-off's setup slack (section Caveats) and a hold slack 0.2 ps above sign-off's. The typical and fast views and the
``shift`` SDCs were not read back.

Kit set-up and the withdrawn shape
----------------------------------

``make kit`` runs ``scripts/kit_setup.sh build/kit`` from the checkout. It copies ``$FLOW_HOME/platforms/asap7``
(``FLOW_HOME`` defaults to ``/opt/orfs/flow``) to ``build/kit/asap7``, deletes every file named
``fakeram_256x128.*``, deletes any line that names the shape in the other text files, and fails if the name is left
anywhere. A stamp beside the copy holds a hash of the installed platform and the script, so the copy is written again
only when either changes. Both levels' ``config.mk`` set ``PLATFORM_DIR`` to the copy, the synthesis of each level
depends on ``make kit``, and ``make ci`` writes the copy before its steps start.

We compared the copy with the installed platform (``diff -rq``). They differ in exactly three files, the LEF, Liberty
and Verilog views of ``fakeram_256x128``, and no other file of the installed platform names the shape, so the line
step removes nothing today. A kit that listed the shape on one line with other names would lose those names too, so
the copy must be compared again after a kit update.

``scripts/check_withdrawn.py`` fails on any master or instance of the shape. It reads Verilog netlists (module
definitions and instances), DEF components and OpenROAD databases (the masters of every library and the instances of
every block). Two targets run it.

- ``make check-withdrawn`` (``mk/flow_bank.mk``, in CI) reads the bank's synthesized netlist, floorplan and placement
  databases and the top's synthesized netlist. ``make check-withdrawn-fails`` shows that it finds the instance in
  ``tests/cases/withdrawn_shape.v``.
- ``make check-withdrawn-final`` (``mk/checks.mk``, among the project checks) reads the final netlist and database of
  both levels. The SRAM instances exist only in the bank's files, since the top holds the bank as an abstract.

Their last results, run with ``nice -n 10 make -s check-withdrawn check-withdrawn-fails`` and
``nice -n 10 make -s check-withdrawn-final`` at commit c956c01 on the databases of bank-13 and top-25, report every
file clean, and the negative case as ``instance u_residual``. The check does not read GDS, LEF, Liberty or SPEF. A
search of those views of both levels for the name (``grep -c``) found no occurrence.

Caveats
-------

- The SRAM views are typical only (0.70 V, 25 C). Sign-off applies a 10% derate to the SRAMs' own delays, so every
  timing figure on a path through an SRAM, the banks' Liberty views, the power and the IR drops are estimates.
- The block is not signed off. Top-25's run ends SIGNOFF FAIL on slack (setup −77.5 ps at SS, the port miss above, and
  hold −2.8 ps at FF) and on slew (730 pins over 0.32 ns at SS), and the project's flat timing check fails 3 of its 4
  sessions. The README gives the open items. Bank-13's run ends SIGNOFF PASS.
- On ASAP7 the sign-off command has no LVS deck. Its lvs check holds each cell's layout to its library's and traces
  the GDS's metal and vias to every pin, supplies included, for opens, shorts and port labels, and it checks that every
  n-well reaches a tap. No device is extracted. A macro without a layout, such as the SRAMs, is a black box taken as
  its LEF pins, and at the top the banks are traced to their pins and not checked inside.
- DRC runs the flow's KLayout deck and does not judge the rules that stock blocks also break (382,555 markers in 19
  rules at the top). It checks a sample of the die, 562 of 2,806 windows at the top and 42 of 210 in the bank.
- Not checked: glitch power (the activity comes from a simulation without cell delays), electromigration, scan capture
  (only shift is simulated), equivalence with ``scan_en`` at 1 and clock-domain crossings in mode ``shift``.
- The top's Liberty views model mode ``func`` only, and the slow and fast corners use one set of RC rules.
