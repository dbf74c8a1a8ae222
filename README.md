# Burlap-LPM

Burlap-LPM is a 64-bit longest-prefix-match route lookup engine for one 400GbE port of a data-center router line card. It is a pipelined multibit trie that accepts one lookup or table write per cycle at 1.0 GHz and returns every result a fixed 36 cycles later. It is built hierarchically in ASAP7: a top level with four copies of one stage tile and one leaf partition, 46 SRAM macros and about 119,000 cells.

![Placed top level](runs/lpm_top_place.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 °C | not measured yet | none yet |
| Throughput | 1 lookup per cycle | not measured yet | none yet |
| Latency | at most 40 cycles | not measured yet | none yet |
| Cells | tile 44,000, leaf 38,000, top 24,000 | not measured yet | none yet |
| Utilization, tiles and leaf | 54% | not measured yet | none yet |
| Top channel width | at most 12 µm | not measured yet | none yet |
| Clock skew | 100 ps | not measured yet | none yet |
| Insertion delay | at most 590 ps | not measured yet | none yet |
| Tap arrivals | within 20 ps at SS | not measured yet | none yet |
| Hold at SS and FF with OCV | met | not measured yet | none yet |
| Hold buffers | under 10% of cell area | not measured yet | none yet |
| SLVT cells | at most 32% | not measured yet | none yet |
| Idle power | at most 15% of workload power | not measured yet | none yet |
| Static IR drop | 2.0% top, 1.0% per partition | not measured yet | none yet |

## Status

The design is not signed off. No level has been routed yet.

## Tools

- the installed `signoff` command, which is the project's sign-off
- OpenROAD and the ORFS ASAP7 platform files (`$FLOW_HOME/platforms/asap7`)
- Yosys with its built-in `read_slang`
- Verilator and Icarus Verilog
- KLayout
- Python 3
- make

## Use

Run the checks that CI runs with `make ci`. Place every level with `make place`. Rebuild every level from a clean checkout to GDS and run the full sign-off with `make signoff`, which takes hours.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model, table compiler and its self-test |
| `tests/cases/` | test inputs written for this project |
| `tests/fixtures/` | test inputs taken from elsewhere |
| `designs/` | design descriptions for each level |
| `constraints/` | SDC files by level and mode |
| `flow/` | synthesis, floorplan, power grid, placement, clock tree, routing and ECO scripts |
| `scripts/` | project checks, including the floorplan check |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface specification, constraints, design review and integration notes |
