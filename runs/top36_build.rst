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

Not run on top-36: the whole sign-off run (drc, lvs, record and the rest), the project's own checks (scan shift, Vt
mix, flat timing, pin straps), and the classification of the slew pins by net.
