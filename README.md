# Burlap-LPM

Burlap-LPM is a 64-bit longest-prefix-match route lookup engine for one 400GbE port of a data-center router line card. It is a pipelined multibit trie that accepts one lookup or table write per cycle at 1.0 GHz and returns every result a fixed 36 cycles later. It is built hierarchically in ASAP7: a top level with four copies of one stage tile and one leaf partition, and 46 SRAM macros. Synthesis gives about 36,600 cells, against the plan's estimate of 119,000.

![Routed leaf partition](runs/lpm_leaf_final.png)

The picture shows the routed leaf (`runs/lpm_leaf_route.rst`). The placed tile and top are in `runs/lpm_tile_place.png` and `runs/lpm_top_place.png`.

## Status

The design is not signed off. The leaf is routed, and its whole sign-off run leaves slack, slew and the RTL comparison open. The tile and the top are placed and their clock trees are built, but neither has finished detailed routing in a committed run. Every open item stands in `signoff/pending` with its figure and cause. The leaf's sign-off figures come from the flow and RTL of commit `3ba4e3d`, and every other figure from the run that the table names, each of which gives its commit in `runs/runs.csv`.

## Targets and results

Figures marked "estimate" rest on placement parasitics or on the SRAMs' typical-only timing view.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 lookup per cycle | 1.00 | bench `+test=workload` |
| Latency | at most 40 cycles | 36 | bench `+test=workload` |
| Placed setup slack, slow corner | within 50 ps of the period | tile 0 ps, leaf −5 ps, top 0 ps (estimate, ideal clocks) | `tile_routability`, `leaf_routability`, `top_place` in `runs/runs.csv` |
| Setup and hold at SS and FF with OCV, extracted | met | leaf: setup −5.0 ps at SS, hold −19.8 ps at FF; tile and top not run | leaf sign-off run, `runs/lpm_leaf_signoff.rst` |
| Cells | tile 44,000, leaf 38,000, top 24,000 (locked) | 6,731, 4,203 and 5,483 at synthesis | `runs/synthesis.rst` |
| Utilization, tiles and leaf | 54% | tile 16.7%, leaf 11.8%; not met | `tile_route_fixed`, `leaf_routed` |
| Top channel width | at most 12 µm | 10.0 and 5.9 µm | `runs/lpm_top_floorplan.rst` |
| Tap arrivals | within 20 ps at SS | 10.2 ps (estimate) | `runs/lpm_top_clock_tree.rst` |
| Clock skew, all flops | 100 ps | 151 ps (estimate); not met | `runs/lpm_top_clock_tree.rst` |
| Insertion delay | at most 590 ps | 623 ps (estimate); not met | `runs/lpm_top_clock_tree.rst` |
| Port registers against the mean arrival | within 30 ps | top 22.2 ps, tile 26.5 ps, leaf 19.7 ps (estimate) | `runs/lpm_top_clock_tree.rst`, `runs/lpm_tile_clock.rst`, `runs/lpm_leaf_route.rst` |
| Gate-enable setup margin | about 350 ps | 389 ps (estimate) | `runs/lpm_top_clock_tree.rst` |
| Hold buffers | under 10% of cell area | leaf 9.5%; tile and top not measured on a final database | `scripts/cell_mix.tcl` on the routed leaf |
| SLVT cells | at most 32% | leaf 1.5% | `scripts/cell_mix.tcl` on the routed leaf |
| Static IR drop | 1.0% per partition, 2.0% top | leaf 0.19%; tile and top not measured | leaf sign-off run, `runs/lpm_leaf_signoff.rst` |
| Idle power | at most 15% of workload power | not measured | none |
| DRC and LVS | clean | leaf passes both; tile and top not run | leaf sign-off run, `runs/lpm_leaf_signoff.rst` |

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

Run the checks that CI runs with `make ci`. Place every level with `make place`. Rebuild every level from a clean checkout to GDS and run the sign-off of every level and the project's own checks with `make signoff`, which takes hours. `make checks` runs the project's own checks alone.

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
| `doc/` | specification, interface specification, constraints, checks, design review and integration notes |
