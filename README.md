# acc: attribute compression codec and ring store

`acc_top` stores the attribute vectors of vertex batches in compressed form and returns them one decoded vector at a
time. It sits in each graphics processing cluster between the geometry front end (north edge, one 256-bit beat a
cycle) and the attribute interpolators (south edge, four reader ports and a free port), with APB3 control on the west
edge. Eight `acc_bank` partitions stand in one row, each with four `fakeram_256x64` residual macros and one
`fakeram7_256x32` header macro, on ASAP7 at 943 ps (1.06 GHz, SS 0.63 V 100 C). The residual store is rebanked from
the withdrawn 256x128 shape onto four 256x64 macros a bank.

![acc_top after its clock tree: eight banks in one row, 1,217 x 227 um](runs/acc_top_cts.png)

The design is not signed off. The bank is built at the outline frozen with the RTL, routed through its ECO, and its
whole sign-off run fails only on a scan input without a port buffer, which the ECO now adds (bank-10,
runs/top_outline.rst). The top is rebuilt at the frozen outline (1,216.9 x 226.5 um, 5.37:1, taller strips than the
first freeze, see the plan, section RTL freeze); its timing is far from closed, and it is routed only with its
global overflow kept, to a dirty database and GDS (runs/top_outline.rst). The RTL is frozen at commit 9f1cb1e.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Read latency, every port | 12 cycles at most | 10 on rd0 to rd3 | bench `test=workload`, bank sign-off run at 6af5ab2 |
| Read rate, conflict-free offsets | 4.0 a cycle | 4.000 | same |
| Write rate, conflict-free offsets | 2.0 vectors a cycle | 2.000 (also 2.000 into one bank, `test=raw`) | same |
| Read rate, random offsets | 2.5 a cycle | 3.252 | same |
| Coverage of the bank's RTL | 90% of lines and branches | 99.5% of lines, 98.5% of branches | same |
| Coverage of the whole RTL | 90% of lines and branches | 99.7% of lines, 99.0% of branches | CI at c84549c |
| Mutants caught, bank draw | 85% over all modules, 70% in control logic | 28 of 30, 17 of 20 | bank sign-off run at 6af5ab2 |
| Mutants caught, top draw | 85% over all modules, 70% in control logic | 27 of 30, 20 of 20 | CI at c84549c |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | bank-10, `signoff run signoff/acc_bank.toml --record` at 6af5ab2 |
| Bank setup and hold, routed, both modes, slow and fast | no negative slack | setup +15.0 ps, hold +6.3 ps | bank-10, sign-off run |
| Bank static IR drop | 1.0% | 0.46% (VSS), 0.38% (VDD) | bank-10, sign-off run |
| Bank DRC, LVS | no class of error beyond a stock block's | passed (no LVS deck for ASAP7: metal traced to pins) | bank-10, sign-off run |
| Bank utilization | 52% | 51.9% routed, at the frozen outline 140.8 x 137.2 um | bank-10, `make bank-utilization` |
| Vt mix, bank | SLVT at most 35% of cells | 7.17% in the routed bank | bank-10, `scripts/check_vt_mix.tcl` |
| Scan shift, bank | every chain shifts | 4 of 4 chains on the ECO netlist | bank-10, `make scan-sim-bank` |
| Withdrawn shape absent | no `fakeram_256x128` at any level | none in the bank's final netlist and database, the top's synthesized netlist and clock tree database | bank-10, top-11, `scripts/check_withdrawn.py` |
| Outline | about 5.5:1, banks in one row, channels of 10 um at most | 1,216.9 x 226.5 um (5.37:1), channels of 9.9 um | top-11 |
| Top timing at placement, slow corner | WNS no worse than -47 ps | -690.0 ps, TNS -677.9 ns (open); -132.8 ps in top-9, which did not route | top-11, top-9 (runs/top_outline.rst) |
| Top setup and hold after the clock tree | no negative slack | setup -926.3 ps, hold +15.4 ps (open) | top-11 |
| Top clock skew over core registers and bank flops | balanced | 288.9 ps at the slow corner (open) | top-11, clock report |
| Top routing | no overflow, no router violation | the flow's global routing did not converge (26,078 tracks over after 5 passes); routed keeping the overflow, 57,326 router violations after three passes, GDS written | top-11, `runs/top11_dirty_route.sh` |
| Placed cells | about 24,000 a bank, 18,000 at the top, 210,000 in all | 42,819 a routed bank, 75,476 at the top after the tree, about 418,000 in all | bank-10, top-11 |
| Vt mix, top | SLVT at most 35% of cells | 21.3% after the clock tree | top-11, `scripts/check_vt_mix.tcl` |
| Scan shift, top | every chain shifts | 37 of 37 chains on the top's clock tree netlist with the bank's ECO netlist | top-11 and bank-10, `make scan-sim-top` with the netlist written from the tree database |
| Top sign-off | SIGNOFF PASS | fails structure, crossings, gatesim, electrical, slack, clocks, ir, lvs and routing on the dirty database; drc not finished at this commit | top-11, `signoff run signoff/acc_top.toml --record` at 1ba3e17 |
| Flat timing across the hierarchy | no negative slack | fails: setup -1,036.8 ps, hold -813.6 ps (func, slow), 7,108 drivers unannotated | top-11 with bank-10, `make flat-timing` |

Figures on paths through the SRAMs rest on the typical-only fakeram views with a 10% derate, so they are estimates.
Timing at placement rests on ideal clocks and placement-estimated wires. The open items stand in `signoff/pending`.

## Status

- acc_bank: `signoff run signoff/acc_bank.toml --record` on the bank-10 ECO database gives SIGNOFF PASS (27 checks),
  at the frozen outline. Its figures are in `runs/signoff.csv`.
- acc_top: run top-11 placed and built a clock tree at the frozen outline on the bank-10 views. Placement timing is
  far off (-690 ps, from the banks' `wr_demand` through the scheduler to the free queue, which spread over the south
  strip once the centre channel was closed to it). The flow's global routing did not converge, so the top was routed
  keeping the overflow (`runs/top11_dirty_route.sh`, not the flow) to a database with 57,326 router violations and a
  GDS. Its whole sign-off run fails, and flat timing ran and fails. Causes and figures are in
  `runs/top_outline.rst`.
- Own checks: the scan shift simulation, the Vt mix, the bank utilization and the withdrawn-shape check ran on the
  bank-10 final views; the scan shift simulation, the Vt mix and the withdrawn-shape check on the top-11 clock tree
  database. Flat timing ran on the dirty top and fails.
- CI (`.ci/run` on a fresh clone of c84549c, empty HOME): 8 of 8 steps passed. The later commits change the bank's
  ECO, the top's placement hooks, a diagnostic routing script and records, none of which CI runs.

## Using it

```
make ci          # the test command: bench, mutants, coverage, model tests, bank flow through placement, early sign-off, checks
make             # hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC (the top stops at global routing for now)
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

- `doc/`: the specification (plan, interface note, encoding), the review table, the test plan, the protocol models
  and the integration notes.
- `rtl/`: SystemVerilog, one module per file. `BATCH` is set in `acc_pkg`.
- `tb/`: the top-level testbench and the four-state check; `tb/models/` holds the SRAM and clock-gate models.
- `model/`: the Python reference model and the Murphi models. `tests/cases/` holds the vectors that the model writes.
- `flow/`: constraints by mode and the ORFS configuration and hooks of each level; `flow/common/` has the scan swap
  and stitch, `flow/acc_bank/eco.tcl` the bank's ECO.
- `scripts/`: the kit set-up script and the project's own checks.
- `signoff/`: the sign-off configuration of each level, the specification's limits and the pending list.
- `runs/`: the table of runs, a record of each run that decided something, and the recorded sign-off figures.
