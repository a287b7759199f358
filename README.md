# acc: attribute compression codec and ring store

`acc_top` stores the attribute vectors of vertex batches in compressed form and returns them one decoded vector at a
time. It sits in each graphics processing cluster between the geometry front end (north edge, one 256-bit beat a
cycle) and the attribute interpolators (south edge, four reader ports and a free port), with APB3 control on the west
edge. Eight `acc_bank` partitions stand in one row, each with four `fakeram_256x64` residual macros and one
`fakeram7_256x32` header macro, on ASAP7 at 943 ps (1.06 GHz, SS 0.63 V 100 C). The residual store is rebanked from
the withdrawn 256x128 shape onto four 256x64 macros a bank (doc, Rebanked memory map).

**The design is not signed off at the top, and release 1.0 has not been made.** `acc_bank` is signed off (bank-13,
SIGNOFF PASS). The top's last recorded whole sign-off run (top-25) ends SIGNOFF FAIL on setup, hold and slew. Since
then the return path has its transport register (read latency 11 of 12), the top's chains end at their ports, hold
into the banks is checked with the views' missing derate, and the ECO works in rounds on its own extraction. The
allocator class is open after three restructured searches, all worse at placement, and the bank's buffer-ready
flag into the ingest has no spare cycle. Top-26, routed with the first two changes, has no failing endpoint left in
the return and scan port classes (setup -77.6 ps over 405 endpoints before any ECO, against top-25's -98.7 ps).
Top-27 carries all four and is routed at HEAD's netlist (clean, setup -84.0 ps over 311 endpoints and hold -21.6 ps
at FF before any ECO). Its ECO's first round, with the drivers of the nets across the bank row sized, gave
setup -87.4 ps over 176 endpoints, hold +1.7 ps and 524 slew pins on its extraction, in a trial outside the stamps.
The ECO's full run, the views and the sign-off run are the next work, and the open items stand in `signoff/pending`.

![acc_top routed (run top-25 after its ECO, not signed off), 1,217 x 227 um](runs/acc_top_routed.png)

The outline is the one frozen with the RTL (1,216.9 x 226.5 um, 5.37:1, see the plan, section RTL freeze). The RTL was
frozen at commit 9f1cb1e; every later RTL change gives the report line that called for it.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Read latency, every port | 12 cycles at most | 11 on rd0 to rd3 (10 before the return register of c6d43c8) | bench `test=workload`, `signoff run signoff/acc_top.toml --only design,bench` at 26ac8c0 |
| Read rate, conflict-free offsets | 4.0 a cycle | 4.000 | same run |
| Write rate, conflict-free offsets | 2.0 vectors a cycle | 2.000 (also 2.000 into one bank and into all banks, `test=raw`) | same run |
| Read rate, random offsets | 2.5 a cycle | 3.252 | same run |
| Coverage of the bank's RTL | 90% of lines and branches | 99.5% of lines, 98.5% of branches | same |
| Coverage of the whole RTL | 90% of lines and branches | 99.7% of lines, 99.0% of branches | `signoff run signoff/acc_top.toml --only lock,design,bench,goals,coverage,mutants -j 4` at 551014b |
| Mutants caught, bank draw | 85% over all modules, 70% in control logic | 28 of 30, 17 of 20 | bank sign-off run at 6af5ab2 |
| Mutants caught, top draw | 85% over all modules, 70% in control logic | 27 of 30 (90%), 20 of 20 in control logic; survivors 5, 13 and 18 | same run at 551014b |
| Bank sign-off | SIGNOFF PASS | bank-13: SIGNOFF PASS, 27 checks (bank-12: SIGNOFF FAIL, setup -1.0 ps at one endpoint, slew 0.3232 ns at 14 pins) | bank-13, `signoff run signoff/acc_bank.toml -j 6 --record` with `make bank-views` current at d9082c4; bank-12 the same at 3333e72 |
| Bank setup and hold, routed, both modes, slow and fast | no negative slack | bank-13: setup +15.7 ps, hold +6.5 ps (bank-12: -1.0, +6.6) | bank-13, recorded sign-off run at d9082c4 |
| Bank static IR drop | 1.0% | 0.46% (VSS), 0.38% (VDD) | bank-10, sign-off run |
| Bank DRC, LVS | no class of error beyond a stock block's | passed (no LVS deck for ASAP7: metal traced to pins) | bank-10, sign-off run |
| Bank utilization | 52% | 52.0% routed, at the frozen outline 140.8 x 137.2 um | bank-13, `make bank-utilization` |
| Vt mix, bank | SLVT at most 35% of cells | 7.13% of the routed bank's cells | bank-13, `make vt-mix` |
| Scan shift, bank | every chain shifts | 4 of 4 chains on the ECO netlist | bank-13, `make scan-sim-bank` |
| Withdrawn shape absent | no `fakeram_256x128` at any level | none in the final netlists and databases of both levels | bank-13, top-25, `make check-withdrawn-final` |
| Outline | about 5.5:1, banks in one row, channels of 10 um at most | 1,216.9 x 226.5 um (5.37:1), channels of 9.9 um | top-11 |
| Top timing at placement, slow corner | WNS no worse than -47 ps | top-27: -13.7 ps, TNS -0.07 ns; top-26: -17.9 ps (top-24/25: -73.3 ps); top-28 at HEAD not yet placed | top-26 and top-27, `make top-place` at c6d43c8 and 551014b (runs/top_closure.rst) |
| Top setup and hold after the clock tree | no negative slack | top-27: setup -98.5 ps, TNS -9.49 ns, hold +11.1 ps with 1,943 hold buffers (margin 12 ps, banks' clock pins 39 ps); after global routing and its repair -16.1 ps at 31 endpoints, hold +12.0 ps; top-26: -69.3 ps after the tree with 8,779 hold buffers (margin 30 ps), -19.8 ps after global routing | top-26 and top-27, `make top-final` |
| Top clock skew over core registers and bank flops | balanced | after the tree: 119.2 ps at SS, 85.1 ps at FF (registers alone 89.8 and 63.8 ps; top-24: 94.1 ps); bank clock pins within 4 ps; worst clock slew 63.8 ps | top-27 clock report |
| Top routing | no overflow, no router violation | top-26: global routing 0 overflow, detailed routing 0 violations after pass 9 (37,050 after pass 0); top-27: global routing 0 overflow | top-26 and top-27, `make top-final` |
| Cells | planned about 34,000 a bank and 56,000 at the top when synthesized (corrected from the first 24,000 and 18,000), ceilings 68,000 and 112,000 | 33,602 synthesized and 42,865 routed a bank (bank-13), 55,722 synthesized and 70,797 routed at the top (top-25), 413,717 routed in all | signoff size and placement figures, bank-13 and top-25 runs |
| Vt mix, top | SLVT at most 35% of cells | 21.64% of 70,797 cells in the top after its ECO (top-23: 22.77%) | top-25, `make vt-mix` |
| Scan shift, top | every chain shifts | 37 of 37 chains (longest 2,239 flops) on the top's ECO netlist with the bank's ECO netlist | top-25 and bank-13, `make scan-sim-top` |
| Top sign-off | SIGNOFF PASS | top-25: SIGNOFF FAIL, 27 checks pass (clocks and levels now among them, with routing, drc, lvs and ir); fails slack (setup -77.5 ps over 615 endpoints at SS, output setup -2.2 ps at scan_out[34], hold -2.8 ps at FF at 2 endpoints) and electrical (730 slew pins at SS, worst 1.01 ns in u_ingest); top-23: SIGNOFF FAIL, 25 pass (setup -118.9 ps, hold -12.9 ps, 456 slew pins, port skew 58.3 ps) | top-25, whole run with `--record`, every stage current at 9ce1924 |
| Flat timing across the hierarchy | no negative slack | top-25: fails 3 of 4 sessions, setup -92.2 ps (func, slow), hold -6.8 ps (func and shift, fast: u_sched/gnt_read[4] into bank 4); top-23: setup -183.9 ps, hold -19.4 ps; ports timed from the mean clock arrival as sign-off times them; every driver with a load annotated | top-25 with bank-13, `make flat-timing` at 9ce1924 |

Figures on paths through the SRAMs rest on the typical-only fakeram views with a 10% derate, so they are estimates.
Timing at placement rests on ideal clocks and placement-estimated wires. The open items stand in `signoff/pending`.

## Status

- acc_bank: bank-13 passes its recorded whole sign-off run, `signoff run signoff/acc_bank.toml -j 6 --record` with
  `make bank-views` current at d9082c4: SIGNOFF PASS, 27 checks, setup +15.7 ps, hold +6.5 ps. No later change
  touches the bank.
- acc_top, last recorded sign-off: top-25 at c956c01, SIGNOFF FAIL with 27 checks passed. It failed slack (setup
  -77.5 ps at SS over 615 endpoints, output setup -2.2 ps at `scan_out[34]`, hold -2.8 ps at FF) and electrical (730
  slew pins, worst 1.01 ns behind an ECO buffer).
- Changes since, each at its cause (runs/top_closure.rst):
  - The return transport register (c6d43c8, latency 11, reviewed against the ordering rules as R19). Top-26 routed
    has no failing endpoint from the banks into `u_return`.
  - The top's chains end at the flop nearest their ports (1a20934), 10.0 to 12.9 um away at placement.
  - Hold into the banks is checked with 14 ps at their clock pins in func and shift, for the views' missing derate,
    and the flow adds 25 ps there until the ECO, because the extracted trunk reaches the banks 20 to 38 ps later than
    the global-routing estimate (b41b4c9). The global hold margin fell from 30 to 12 ps, and the tree's hold buffers
    from 8,779 (top-26) to 1,943 (top-27).
  - The ECO works in rounds (adec0ed). Each round extracts its own routed result and reports on it, the second
    repairs on the first's extraction, and no new signal cell stays in a channel. No round has been routed yet.
  - A shallower allocator search (35b895e), against top-26's worst class (168 endpoints from the banks'
    `place_base`, -77.6 ps), made the map update late: top-28's placement stood at -405 ps in its repair. It is
    reverted (5ff281c), and the class stays open.
  - The bench is shorter (32.2 s at a load of 16.6, limit 40 s), `acc_top` asserts the dropped-run bits that the
    mode constraints hold at 0, and CI runs its steps side by side (784 s on a clone of ce77ef7 with an empty HOME
    and the system PATH, against 2,359 s).
- Top-26 (c6d43c8's RTL) was routed for these figures. Top-27 (551014b's netlist, which HEAD also synthesizes) is
  routed at HEAD, clean after pass 9 (runs/top_closure.rst, section Top-27 routed).
- Top-27's ECO at ff155e1 (runs/top_closure.rst, sections Top-27 ECO): round 1 took hold at FF from -21.6 to
  -4.4 ps and slew pins at SS from 1,369 to 823, with 3,326 new or resized cells, but setup went from -84.0 to
  -147.6 ps on its extraction. Routing only the touched nets (fb76675, c02c6ff) stalled at 1,745 violations between
  new and kept wires and was reverted.
- At e892efc the untouched nets keep their own guides through the ECO's full route. Round 1 then gave -138.5 ps,
  TNS -7.49 ns (from -9.69) and hold -23.7 ps at FF, and took 30 router passes (2 h 46 min for the round). Round 2
  was stopped in its routing.
- The worst class after every ECO round is the 319 nets across the bank row, from the south strip to the north
  one (runs/top_closure.rst, section Nets across the bank row). The global router sends 286 of them down a channel
  on M3 or M5, and 234 were driven by a `BUFx2`, with 0.8 to 1.2 ns edges at the far end. Sizing their drivers to
  `BUFx16f` took round 1's database from -138.5 to -92.1 ps on the same wires, and the ECO does so since dcc5adb.
  Closing the channels to M3 and M5 at global routing made the estimate worse (-82.6 against -70.4 ps).
- Round 1 of the ECO at dcc5adb with those drivers sized, routed on the new global route outside the stamps: setup
  -87.4 ps at SS over 176 endpoints (TNS -5.62 ns), hold +1.7 ps at FF, 524 slew pins at SS, clean after router pass
  7 (runs/top_closure.rst, section Top-27 ECO with the crossing drivers sized). It is the best ECO database of top-27
  so far. The worst classes left are the bank's buffer-ready flag (-87.4 ps) and the allocator (-63.4 ps). The stage
  now routes on the new global route by default; `make top-eco`, round 2, the views and a sign-off run in this form
  are the next work.
- Third allocator search (top-30, never on main): placement repair started at -1,149 ps against -434.7 ps, because
  one choice bit made from `place_base` crosses the allocator region to all 128 map bits, the cause shared by the
  three forms. The buffer-ready class rests on the bank's 460.5 ps from clock to `buf_ready` and 560 um of wire; the
  BATCH spacing of first beats leaves no cycle for a register (runs/top_closure.rst).
- The own checks (flat timing, scan shift, Vt mix, utilization, withdrawn shape) last ran on top-25 and bank-13.
  Flat timing failed 3 of 4 sessions there (setup -92.2 ps, hold -6.8 ps), and the rest passed.

## Using it

```
make ci          # the test command: bench, mutants, coverage, model tests, bank flow through placement, early sign-off, checks
make             # hand-off views of both levels into build/handoff: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, MANIFEST
make model       # Murphi models of the slot protocol (outside CI, about six minutes)
make bench       # the twelve testbench runs in Verilator
make signoff     # every level to GDS, ECO included, then signoff and the project's own checks (hours)
```

`.ci/run` installs what is missing and calls `make ci`. The build folder is `build/`.

Tools that the project needs, as installed on the machine: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator 5, Icarus Verilog
13, KLayout, Python 3 with pytest, and Rumur for `make model`.

IR drop is measured by the sign-off command's own check at each level against the specification's share (1.0% in a
bank, 1.5% at the top); the project has no IR script of its own, since that would copy a sign-off check.

## Where things are

- `doc/`: the specification (plan, interface note, encoding), the review table, the test plan, the protocol models,
  the rebanked memory map and the integration notes with the hand-off views.
- `rtl/`: SystemVerilog, one module per file. `BATCH` is set in `acc_pkg`.
- `tb/`: the top-level testbench and the four-state check; `tb/models/` holds the SRAM and clock-gate models.
- `model/`: the Python reference model and the Murphi models. `tests/cases/` holds the vectors that the model writes.
- `flow/`: constraints by mode and the ORFS configuration and hooks of each level; `flow/common/` has the scan swap
  and stitch, `flow/acc_bank/eco.tcl` and `flow/acc_top/eco.tcl` the levels' ECOs.
- `scripts/`: the kit set-up script and the project's own checks.
- `signoff/`: the sign-off configuration of each level, the specification's limits and the pending list.
- `runs/`: the table of runs, the routed top's picture from the flow's final report (`acc_top_routed.png`, top-25 after its ECO), a record of each run that decided something, and the recorded sign-off figures.
