# acc: attribute compression codec and ring store

`acc_top` stores the attribute vectors of vertex batches in compressed form and returns them one decoded vector at a
time. It sits in each graphics processing cluster between the geometry front end (north edge, one 256-bit beat a
cycle) and the attribute interpolators (south edge, four reader ports and a free port), with APB3 control on the west
edge. Eight `acc_bank` partitions stand in one row, each with four `fakeram_256x64` residual macros and one
`fakeram7_256x32` header macro, on ASAP7 at 943 ps (1.06 GHz, SS 0.63 V 100 C). The residual store is rebanked from
the withdrawn 256x128 shape onto four 256x64 macros a bank (doc, Rebanked memory map).

**Release 1.0 has not been made, and acc_top is not signed off.** The bank, bank-13, gives SIGNOFF PASS with 29
checks (`make signoff-bank` at d42799b, with the top-level modules of that commit in its bench; runs/top33_build.rst).
The last top with a sign-off run, top-32, selects the banks' late flags last in `acc_ingest` and `acc_sched` and
halves wide clock leaves in the tree step (runs/top32_build.rst). After its ECO, a sign-off run without the DRC deck
(at 5c8d0d4's layout) fails slack and electrical: setup misses by 59.8 ps at SS over 129 endpoints (TNS -2.11 ns;
top-31: -120.7 ps over 224, -8.82 ns), hold by 10.9 ps at FF over 4 endpoints (top-31: -21.3 ps over 55), and slew at
374 pins (top-31: 496). The DRC deck passes on the same layout in a run of its own. Clocks, LVS, crossings,
equivalence, gate-level simulation, mutants and the other checks pass, and levels passes once the bank is signed off
again. The record check fails on figures recorded from top-25. Top-33, built after it with strong launch flops and
the free queue's take selected last, came out of routing at -67.2 ps with TNS -1.31 ns and hold -0.9 ps (top-32:
-68.9 ps, -3.02 ns, -11.0 ps). After its ECO the sign-off command's slack and electrical checks, run alone, fail
with setup -31.4 ps at SS over 84 endpoints (TNS -1.41 ns), hold -1.2 ps at FF over 2 and 324 slew pins at SS
(runs/top33_build.rst); no full sign-off run was made on it. The open items stand in
`signoff/pending`.

![acc_top routed (top-32 after its ECO, not signed off), 1,217 x 227 um](runs/acc_top_routed.png)

The outline is the one frozen with the RTL (1,216.9 x 226.5 um, 5.37:1, see the plan, section RTL freeze). The RTL was
frozen at commit 9f1cb1e; every later RTL change gives the report line that called for it.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Read latency, every port | 12 cycles at most | 11 on rd0 to rd3 (10 before the return register of c6d43c8) | bench `test=workload`, `signoff run signoff/acc_top.toml --only design,bench` at 26ac8c0 |
| Read rate, conflict-free offsets | 4.0 a cycle | 4.000 | same run |
| Write rate, conflict-free offsets | 2.0 vectors a cycle | 2.000 (also 2.000 into one bank and into all banks, `test=raw`) | same run |
| Read rate, random offsets (all four ports requesting every cycle a vector of a uniformly random VALID slot) | 2.5 a cycle, with ingest idle and with ingest at one beat a cycle | 3.229 with ingest at 1.000 beat a cycle, 3.252 with ingest idle | `signoff run signoff/acc_top.toml --only design,bench` at 55cf164 |
| Coverage of the bank's RTL | 90% of lines and branches | 99.5% of lines, 98.6% of branches | `signoff run signoff/acc_bank.toml -j 6` at 35789dd |
| Coverage of the whole RTL | 90% of lines and branches | 99.7% of lines, 99.0% of branches | CI's sign-off step at 0ea0578; the same at 55cf164 |
| Mutants caught, bank draw | 85% over all modules, 70% in control logic | 28 of 30, 17 of 20 | bank sign-off run at 6af5ab2 |
| Mutants caught, top draw | 85% over all modules, 70% in control logic | 27 of 30 (90%), 20 of 20 in control logic; survivors 5 and 19 (synchronizer stages without reset) and 9 (a free queue count bit in bank 4's entry 0, open: its directed test is not yet written) | CI's sign-off step (`--only lock,design,bench,coverage,mutants -j 8`) at 0ea0578 on a clone with an empty HOME; on 928de49's RTL 27 of 30 with survivors 5, 12 and 20 |
| Bank sign-off | SIGNOFF PASS | bank-13: SIGNOFF PASS, 29 checks, record 23 of 23, on its unchanged databases with the top-level modules of d42799b in its bench | `make signoff-bank` at d42799b (runs/top33_build.rst); first repeated from the committed files at 35789dd (runs/top31_build.rst) |
| Bank setup and hold, routed, both modes, slow and fast | no negative slack | bank-13: setup +15.7 ps, hold +6.5 ps, the same in the rebuild (bank-12: -1.0, +6.6) | bank-13 at 35789dd |
| Bank static IR drop | 1.0% | 0.46% (VSS), 0.38% (VDD) | bank-10, sign-off run |
| Bank DRC, LVS | no class of error beyond a stock block's | passed (no LVS deck for ASAP7: metal traced to pins) | bank-10, sign-off run |
| Bank utilization | 52% | 52.0% routed, at the frozen outline 140.8 x 137.2 um | bank-13, `make bank-utilization` at 35789dd |
| Vt mix, bank | SLVT at most 35% of cells | 7.13% of 42,865 cells | bank-13, `scripts/check_vt_mix.tcl` at 35789dd |
| Scan shift, bank | every chain shifts | 4 of 4 chains on the ECO netlist | bank-13, `make scan-sim-bank` at 35789dd |
| Withdrawn shape absent | no `fakeram_256x128` at any level | none in the final netlists and databases of both levels (top-32 after its ECO) | `make -k own-checks` at 9de2b1f |
| Outline | about 5.5:1, banks in one row, channels of 10 um at most | 1,216.9 x 226.5 um (5.37:1), channels of 9.9 um | top-11 |
| Top timing at placement, slow corner | WNS no worse than -47 ps | top-33: -2.3 ps, TNS 0.00 ns; top-32: -1.2 ps; top-31: -3.5 ps; top-27: -13.7 ps (top-24/25: -73.3 ps) | top-33, `make top-final TOP_WORK=...` at 3d01f20's inputs (runs/top33_build.rst) |
| Top setup and hold after the clock tree | no negative slack | top-33: setup +0.2 ps, hold +11.5 ps with 906 hold buffers, +0.03 ps after global routing and its repair; top-32: setup -0.1 ps, hold +11.6 ps with 780 hold buffers; after global routing and its repair -5.0 ps at 2 endpoints; top-31: -73.8 ps, TNS -10.90 ns, 2,398 hold buffers, -32.2 ps after global routing | top-33 at 3d01f20's inputs, top-32 at 55cf164, top-31 at 35789dd |
| Top clock skew over core registers and bank flops | balanced | top-33 after the tree: 109.1 ps at SS, 79.8 ps at FF, worst clock slew 74.8 ps; top-32: 112.9 ps at SS, 83.4 ps at FF (top-31: 113.6 and 83.4 ps); bank clock pins within 3.3 ps; worst clock slew 60.8 ps at SS (top-31: 98.5 ps) | top-32 clock report |
| Top routing | no overflow, no router violation | top-33: global routing 0 overflow, detailed routing 0 violations after pass 5 (34,362 after pass 0); top-32: global routing 0 overflow, detailed routing 0 violations after pass 8 (37,280 after pass 0); after the ECO's route of every net again, 0 after pass 6 (38,368 after pass 0) | top-32, `make top-final` at 55cf164 and `make top-eco` at 5c8d0d4 |
| Cells | planned about 34,000 a bank and 56,000 at the top when synthesized (corrected from the first 24,000 and 18,000), ceilings 68,000 and 112,000 | 33,602 synthesized and 42,865 routed a bank (bank-13), 55,722 synthesized and 70,797 routed at the top (top-25), 413,717 routed in all | signoff size and placement figures, bank-13 and top-25 runs |
| Vt mix, top | SLVT at most 35% of cells | 23.13% of 67,523 cells in top-32 after its ECO (top-31: 21.51%) | top-32, `make -k own-checks` at 9de2b1f |
| Scan shift, top | every chain shifts | 37 of 37 chains (longest 2,239 flops) on top-32's ECO netlist with the bank's ECO netlist | `make -k own-checks` at 9de2b1f |
| Top sign-off | SIGNOFF PASS | top-33 after its ECO, slack and electrical checks alone: setup -31.4 ps over 84 endpoints at SS, hold -1.2 ps over 2 at FF, 324 slew pins at SS; top-32 after its ECO, run without the DRC deck: fails slack (setup -59.8 ps over 129 endpoints at SS, hold -10.9 ps over 4 endpoints at FF) and electrical (374 slew pins at SS); clocks, lvs, crossings, equiv, gatesim and mutants pass; drc passes in a run of its own (562 of 2,806 windows); top-31 after its ECO failed setup by 120.7 ps, hold by 21.3 ps and slew at 496 pins, with drc passing in the full run | top-33: `signoff run signoff/acc_top.toml -j 12 --only slack,electrical` at 3d01f20's configuration (runs/top33_build.rst); top-32: `make top-views`, then `signoff run signoff/acc_top.toml -j 8` with every check but drc, on 5c8d0d4's layout (runs/top32_build.rst); `make signoff-top` at 0ba17be for top-31 |
| Flat timing across the hierarchy | no negative slack | top-32 after its ECO: fails 3 of 4 sessions, setup -100.3 ps (func, slow; -42.1 ps register to register), hold -10.6 ps (fast, both modes); top-31 after its ECO: 4 of 4, -133.0 ps, -21.0 ps | `make -k own-checks` at 9de2b1f (runs/top32_build.rst) |

Figures on paths through the SRAMs rest on the typical-only fakeram views with a 10% derate, so they are estimates.
Timing at placement rests on ideal clocks and placement-estimated wires. The open items stand in `signoff/pending`.

## Status

- acc_bank: bank-13, built at d9082c4 and built again from the committed files at 35789dd with the same figures. Its
  sign-off run gives SIGNOFF PASS with 29 checks, setup +15.7 ps and hold +6.5 ps, again at d42799b with the
  top-level modules of that commit in its bench. Scan shift, Vt mix and utilization pass on the same databases.
- acc_top: top-32, built at 55cf164 and taken through its ECO at 5c8d0d4, is the last top with sign-off runs. The
  banks' ready flags and write demand meet the early terms in `acc_late_merge` and select between next states in
  `acc_late_mux` (928de49), and the tree step halves a clock leaf until every part spans at most 40 um (55cf164). The
  route stage came out at -68.9 ps with 13 failing setup endpoints (top-31: -96.7 ps, 312), and the ECO at -46.6 ps
  on its own extraction. Its sign-off run without the DRC deck fails slack and electrical, the DRC deck passes in a
  run of its own, and the project's own checks pass but for flat timing (runs/top32_build.rst).
- Top-33 (runs/top33_build.rst), at 3d01f20's inputs: scan flops within 100 ps of failing at placement get an
  SDFHx4 in SLVT (36 flops), the free queue's entries are selected last by the scheduler's take (c3cd082, proven
  equivalent), the half registers loaded in every cycle, and the ECO repairs hold to 15 ps. Routed and extracted:
  -67.2 ps, TNS -1.31 ns over 141 endpoints, hold -0.9 ps (top-32: -68.9 ps, -3.02 ns over 13, -11.0 ps); after its
  ECO, on the ECO's own extraction, -29.4 ps, TNS -1.39 ns, hold -1.2 ps (top-32: -46.6 ps, -2.09 ns, -10.9 ps),
  with the ingest head class worst again. The sign-off command's slack and electrical checks alone give setup
  -31.4 ps over 84 endpoints, hold -1.2 ps over 2 and 324 slew pins at SS (top-32: -59.8 ps over 129, -10.9 ps over
  4, 374). The half
  registers have since gone back to loading only with a beat, from a flag register of their own (d42799b), since
  loading in every cycle raised the bank's power by 1.6 mW; the ECO's legalization reaches further (02b7f9c), since
  its first round on top-33 stopped on one unplaced buffer. The top has not been built at HEAD.
- Closed at their cause since top-25 (runs/top_closure.rst):
  - The return transport register (c6d43c8, latency 11 of 12, reviewed against the ordering rules as R19). No
    path from the banks into `u_return` fails.
  - The top's chains end at the flop nearest their ports (1a20934), and no scan port fails.
  - Hold into the banks is checked with 14 ps at their clock pins for the views' missing derate (b41b4c9).
  - The ECO works on its own extraction, keeps new cells out of the channels and sizes the drivers of the nets
    across the bank row (dcc5adb). It makes one round since b853a63, because a second round that routes every net
    again ended worse on top-27.
  - CI runs its steps side by side (10 of 10 steps passed in 944 s on a clone of 0ea0578 with an empty HOME and a
    pyenv Python first in PATH, beside the top's ECO run; 646 s at 34374b5 on an idle machine). The bench took 36.3 to 37.2 s beside the
    layout runs at 55cf164, against its 40 s limit. `.ci/run` installs pytest into the Python that make calls
    (e5a6408).
- Open, each with its figure and cause in `signoff/pending`:
  - The ingest head: on top-33's route stage 59 endpoints of the head, skid, slot and buffer registers miss by up
    to 15.4 ps (from `u_bank0/buf_ready`, and from `skid_valid` through the load enable of `entry_data`), and
    after its ECO, which routes every net again, the class is the worst at -29.4 ps. Moving `run_free` beside the
    ready flags gains no gate; its launch flop now gets a strong drive in the flow.
  - The bank-to-allocator class (47 of top-33's 141 failing route-stage endpoints, worst -39.6 ps). Three
    restructured searches were worse at placement.
  - The half bus register: top-33, with no load enable, missed by 67.2 ps on the data path to the east half
    (`read_pointer_last` through the read multiplexer's select). HEAD drives the enable from a flag register of its
    own (d42799b), not yet built.
  - The free port's inputs: hold buffers on the port net ahead of its branches (`free_valid` into
    `u_free_queue/in_skid_tag`, -16.3 ps on top-33's route stage; `free_batch` into `u_ingest/recent_tag`, -59.8 ps
    in top-32's sign-off run and -28.2 ps after top-33's ECO). The free queue's counts no longer fail (c3cd082).
  - The nets across the bank row: 374 slew pins at SS in top-32's sign-off run, worst 0.89 ns at the relay
    registers of `u_ingest`.
  - Flat timing fails 3 of 4 sessions on top-32 after its ECO (-100.3 ps setup, -10.6 ps hold at FF).
  - Mutant 9 of the top draw on 0ea0578 (a count bit of bank 4's free queue entry 0) survives; three directed
    sequences did not reach its case.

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
  and stitch, `flow/acc_bank/eco.tcl` and `flow/acc_top/eco.tcl` the levels' ECOs.
- `scripts/`: the kit set-up script and the project's own checks.
- `signoff/`: the sign-off configuration of each level, the specification's limits and the pending list.
- `runs/`: the table of runs, the routed top's picture from the flow's final report (`acc_top_routed.png`), a record
  of each run that decided something, and the recorded sign-off figures. The scripts and patches of one-off trials
  there run outside the build and CI, each at the commit that `runs/index.rst` gives in its table of scripts.
