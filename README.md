# acc: attribute compression codec and ring store

`acc_top` stores the attribute vectors of vertex batches in compressed form and returns them one decoded vector at a
time. It sits in each graphics processing cluster between the geometry front end (north edge, one 256-bit beat a
cycle) and the attribute interpolators (south edge, four reader ports and a free port), with APB3 control on the west
edge. Eight `acc_bank` partitions stand in one row, each with four `fakeram_256x64` residual macros and one
`fakeram7_256x32` header macro, on ASAP7 at 943 ps (1.06 GHz, SS 0.63 V 100 C). The residual store is rebanked from
the withdrawn 256x128 shape onto four 256x64 macros a bank (doc, Rebanked memory map).

**Release 1.0 has not been made, and neither level signed off in the release run.** The release run (`make -k -j3
signoff` on a clean clone of e0652c7, runs/release_run.rst) failed the bank on its record check alone: the bank's
figures had been recorded before the read latency went from 10 to 11. They are recorded again at 7f15f27, where the
bank's own run on the same bank-13 databases gives SIGNOFF PASS with 28 checks. The top fails setup by 90.1 ps at SS
over 184 endpoints (the bank's buffer-ready flag and the allocator), hold by 5.1 ps at FF at 4 endpoints, slew at
607 pins, and routing, DRC and LVS. The last three come from the ECO writing its database after the extraction,
which drops the router's patches. The stage writes it first since f952380 and has not run again. The open items
stand in `signoff/pending`.

![acc_top routed (top-27 after its two ECO rounds, the release run's database, not signed off), 1,217 x 227 um](runs/acc_top_routed.png)

The outline is the one frozen with the RTL (1,216.9 x 226.5 um, 5.37:1, see the plan, section RTL freeze). The RTL was
frozen at commit 9f1cb1e; every later RTL change gives the report line that called for it.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Read latency, every port | 12 cycles at most | 11 on rd0 to rd3 (10 before the return register of c6d43c8) | bench `test=workload`, `signoff run signoff/acc_top.toml --only design,bench` at 26ac8c0 |
| Read rate, conflict-free offsets | 4.0 a cycle | 4.000 | same run |
| Write rate, conflict-free offsets | 2.0 vectors a cycle | 2.000 (also 2.000 into one bank and into all banks, `test=raw`) | same run |
| Read rate, random offsets (all four ports requesting every cycle a vector of a uniformly random VALID slot) | 2.5 a cycle, with ingest idle and with ingest at one beat a cycle | 3.252 with ingest idle; the bench does not yet measure it with ingest at one beat a cycle | same run |
| Coverage of the bank's RTL | 90% of lines and branches | 99.5% of lines, 98.5% of branches | same |
| Coverage of the whole RTL | 90% of lines and branches | 99.7% of lines, 99.0% of branches | `signoff run signoff/acc_top.toml --only lock,design,bench,goals,coverage,mutants -j 4` at 551014b |
| Mutants caught, bank draw | 85% over all modules, 70% in control logic | 28 of 30, 17 of 20 | bank sign-off run at 6af5ab2 |
| Mutants caught, top draw | 85% over all modules, 70% in control logic | 27 of 30 (90%), 20 of 20 in control logic; survivors 5, 13 and 18 | same run at 551014b |
| Bank sign-off | SIGNOFF PASS | bank-13: SIGNOFF PASS, 28 checks, in its run recorded at 7f15f27; the release run at e0652c7 failed its record check alone (latency recorded as 10 before the return register, measured 11); bank-12: SIGNOFF FAIL, setup -1.0 ps, slew 0.3232 ns at 14 pins | bank-13, `signoff run signoff/acc_bank.toml -j 6 --record`, committed at 7f15f27; release run at e0652c7; bank-12 at 3333e72 |
| Bank setup and hold, routed, both modes, slow and fast | no negative slack | bank-13: setup +15.7 ps, hold +6.5 ps (bank-12: -1.0, +6.6) | bank-13, recorded sign-off run at d9082c4 |
| Bank static IR drop | 1.0% | 0.46% (VSS), 0.38% (VDD) | bank-10, sign-off run |
| Bank DRC, LVS | no class of error beyond a stock block's | passed (no LVS deck for ASAP7: metal traced to pins) | bank-10, sign-off run |
| Bank utilization | 52% | 52.0% routed, at the frozen outline 140.8 x 137.2 um | bank-13, `make bank-utilization` |
| Vt mix, bank | SLVT at most 35% of cells | 7.13% of the routed bank's cells | bank-13, `make vt-mix` |
| Scan shift, bank | every chain shifts | 4 of 4 chains on the ECO netlist | bank-13, `make scan-sim-bank` |
| Withdrawn shape absent | no `fakeram_256x128` at any level | none in the final netlists and databases of both levels | release run at e0652c7, `make check-withdrawn-final` |
| Outline | about 5.5:1, banks in one row, channels of 10 um at most | 1,216.9 x 226.5 um (5.37:1), channels of 9.9 um | top-11 |
| Top timing at placement, slow corner | WNS no worse than -47 ps | top-27: -13.7 ps, TNS -0.07 ns; top-26: -17.9 ps (top-24/25: -73.3 ps); top-28 at HEAD not yet placed | top-26 and top-27, `make top-place` at c6d43c8 and 551014b (runs/top_closure.rst) |
| Top setup and hold after the clock tree | no negative slack | top-27: setup -98.5 ps, TNS -9.49 ns, hold +11.1 ps with 1,943 hold buffers (margin 12 ps, banks' clock pins 39 ps); after global routing and its repair -16.1 ps at 31 endpoints, hold +12.0 ps; top-26: -69.3 ps after the tree with 8,779 hold buffers (margin 30 ps), -19.8 ps after global routing | top-26 and top-27, `make top-final` |
| Top clock skew over core registers and bank flops | balanced | after the tree: 119.2 ps at SS, 85.1 ps at FF (registers alone 89.8 and 63.8 ps; top-24: 94.1 ps); bank clock pins within 4 ps; worst clock slew 63.8 ps | top-27 clock report |
| Top routing | no overflow, no router violation | top-26: global routing 0 overflow, detailed routing 0 violations after pass 9 (37,050 after pass 0); top-27: global routing 0 overflow | top-26 and top-27, `make top-final` |
| Cells | planned about 34,000 a bank and 56,000 at the top when synthesized (corrected from the first 24,000 and 18,000), ceilings 68,000 and 112,000 | 33,602 synthesized and 42,865 routed a bank (bank-13), 55,722 synthesized and 70,797 routed at the top (top-25), 413,717 routed in all | signoff size and placement figures, bank-13 and top-25 runs |
| Vt mix, top | SLVT at most 35% of cells | 21.38% of 67,482 cells in the top after its ECO (top-25: 21.64%) | release run at e0652c7, `make vt-mix` |
| Scan shift, top | every chain shifts | 37 of 37 chains (longest 2,239 flops) on the top's ECO netlist with the bank's ECO netlist | release run at e0652c7, `make scan-sim-top` |
| Top sign-off | SIGNOFF PASS | top-27 after its ECO: SIGNOFF FAIL, 23 checks pass; fails slack (setup -90.1 ps over 184 endpoints at SS, hold -5.1 ps at FF at 4 endpoints), electrical (607 slew pins at SS, worst 0.949 ns), routing, drc and lvs (the ECO's database lacks the router's patches), levels (the bank's record in the same run) and record; top-25: SIGNOFF FAIL, 27 pass (setup -77.5 ps, hold -2.8 ps, 730 slew pins) | release run, `make -k -j3 signoff` on a clean clone of e0652c7; top-25 recorded at 9ce1924 |
| Flat timing across the hierarchy | no negative slack | top-27 after its ECO: fails 3 of 4 sessions, setup -102.3 ps (func, slow), hold -4.7 ps (func and shift, fast); top-25: -92.2 ps, -6.8 ps; ports timed from the mean clock arrival as sign-off times them; every driver with a load annotated | release run at e0652c7, `make flat-timing` |

Figures on paths through the SRAMs rest on the typical-only fakeram views with a 10% derate, so they are estimates.
Timing at placement rests on ideal clocks and placement-estimated wires. The open items stand in `signoff/pending`.

## Status

- acc_bank: bank-13, built at d9082c4 and unchanged since. Its sign-off run recorded at 7f15f27 gives SIGNOFF PASS
  with 28 checks, setup +15.7 ps and hold +6.5 ps. Scan shift, Vt mix, utilization and the withdrawn-shape check pass
  in the release run.
- acc_top: top-27, synthesized from 551014b's netlist and closed by `make top-eco` at 9ddcc61 in two rounds. The
  release run at e0652c7 ends SIGNOFF FAIL with 23 checks passed (runs/release_run.rst).
- Closed at their cause since top-25 (runs/top_closure.rst):
  - The return transport register (c6d43c8, latency 11 of 12, reviewed against the ordering rules as R19). No
    path from the banks into `u_return` fails.
  - The top's chains end at the flop nearest their ports (1a20934), and no scan port fails.
  - Hold into the banks is checked with 14 ps at their clock pins for the views' missing derate (b41b4c9), and the
    tree's hold buffers fell from 8,779 to 1,943.
  - The ECO works in rounds on its own extraction and keeps new cells out of the channels. It sizes the 269 drivers
    of the nets across the bank row to `BUFx16f` (dcc5adb), so no path from the south strip into the relay
    registers fails (-138.5 ps before).
  - CI runs its steps side by side (646 s on a clone of 34374b5 with an empty HOME and the system PATH, 8 of 8
    steps passed; 784 s at ce77ef7; 2,359 s before), and the bench takes 32.2 to 33.9 s against its 40 s limit.
- Open, each with its figure and cause in `signoff/pending`:
  - The bank's buffer-ready flag into the ingest head (-90.1 ps, 51 endpoints). The bank gives `buf_ready` 460.5 ps
    after its clock pin 560 um away, and the BATCH spacing of first beats leaves no cycle for a register. No attempt
    has been made.
  - The bank-to-allocator class (-76.3 ps, 94 endpoints). Three restructured searches were worse at placement.
  - The ECO's second round routes all 69,093 nets again for 549 that it touched and ends worse than the first
    (-90.1 against -87.4 ps, hold -5.1 against +1.7 ps, 607 against 524 slew pins).
  - The ECO's database lacks the router's patches (routing, DRC and LVS fail). The fix is committed and not run.
  - Flat timing fails 3 of 4 sessions (-102.3 ps setup, -4.7 ps hold at FF).
  - Clock skew after the tree (119.2 ps at SS over the registers and the banks' flops).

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
- `runs/`: the table of runs, the routed top's picture from the flow's final report (`acc_top_routed.png`, top-27 after its ECO), a record of each run that decided something, and the recorded sign-off figures.
