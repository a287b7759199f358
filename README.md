# acc: attribute compression codec and ring store

`acc_top` stores the attribute vectors of vertex batches in compressed form and returns them one decoded vector at a
time. It sits in each graphics processing cluster between the geometry front end (north edge, one 256-bit beat a
cycle) and the attribute interpolators (south edge, four reader ports and a free port), with APB3 control on the west
edge. Eight `acc_bank` partitions stand in one row, each with four `fakeram_256x64` residual macros and one
`fakeram7_256x32` header macro, on ASAP7 at 943 ps (1.06 GHz, SS 0.63 V 100 C). The residual store is rebanked from
the withdrawn 256x128 shape onto four 256x64 macros a bank.

![acc_top after its clock tree: eight banks in one row, 1060 x 196 um](runs/acc_top_cts.png)

The design is not signed off. The bank is routed, through its ECO, and its whole sign-off run passes every check but
one (`rtl`, open). The top has a clock tree that misses setup and hold by a wide margin, and its global routing did not
converge at the north centre, so the top has no routed database, GDS or views and no whole sign-off run yet
(runs/top_back_end.rst). The RTL is frozen at commit 9f1cb1e (see the plan, section RTL freeze); the outline derived
at the freeze is not built yet.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Read latency, every port | 12 cycles at most | 10 on rd0 to rd3 | bench `test=workload`, bank sign-off run at 6bc9a7d |
| Read rate, conflict-free offsets | 4.0 a cycle | 4.000 | same |
| Write rate, conflict-free offsets | 2.0 vectors a cycle | 2.000 (also 2.000 into one bank, `test=raw`) | same |
| Read rate, random offsets | 2.5 a cycle | 3.252 | same |
| Coverage of the bank's RTL | 90% of lines and branches | 99.5% of lines, 98.5% of branches | same |
| Coverage of the whole RTL | 90% of lines and branches | 99.7% of lines, 99.0% of branches | CI at 6bc9a7d |
| Mutants caught, bank draw | 85% over all modules, 70% in control logic | 28 of 30, 17 of 20 | same |
| Mutants caught, top draw | 85% over all modules, 70% in control logic | 27 of 30, 20 of 20 | CI at 6bc9a7d |
| Withdrawn shape absent | no `fakeram_256x128` at any level | none in the bank's synthesized, placed and final netlists and databases, or in the top's synthesized netlist and clock tree database | `make check-withdrawn`, `scripts/check_withdrawn.py` on bank-8 and top-8 |
| Bank setup and hold, routed, both modes, slow and fast | no negative slack | setup +10.2 ps, hold +6.5 ps | bank-8, sign-off run |
| Bank slew, capacitance, fanout | Liberty and SDC limits | met | bank-8, sign-off run |
| Bank static IR drop | 1.0% | 0.45% (VSS), 0.40% (VDD) | bank-8, sign-off run |
| Bank DRC, LVS | no class of error beyond a stock block's | passed (no LVS deck for ASAP7: metal traced to pins) | bank-8, sign-off run |
| Bank utilization | 52% | 49.7% placed, 55.4% routed | bank-8, `make bank-utilization` |
| Vt mix | SLVT at most 35% of cells | 8.4% in the routed bank | bank-8, `make vt-mix` |
| Scan shift, bank | every chain shifts | 4 of 4 chains on the ECO netlist | bank-8, `make scan-sim-bank` |
| Scan shift, top | every chain shifts | 37 of 37 chains on the top's clock tree netlist with the bank's ECO netlist | top-8, `make scan-sim-top` with that netlist |
| Top timing at placement, slow corner | WNS no worse than -47 ps | -110.7 ps, TNS -30.8 ns (open) | top-8 (runs/top_back_end.rst) |
| Top setup and hold after the clock tree | no negative slack | setup -231 ps, hold -122 ps (open) | top-8 |
| Top clock skew over core registers and bank flops | balanced | 529 ps at the slow corner with the platform's clock RC, 264 ps with the M5 RC the tree was built for (open) | top-8, clock report |
| Placed cells | about 24,000 a bank, 18,000 at the top, 210,000 in all | 43,139 a routed bank, 72,040 at the top after the tree, about 417,000 in all | bank-8, top-8 |
| Vt mix, top | SLVT at most 35% of cells | 19.8% after the clock tree | top-8, `scripts/check_vt_mix.tcl` |
| Static IR drop, DRC, LVS, top | 1.5%; no class of error beyond a stock block's | not run: no routed top | |
| Flat timing across the hierarchy | no negative slack | not run: no routed top | |

Figures on paths through the SRAMs rest on the typical-only fakeram views with a 10% derate, so they are estimates.
Timing at placement rests on ideal clocks and placement-estimated wires. The open items stand in `signoff/pending`.

## Status

- acc_bank: `signoff run signoff/acc_bank.toml --record` on the ECO database gives SIGNOFF OPEN, 26 checks passed and
  `rtl` open (1,159 registers of `u_pack` whose next state the prover does not match to the RTL; the gate-level runs of
  both netlists pass). Its figures are in `runs/signoff.csv`.
- acc_top: run top-8 placed and built a clock tree on the bank's final views. Global routing did not converge (about
  30,800 tracks over at the north centre), and a routing that kept the overflow stopped in detailed routing with over
  140,000 violations. `signoff run --early` on the clock tree database passes lock, placement, constrained, exceptions
  and sdc. The causes and the next run are in `runs/top_back_end.rst`.
- Own checks: the scan shift simulation, the Vt mix, the bank utilization and the withdrawn-shape check ran on the
  bank's final views, and the Vt mix and scan shift on the top's clock tree database. Flat timing has not run, for
  want of a routed top.
- CI (`.ci/run` on fresh clones of 6bc9a7d and 076a89a): 8 of 8 steps passed each time, mutants and coverage of the
  top's draw included.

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
