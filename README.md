# acc: attribute compression codec and ring store

`acc_top` stores the attribute vectors of vertex batches in compressed form and returns them one decoded vector at a
time. It sits in each graphics processing cluster between the geometry front end (north edge, one 256-bit beat a
cycle) and the attribute interpolators (south edge, four reader ports and a free port), with APB3 control on the west
edge. Eight `acc_bank` partitions stand in one row, each with four `fakeram_256x64` residual macros and one
`fakeram7_256x32` header macro, on ASAP7 at 943 ps (1.06 GHz, SS 0.63 V 100 C). The residual store is rebanked from
the withdrawn 256x128 shape onto four 256x64 macros a bank (doc, Rebanked memory map).

**Release 1.0 has not been made, and acc_top is not signed off.** Both levels below are the layout that the committed
files build (`make bank-views top-views`; built at a80d031 and called top-36 in the run records, whose later commits
change no stage's input). The bank gives SIGNOFF PASS with 28 checks (`signoff run signoff/acc_bank.toml -j 4
--record`). The top's whole sign-off run (`signoff run signoff/acc_top.toml -j 8 --record`) ends SIGNOFF OPEN: 27
checks pass; slack misses setup by 25.2 ps at SS over 53 endpoints (43 in `u_ingest`, 10 of the allocator class) and
hold by 1.8 ps at FF at 1 endpoint, and electrical finds 70 pins over the slew limit at SS. No path into a bank fails.
`make -k -j2 signoff` on a clean clone of a3c2c2a, with the stage cache linked, ends the bank SIGNOFF PASS and the top
SIGNOFF OPEN, the record check passing at both levels; make exits 2 on flat timing, the project's own check that stays
open. Each miss stands in `signoff/pending` with its figure and what limits it (runs/top36_build.rst).

![acc_top routed (top-36 after its ECO and threshold voltage stage, from the flow's final report; not signed off), 1,217 x 227 um. The pink vertical wires over banks 3 and 4 are the nets across the bank row on M7](runs/acc_top_routed.png)

The outline is the one frozen with the RTL (1,216.9 x 226.5 um, 5.37:1, see the plan, section RTL freeze). The RTL was
frozen at commit 9f1cb1e; every later RTL change gives the report line that called for it.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Read latency, every port | 12 cycles at most | 11 on rd0 to rd3 | bench `test=workload` in the top's whole sign-off run on top-36 (`signoff run signoff/acc_top.toml -j 8 --record`) |
| Read rate, conflict-free offsets | 4.0 a cycle | 4.000 | same run |
| Write rate, conflict-free offsets | 2.0 vectors a cycle | 2.000 (also 2.000 into one bank and into all banks, `test=raw`) | same run |
| Read rate, random offsets (all four ports requesting every cycle a vector of a uniformly random VALID slot) | 2.5 a cycle, with ingest idle and with ingest at one beat a cycle | 3.229 with ingest at 1.000 beat a cycle, 3.252 with ingest idle | same run for 3.229; `signoff run signoff/acc_top.toml --only design,bench` at 55cf164 for 3.252 |
| Coverage of the bank's RTL | 90% of lines and branches | 99.5% of lines, 98.6% of branches | the bank's whole sign-off run on top-36 (`signoff run signoff/acc_bank.toml -j 4 --record`) |
| Coverage of the whole RTL | 90% of lines and branches | 99.7% of lines, 99.0% of branches | the top's whole sign-off run on top-36 |
| Mutants caught, bank draw | 85% over all modules, 70% in control logic | 28 of 30, 17 of 20 | the bank's whole sign-off run on top-36 |
| Mutants caught, top draw | 85% over all modules, 70% in control logic | 27 of 30 (90%), 20 of 20 in control logic; survivors 5 and 19 (synchronizer stages without reset) and 9 (a free queue count bit in bank 4's entry 0, whose directed test is not written) | the top's whole sign-off run on top-36 |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, its 21 figures recorded | the bank's whole sign-off run on top-36 |
| Bank setup and hold, routed, both modes, slow and fast | no negative slack | setup +15.7 ps, hold +6.5 ps | same run |
| Bank static IR drop | 1.0% | 0.48% (VSS), 0.45% (VDD) | same run |
| Bank DRC, LVS | no class of error beyond a stock block's | passed (no LVS deck for ASAP7: metal traced to pins) | same run |
| Bank utilization | 52% | 52.0% routed, at the frozen outline 140.8 x 137.2 um | `make -k own-checks` at 0d024a1 on top-36 |
| Vt mix, bank | SLVT at most 35% of cells | 7.13% of 42,865 cells | same |
| Scan shift, bank | every chain shifts | 4 of 4 chains on the ECO netlist | same |
| Withdrawn shape absent | no `fakeram_256x128` at any level | none in the final netlists and databases of both levels | same |
| Outline | about 5.5:1, banks in one row, channels of 10 um at most | 1,216.9 x 226.5 um (5.37:1), channels of 9.9 um | top-11 |
| Top timing at placement, slow corner | WNS no worse than -47 ps | -4.95 ps, TNS -9.05 ps | top-36, `make top-views` at a80d031 (runs/top36_build.rst) |
| Top setup and hold after the clock tree | no negative slack | setup +0.01 ps, hold +11.15 ps with 799 hold buffers; +0.06 ps and hold +12.0 ps after global routing and its repair | top-36 |
| Top clock skew over core registers and bank flops | balanced | 113.7 ps at SS, 83.8 ps at FF after the tree, worst clock slew 68.9 ps | top-36 clock report |
| Top routing | no overflow, no router violation | global routing 0 overflow; detailed routing 0 violations after pass 9, the ECO's after pass 10 | top-36 |
| Cells | planned about 34,000 a bank and 56,000 at the top when synthesized, ceilings 68,000 and 112,000 | 33,602 synthesized and 42,865 routed a bank, 57,160 synthesized and 70,297 routed at the top | sign-off's size figures of top-36 |
| Vt mix, top | SLVT at most 35% of cells | 23.37% of 70,297 cells after the threshold voltage stage | `make -k own-checks` at 0d024a1 on top-36 |
| Scan shift, top | every chain shifts | 37 of 37 chains (longest 2,239 flops) on the top's final netlist with the bank's ECO netlist | same |
| Top static IR drop | 1.5% | 0.61% (VDD and VSS) | the top's whole sign-off run on top-36 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks pass; slack open (setup -25.2 ps over 53 endpoints at SS, hold -1.8 ps at 1 at FF), electrical open (70 slew pins at SS, 44 at TT, 43 at FF) | same run |
| Flat timing across the hierarchy | no negative slack | fails 3 of 4 sessions: setup -57.3 ps (func, slow; -47.0 ps register to register), hold -1.8 ps (fast, both modes); shift slow passes | `make -k own-checks` at 0d024a1 on top-36 |

Figures on paths through the SRAMs rest on the typical-only fakeram views with a 10% derate, so they are estimates.
Timing at placement rests on ideal clocks and placement-estimated wires. The open items stand in `signoff/pending`.

## Status

- acc_bank: SIGNOFF PASS with 28 checks, setup +15.7 ps and hold +6.5 ps; scan shift, Vt mix and utilization pass.
- acc_top: SIGNOFF OPEN; every other sign-off check passes, and the project's own checks pass but flat timing.
- Open, each with its figure and cause in `signoff/pending`:
  - Setup: 43 endpoints in `u_ingest` behind `u_bank7/buf_ready` and 10 of the allocators behind the banks'
    `place_base`, -25.2 ps at worst, whose cells are SLVT already.
  - Hold: one endpoint in `u_sched` misses by 1.8 ps at FF. The ECO repairs on the route stage's extraction and then
    routes every net again, clocks too.
  - Slew: 70 pins at SS on 52 nets, 29 of them nets across the bank row that run down the centre channel, the rest
    long strip nets and one net of 30 sinks.
  - Flat timing, which fails at setup (func, slow) and hold (fast).
  - Mutant 9 of the top draw, which no bench run reaches.

## Using it

```
make ci          # the test command: bench, mutants, coverage, model tests, bank flow through placement, early sign-off, checks
make             # hand-off views of both levels into build/handoff: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, MANIFEST
make model       # Murphi models of the slot protocol (outside CI, about six minutes)
make bench       # the twelve testbench runs in Verilator
make bench-batch8  # the dropped-run test at BATCH 4, then a second bench built at BATCH 8 (a CI step)
make signoff     # every level to GDS, ECO included, then sign-off (the bank before the top) and the project's own checks (hours)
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
