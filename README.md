# acc: attribute compression codec and ring store

`acc_top` stores the attribute vectors of vertex batches in compressed form and returns them one decoded vector at a
time. It sits in each graphics processing cluster between the geometry front end (north edge, one 256-bit beat a
cycle) and the attribute interpolators (south edge, four reader ports and a free port), with APB3 control on the west
edge. Eight `acc_bank` partitions stand in one row, each with four `fakeram_256x64` residual macros and one
`fakeram7_256x32` header macro, on ASAP7 at 943 ps (1.06 GHz, SS 0.63 V 100 C). The residual store is rebanked from
the withdrawn 256x128 shape onto four 256x64 macros a bank (doc, Rebanked memory map).

**Release 1.0 has not been made, and acc_top is not signed off.** The bank gives SIGNOFF PASS with 29 checks
(`signoff run signoff/acc_bank.toml` at f6da0c5, runs/top34_build.rst). The top's constraints give the banks' clock
pins 30 ps of setup uncertainty beside their hold uncertainty; before cefcee5 they gave hold alone, which OpenSTA
times as no setup uncertainty there. Top-36, both levels built again with them (`make bank-views top-views` at
a80d031, runs/top36_build.rst), was read by the sign-off command's slack and electrical checks alone (no whole
sign-off run): setup misses by 25.2 ps at SS over 53 endpoints (43 in `u_ingest`, 10 of the allocator class), hold
by 1.8 ps at FF at 1 endpoint, and 70 pins exceed the slew limit at SS. No path into a bank fails. Each miss stands
in `signoff/pending` with its figure and what limits it.

![acc_top routed (top-35 after its ECO and threshold voltage stage, from the flow's final report; not signed off), 1,217 x 227 um. The pink vertical wires over banks 3 and 4 are the nets across the bank row on M7](runs/acc_top_routed.png)

The outline is the one frozen with the RTL (1,216.9 x 226.5 um, 5.37:1, see the plan, section RTL freeze). The RTL was
frozen at commit 9f1cb1e; every later RTL change gives the report line that called for it.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Read latency, every port | 12 cycles at most | 11 on rd0 to rd3 | bench `test=workload`, `signoff run signoff/acc_top.toml --only design,bench --record` at 2dec964 |
| Read rate, conflict-free offsets | 4.0 a cycle | 4.000 | same run |
| Write rate, conflict-free offsets | 2.0 vectors a cycle | 2.000 (also 2.000 into one bank and into all banks, `test=raw`) | same run |
| Read rate, random offsets (all four ports requesting every cycle a vector of a uniformly random VALID slot) | 2.5 a cycle, with ingest idle and with ingest at one beat a cycle | 3.229 with ingest at 1.000 beat a cycle, 3.252 with ingest idle | `signoff run signoff/acc_top.toml --only design,bench` at 55cf164; 3.229 again at 2dec964 |
| Coverage of the bank's RTL | 90% of lines and branches | 99.5% of lines, 98.6% of branches | `signoff run signoff/acc_bank.toml -j 6` at 35789dd |
| Coverage of the whole RTL | 90% of lines and branches | 99.7% of lines, 99.0% of branches | CI's sign-off step at 0ea0578; the same at 55cf164 |
| Mutants caught, bank draw | 85% over all modules, 70% in control logic | 28 of 30, 17 of 20 | bank sign-off run at 6af5ab2 |
| Mutants caught, top draw | 85% over all modules, 70% in control logic | 27 of 30 (90%), 20 of 20 in control logic; survivors 5 and 19 (synchronizer stages without reset) and 9 (a free queue count bit in bank 4's entry 0, whose directed test is not written) | CI's sign-off step (`--only lock,design,bench,coverage,mutants -j 8`) at 0ea0578 on a clone with an empty HOME |
| Bank sign-off | SIGNOFF PASS | bank-13: SIGNOFF PASS, 29 checks, record 23 of 23, rebuilt from the committed files | `make bank-views`, then `signoff run signoff/acc_bank.toml -j 6` at f6da0c5 (runs/top34_build.rst) |
| Bank setup and hold, routed, both modes, slow and fast | no negative slack | bank-13: setup +15.7 ps, hold +6.5 ps | bank-13 at 35789dd |
| Bank static IR drop | 1.0% | 0.46% (VSS), 0.38% (VDD) | bank-10, sign-off run |
| Bank DRC, LVS | no class of error beyond a stock block's | passed (no LVS deck for ASAP7: metal traced to pins) | bank-10, sign-off run |
| Bank utilization | 52% | 52.0% routed, at the frozen outline 140.8 x 137.2 um | bank-13, `make bank-utilization` at 35789dd |
| Vt mix, bank | SLVT at most 35% of cells | 7.13% of 42,865 cells | bank-13, `scripts/check_vt_mix.tcl` at 35789dd |
| Scan shift, bank | every chain shifts | 4 of 4 chains on the ECO netlist | bank-13, `make scan-sim-bank` at 35789dd |
| Withdrawn shape absent | no `fakeram_256x128` at any level | none in the final netlists and databases of both levels (top-35) | `make -k own-checks` at 32e2674 |
| Outline | about 5.5:1, banks in one row, channels of 10 um at most | 1,216.9 x 226.5 um (5.37:1), channels of 9.9 um | top-11 |
| Top timing at placement, slow corner | WNS no worse than -47 ps | top-34: -2.2 ps, TNS -2.9 ps | top-34, `make top-final` at f6da0c5 (runs/top34_build.rst) |
| Top setup and hold after the clock tree | no negative slack | top-34: setup -12.7 ps, hold +10.9 ps with 2,537 hold buffers, +0.2 ps and hold +12.1 ps after global routing and its repair | top-34 at f6da0c5 |
| Top clock skew over core registers and bank flops | balanced | top-34 after the tree: 79.6 ps at SS, 63.0 ps at FF, worst clock slew 60.3 ps | top-34 clock report |
| Top routing | no overflow, no router violation | top-34: global routing 0 overflow, detailed routing 0 violations after pass 7; top-35's ECO: 0 violations after pass 7 | top-34 at f6da0c5; top-35 at 32e2674 |
| Cells | planned about 34,000 a bank and 56,000 at the top when synthesized, ceilings 68,000 and 112,000 | 33,602 synthesized and 42,865 routed a bank (bank-13), 55,928 synthesized at the top (top-33) | signoff size figures of bank-13, top-33's synthesis |
| Vt mix, top | SLVT at most 35% of cells | 23.58% of 70,481 cells in top-35 after its threshold voltage stage | top-35, `make -k own-checks` at 32e2674 |
| Scan shift, top | every chain shifts | 37 of 37 chains (longest 2,239 flops) on top-35's final netlist with the bank's ECO netlist | `make -k own-checks` at 32e2674 |
| Top sign-off | SIGNOFF PASS | top-36: slack and electrical checks alone, both open: setup -25.2 ps over 53 endpoints at SS, hold -1.8 ps over 1 at FF, 70 slew pins at SS; the other checks not run. Top-35's whole run (setup into the banks timed without uncertainty): setup -26.2 ps over 9, hold -22.6 ps over 129 at FF, 43 slew pins | top-36: `make bank-views top-views` at a80d031, then `signoff run signoff/acc_top.toml --only slack,electrical -j 8` (runs/top36_build.rst); top-35: runs/top35_build.rst |
| Flat timing across the hierarchy | no negative slack | top-35: fails 3 of 4 sessions, setup -41.1 ps (func, slow, register to register), hold -22.3 ps (fast, both modes); shift slow passes | `make -k own-checks` at 32e2674 (runs/top35_build.rst) |

Figures on paths through the SRAMs rest on the typical-only fakeram views with a 10% derate, so they are estimates.
Timing at placement rests on ideal clocks and placement-estimated wires. The open items stand in `signoff/pending`.

## Status

- acc_bank: bank-13, built from the committed files, gives SIGNOFF PASS with 29 checks, setup +15.7 ps and hold
  +6.5 ps, the record's 23 figures repeated exactly (runs/top34_build.rst). Scan shift, Vt mix and utilization pass
  on the databases of its rebuild at 35789dd.
- acc_top: top-36, built again from the committed files with setup uncertainty at the banks' clock pins, reads in
  sign-off's slack and electrical checks setup -25.2 ps at 53 endpoints, hold -1.8 ps at 1 and 70 slew pins at SS
  (runs/top36_build.rst). Its whole sign-off run and the own checks have not been run. The rows below on top-35 and
  top-34 come from constraints that timed setup into the banks without uncertainty.
- Open, each with its figure and cause in `signoff/pending`:
  - Setup on top-36: 43 endpoints in `u_ingest` behind `u_bank7/buf_ready` and 10 of the allocators behind the
    banks' `place_base`, -25.2 ps at worst, whose cells are SLVT already.
  - Hold after the ECO: it repairs on the route stage's extraction and then routes every net again, clocks too; on
    top-36 one endpoint in `u_sched` misses by 1.8 ps at FF (top-35: 129).
  - Slew on nets across the bank row whose pins stand at the centre channel's mouth, and on long strip nets.
  - Flat timing, which fails on top-35 at setup (func, slow) and hold (fast).
  - Mutant 9 of the top draw, which no bench run reaches.

## Using it

```
make ci          # the test command: bench, mutants, coverage, model tests, bank flow through placement, early sign-off, checks
make             # hand-off views of both levels into build/handoff: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, MANIFEST
make model       # Murphi models of the slot protocol (outside CI, about six minutes)
make bench       # the twelve testbench runs in Verilator
make bench-batch8  # the dropped-run test at BATCH 4, then a second bench built at BATCH 8 (a CI step)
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
- `rtl/`: SystemVerilog, one module per file. `BATCH` is set in `acc_pkg`, and `acc_batch` in the two mode
  constraint files of acc_top (`flow/acc_top/func.sdc`, `flow/acc_top/shift.sdc`) must equal it, since the case
  analysis of the banks' dropped-run size is derived from it; `make check-sdc-batch` compares the three.
- `tb/`: the top-level testbench and the four-state check; `tb/models/` holds the SRAM and clock-gate models.
- `model/`: the Python reference model and the Murphi models. `tests/cases/` holds the vectors that the model writes.
- `flow/`: constraints by mode and the ORFS configuration and hooks of each level; `flow/common/` has the scan swap
  and stitch, `flow/acc_bank/eco.tcl` and `flow/acc_top/eco.tcl` the levels' ECOs, and `flow/acc_top/vt_swap.tcl` the
  top's threshold voltage swaps on the ECO's routed database. A clock uncertainty on a pin replaces the clock's for
  setup and hold alike, so each object that the constraints give one is given both; `make check-sdc-uncertainty`
  (in CI) reads the constraint files of both levels and the top's constraints after the clock tree for that.
- `scripts/`: the kit set-up script and the project's own checks.
- `signoff/`: the sign-off configuration of each level, the specification's limits and the pending list.
- `runs/`: the table of runs, the routed top's picture from the flow's final report (`acc_top_routed.png`), a record
  of each run that decided something, and the recorded sign-off figures. The scripts and patches of one-off trials
  there run outside the build and CI, each at the commit that `runs/index.rst` gives in its table of scripts.
