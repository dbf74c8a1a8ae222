# Burlap-LPM

Burlap-LPM is a 64-bit longest-prefix-match route lookup engine for one 400GbE port of a data-center router line card. It is a pipelined multibit trie that accepts one lookup or table write per cycle at 1.0 GHz and returns every result a fixed 36 cycles later. It is built hierarchically in ASAP7: a top level with four copies of one stage tile and one leaf partition, and 46 SRAM macros. Synthesis gives about 36,600 cells, against the plan's estimate of 119,000.

![Routed top level](runs/lpm_top_final.png)

The picture shows the routed top of `release_1_1` with its partitions as blocks (`runs/release_1_1.rst`). The hop from tile 1 to tile 2 runs down the column west of the result macros and the leaf. The routed tile and leaf of the same run are in `runs/lpm_tile_final.png` and `runs/lpm_leaf_final.png`.

## Status

Release 1.1 is the current release: the build `release_1_1` of commit `2b859c3` (`runs/release_1_1.rst`). It was made by `make -j3 signoff` in a clean checkout whose build folder started empty, at commit `7605b67`; the checkout was moved forward twice while it ran, to `97bf819` when the top's ECO stopped and to `2b859c3` when the top's sign-off found a clock slew miss, and the stages whose inputs changed ran again (the record gives each step). Every stage's inputs are those of `2b859c3`: the stages are redone on a change of their inputs' content, and the tile's and the leaf's ECO databases, redone at `97bf819`, agree by sha256 with the first pass. Later commits change documents, records and the script that writes the integration figures only. To rebuild it, check out `2b859c3` in a clean clone beside the tools, point `build/` at an empty folder, and run `make -j3 signoff`, then `make -j3 handoff` and `make handoff-check`. Release 1.0 (`5e91f36`, `runs/release.rst`) stays buildable from its commit.

Release 1.1 differs from release 1.0 as follows:

- In test mode `req_ready` follows `rst_n`, so no transfer is accepted on an edge at which `rst_n` holds the logic in reset; before, it fell two edges late and a lookup offered then was lost. The bench run `+test=test_reset` fails on release 1.0's RTL and passes now. Mission mode is unchanged. This is the only RTL change after the freeze, and it is in the top.
- The project's checks give one verdict for each cell-mix item at each level, and a pending row holds open only the check that it names in full. In release 1.0 the single row `cell_mix` (the partitions' utilization) would have turned a hold-buffer, SLVT or channel miss at any level into an open item. `tests/run_checks_faults.sh` shows the driver failing on such misses.
- The flat timing check derates the 40 memories of the tiles and the leaf by 10%, as their own sign-off does; it gave them 5% before. Its worst slacks are unchanged on this layout, and the worst memory read paths move by 10.9 ps.
- The partitions time every input at the top's 50 ps slew limit (a `BUFx4` with a 50 ps edge and 11 fF on the port), and their views are written at that model's slews.
- The ECO times every net that its repair touches by its incremental global route, extracts and repeats, each round after the first in a session of its own; at the top a round may not leave a hop more than 1 ps below its routed margin under 20 ps. Every detailed route of the ECO starts from the database, so the router's marker count equals the sign-off's.
- The top's flow counts each partition's budget from its late clock, as the flat check does.
- Each `scan_out` is gated with `test_mode`, so it reads 0 in mission mode, and `scripts/xcheck.sh` judges every bit.
- Registers that the tree builder leaves on a top clock net beside tree buffers get a leaf buffer of their own, which keeps their clock slew under the sign-off's 60 ps.

The sign-off of each level reads SIGNOFF OPEN, with every check passed except these, each on the pending list (`signoff/pending`) with its figure and cause:

- `goals` at every level: the die-area goal, the outline at 54% utilization. The tile is 20,298 µm² against 13,750, the leaf 19,969 against 12,844 and the top 164,985 against 117,800. A row of eight memories whose pins all face one 84 µm edge, with the channels that their pins need and the band between them, takes more area than the logic can fill at 54%. Three floorplans were tried (`runs/floorplan_attempts.rst`); the densest that routes globally saves 2.4% (tile) and 7.0% (leaf) and has had no detailed route or sign-off, so the routed floorplan is kept.
- `levels` at the top, which follows from the partitions' goals.

The release runs (`signoff run --release`, where nothing may be open) read SIGNOFF FAIL at every level on the same items and on nothing else. The project's own checks pass (`make signoff` ends with `PASS run_checks: 19 checks, 2 open on the pending list`); the two open ones are `cell_mix/lpm_tile/utilization` (16.4%) and `cell_mix/lpm_leaf/utilization` (11.4%) against 54%.

Known weaknesses:

- The tile's route stage reached one memory pin across the memory's obstruction on a rebuild of the release 1.0 files (design review row 34). The route of `release_1_1` does not have it, and nothing prevents it.
- The flow's hold budget arcs count from the early clock, 18 to 20 ps earlier than the flat check, which errs on the safe side.
- The flow checks no clock slew against the sign-off's 60 ps limit; the sign-off's clock check is the only one.
- `equiv` leaves `scan_out` uncompared, as `[[inserted]]` lists it, so no proof covers its gate; the four-state and scan shift simulations run it.

## Targets and results

Every figure is from `release_1_1` at commit `2b859c3` (`runs/release_1_1.rst`). Figures marked "estimate" rest on the SRAMs' typical-only timing view or, for the top's clock tree, on the partitions' views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 lookup per cycle | 1.00 | bench `+test=workload` in every level's sign-off |
| Latency | at most 40 cycles | 36 | bench `+test=workload` in every level's sign-off |
| Setup and hold at SS and FF with OCV, extracted | met | tile setup +20.0 ps, hold +13.7 ps; leaf setup +1.9 ps, hold +12.6 ps; top with the partitions as views setup +25.1 ps, hold +13.0 ps (estimates) | every level's sign-off |
| Flat timing across the levels | met | func setup +25.1 ps at SS, hold +10.2 ps at FF, with the partitions' memories derated by 10%; every partition port within its budget in both modes at both corners; the worst hop input is `u_tile2/in_best[9]`, +23.2 ps in the flat check and +21.1 ps in the top's own hop report | `scripts/flat_timing.tcl` |
| Cells | the planned size, tile 14,000, leaf 8,400, top 11,000 (locked) | 6,969, 3,646 and 6,109 at synthesis | every level's sign-off |
| Utilization, tiles and leaf | 54% | tile 16.4%, leaf 11.4%; not met. The densest floorplan that routes globally (`FLOORPLAN=floorplan_dense`) reaches 17.3% and 13.5% at global route | `scripts/cell_mix.tcl`; `runs/floorplan_attempts.rst` |
| Die area | tile 13,750 µm², leaf 12,844 µm², top 117,800 µm² (goals) | 20,298, 19,969 and 164,985 µm²; not met | every level's sign-off |
| Top channel width | at most 12 µm | widest 10.26 µm, the band below the leaf | `scripts/cell_mix.tcl` on the top |
| Tap arrivals | within 20 ps at SS | 12.1 ps routed and extracted (27.4 ps at FF) | `scripts/clock_report.tcl` |
| Clock skew, all flops | 100 ps | 69.0 ps at SS, 77.0 ps at FF | `scripts/clock_report.tcl` |
| Insertion delay | at most 590 ps | 482.9 ps | `scripts/clock_report.tcl` |
| Port registers against the mean arrival | within 30 ps | met in the clock check of every level's sign-off; the top's farthest is 15.8 ps from the mean at SS | every level's sign-off; the top's final report |
| Gate-enable setup margin | about 350 ps | 447.3 to 460.1 ps | the top's final report |
| Hold buffers | under 10% of cell area | tile 4.5%, leaf 7.1%, top 0.8% | `scripts/cell_mix.tcl` |
| SLVT cells | at most 32% | tile 0.6%, leaf 2.5%, top 4.1% | `scripts/cell_mix.tcl` |
| Static IR drop | 1.0% per partition, 2.0% top | tile 0.22%, leaf 0.19%, top 1.73% | every level's sign-off |
| Scan shift | every chain | all six chains of the top shift through | `scripts/scan_shift.sh` |
| No unknown control or result output after reset (four-state) | none | RTL and final netlists pass, every `scan_out` bit included | `scripts/xcheck.sh` |
| Idle power | at most 15% of workload power | 7.2% (2.79 mW idle against 38.66 mW, standard cells at TT) | `scripts/idle_power.sh` |
| DRC and LVS | clean | every level passes both; each level's ECO router ends with 0 markers | every level's sign-off |
| Hand-off views | every view links, its pins agree and its SDC gives sign-off's slack within 1 ps | 30 checks pass, worst difference 0.05 ps; each fault case fails | `make handoff-check`, `make handoff-faults` |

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

`make -j3 signoff` rebuilds every level from a clean checkout to GDS, runs the sign-off of every level with `--record`, and then the project's own checks. The two partitions are built side by side at eight threads each. Each partition's sign-off starts as soon as its final views exist and runs beside the top's build, which starts only once both partitions are final and uses eight threads. The top's sign-off runs last, on twelve cores. Every level is judged even when an earlier one fails, and the target fails if any run or check does. `build/` should be a link to a folder outside the checkout, and the configurations read the levels from `build/`. In `release_1_1`, on a 15-core machine with 48 GiB, the leaf was final 21 minutes and the tile 42 minutes after the start from an empty build folder; the top's last pass took 23 minutes from routing to GDS, the top's sign-off 19 and the checks 13 (`runs/release_1_1.rst`). Release 1.0's whole target took 1 hour 43 minutes (`runs/release.rst`).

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
