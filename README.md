# acc: attribute compression codec and ring store

`acc_top` stores the attribute vectors of vertex batches in compressed form and returns them one decoded vector at a
time. It sits in each graphics processing cluster between the geometry front end (north edge, one 256-bit beat a
cycle) and the attribute interpolators (south edge, four reader ports and a free port), with APB3 control on the west
edge. Eight `acc_bank` partitions stand in one row, each with four `fakeram_256x64` residual macros and one
`fakeram7_256x32` header macro, on ASAP7 at 943 ps (1.06 GHz, SS 0.63 V 100 C). The residual store is rebanked from
the withdrawn 256x128 shape onto four 256x64 macros a bank.

![acc_top placed (run top-22): cells by unit around the eight banks, 1,217 x 227 um](runs/top22_placement_map.png)

The design is not signed off. Since run top-23 the top routes clean: the banks' edge pins keep clear of the top's M7
supply straps, which now stand alike over every bank, and the flow's detailed routing reaches 0 violations after
pass 8 (runs/top_regions.rst). Top-23 stands on bank-12, whose pins moved for it; bank-12 misses its own sign-off by
1.0 ps of setup and 3.2 ps of slew, and the bank's ECO since 682a702 (bank-13) passes every check of a whole sign-off
run in a second work folder, but the top has not yet been rebuilt on it. The outline is the one frozen with the RTL
(1,216.9 x 226.5 um, 5.37:1, see the plan, section RTL freeze). The RTL was frozen at commit 9f1cb1e; every later
RTL change gives the report line that called for it.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Read latency, every port | 12 cycles at most | 10 on rd0 to rd3 | bench `test=workload`, bank sign-off run at 6af5ab2 |
| Read rate, conflict-free offsets | 4.0 a cycle | 4.000 | same |
| Write rate, conflict-free offsets | 2.0 vectors a cycle | 2.000 (also 2.000 into one bank, `test=raw`) | same |
| Read rate, random offsets | 2.5 a cycle | 3.252 | same |
| Coverage of the bank's RTL | 90% of lines and branches | 99.5% of lines, 98.5% of branches | same |
| Coverage of the whole RTL | 90% of lines and branches | 99.7% of lines, 99.0% of branches | CI at 6394d3a |
| Mutants caught, bank draw | 85% over all modules, 70% in control logic | 28 of 30, 17 of 20 | bank sign-off run at 6af5ab2 |
| Mutants caught, top draw | 85% over all modules, 70% in control logic | 27 of 30, 20 of 20 | CI at 6394d3a |
| Bank sign-off | SIGNOFF PASS | bank-12: SIGNOFF FAIL, 25 checks pass, slack and electrical fail (setup -1.0 ps at one endpoint, slew 0.3232 ns at 14 pins against 0.32); bank-13 (ECO at 682a702, `make bank-views BANK_WORK=build/acc_bank13`): all 27 checks pass in a whole run of a copy of `signoff/acc_bank.toml` pointed at its folder, not yet recorded; earlier: SIGNOFF PASS, 27 checks | bank-10 rebuilt by `make bank-views` (LEF and Liberty identical to bank-10's), `signoff run signoff/acc_bank.toml --record` at e2f8880; bank-11 (rebuilt on a new machine) the same at 3ec235d |
| Bank setup and hold, routed, both modes, slow and fast | no negative slack | bank-12: setup -1.0 ps, hold +6.6 ps; bank-13: setup +15.7 ps, hold +6.5 ps (bank-10: +15.0, +6.3) | bank-12, `signoff run signoff/acc_bank.toml -j 6 --record` at 3333e72; bank-13, the copy run at c815d82 |
| Bank static IR drop | 1.0% | 0.46% (VSS), 0.38% (VDD) | bank-10, sign-off run |
| Bank DRC, LVS | no class of error beyond a stock block's | passed (no LVS deck for ASAP7: metal traced to pins) | bank-10, sign-off run |
| Bank utilization | 52% | 52.0% routed (bank-12; bank-10: 51.9%), at the frozen outline 140.8 x 137.2 um | bank-12, `make bank-utilization` |
| Vt mix, bank | SLVT at most 35% of cells | 7.13% of 42,865 cells in the routed bank | bank-12, `make vt-mix` |
| Scan shift, bank | every chain shifts | 4 of 4 chains on the ECO netlist | bank-10, `make scan-sim-bank` |
| Withdrawn shape absent | no `fakeram_256x128` at any level | none in the final netlists and databases of both levels | bank-12, top-23, `make check-withdrawn-final` |
| Outline | about 5.5:1, banks in one row, channels of 10 um at most | 1,216.9 x 226.5 um (5.37:1), channels of 9.9 um | top-11 |
| Top timing at placement, slow corner | WNS no worse than -47 ps | top-23: -63.1 ps, TNS -0.32 ns (missed; top-22: -23.4 ps, -0.18 ns); -14.5 ps, TNS -0.07 ns (top-17); -23.1 ps, TNS -0.06 ns (top-14); both with the project's wire estimate from top-11's routed layers | top-17 at d8cf7e0, top-14 at e2f8880, `runs/top14_run.sh` with each run's work folder (runs/top_regions.rst) |
| Top setup and hold after the clock tree | no negative slack | top-23: setup -89.7 ps, TNS -18.5 ns, hold +29.8 ps; after global routing and its repair -17.1 ps over 35 endpoints (top-22: -96.1 ps after the tree, -14.8 ps over 8 endpoints after global routing) | top-23, `make top-cts` at 3333e72 with clock_leaves.tcl of 6dfea7d, `make top-route` at 9a97170 |
| Top clock skew over core registers and bank flops | balanced | 91.9 ps at the slow corner, 66.4 ps at the fast (the registers alone 62.3 and 43.4 ps; bank-12's own flops span 192.6 to 254.7 ps at SS); bank clock pins within 6.6 ps; worst clock slew 70.4 ps at SS (top-22: 62.6, 52.0 ps) | top-23, clock report |
| Top routing | no overflow, no router violation | global routing: 0 tracks over after 12 passes; detailed routing: 0 violations after pass 8 (40,157 after pass 0); top-22 stayed near 490 at the banks' edge pins | top-23, `make top-route` at 9a97170 |
| Placed cells | about 24,000 a bank, 18,000 at the top, 210,000 in all | 42,819 a routed bank, 75,476 at the top after the tree, about 418,000 in all | bank-10, top-11 |
| Vt mix, top | SLVT at most 35% of cells | 22.77% of 69,453 cells in the routed top (top-22: 23.35%) | top-23, `make vt-mix` |
| Scan shift, top | every chain shifts | 37 of 37 chains (longest 2,239 flops) on the routed top's netlist with the bank's ECO netlist | top-23 and bank-12, `make scan-sim-top` |
| Top sign-off | SIGNOFF PASS | top-23: SIGNOFF FAIL, 25 checks pass, routing (0 router violations) and drc now among them with ir, lvs and the clock slew; fails slack (setup -118.9 ps over 832 endpoints at SS, hold -12.9 ps at FF on 25 scan inputs in u_free_queue), electrical (456 slew pins at SS, worst 0.563 ns in u_ingest), clocks (port skew 58.3 ps against 47.15) and levels (bank-12's own run fails); top-22: SIGNOFF FAIL, 22 pass | top-23, whole run with `--record`, started at c815d82 |
| Flat timing across the hierarchy | no negative slack | top-23: fails 3 of 4 sessions, setup -183.9 ps (func, slow), hold -19.4 ps (func and shift, fast); top-22: setup -110.8 ps, hold -8.1 ps; ports timed from the mean clock arrival as sign-off times them; every driver with a load annotated | top-23 with bank-12, `make flat-timing` at c815d82 |

Figures on paths through the SRAMs rest on the typical-only fakeram views with a 10% derate, so they are estimates.
Timing at placement rests on ideal clocks and placement-estimated wires. The open items stand in `signoff/pending`.

## Status

- acc_bank: bank-12 (edge pins clear of the top's M7 straps) fails its recorded sign-off run by 1.0 ps of setup at one
  endpoint and 3.2 ps of slew at 14 pins (`signoff/pending`, row bank_signoff). The bank's ECO since 682a702 splits
  slow nets from 0.30 ns and repairs setup to 5 ps; built from it in a second work folder, bank-13 passes all 27
  checks in a whole run of a copy of the configuration pointed there (setup +15.7 ps, hold +6.5 ps). Its own recorded
  run of `signoff/acc_bank.toml` is still to be made, once build/acc_bank holds it.
- acc_top: top-23, on bank-12, routes clean (0 router violations after pass 8; top-22 stayed near 490). The banks'
  edge pins keep clear of the top's M7 straps, whose pitch now divides the banks' step, and a floorplan check
  (`flow/acc_top/pin_straps.tcl`, `make pin-straps`, seen to fail by `make pin-straps-fails`) holds them so. The M9
  straps are twice as dense, and the sign-off IR drop now passes. Clock leaves that ran long or stood far from their
  flops are split or moved after the tree, and the register block's clock slew now passes. Setup (-118.9 ps at
  sign-off), hold at FF (-12.9 ps), slew (456 pins), port skew (58.3 ps) and the placement target (-63.1 ps) are
  open. Its whole sign-off run ends SIGNOFF FAIL with 25 checks passed, routing and drc among them. Causes and figures are in `runs/top_regions.rst`.
- A top on bank-13 (top-24, second work folder) stopped in the repair after global routing on GRT-0183, a crash of
  the incremental router that top-23's second attempt escaped (`signoff/pending`, row top_grt_crash). A clean
  checkout's `make` builds bank-13 and a top on it, which no run has yet completed.
- Own checks on top-23 and bank-12: scan shift 37 of 37 chains, Vt mix 22.77% at the top and 7.13% in the bank,
  withdrawn shape absent, bank pins clear of the straps, bank utilization 52.0% pass; flat timing fails 3 of 4 sessions.
- CI (`.ci/run` on a fresh clone of c52cb19, empty HOME): 8 of 8 steps passed in 2,108 s.

## Using it

```
make ci          # the test command: bench, mutants, coverage, model tests, bank flow through placement, early sign-off, checks
make             # hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC (the top's detailed routing has not converged: see Status)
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
- `runs/`: the table of runs, the routed top's picture from the flow's final report (`acc_top_routed.png`, top-23), a record of each run that decided something, and the recorded sign-off figures.
