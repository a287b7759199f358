Integration notes
=================

``acc_top`` is delivered as one hard block for each graphics processing cluster. It contains its eight ``acc_bank``
partitions and 40 SRAM macros, and it is built on the ASAP7 kit copy that the kit set-up script writes to
``build/kit/asap7``, without the withdrawn ``fakeram_256x128``. The chip must not expect that shape in any view.

Views
-----

``make`` builds every view from a clean checkout (its default target is ``handoff``). The banks are built first and
the top uses their views.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - full layout of ``acc_top``, banks and macros included
   * - LEF
     - abstract of ``acc_top`` with its pins, obstructions and supply pins
   * - Liberty
     - timing model of ``acc_top`` at the slow (SS, 0.63 V, 100 C) and fast corners
   * - netlist
     - final Verilog netlist, with the scan chains stitched
   * - SPEF
     - extracted parasitics of the top level and of each bank
   * - SDC
     - one file for each mode (``func`` and ``shift``)

The SRAM timing views of the kit are typical only, so every figure that depends on a macro path is an estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Use
   * - ``clk``
     - north, centre
     - core clock, 943 ps in ``func`` and 10 ns in ``shift``
   * - ``rst_n``
     - north, centre
     - core reset, active low, asserted asynchronously and released synchronously inside the block
   * - ``pclk``
     - west
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - west
     - APB reset, active low, asserted asynchronously and released synchronously inside the block

The two resets are independent, and the interface note (Interface of acc_top and acc_bank, section Resets) gives the
outcome of each alone. The banks and most of the top reset synchronously, so ``clk`` must run while ``rst_n`` is low,
and both clocks must run while ``presetn`` is low. We ask for at least 8 ``clk`` cycles of ``rst_n`` and 4 ``pclk``
cycles of ``presetn``. The ready outputs stay low until every bank has left reset, so the chip needs no count of its
own after ``rst_n`` rises.

The only crossing inside the block is the APB bridge. The chip needs no constraint between ``clk`` and ``pclk`` beyond
the block's own SDC, which bounds every crossing path with a maximum delay of one core period.

Port timing and pin edges
-------------------------

Every input is sampled by a register at its pin and every output comes from a register, so each port path on the chip
side is one register-to-pin or pin-to-register path. The budgets are those of the plan (section Timing budgets, Top
ports), counted from the mean clock arrival at the block's port registers. The chip's path to an input may take up
to the input delay, and the chip must capture an output within the output delay. Each port is timed with a
``BUFx4_ASAP7_75t_L`` driver and a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Facing
   * - north, centre
     - ``ing_*``, ``clk``, ``rst_n``
     - geometry front end
   * - south, centre
     - ``rd0_*``, ``rd1_*``, ``free_*``, ``rd2_*``, ``rd3_*`` in that order
     - attribute interpolators
   * - west
     - ``apb_*``, ``pclk``, ``presetn``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - control and test

The scan ports carry nothing in functional mode. There the block times the core chains' serial ports as core ports
with 40% of the period outside over two cycles, and the APB chain's as APB ports, so the chip need not time them in
functional mode beyond that. In mode ``shift`` they have the shift budget of 4 ns at 10 ns.

Pin layers and exact positions are those of the LEF view. The outline is long and narrow (about 5.5:1) and is derived
at RTL freeze as 1,089.5 x 200.8 um (the plan, section RTL freeze). The views of the current database are 1,060.2 x
196.3 um. The block uses every layer up to M9 (signals on M1 to M7 and its power mesh
on M8 and M9), so chip signals route around it.

Power
-----

The block has one supply pair (VDD, VSS). Its power mesh is on M8 and M9, and M7 straps carry power from the mesh down
to each bank's M6 power pins. The chip connects its bumps or upper grid to the block's M9 straps.

The block holds its static IR drop within the specification's 2.5% of the supply from its M9 feed points to every
cell, shared between the top and the banks as the plan gives (section Power). The block's IR check places the feed
points on M9 at a regular pitch that stands in for the chip's bumps, set in the top's sign-off configuration. The chip
must supply at least that density of connections on M9, and its own drop above M9 is outside the block's budget. The
power at full rate comes from the block's workload run.

Scan
----

The block has 37 scan chains: four in each bank (``scan_in[4b+k]`` for chain k of bank b), four core chains at the top
(bits 32 to 35) and one APB chain (bit 36). Chains 0 to 35 are clocked by ``clk`` and chain 36 by ``pclk``, and no
chain crosses between them. In mode ``shift`` the chip holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks at
10 ns. In functional mode both must be 0. The synchronizer flops are not in any chain. The chain order and lengths
are those of the netlist view.

Status
------

The block's sign-off status, with every target against its measured figure and any open item, is given in the README.
Figures that rest on a run not yet made are not given here.
