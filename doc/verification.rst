Verification of acc_top
=======================

The top-level testbench ``acc_tb`` checks ``acc_top`` at its ports against the interface note (Interface of acc_top
and acc_bank) and the plan (Attribute compression codec and ring store, section Encoding). It was written from those
two documents and the port list alone. It does not look inside the design, override a parameter or write a file, and
it takes ``BATCH`` from ``acc_pkg``.

Structure
---------

The bench is a class, ``acc_tb_env`` in ``tb/acc_tb_env.svh``, that reaches the design through the interface
``acc_tb_if``. Every port is driven and sampled at the falling edge of ``clk``. A ready seen there is the one that the
next rising edge samples, so each transfer is known half a cycle early and is recorded with its cycle number. APB is
driven the same way on ``pclk``. An access that follows another at once takes its setup phase in the cycle after the
last one completes, as APB3 allows, so accesses run back to back with no idle cycle between them.

The class writes the interface fields, and the input ports take copies of them through nonblocking assignments, a
delta later. Driven straight from the class, the flattened netlist that the mutant runs simulate kept some
combinational nets stale at the next clock edge (the scheduler's request register loaded zero while its select was
high), and every run failed with no mutant on.

- Generators keep the ingest, read and free ports busy in several modes (raw slots in rotation, mixed slots with
  frees, reads of one bank or of random valid slots), and directed steps push exact sequences.
- The scoreboard keeps, for every slot, its last four successful claims with their data, the cycle of the last beat
  and the cycle of the free. Every return is compared in data and error bit against the claims that can explain it.
- The slot size comes from the encoding rules, so FREE_GRANULES can be predicted. While CTRL is changing, a slot may
  have either of two sizes, and the register must read one of the reachable sums.
- ERROR is predicted as bits that must be set and bits that may be set, and every run clears it after reading it.
- A step that needs every slot published and every free taken effect waits until the publication bound after the
  last beat and the free window after the last free (table below) have both passed, and 8 cycles more.
- A store check reads every vector of every slot that holds granules, each on the port that the slot and vector give
  it. The slots are taken from the eight banks in turn and port k starts 2k slots further on, so the four ports read
  four different banks at once.
- A watchdog ends every run, and a port that stalls for 4,000 cycles without reason fails it.

Where the specification lets an outcome be either, the bench accepts both and no more:

.. list-table::
   :header-rows: 1

   * - Read accepted in cycle r of a slot whose last beat was in cycle L and whose free was in cycle F
     - Accepted outcome
   * - r before L
     - error
   * - L to L + 40·BATCH + 32
     - data or error
   * - after L + 40·BATCH + 32 and at or before F
     - data
   * - after F, up to F + 96
     - data or error
   * - after F + 96
     - error

A claim is predicted only where its outcome is certain from the ports. The bench never frees a slot whose first beat
may still wait in the north port register, and it fails itself if it does. It also does not re-ingest a slot whose free
may not have taken effect.

Runs
----

Each run but ``drops`` is one entry of the bench's plusargs in ``design.json``. Cycle counts are for ``BATCH`` = 4.
``make bench-batch8`` builds a second bench on a copy of ``acc_pkg`` with ``BATCH`` at 8 and runs ``drops`` and every
run of ``design.json`` but ``encode``, whose cases are written for ``BATCH`` = 4. In the last
column, R1 to R19 name cases of the note Design review, and the ordering, reset and register tables are those of the
interface note.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What it checks
     - Covers
   * - ``+test=workload``
     - Banks 0 to 3 are filled with mixed slots. Latency is measured on each port without contention. Raw slots then
       stream into banks 4 to 7 at a beat a cycle, with frees of the oldest, while port K reads bank K every cycle,
       and every return must come exactly at the specified latency (section Figures). All four ports then read random
       valid slots, first with ingest idle and then while raw slots go to all eight banks in turn at a beat a cycle,
       with frees of the oldest. A last phase mixes ingest, frees, random reads and reads of empty slots. Counters and
       FREE_GRANULES are checked at the end. About 15,000 cycles.
     - R1, R2, R3, read latency, throughput figures, activity for power
   * - ``+test=raw``
     - Raw slots at full rate into one bank, with frees keeping 16 slots live, and then into all eight banks with a
       free for every slot. Every cycle of the window must carry a beat. Then twelve raw slots go back to back into
       each bank in turn, which keeps all four of its slot buffers busy. No first beat is held there, so every cycle
       from the first beat of bank 0 to the last beat of bank 7 must carry a beat.
     - R1, R2, a beat a cycle into each bank
   * - ``+test=order``
     - A free racing 60 reads of its slot (data before the free, error after the window, no data after an error), reads
       on all four ports in the cycle of the free, a free that must wait for a read held in its port behind a read of a
       busy bank, a free in the second place of the free port whose slot is read in the same cycle while the bank's
       queued frees hold the read, which must return the data (the cycle is swept over 14 passes, so that in one of
       them the read meets the bank's first write grant), back-to-back duplicate frees followed by new slots in the
       released granules, duplicate ingest while writing and while valid, free and re-ingest of one slot in a full bank
       with reads of the old data, free of a writing slot, reads of empty and writing slots, frees sharing write cycles
       with header writes of small slots, and a full free queue. Then each of the 2,048 slots is ingested and freed 5
       cycles after its first beat, while it is being written, with sizes changing from slot to slot. 384 more slots
       (raw and one-granule, 24 of each a bank) are freed 5 to 28 cycles after their first beat, so that some frees are
       granted in the cycle of their slot's publication. Every one of them must then read as empty. Then, in each bank,
       64 kept one-granule slots alternate with raw slots freed while written, so that the runs released at publication
       climb through the map. FREE_GRANULES must return to 128. The steps after that are described below. Last, every
       index gets a raw slot that is freed in the cycle after its last beat, ingested again and freed again. Either
       outcome of the second claim is allowed, and the slot must end empty with all its granules returned. About 79,000
       cycles.
     - R4, R7, R11, R13, ordering table
   * - ``+test=full``
     - A bank is filled with raw slots, the next slot must back up before acceptance, the others are freed in random
       order, and each slot is read back exactly when its publication bound expires. Raw slots arrive back to back at
       a bank that all four ports keep reading, with the same bound checked. One-granule slots then fill a bank until
       fewer than a worst-case run of granules is left, which is 127 slots at ``BATCH`` = 4, and the next slot must
       back up. In every bank, all four ports then keep reading while raw slots are published, and one more slot
       follows. Last, for every bank and port, three frees go back to back while all ports read the bank, the port
       stops after two or three more reads and a fourth free follows, so that the last queue entry counts that
       port's grants across the first take. Every freed slot must read as empty after its window.
       FREE_GRANULES must return to 128. About 24,000 cycles.
     - R5, R10, capacity rule, free queue grant counts
   * - ``+test=ctrl``
     - Nine CTRL writes with every combination of compress_enable and provoking_last, during a stream of mixed slots
       and slots whose size depends on the provoking vertex. Every vector is read back and FREE_GRANULES must match
       one of the sizes each slot could have taken. CTRL is also written between the beats of a slot, which must
       keep the value taken at its first beat.
     - CTRL taken at the first beat
   * - ``+test=regs``
     - Reset values, CTRL read and write with unused bits, writes to read-only registers, 14 unmapped or unaligned
       addresses read and written (PSLVERR, zero data, ERROR.apb_address), every ERROR bit raised by its event and
       cleared alone, and the counters at rest and during traffic. CTRL is then written and read with ``pclk``
       periods from 3.1 down to 0.8 ns, faster than the core clock, since the crossing must not depend on the ratio.
     - register table, APB crossing
   * - ``+test=reset_core``
     - Three core resets asserted between edges in mixed traffic, one during an APB write. Ready and return outputs
       must be low from the second rising edge after the assertion. APB accesses during the reset must end with PSLVERR
       before it ends. Traffic waits on every port so that it is offered in the first cycle after the reset, and an
       APB read of CTRL starts in the first ``pclk`` cycle after it. Slots must be empty and registers at their
       defaults.
     - R6, reset table
   * - ``+test=reset_apb``
     - Sixteen APB resets at delays spread over a CTRL write, with core traffic running. A read started in the first
       ``pclk`` cycle after each reset must complete without error and give the old or the new CTRL value, the new
       one where the write completed. ERROR.apb_address must stay clear, and counters and slots must be kept.
     - R6, R14
   * - ``+test=encode``
     - The cases of the reference model in ``tests/cases/encode_cases.hex``, grouped by CTRL, one per empty bank. The
       bench's own size rule and FREE_GRANULES must both give the model's granule count, and every vector of both
       attributes must read back.
     - Encoding, R3
   * - ``+test=errors``
     - 32 broken beat sequences (interrupted by a slot in another bank, in the same bank, after a free of the
       interrupted slot, and by a valid slot), with half the abandoned slots ingested again. Then the sweep of a
       free against the abandonment of its slot, described below. Then, in three rounds, every bank is filled with
       valid one-granule slots over seven groups of 16 slot indices (two in the last round), the slot at pair 0 of
       each group is broken by the slot at pair 1, and every slot is read. The abandoned runs lie above granule 96
       in the first two rounds. Then come three overwrites of a valid slot in each bank. Last, each of the 256 slot
       indices is freed while empty, ingested, and ingested again 0 to 9·BATCH + 18 cycles after its last beat,
       with a third claim after the publication bound. Each bank gets eight slots of each kind there. Every extra
       claim must be rejected and every slot must read back its first data. FREE_GRANULES must return to 128. About
       46,000 cycles.
     - R4, R12, ordering table
   * - ``+test=random +seed=2``, ``+test=random +seed=3``
     - Random mixed traffic with idle gaps, frees, reads of empty slots and CTRL changes.
     - scoreboard under mixed traffic
   * - ``+test=drops`` (``make bench-drops``, not in ``design.json``)
     - Each bank in turn, empty, gets a raw slot X, then X again (its claim rejected, with X still WRITING in banks 0
       to 3 and VALID in banks 4 to 7), then a slot Y of BATCH - 1 beats and at once the first beat of slot Z, which
       abandons Y. ERROR must read overwrite and order, FREE_GRANULES must count both dropped runs free, the free
       granules must then take raw slots up to the bank's capacity, every slot must read back (X its first data, Y
       the error) and the bank must return to 128 free granules.
     - Slot claim, Beat order, R4

Releases, free order and publication
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

FREE_GRANULES is a count, so a release that returns the count but leaves a granule marked in use does not show in
it. It shows in the capacity rule. The order run therefore ends with these steps:

- Capacity. Each bank in turn is filled with raw slots from empty. They take granules in pairs from granule 0, so
  exactly 128 / RAW_GRANULES of them (64 at ``BATCH`` = 4) must be accepted and the next one must be held. In the
  first pass a rejected second claim follows every slot, so that the drop path releases a reserved run at every base.
  The slots are then freed in placement order, which releases a valid slot at every base. The second pass repeats the
  fill without the rejected claims. The first pass follows the ladder of releases. A granule lost on one of the
  three release paths (free of a valid slot, publication of a freed slot, rejected or abandoned claim) where these
  steps release it costs a slot in the next pass.
- Frees behind a full bank queue. Three ports keep one bank busy with reads, so its frees wait for the cycle that the
  eight-cycle rule gives them and its queue fills. Six frees of that bank go back to back, and the fourth port makes
  two reads of the bank, either after the six frees or between the third and the fourth, and then stays idle. The
  frees then count that port's grants while they wait in the free port and in the last queue entry. Each of the 64
  rounds (eight per bank, every port in both positions) reads every freed slot once its window has passed, and each
  must return the error.
- Second free of a writing slot. Four slots of each bank, on the diagonal of its 16 by 16 index grid, are freed
  twice while they are written. ERROR is read after each one, after the free window, and must have free_invalid set.
- Frees around publication. 1,280 slots are freed 5 to 36 cycles after their first beat, with the delay stepped by
  one cycle every eight slots. Small, mixed and provoking-vertex slots go to idle banks, then raw and one-granule slots
  go while all four ports read random slots. Every freed slot must then read as empty, with FREE_GRANULES back and
  free_invalid clear.

Free against abandonment
~~~~~~~~~~~~~~~~~~~~~~~~

A free of slot x and the abandonment of x by the first beat of slot y, in the same bank, can meet in one cycle. y then
claims the buffer that x gives up. The ports cannot place the grant of the free, so the errors run sweeps it. In each
of 19 rounds, x gets one to three beats, y's first beat follows x's by exactly 18 cycles, and the free of x is accepted
at an offset of −12 to +6 cycles from y's first beat. Each round checks that:

- the accepted offset is the intended one,
- y reads back its data once its publication bound has passed,
- x reads as empty (error return),
- ERROR has ingest_order set, and free_invalid set for a free accepted after y's first beat, and either value for one
  accepted earlier, since such a free may take effect before or after the abandonment,
- FREE_GRANULES of the bank holds y's size alone.

Each y is then freed, FREE_GRANULES must return to 128, and every x is ingested again and read back. On the RTL before
the fix of this case, the round at offset −2 failed. The eight reads of y returned errors, and FREE_GRANULES2 read 124
against 122, because y had been published as empty and its granules released.

Figures
-------

The workload run prints these lines. The conflict-free rates are averaged over 3,000 cycles. The random rate is
averaged over 3,000 cycles with ingest idle and over 3,000 more with ingest at a beat a cycle, and the figure is the
lower of the two. The run also prints both random rates and the beat rate of the second window on their own lines.
It fails when either random rate is below 2.5, or when ingest takes fewer than 0.95 beats a cycle in the second
window.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - ``read_latency_rd0`` to ``read_latency_rd3``
     - 12 at most (11 specified)
     - 11 on every port
   * - ``read_rate_conflict_free``
     - 4.0
     - 4.000
   * - ``write_rate_conflict_free``
     - 2.0
     - 2.000
   * - ``read_rate_random``
     - 2.5 at least
     - 3.23 (3.25 with ingest idle, 3.23 with ingest at 1.000 beats a cycle)

The raw run also prints ``write_rate_raw_one_bank`` and ``write_rate_raw_all_banks``.

Four-state check
----------------

``tb/run_xcheck.sh`` (``make xcheck``) simulates ``acc_top`` in Icarus with the macro models and a small model of
``ICGx2_ASAP7_75t_L`` in ``tb/models``, since the kit's Verilog views cover only the regular-threshold cells. Its
bench ``tb/acc_xcheck_tb.sv`` applies both resets, ingests a slot, reads it on four ports, frees it and makes a mapped
and an unmapped APB access. Between these steps each bank gets one slot and then the same slot again, whose claim is
rejected, so every bank drops a reserved run. At every falling edge from 30 cycles after the core reset it checks
that ``ing_ready``, the four ``rdK_req_ready``, ``rdK_rsp_valid`` and ``rdK_rsp_error``, ``free_ready``,
``apb_pready`` and ``apb_pslverr`` are neither X nor Z, and that every bank's ``rel_drop_count`` is 0 or ``RUN_MAX``. The script exits non-zero on any such cycle. Files given as
arguments stand in for design files of the same name, and we used this to show that it fails. A copy of
``acc_top.sv`` that forces ``free_ready`` to X gave ``XCHECK FAIL: 339 cycles with an unknown control output`` and
exit status 1.

Timing exceptions
-----------------

An exception inside one clock is checked in simulation, since timing no longer covers the paths that it removes.

.. list-table::
   :header-rows: 1

   * - Exception
     - Check
     - Runs on
   * - ``set_case_analysis 0`` in both modes of ``acc_top`` on the bits of ``u_bank*/rel_drop_count`` that are 0 in
       ``RUN_MAX`` (bits 0 and 2 at ``BATCH`` = 4), since a bank's dropped-run size is 0 before its first drop and
       ``RUN_MAX`` after it. The SDCs compute the bits from ``acc_batch``, which ``make check-sdc-batch`` compares
       with ``BATCH`` of ``acc_pkg``.
     - an assertion in ``acc_top`` (simulation only) checks that the dropped-run size of every bank is 0 or
       ``RUN_MAX`` in every cycle after the first reset, in every run of the bench and of ``make bench-batch8``. The
       four-state bench checks at every falling edge of ``clk`` from the end of the first core reset that the sizes
       of ``u_bank0`` to ``u_bank7`` are 0 or ``RUN_MAX`` (X and Z fail), and that each bank raises
       ``rel_drop_valid`` at least once, so that the drop path of every bank is exercised.
     - RTL, in the bench at ``BATCH`` = 4 and 8 and the four-state bench
   * - ``set_multicycle_path 2`` from ``scan_in[35:0]`` in mode ``func`` of ``acc_top``, since scan enable is held low
       and no flop takes its scan input
     - every run of the bench drives random bits on all scan inputs, changed at each falling edge of ``clk``, with
       ``scan_en`` and ``test_mode`` low, so a flop that took its scan input would corrupt what the checks compare
     - RTL (where the inputs reach no flop) and the netlists in sign-off's netlist simulation
   * - ``set_multicycle_path 2`` to ``scan_out[35:0]`` in mode ``func`` of ``acc_top``
     - none: the outputs are read only in mode ``shift``, a rule of use stated in the integration notes
     -

The sign-off bench may not reach inside the design. The same check written into ``acc_tb`` by hierarchical names
passed all twelve runs on the RTL of c956c01, but the design check of ``signoff run signoff/acc_top.toml --only
design`` then failed with ``fail bench/inside: 8 places where the bench reaches inside the design``. The check
therefore stands as an assertion in the RTL of ``acc_top``, which every run of the bench evaluates on the RTL, and in
the four-state bench. Neither runs on the netlists.

To show that they fail, we simulated a copy of ``acc_write.sv`` in which ``rel_drop_count`` loads ``RUN_MAX`` + 1.
The four-state check then gave ``XCHECK FAIL: 519 cycles with a dropped-run size other than 0 or 2`` at ``BATCH`` = 4
and ``XCHECK FAIL: 451 cycles with a dropped-run size other than 0 or 4`` at ``BATCH`` = 8, each with exit status 1.
The BATCH 8 bench built on the RTL before the assertion followed ``RUN_MAX`` stopped at the first rejected claim of
the drops run with ``acc_top: bank 0 dropped-run size 100`` (exit status 1). Both pass on the RTL as it stands. With
the assertions switched off, sizes of ``RUN_MAX`` - 1 and ``RUN_MAX`` + 1 also fail the drops run at ``BATCH`` = 8 on
FREE_GRANULES. A copy of ``acc_top.sv`` that XORs ``scan_in[0]`` into the read data failed the workload run
(``BENCH FAIL after 40 errors``) with the random scan inputs.

Results
-------

We ran every run in the bench check (``signoff run signoff/acc_top.toml --only design,bench -j 4``) with Verilator
5.046 on the RTL of commit c6d43c8, which adds the return transport register, at ``BATCH`` = 4. Both checks pass, and
the runs take 30.6 s together (``rtl_simulation_s``, at a load average of about 6), against the limit of 40. The same
bench on the RTL of c956c01, which returns after 10 cycles, fails all twelve runs on the latency check, the workload
run first with ``rd0: latency 10 for the request of cycle 604, expected 11``.

The four-state check did not build on c6d43c8. Icarus 13.0 rejected the merge loop of ``acc_return.sv`` (``Array
index expressions must be constant here``). The merge now reads the selects through a transposed copy, and the
four-state check passes on it (``make xcheck``). The coverage figures below were taken on the RTL of d3dd9fb, before
the later changes to ``acc_alloc``, ``acc_apb_bridge``, ``acc_ingest``, ``acc_regs`` and ``acc_top``, and have not
been taken again. The mutant figures were last taken on 928de49.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - workload, ctrl, regs, reset_core, reset_apb, encode, random (both seeds)
     - pass
   * - raw
     - pass, with ``write_rate_raw_one_bank`` and ``write_rate_raw_all_banks`` both at 2.000. Before the allocator
       served a re-placement in the cycle of its request, the one-bank rate was 1.600.
   * - full
     - pass, against the publication bound. Before the same change, 126 one-granule slots in a bank left granules 124
       and 127 free, and the 127th slot was held for good.
   * - order
     - pass, with every slot freed while it was written, both capacity passes in every bank, the frees behind a full
       queue, the second frees and the frees around publication
   * - errors
     - pass, at every offset of the sweep of a free against the abandonment of its slot. On the RTL before that fix
       it fails at offset −2, as described above.

Run time
~~~~~~~~

In CI's sign-off step the twelve runs once took 43 s together, at a load average of about 11, against the limit of 40.
We cut waits and read orders that no check needs, and kept every check:

- A step that waits for publication and frees waits from the last beat and the last free, as given under Structure,
  and no longer a fixed 296 cycles after the ports have gone quiet.
- The frees behind a full queue and across the first take read their freed slots 100 cycles after the last free
  rather than 100 cycles after the ports have gone quiet.
- Store checks and the reads in the abandonment rounds keep the four ports on four different banks.
- APB accesses run back to back, and ERROR is written back only when a bit is set, since a write of zero clears
  nothing.
- In the broken beat sequences, an abandoned slot that is ingested again no longer waits for its publication before
  the next round. The store check at the end still reads it back.

The simulated time of the twelve runs falls from 262 to 216 us (order 91 to 75 us, errors 54 to 45 us, full 31 to
23 us). The table gives each run's CPU time as Verilator reports it, built with the options of the sign-off command,
as the least and the median of three runs made one at a time, the two benches taking turns, at a load average of 5.6
to 6.9. Both are on the RTL of c6d43c8, the earlier bench with its latency set to 11.

.. list-table::
   :header-rows: 1

   * - Run
     - Earlier bench (s, least / median)
     - This bench (s, least / median)
   * - workload
     - 1.80 / 2.14
     - 1.33 / 2.05
   * - raw
     - 0.78 / 1.07
     - 0.64 / 0.95
   * - order
     - 12.26 / 12.69
     - 10.10 / 11.81
   * - full
     - 3.84 / 4.12
     - 3.04 / 3.28
   * - ctrl
     - 0.92 / 1.09
     - 0.67 / 0.83
   * - regs
     - 1.88 / 2.01
     - 2.21 / 2.57
   * - reset_core
     - 0.93 / 0.99
     - 0.88 / 0.99
   * - reset_apb
     - 1.12 / 1.19
     - 0.97 / 0.99
   * - encode
     - 1.34 / 1.41
     - 0.93 / 1.01
   * - errors
     - 6.95 / 7.95
     - 5.70 / 6.28
   * - random, seed 2
     - 1.15 / 1.45
     - 1.24 / 1.48
   * - random, seed 3
     - 1.55 / 1.59
     - 1.34 / 1.52
   * - all twelve
     - 34.53 / 37.70
     - 29.03 / 33.76

Four runs at a time, as the sign-off command runs them, the earlier bench took 39.9 and 43.3 s in two attempts and
this bench 35.0 and 35.4 s. Only the large runs change by more than the noise between attempts.

Coverage
~~~~~~~~

``signoff run signoff/acc_top.toml --only coverage`` over the twelve runs gives the figures below. The tests added for
the mutants reach no new line or branch.

.. list-table::
   :header-rows: 1

   * - Measure
     - Target
     - Before the mutant tests
     - Now
   * - lines
     - 90%
     - 99.7% (1,314 of 1,318)
     - 99.7% (1,314 of 1,318)
   * - branches
     - 90%
     - 98.9% (462 of 467)
     - 98.9% (462 of 467)

What is not reached:

- The stride of 48 bits (``acc_classify.sv`` code 6, ``acc_decode.sv`` and ``acc_pack.sv`` at word position 48).
  A word is 4 + 24·a + 32·b bits long, which rounds up to 8, 32, 40, 56, 64 or more, never to 48, so no input
  reaches these lines. We propose a coverage exclusion for them, with that reason.
- The ``test_mode`` arm of ``acc_reset_sync``, since the bench holds ``test_mode`` low.
- The arm of ``acc_write`` that sends a re-placement request later than the cycle of its slot's classification. No
  run reaches it, and we have not shown whether an input can.

Mutants
~~~~~~~

Top level
^^^^^^^^^

``signoff run signoff/acc_top.toml --only mutants`` draws 30 mutants over all modules and 20 in control logic, and
runs all twelve runs on each. The draw depends only on the RTL, so the same mutants came up in every attempt on one
RTL. Most mutants keep their numbers when other modules change, but not all, so each number below is given with the
RTL of its draw. A mutant proved equivalent is replaced by another and not counted.

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - inputs driven straight from the class
     - not run, since every run failed with no mutant on
     - not run
   * - inputs through the nonblocking copies
     - 20 caught
     - 14 caught
   * - with frees of every slot while written, abandonment in full banks, and overwrites and bursts in every bank
     - 24 caught
     - 15 caught
   * - with abandonment in every index group, the ladder of releases and the fixed-size sweep
     - 25 caught
     - 15 caught
   * - with the capacity passes, frees behind a full queue, second frees and frees around publication (RTL of
       b18f0fb)
     - 26 caught
     - 16 caught
   * - with the fast APB clock, CTRL written between the beats of a slot and publication under read contention in
       every bank (RTL of 6760e05)
     - 27 caught
     - 17 caught
   * - as it stands (RTL of ed104b7)
     - 27 caught
     - 20 caught
   * - with the bank-level tests below (RTL of 9f1cb1e)
     - 27 caught
     - 20 caught
   * - with the shorter waits and reads of the section Run time (RTL of c6d43c8)
     - 27 caught
     - 20 caught
   * - with the burst check of the raw run (RTL of 928de49)
     - 27 caught
     - 20 caught

Both bars are met on ed104b7, where the report gives:

.. code-block:: text

   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

The report on 9f1cb1e gives the same two lines, with the same three survivors (5, 13 and 18). On c6d43c8, with the
shorter waits and reads, it gives them again. The survivors are 5 and 18 as before and 12, which loads 1 into the
provoking_last register of one half of ``acc_top`` at every beat, the same effect as 13 before. Mutant 99 of this
draw, a count of the last free queue entry of bank 7, is caught by the full run. We did not run the earlier bench on
c6d43c8 for comparison.

On 928de49, where the pop and the takes of ``acc_ingest`` select between next states in ``acc_late_mux``, mutant 19
survived. It holds bit 1 of the next state of bank 3 at 1 whenever bank 3 takes the head beat, and at ``BATCH`` = 4 that
bit is the low bit of the first-beat spacing count. While the later beats of a slot go to bank 3, the count then stays
at 3 instead of counting down. The next first beat to bank 3 leaves the port register 7 cycles after the last one
instead of 4, and ``ing_ready`` is low for 3 cycles behind it. Slots back to back into bank 3 therefore take 7 cycles
each. The raw run checked the rate into one bank in bank 2 alone. With the mutant made by hand in a copy of
``acc_ingest.sv``, all twelve runs of that bench passed.

The raw run now requires a beat in every cycle of the burst into each bank (section Runs). This adds no cycles, and
the raw run still takes 5,681 cycles of ``clk``. With the hand-made mutant, the bench check
(``signoff run signoff/acc_top.toml --only design,bench``) fails in the raw run alone with ``raw burst into bank 3
took 81 cycles for 48 beats``. The same change made for bank 0 and for bank 7 fails it with the same line for that
bank. The unchanged RTL passes all twelve runs with the figures unchanged. The mutant check on 928de49 then gives:

.. code-block:: text

   all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

Mutant 19 is caught by the raw run. The survivors are 5 and 20, the two synchronizer stages without reset that were 5
and 18 on c6d43c8, and 12, which loads the provoking_last register of a half of ``acc_top`` in every cycle instead of
only with a beat for that half. By our reading of the RTL it is unobservable: a bank reads that register only in the
cycle after a beat for it, and both versions load it at the edge of that beat from the same slot register. The RTL
of 3d01f20 loaded all of both halves' bus registers in every cycle, which includes this mutant, and all twelve runs
of the bench passed on it (``make bench``); the mutant itself has not been simulated alone.

The draw on 0ea0578 (CI's sign-off step, ``signoff run signoff/acc_top.toml --only
lock,design,bench,coverage,mutants -j 8``, on a clone with an empty HOME) gives the same two lines, 27 of 30 and 20
of 20. The survivors are 5 and 19, the two synchronizer stages without reset, and 9, which is new with the free
queue's late take (c3cd082): bit 0 of one port's count is held at 0 in the next value that entry 0 of bank 4 takes
when the head is taken. A count of 1 or 3 then drops by one more, and a count of 2 that the grant of that cycle
decrements drops to 0, so the free that moves up can become eligible one grant of that port early. That is
observable only when the request it then overtakes is a read of the freed slot itself: a free in bank 4's queue
behind another free of bank 4, with a read of its own slot accepted at that port before it and still waiting when
the free ahead is taken. No run of the bench builds that case. Three directed sequences were tried in the order run on
a copy of the bench, against the mutant made by hand for port 0 (bank 4, entry 0, bit 0 of port 0's count held at 0
when the head is taken): two frees of bank 4 one behind the other, the other three ports reading bank 4 (in the
second sequence bank 5, with a read of bank 5 ahead of the read of the second free's slot; in the third bank 4, with
a read of bank 4 at the port before the first free), and the port's read of the second free's slot and that free a
few cycles after the first free. All three passed with the mutant in. A probe in the mutated copy showed why: in
every take of bank 4's head with a second free behind it, that free's count at the port was already 0, because the
port's reads were granted within a few cycles while the first free still waited for the other ports' requests and
for its write grant. The case needs the first free to be taken while the second free's own read still waits, which
these sequences did not reach. The survivor stands as an open item, and the sequences were not kept.

The draw on 6760e05 left six survivors. Mutants 11 and 94, which survived on b18f0fb, were caught on 6760e05 by the
regs and ctrl runs. We traced each survivor and added the tests below.

.. list-table::
   :header-rows: 1

   * - Mutant on 6760e05
     - What it changes
     - Answer
   * - 3, ``acc_alloc``, bank 4, the head term of granule 53 stuck at 0 in the mask of the drop release
     - a rejected or abandoned claim whose reserved run is based at 52 or 53 leaves granule 53 in use, while
       FREE_GRANULES4 counts it free
     - caught by the order run on ed104b7. The first capacity pass was meant to drop a reserved run at every base.
       Since the releases are registered, the next slot reserved before the dropped run was back in the map, and
       every rejected claim took and dropped the run at granule 2. Two idle cycles now follow each rejected claim.
       With the mutant on, FREE_GRANULES4 then reads 2 against 0 in the full bank of the first pass, and bank 4
       takes 63 raw slots in the second.
   * - 5, ``acc_sync``, first stage of the acknowledge synchronizer without reset
     - nothing at the ports
     - unobservable, see below
   * - 18, ``acc_reset_sync``, stage of the core half's APB reset synchronizer without reset
     - nothing at the ports
     - unobservable, see below
   * - 99, ``acc_free_queue``, a count of port 2 in the last queue entry of bank 7 goes from two to three on a grant
     - a free that waits there with two reads of port 2 ahead of it, and moves up after the first of them is granted,
       then needs three more grants instead of one, and is never taken if port 2 stays idle
     - caught by the full run on ed104b7, with the frees across the first take described below
   * - 102, ``acc_write``, bank 5, the header flag of the buffer being filled cleared in every cycle
     - when the fill pointer comes round to a buffer whose header is written but which has not published, that
       buffer publishes only after the header pointer has come round to write its header again. The header pointer
       is then one buffer ahead, and the next slot of the bank never publishes.
     - caught by the full run on ed104b7. After the read contention, which now runs in every bank, one more slot in
       each bank must read back.
   * - 111, ``acc_alloc``, bank 4, the reserved base loaded in every cycle
     - nothing at the bank. The bank registers the base and its valid flag together and uses the base only while the
       flag is high, and in that cycle both versions loaded it from the same reservation.
     - unobservable. It is not drawn on ed104b7.

The tests added for these survivors are:

- Regs run. CTRL, ID and an unmapped write are accessed with ``pclk`` at 3.1, 2.1, 1.3 and 0.8 ns, and then again at
  10 ns. At the specified 10 ns the core uses the held APB request before the next ``pclk`` edge, so a held request
  that changes during an access (mutant 11) shows only with a faster ``pclk``.
- Ctrl run. In each bank, the first beat of a slot goes alone, CTRL is written, and the other beats follow with idle
  cycles before each. The slot must keep the CTRL value of its first beat.
- Order run. Two idle cycles follow each rejected claim in the first capacity pass.
- Full run, publication under read contention. Each bank gets two slots, then each bank in turn gets four raw slots
  back to back while all four ports read it, and last each bank gets one slot more.
- Full run, frees across the first take. All four ports read bank T, three frees of T go back to back, port p stops
  after two or three more of its reads are accepted, and a fourth free follows at once, so it enters the last queue
  entry holding two reads of p. Port p then stays idle, and after the free window every freed slot is read on the
  other ports and must return the error. This runs for every bank and port, 64 rounds in all. We checked it against
  a copy of ``acc_free_queue`` with the change of mutant 99 made for each of the 32 pairs of bank and port in turn,
  and the full run failed for every pair. In runs of one pair alone, two reads catch ports 0 to 2 and three reads
  catch port 3.

These tests added about 18,000 cycles to the full run, which then took 3.8 s, and the twelve runs together took 30 s.

.. list-table::
   :header-rows: 1

   * - Survivor on ed104b7
     - What it changes
     - Answer
   * - 5, ``acc_sync``, first stage of the acknowledge synchronizer without reset
     - after an APB reset the stage holds what it last loaded instead of zero
     - unobservable. ``presetn`` stays low for at least four ``pclk`` cycles with both clocks running. The core half
       of the bridge enters reset two ``clk`` edges after ``presetn`` falls and clears the acknowledge, so the stage
       has loaded a zero long before ``presetn`` rises.
   * - 13, ``acc_top``, the provoking_last register of the half with banks 0 to 3 stuck at 1
     - every slot of banks 0 to 3 is encoded with the last vertex as the provoking vertex. The header keeps the flag
       and the decoder uses it, so every vector reads back.
     - unobservable at ``BATCH`` = 4. An attribute takes 2 half-rows when it is constant and compressed, and 3 or 4
       otherwise, so a slot takes one granule when both attributes are constant and compressed and two in every
       other case, whichever vertex is provoking. FREE_GRANULES, placement and capacity are the same. Only the
       cycle of publication moves, inside the window in which a read may return either outcome.
   * - 18, ``acc_reset_sync``, stage of the core half's APB reset synchronizer without reset
     - the core half of the bridge no longer enters reset on ``presetn``
     - unobservable. An access in flight when ``presetn`` falls may then complete in the core where it would have
       been cancelled, and the specification allows either. Once the APB half drops its request, the core half returns
       to idle within a few ``clk`` cycles, well inside the four ``pclk`` cycles of the reset.

Bank level
^^^^^^^^^^

``signoff run signoff/acc_bank.toml --only mutants`` draws 30 mutants over ``acc_bank`` and its submodules and 20 in
their control logic. The bank is tested where it stands, so each mutant is simulated in all eight bank instances by
the same twelve runs of the top-level bench. Both draws below are on the RTL of 9f1cb1e, and no mutant was proved
equivalent in either.

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - as it was on 9f1cb1e
     - 25 caught
     - 16 caught
   * - with the overwrites around publication and the claims of slots freed while written
     - 28 caught
     - 17 caught

The report now gives:

.. code-block:: text

   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Bank slot indices are given in decimal and bench slots as {batch, pair} in hexadecimal, as the bench prints them.

.. list-table::
   :header-rows: 1

   * - Survivor on 9f1cb1e
     - What it changes
     - Answer
   * - 11, ``acc_bank``, bit 1 of the term of index 124 in the claim lookup stuck at 0
     - a claim of index 124 sees a VALID slot as WRITING and a WRITING_FREED slot as EMPTY, so a claim of a slot that
       was freed while written is accepted before the slot would have been published
     - caught by the order run. The accepted claim leaves the slot WRITING_FREED, and the old buffer's publication
       then makes it EMPTY while the new buffer fills. The later free finds it EMPTY, and the new slot publishes as
       VALID. Slot 3cc (bank 4) returns data after its free window, and FREE_GRANULES4 reads 126 against 128.
   * - 14, ``acc_write``, bit 2 of the reset value of the rows left of slot buffer 3 inverted
     - the count resets to 4 instead of 0
     - unobservable. The count is loaded with the slot's row total by the classification that sets the buffer's
       classified flag. Publication reads it only with that flag set, and the commits that count it down come
       only from rows packed after classification. The reset value is never used.
   * - 23, ``acc_bank``, index 53, ``next == EMPTY`` stuck at 1 in the claim of the slot state
     - any claim of index 53 makes the slot WRITING, so a rejected claim of a VALID slot leaves it WRITING for good
     - caught by the errors run. After an overwrite of the VALID slot 1d5 (bank 5, index 53), its reads return the
       error instead of its data.
   * - 27, ``acc_read``, bit 0 of the code stuck at 0 in the test for CODE_CONST
     - a vertex other than the provoking one, in an attribute whose four components are all constant, is read as a
       compressed word rather than as the stored copy
     - unobservable. The packer stores the provoking vector of a compressed attribute in both halves, so the mutant
       takes the vector from the other half's copy. Every component of such an attribute is CONST, so the decoder
       takes no field from the word and returns the provoking vector in the same cycle. Only a residual read whose
       data no output uses is added.
   * - 28, ``acc_bank``, ``publish_freed`` inverted in the claim outcome at publication
     - a claim that meets the publication of its own slot in the bank input stage is accepted when the slot
       publishes as VALID, and rejected when it publishes as EMPTY after a free
     - caught by the errors run. On this RTL the second claim meets the publication at gaps of 4 to 6 cycles, in 11
       slots and for every kind of slot. Slot 088 and others then read back the data of the second claim.
   * - 101, ``acc_read``, the base and count of a free's release loaded in every cycle
     - ``rel_free_base`` and ``rel_free_count`` of the bank change in cycles with ``rel_free_valid`` low
     - unobservable at the ports of ``acc_top``. The allocator registers base and count together with the valid flag
       and uses them only while the flag is high, and in that cycle both versions loaded them from the same release.
   * - 104, ``acc_write``, the packing-finished flag of the buffer at the fill pointer cleared in every cycle
     - a buffer that has finished packing would be packed again if the pack pointer came back to it before it
       publishes, which needs all four buffers packed ahead of the publication of the oldest
     - unobservable at the ports of ``acc_top``, by the argument below and by simulation, not by proof. The flag
       is read only in ``pack_ready`` at the pack pointer, and the mutant only clears it, so it can matter only with
       the pack pointer back on a busy, packed buffer b. That needs b+1 to b+3 packed after b. Every slot puts at
       least two rows into each half, and each half's row queue holds four, so by then both halves have committed
       b's rows and two more. The scheduler never gives two write grants in a row that both carry a free, so one of
       those two grants writes b's header and publishes b, which clears its busy flag first. A bank driven with a
       free on every write grant could show the mutant, which ``acc_top`` never does.
   * - 105, ``acc_bank``, index 166, the case item WRITING of a free turned into EMPTY
     - a free of an EMPTY slot 166 leaves it WRITING_FREED for good, and a free of a WRITING slot leaves it WRITING
     - caught by the errors run, in which every slot index is freed while empty before its first claim. Slot 566
       (bank 6, index 166) then rejects that claim and reads the error.
   * - 108, ``acc_write``, the base and count of a publication release loaded in every cycle
     - ``rel_pub_base`` and ``rel_pub_count`` of the bank change in cycles with ``rel_pub_valid`` low
     - unobservable at the ports of ``acc_top``, for the reason given for 101

The tests added for these survivors are:

- Errors run, overwrites around publication. Each of the 256 slot indices takes one slot in bank (index mod 8), which
  is first freed while empty and must only set free_invalid. The slot is then ingested, and ingested again 0 to
  9·BATCH + 18 cycles after its last beat. The gap steps by one cycle every four indices, and the kind of slot (raw,
  mixed, one granule, small) goes round with the index. Where the gap allows, the four slots of a group send their
  first claims back to back and their second claims in the same order, which shortens the run. A third claim of every
  slot follows after the publication bound. Every second and third claim must be rejected, and every slot must read
  back its first data.
- Order run, claims of slots freed while written. Each slot index takes one raw slot in bank (index mod 8), which is
  freed in the cycle after its last beat and ingested again two cycles later, so that the new first beat waits for
  the free. The claim may come before or after the cycle in which the slot would have been published, and the bench
  records it as accepted with ingest_overwrite and free_invalid both allowed. The slot is freed again after its new
  last beat, and once the free window has passed it must read as empty with FREE_GRANULES back to 128.

For mutant 104 a probe bound into every ``acc_write`` of a separate debug build, which the committed bench does not use,
found the fill pointer resting on the oldest busy, packed buffer for 27 to 40 cycles a bank in the full run, but the
pack pointer never more than two buffers ahead of it. The mutant made by hand in that build passed all twelve runs,
and per-cycle hashes of all eight banks' outputs, ``pack_ready``, commits and last pack steps matched the unchanged
RTL over the twelve runs and four stress runs of one-granule, raw, mixed and small slots into bank 0.

With hierarchical probes in a separate debug build, which the committed bench does not use, we counted on this RTL
that all 256 claims of the order run met a WRITING_FREED slot and were rejected, and that 11 second claims of the
errors run met the publication of their slot.

These tests add about 9,500 cycles to the errors run and 6,400 to the order run. In the bench check
(``signoff run signoff/acc_top.toml --only design,bench``) all twelve runs passed with the figures unchanged. They then
took 32.5 s together, the order run 11.3 s and the errors run 6.5 s.

Not tested
----------

- Counter wrap at 2^32, and a hardware event and a W1C write of the same ERROR bit in one cycle, which the ports
  cannot align.
- The exact cycle of a free's effect inside its window, and the exact cycle of publication inside its bound.
- A second free of a slot freed while written, for all but 32 slots. Each slot needs its own ERROR read after the
  free window, which costs about 330 cycles, so the check covers four slots of each bank.
- An APB reset shorter than four ``pclk`` cycles or with a clock stopped, which the specification excludes. Mutants
  5 and 18 can change an outcome only under such a reset.
- The provoking vertex beyond the data that it returns, since at ``BATCH`` = 4 it changes no slot size (mutant 13).
- Which way a claim goes when it follows a free of its slot while the slot is written. The ports do not show the
  cycle in which the slot would have been published, so the order run accepts either outcome and checks only that
  the slot ends empty.
- The release base and count at the bank's outputs in cycles without their valid flag. The top never uses them
  there (bank mutants 101 and 108).
- Scan and ``test_mode``, which the scan shift simulation covers.
- Gate-level runs, which sign-off runs on these same runs.
- ``BATCH`` of 5 to 7, and the ``encode`` run at any ``BATCH`` but 4. The drops run and the other runs are built at
  ``BATCH`` = 4 and 8 only.
- A reset asserted between clock edges. Simulation cannot show a capture there, and the crossing check of sign-off
  does not judge reset paths inside one clock. The design keeps to one rule, which rests on reading the RTL: the raw
  output of a reset synchronizer clears only flops whose samplers it clears at the same time (the APB half of the
  bridge) or that the core reset clears within two ``clk`` edges (the port ready flops of ``u_ingest``,
  ``u_free_queue`` and ``u_sched``). The bridge's core half is reset through ``core_rst_pipe`` alone, and its request
  synchronizer has no reset. The crossing list of ``signoff/acc_top.toml`` states the same.
- The longest read wait at the head of a port (16 cycles) and the free bound (57 cycles) that the plan derives. The
  bench checks that a freed slot returns the error after the 96-cycle window, not these bounds.
