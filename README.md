# Burlap-LPM

Burlap-LPM is a 64-bit longest-prefix-match route lookup engine for one 400GbE port of a data-center router line card. It is a pipelined multibit trie that accepts one lookup or table write per cycle at 1.0 GHz and returns every result a fixed 36 cycles later. It is built hierarchically in ASAP7: a top level with four copies of one stage tile and one leaf partition, and 46 SRAM macros. Synthesis gives about 36,600 cells, against the plan's estimate of 119,000.

![Routed top level](runs/lpm_top_final.png)

The picture shows the routed top of `signoff_closure` with both partitions as blocks (`runs/signoff_closure.rst`). The routed tile and leaf of the same run are in `runs/lpm_tile_final.png` and `runs/lpm_leaf_final.png`.

## Status

The design is not signed off. The RTL is frozen at commit `6d5b59b` (`runs/rtl_freeze.rst`, with each level's outline at 54% utilization). Every level has a routed database and a GDS.

In the latest run (`signoff_closure`, `runs/signoff_closure.rst`) the leaf reads SIGNOFF PASS. The tile is OPEN on one output budget: `scan_out` is 5.1 ps short at SS, and every other check of the tile passes. The top passes every check, DRC, LVS, clocks and electrical included, except `levels`, which stays open with the tile's verdict. `make -j3 signoff` has also run in one piece from a clean checkout, on the flow of commit `592ae6c` (`runs/signoff_clean.rst`).

A query at the end of that run found a weakness in the top's flow. It reads the partitions' timing views only after its constraints, so its timing graph has no arc through a partition, and the top's repair has never seen a path into or out of a partition. The flat timing check does time those paths: it finds setup met by 9.3 ps, but tile 2's `in_data[42]` arrives 49.7 ps after its budget, at the end of a long hop over the leaf. A trial top with the views read first (`top_views_first`) was worse in the flat check (setup -60.2 ps, tile 2's `in_data[27]` 89.5 ps late), because the views' input arcs are single values that ignore the input's slew, which reached 645 ps on that hop. The committed flow keeps the order of the recorded run, and the top still has to be held to the partitions' input budgets and slew by other means.

Every open item stands in `signoff/pending` with its figure and cause, and each figure below names the run that made it.

## Targets and results

Figures marked "estimate" rest on the SRAMs' typical-only timing view or, for the top's clock tree, on the partitions' views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 lookup per cycle | 1.00 | bench `+test=workload` in every sign-off run |
| Latency | at most 40 cycles | 36 | bench `+test=workload` in every sign-off run |
| Setup and hold at SS and FF with OCV, extracted | met | leaf setup +0.4 ps, hold +11.5 ps; tile hold +3.8 ps, setup met on every path but the `scan_out` output budget, 5.1 ps short (not met); top with the partitions as views: setup +20.8 ps, hold +10.5 ps (estimates) | sign-off runs of `signoff_closure` (`runs/signoff_closure.rst`) |
| Flat timing across the levels | met | func: setup +9.3 ps at SS, hold +11.5 ps at FF; shift: hold +10.1 ps at FF; two partition budgets missed at SS: tile 2's `in_data[42]` 599.7 ps after its mean clock against 550 ps, and each tile's `scan_out` 1.7 to 2.9 ps short (not met) | `scripts/flat_timing.tcl` on `signoff_closure` |
| Cells | tile 44,000, leaf 38,000, top 24,000 (locked) | 6,969, 3,646 and 6,211 at synthesis | sign-off runs |
| Utilization, tiles and leaf | 54% | tile 16.6%, leaf 11.3%; not met. The densest floorplan that routes globally (`FLOORPLAN=floorplan_dense`) reaches 17.3% and 13.5% at global route | `scripts/cell_mix.tcl` on `signoff_closure`; `runs/floorplan_attempts.rst` |
| Top channel width | at most 12 µm | widest 10.03 µm | `scripts/cell_mix.tcl` on `signoff_closure` |
| Tap arrivals | within 20 ps at SS | 9.3 ps routed and extracted | `scripts/clock_report.tcl` on `signoff_closure` |
| Clock skew, all flops | 100 ps | 98.6 ps at SS, 92.6 ps at FF | `scripts/clock_report.tcl` on `signoff_closure` |
| Insertion delay | at most 590 ps | 474.6 ps | `scripts/clock_report.tcl` on `signoff_closure` |
| Port registers against the mean arrival | within 30 ps | met in the clock check of every level's sign-off; the top's flow report reads at most +12.0 ps at SS and +19.4 ps at FF | sign-off runs of `signoff_closure` |
| Gate-enable setup margin | about 350 ps | 468.5 to 481.7 ps | `signoff_closure_top` |
| Hold buffers | under 10% of cell area | tile 5.3%, leaf 6.6%, top 0.5% | `scripts/cell_mix.tcl` on `signoff_closure` |
| SLVT cells | at most 32% | tile 0.2%, leaf 3.3%, top 0.7% | `scripts/cell_mix.tcl` on `signoff_closure` |
| Static IR drop | 1.0% per partition, 2.0% top | tile 0.18%, leaf 0.19%; top passes | sign-off runs of `signoff_closure` |
| Scan shift | every chain | all six chains of the top shift through | `scripts/scan_shift.sh` on `signoff_closure` |
| No unknown control or result output after reset (four-state) | none | RTL and final netlists pass; `scan_out` reads unknown after reset on the final netlists, since each chain ends on a datapath register without reset, and is not judged | `scripts/xcheck.sh` on `signoff_closure` |
| Idle power | at most 15% of workload power | 7.6% (2.89 mW idle against 38.06 mW, standard cells at TT) | `scripts/idle_power.sh` on `signoff_closure` |
| DRC and LVS | clean | every level passes both; the top's DRC runs on the sign-off's sample of 336 of its 1,677 windows | sign-off runs of `signoff_closure` |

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

`make -j3 signoff` rebuilds every level from a clean checkout to GDS, runs the sign-off of every level with `--record`, and then the project's own checks. The two partitions are built side by side at eight threads each. Each partition's sign-off starts as soon as its final views exist and runs beside the top's build, which starts only once both partitions are final and uses four threads. The top's sign-off runs last, on twelve cores. Every level is judged even when an earlier one fails, and the target fails if any run or check does. `build/` should be a link to a folder outside the checkout, and the configurations read the levels from `build/`. On the 15-core machine of that run the whole target took 4 hours 37 minutes (`runs/signoff_clean.rst`); on the machine of `signoff_closure` the partitions took 43 minutes from an empty folder.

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
