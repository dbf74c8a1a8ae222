Top: first whole sign-off run
=============================

The run was ``signoff run signoff/lpm_top.toml --record`` (47 minutes) on the routed top
of ``top_final`` (``runs/lpm_top_route.rst``), with the tile's and the
leaf's final streams, abstracts and timing views. The top itself had been
placed and routed on the leaf's final views and the tile's views written
from its clock tree database, because the tile's routing finished only
after the top's had started. Timing at this level reads the partitions by
their views and the memories by their typical model, so its figures are
estimates.

Most of the items that failed in the run were pending rows written before
any top database existed, under which nothing failed any more::

    fail pending/*: nothing fails under the pending row lpm_top:slack: remove the row

Those rows were removed. Under them, size, equiv, rtl, gatesim, crossings,
placement, grid, power, ir, routing, parasitics, corners, slack, clocks,
sdc, constrained and exceptions pass, with bench, coverage and mutants, in
both modes at every corner. The router's layout has no marker at the top,
and the static drop over the M9 pins passes.

What the run found open:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause
   * - structure
     - 7 constant outputs (``res_data[7:1]``) and 37 unread inputs
       (``req_data[124:88]``)
     - reserved packet fields of the interface specification; listed under
       ``[[allow]]`` with that reason after the run started
   * - lvs
     - ``lpm_tile`` and ``lpm_leaf`` are not drawn as in their library, so
       the connections were not traced
     - the top's stream merges each partition's stream by cell name, and
       cells that both streams name alike are likely taken from the top's
   * - electrical
     - 64 pins over 320 ps at SS and TT, worst 357 ps
     - one result-select net of 115 loads on a ``BUFx10`` under the result
       memories
   * - macros
     - the tile's LEF differs from the one the layout was made with, in
       the obstructions only
     - the top was routed on the tile's clock-tree abstract
   * - drc
     - 5,779 M2 minimum-area, 1,254 M4 spacing, 1,090 M3 width and other
       markers of the kit's rules, clustered near (196 to 207, 115 to 119)
       um at the leaf's corner, and the partitions' cells differ from their
       own streams
     - likely the same stream merge as under lvs; not yet read marker by
       marker
   * - levels
     - the tile has not passed a whole run, and no run of the leaf's own has
       judged its stream as written again after the recorded run
     - two router markers at one memory pin in each partition

The project's own checks on the same databases (``make checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``xcheck/rtl``
     - pass, no unknown output in 355 cycles after reset
   * - ``xcheck/final``
     - fail, ``scan_out`` unknown in every cycle; each chain ends on a
       datapath flop without reset, and the control outputs are known
   * - ``scan_shift/lpm_top``
     - pass, six chains shift through the final netlists
   * - ``flat_timing/func/slow``
     - pass, setup +40.9 ps, hold +23.4 ps, every partition port within
       its budget
   * - ``flat_timing/func/fast``
     - setup +253.1 ps and hold +8.2 ps pass; every partition's outputs
       change 18.4 to 22.1 ps after its mean edge, against the 30 ps that
       its budget counts on
   * - ``flat_timing/shift/slow``
     - setup −174.0 ps from the raw ``rst_n`` into the tiles' flops against
       the top's 800 ps bound; the port check finds no clocked register in
       ``u_tile0`` in shift mode
   * - ``flat_timing/shift/fast``
     - setup and hold pass; the same port check failure
   * - ``clock_report``
     - skew 95.0 ps and insertion 505.9 ps at SS pass; the taps spread over
       34.2 ps against 20 ps
   * - ``cell_mix``
     - hold buffers and SLVT pass at every level, the top's six channels are
       at most 10.03 um; the partitions' utilization is missed
   * - ``idle_power``
     - pass, the idle window draws 2.80 mW of standard-cell power at TT,
       7.5% of the sustained workload's 37.52 mW

``make checks`` ended with ``PASS run_checks: 13 checks, 7 open on the
pending list``.

The run's verdict was ``SIGNOFF FAIL lpm_top (not signed off)``, with the
stale rows counted as failures and structure, macros, drc, lvs, electrical
and levels open. Its figures (``runs/signoff.csv``) include setup +40.9 ps
and hold +10.6 ps over both modes and corners, 194.7 mW on the workload at
TT with each tile counted at its own run's 39.6 mW, and 6,211 cells at
synthesis.
