# acc: attribute compression codec and ring store

`acc_top` stores the attribute vectors of vertex batches in compressed form and returns them one decoded vector at a
time. It sits in each graphics processing cluster between the geometry front end (north edge, one 256-bit beat a
cycle) and the attribute interpolators (south edge, four reader ports and a free port), with APB3 control on the west
edge. Eight `acc_bank` partitions stand in one row, each with four `fakeram_256x64` residual macros and one
`fakeram7_256x32` header macro, on ASAP7 at 943 ps (1.06 GHz, SS 0.63 V 100 C). The residual store is rebanked from
the withdrawn 256x128 shape onto four 256x64 macros a bank (doc, Rebanked memory map).

**Release 1.0 has not been made, and acc_top is not signed off.** The bank gives SIGNOFF PASS with 29 checks
(`signoff run signoff/acc_bank.toml` at f6da0c5, runs/top34_build.rst). `make signoff` on a clean checkout of 2dec964 fails acc_top
on slack and electrical: setup misses by 59.7 ps at SS over 189 endpoints, recovery by 30.5 ps over 5 and hold by
3.1 ps at FF over 5, and 535 pins exceed the slew limit at SS. Its record check failed on the read latency too, which
is now recorded as 11 cycles. HEAD adds a threshold voltage stage after the ECO. On top-34, the same top rebuilt here
with that stage, the sign-off command's slack and electrical checks leave setup at -18.9 ps over 4 endpoints, pass
hold and recovery, and fail slew at 534 pins (runs/top34_build.rst). Each miss stands in
`signoff/pending` with its figure and what limits it.

![acc_top routed (top-32 after its ECO, not signed off), 1,217 x 227 um](runs/acc_top_routed.png)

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
| Withdrawn shape absent | no `fakeram_256x128` at any level | none in the final netlists and databases of both levels (top-32 after its ECO) | `make -k own-checks` at 9de2b1f |
| Outline | about 5.5:1, banks in one row, channels of 10 um at most | 1,216.9 x 226.5 um (5.37:1), channels of 9.9 um | top-11 |
| Top timing at placement, slow corner | WNS no worse than -47 ps | top-34: -2.2 ps, TNS -2.9 ps | top-34, `make top-final` at f6da0c5 (runs/top34_build.rst) |
| Top setup and hold after the clock tree | no negative slack | top-34: setup -12.7 ps, hold +10.9 ps with 2,537 hold buffers, +0.2 ps and hold +12.1 ps after global routing and its repair | top-34 at f6da0c5 |
| Top clock skew over core registers and bank flops | balanced | top-34 after the tree: 79.6 ps at SS, 63.0 ps at FF, worst clock slew 60.3 ps | top-34 clock report |
| Top routing | no overflow, no router violation | top-34: global routing 0 overflow, detailed routing 0 violations after pass 7 | top-34 at f6da0c5 |
| Cells | planned about 34,000 a bank and 56,000 at the top when synthesized, ceilings 68,000 and 112,000 | 33,602 synthesized and 42,865 routed a bank (bank-13), 55,928 synthesized at the top (top-33) | signoff size figures of bank-13, top-33's synthesis |
| Vt mix, top | SLVT at most 35% of cells | 23.13% of 67,523 cells in top-32 after its ECO | top-32, `make -k own-checks` at 9de2b1f |
| Scan shift, top | every chain shifts | 37 of 37 chains (longest 2,239 flops) on top-32's ECO netlist with the bank's ECO netlist | `make -k own-checks` at 9de2b1f |
| Top sign-off | SIGNOFF PASS | top-34 after its ECO and the threshold voltage stage, slack and electrical checks alone: setup -18.9 ps over 4 endpoints at SS, hold and recovery pass, 534 slew pins at SS; without the stage (2dec964) setup -59.7 ps over 189 endpoints, recovery -30.5 ps over 5, hold -3.1 ps over 5 at FF, 535 slew pins | top-34: `make top-views` with ab03456's flow, then `signoff run signoff/acc_top.toml -j 6 --only slack,electrical` on the stage's database (runs/top34_build.rst); 2dec964: `make signoff` on a clean checkout (its summary lines) |
| Flat timing across the hierarchy | no negative slack | top-32 after its ECO: fails 3 of 4 sessions, setup -100.3 ps (func, slow; -42.1 ps register to register), hold -10.6 ps (fast, both modes) | `make -k own-checks` at 9de2b1f (runs/top32_build.rst) |

Figures on paths through the SRAMs rest on the typical-only fakeram views with a 10% derate, so they are estimates.
Timing at placement rests on ideal clocks and placement-estimated wires. The open items stand in `signoff/pending`.

## Status

- acc_bank: bank-13, built from the committed files, gives SIGNOFF PASS with 29 checks, setup +15.7 ps and hold
  +6.5 ps, the record's 23 figures repeated exactly (runs/top34_build.rst). Scan shift, Vt mix and utilization pass
  on the databases of its rebuild at 35789dd.
- acc_top: top-34, 2dec964's design and flow rebuilt here with HEAD's threshold voltage stage after the ECO
  (`flow/acc_top/vt_swap.tcl`), misses setup by 18.9 ps at 4 endpoints of the allocator class and fails slew at 534
  pins at SS in the sign-off command's slack and electrical checks; hold and recovery pass. Without the stage, the
  same layout fails setup by 59.7 ps over 189 endpoints, recovery and hold (`make signoff` on a clean checkout of
  2dec964). No whole sign-off run of top-34 has been made (runs/top34_build.rst).
- Open, each with its figure and cause in `signoff/pending`:
  - The allocators behind the banks' `place_base`: 4 endpoints at -18.9 ps on top-34, whose cells are all SLVT
    already.
  - Slew on the nets across the bank row, which span at least 137 um without room for a repeater, and on nets that
    one buffer drives to two or three banks.
  - Flat timing, which fails 3 of 4 sessions on top-32 after its ECO.
  - The record's layout figures, which are top-25's until a sign-off run on HEAD's layout records them.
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
  top's threshold voltage swaps on the ECO's routed database.
- `scripts/`: the kit set-up script and the project's own checks.
- `signoff/`: the sign-off configuration of each level, the specification's limits and the pending list.
- `runs/`: the table of runs, the routed top's picture from the flow's final report (`acc_top_routed.png`), a record
  of each run that decided something, and the recorded sign-off figures. The scripts and patches of one-off trials
  there run outside the build and CI, each at the commit that `runs/index.rst` gives in its table of scripts.
