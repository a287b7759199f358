bank-8: the bank rebuilt, ECO and first whole sign-off run
==========================================================

The bank was rebuilt from the committed files on an empty build folder (synthesis to GDS, 8 threads), with setup
+11.6 ps and hold -0.11 ps at the flow's own extraction and 39 pins over the slew limit, all on one net. The ECO
stage then ran on the routed database (``make bank-eco``).

::

    worst slack max 11.63
    worst slack min -0.11
    place4147/A                           320.00  358.91  -38.91 (VIOLATED)
    eco: net4150 split, 39 loads behind a new buffer at 64.433 68.112
    eco: 541 new or resized cells, 540 of them for hold
    eco: 42304 nets to route again

All 39 slow pins hang on one net of 39 loads, which now sits behind one buffer placed among them. Hold repair used
a margin of 8 ps, since flat timing reads hold inside a bank up to 6 ps worse than the bank alone. The first ECO
routed only the nets of the changed cells and stopped on ``[ERROR DRT-1231] Pin ... does not have access point`` on a
net it had not touched. Every signal wire is now destroyed and routed again from the kept guides, which ended with
no violation after about 20 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - setup WNS, flow extraction (ps)
     - +11.6
     - +10.6
   * - hold WNS, flow extraction (ps)
     - -0.11
     - +6.46
   * - pins over the 320 ps slew limit
     - 39
     - 0
   * - router violations
     - 0
     - 0
   * - utilization of the core
     - 55%
     - 55%

The whole sign-off run of the ECO database (``signoff run signoff/acc_bank.toml``) passed lock, placement, size, grid,
design, lvs, crossings, parasitics, corners, macros, routing, bench, exceptions, clocks, constrained, sdc, coverage,
power, drc and ir, with setup +10.2 ps and hold +6.5 ps at its own extraction and 30.0 mW at the workload's activity.
It failed these:

- structure: two constant outputs, bits 0 and 2 of ``rel_drop_count``, which only ever carries the worst-case run of
  2 granules. They are now allowed with that reason.
- equiv and rtl: the scan flops and chains were not declared. With ``[[inserted]]`` equiv passes. rtl still finds
  1,159 of 8,979 registers whose next state differs from the RTL, all in ``u_pack`` (accumulator, stored data, data
  position), with 138 accumulator registers of the RTL without a partner. We have not traced it. The gate-level runs
  of both netlists pass.
- gatesim: every run stopped at time 0 on an allocator invariant, checked on registers that no reset had set yet. The
  checks now start with the first reset, and all 24 gate-level runs pass.
- electrical and slack: the pending rows of the slew and hold misses that the ECO closed had to be removed.
- mutants: 25 of 30 over all modules against 26, with five survivors in the bank's slot state, write and read logic.
- record: the run was made without ``--record``.

The figures after the fixes come from ``signoff run --only structure,equiv,gatesim`` and ``--only rtl`` on the same
database.
