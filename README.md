# Burlap-LPM

Burlap-LPM is a 64-bit longest-prefix-match route lookup engine for one 400GbE port of a data-center router line card. It is a pipelined multibit trie that accepts one lookup or table write per cycle at 1.0 GHz and returns every result a fixed 36 cycles later. It is built hierarchically in ASAP7: a top level with four copies of one stage tile and one leaf partition, and 46 SRAM macros. Synthesis gives about 36,600 cells, against the plan's estimate of 119,000.

![Routed top level](runs/lpm_top_final.png)

The picture shows the routed top of `top_tie_lifted` with both partitions as blocks (`runs/closure.rst`). The hop from tile 1 to tile 2 runs down the column west of the result macros and the leaf. The routed tile and leaf of `closure_clean`, which that top holds, are in `runs/lpm_tile_final.png` and `runs/lpm_leaf_final.png`.

## Status

The design is not signed off, and release 1.0 is not declared. The RTL is frozen at commit `6d5b59b` (`runs/rtl_freeze.rst`, with each level's outline at 54% utilization). The partitions of the closing build and the top of `signoff_closure` have routed databases and GDS.

The closing build `closure_clean` (`runs/closure.rst`) was made by `make -j3 signoff` in a clean checkout whose build folder started empty at commit `c1460fe`. Its tile and leaf read SIGNOFF OPEN, with every check passed except the die-area goal, which no floorplan of the eight-memory row can meet (`runs/floorplan_attempts.rst`). The top of that build did not route: its global route stopped converging over result macro 0, where its placement put the memories' write-data gates west of the macro instead of in the channel beside their pins, and the run was stopped. The cause was the scan inputs' shared tie net, which pulled those registers during global placement; with it lifted the estimate reads no overflow, and the top's flow now does so. A top built that way on the closing partitions, in a side folder outside the `make signoff` run (`top_tie_lifted`), routed with no overflow and no router marker, and its flat timing passes every partition budget in both modes at both corners (func setup +34.9 ps at SS, hold +10.6 ps at FF), with the flops' skew at 82.7 ps and the taps within 3.6 ps. Its sign-off passes every check, DRC, LVS, slack, electrical, clocks and IR included, and is open on `levels` and `goals`; it was run without `--record`, so its `record` check failed against the earlier run's figures. The top's latest sign-off is therefore still that of `signoff_closure` (OPEN on `levels` alone), and the flat timing's latest run (`mixed_flat`) times the closing partitions under the routed top of the trial `top_hops_trial`, where every partition budget is met.

The top's flow now times through its partitions. Every top stage reads the partitions' timing views ahead of its constraints, the top's copies of the views carry each input's budget window and a 50 ps slew limit, and hops that would cross a block are led round it through fixed buffers. The tile's `scan_out` closes, because its chain ends on the flop at the pin and the flow counts port budgets from the register that sign-off uses.

Every open item stands in `signoff/pending` with its figure and cause, and each figure below names the run that made it. These weaknesses are known and not yet mended:

- The tile's ECO router left 72 markers, 31 of them shorts, which its LVS and the sign-off's DRC on 44 of its 220 windows do not report. No DRC over every window has run.
- The partitions are signed off with a `BUFx4` at each input (7 to 17 ps of slew), while the top holds each partition input to 50 ps. A transition budget in their constraints fails the sign-off's `sdc` check.
- The hop buffers that lead a hop round a block stay fixed, but repair may resize them, and one trial stopped on the overlap (`DPL-0033`).
- The hand-off fault test's output-delay case relies on the tile's worst setup path ending at `scan_out`, which is no longer so.

## Targets and results

Figures marked "estimate" rest on the SRAMs' typical-only timing view or, for the top's clock tree, on the partitions' views. The closing build `closure_clean` has signed-off partitions, and its top did not route, so the top's figures come from the earlier runs named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 lookup per cycle | 1.00 | bench `+test=workload` in the partitions' sign-off runs of `closure_clean` |
| Latency | at most 40 cycles | 36 | bench `+test=workload` in the partitions' sign-off runs of `closure_clean` |
| Setup and hold at SS and FF with OCV, extracted | met | tile setup +23.4 ps, hold +15.0 ps; leaf setup +1.2 ps, hold +10.6 ps; top with the partitions as views: setup +42.0 ps, hold +13.7 ps, 234.9 mW in the sign-off of `top_tie_lifted` (estimates) | sign-off runs of `closure_clean` for the partitions and of `top_tie_lifted` for the top (`runs/closure.rst`) |
| Flat timing across the levels | met | `top_tie_lifted` (the closing tile and leaf under a top built with the tie net lifted): func setup +34.9 ps at SS, hold +10.6 ps at FF, every partition port within its budget in both modes at both corners; the worst hop input is the leaf's `in_data[59]`, +16.2 ps in the flat check and +17.6 ps in the top's own report. Not run on a top built inside the closing `make signoff` | `scripts/flat_timing.tcl` on `top_tie_lifted` (`runs/closure.rst`) |
| Cells | the planned size, tile 14,000, leaf 8,400, top 11,000 (locked) | 6,969, 3,646 and 6,211 at synthesis | sign-off runs of `closure_clean` and `signoff_closure` |
| Utilization, tiles and leaf | 54% | tile 16.6%, leaf 11.5%; not met. The densest floorplan that routes globally (`FLOORPLAN=floorplan_dense`) reaches 17.3% and 13.5% at global route | `closure_clean` finish reports; `runs/floorplan_attempts.rst` |
| Die area | tile 13,750 µm², leaf 12,844 µm², top 117,800 µm² (goals) | 20,298, 19,969 and 164,985 µm²; not met | sign-off runs of `closure_clean`; the top's from its floorplan |
| Top channel width | at most 12 µm | widest 10.26 µm, the band below the leaf | `flow/lpm_top/floorplan.tcl` check at floorplan |
| Tap arrivals | within 20 ps at SS | 3.6 ps routed and extracted | `scripts/clock_report.tcl` on `top_tie_lifted` |
| Clock skew, all flops | 100 ps | 82.7 ps at SS, 74.2 ps at FF | `scripts/clock_report.tcl` on `top_tie_lifted` |
| Insertion delay | at most 590 ps | 470.6 ps | `scripts/clock_report.tcl` on `top_tie_lifted` |
| Port registers against the mean arrival | within 30 ps | met in the clock check of every level's sign-off | sign-off runs of `closure_clean` (partitions) and `signoff_closure` (top) |
| Gate-enable setup margin | about 350 ps | 468.5 to 481.7 ps | `signoff_closure_top` |
| Hold buffers | under 10% of cell area | tile 5.3%, leaf 6.6%, top 0.5% | `scripts/cell_mix.tcl` on `signoff_closure` |
| SLVT cells | at most 32% | tile 0.2%, leaf 3.3%, top 0.7% | `scripts/cell_mix.tcl` on `signoff_closure` |
| Static IR drop | 1.0% per partition, 2.0% top | tile 0.18%, leaf 0.19%; top passes | sign-off runs of `closure_clean` and `signoff_closure` |
| Scan shift | every chain | all six chains of the top shift through | `scripts/scan_shift.sh` on `signoff_closure` |
| No unknown control or result output after reset (four-state) | none | RTL and final netlists pass; `scan_out` reads unknown after reset on the final netlists, since each chain ends on a datapath register without reset, and is not judged | `scripts/xcheck.sh` on `signoff_closure` |
| Idle power | at most 15% of workload power | 7.6% (2.89 mW idle against 38.06 mW, standard cells at TT) | `scripts/idle_power.sh` on `signoff_closure` |
| DRC and LVS | clean | the tile and the leaf pass both in `closure_clean`, the tile's DRC on 44 of its 220 windows; the tile's ECO router left 72 markers that those runs do not report (listed below); the top passed both in `signoff_closure` | sign-off runs |
| Hand-off views | every view links, its pins agree and its SDC gives sign-off's slack within 1 ps | 30 checks pass on the `signoff_closure` build, worst difference 0.05 ps | `make handoff-check` (`runs/handoff.rst`) |

## Tools

The project needs these installed tools:

- the installed `signoff` command, which is the project's sign-off; only its SIGNOFF PASS counts as signed off
- OpenROAD and the ORFS ASAP7 platform files (`$FLOW_HOME/platforms/asap7`)
- Yosys with its built-in `read_slang`
- Verilator and Icarus Verilog
- KLayout
- Python 3 and make

Where `signoff` cannot judge an item, the project's own scripts in `scripts/` stand in, and `doc/checks.rst` says what each measures.

## Use

Run the checks that CI runs with `make ci`. Place every level with `make place`. `make checks` runs the project's own checks alone.

`make -j3 signoff` rebuilds every level from a clean checkout to GDS, runs the sign-off of every level with `--record`, and then the project's own checks. The two partitions are built side by side at eight threads each. Each partition's sign-off starts as soon as its final views exist and runs beside the top's build, which starts only once both partitions are final and uses eight threads. The top's sign-off runs last, on twelve cores. Every level is judged even when an earlier one fails, and the target fails if any run or check does. `build/` should be a link to a folder outside the checkout, and the configurations read the levels from `build/`. On the 15-core machine of that run the whole target took 4 hours 37 minutes (`runs/signoff_clean.rst`); on the machine of `signoff_closure` the partitions took 43 minutes from an empty folder, and in `closure_clean` the leaf took 31 minutes and the tile 41.

Every level runs floorplan, power grid, placement, scan stitching, clock tree, routing, an ECO on the extracted routed database and finishing, each stage from the saved database of the one before, with one library script for each stage in `flow/lib/`. At the top the ECO first trims the clock branches and trees by threshold flavor alone (`flow/lpm_top/clock_trim.tcl`), which leaves every wire as routed.

Build the views for chip integration with `make -j3 handoff` once `make signoff` has finished, and check them with `make handoff-check`. `make handoff-faults` shows that each of those checks fails on a broken view. `doc/handoff.rst` lists the files, and `doc/integration.rst` is the guide for the chip team. `python3 scripts/integration_figures.py RUN` writes the measured figures of that guide from a finished build.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and its case generator |
| `model/` | reference model, table compiler and its self-test |
| `tests/cases/` | test inputs written for this project |
| `tests/fixtures/` | test inputs taken from elsewhere |
| `designs/` | design descriptions for each level |
| `constraints/` | SDC files by level and mode |
| `flow/` | synthesis, floorplan, power grid, placement, clock tree, routing and ECO scripts |
| `scripts/` | the project's own checks and CI |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface specification, constraints, checks, design review, integration guide and hand-off views |
