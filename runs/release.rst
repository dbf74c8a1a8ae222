Release 1.0
===========

This record covers the last changes to the flow, the closing build
``release_1_0`` that every figure of release 1.0 comes from, the hand-off
views built from it, and the release runs of the sign-off.

``release_1_0`` was made by ``make -j3 signoff`` in a clean checkout whose
build folder started empty, at commit ``e19f5f9``. Before the top's first
stage started, the checkout was moved forward to ``5e91f36``, whose only
change is the top's placement script (``flow/lpm_top/place.tcl``), which no
partition stage reads. Every stage of the run therefore ran with the files
of ``5e91f36``. Later commits change documents, records and the script that writes the
integration figures only.

A first build, ``closure_rerun`` (commit ``af9d133``, build folder empty),
gave the same partitions and stopped in the top's placement. The two
changes that followed are described below.

The tile's ECO markers
----------------------

The tile's ECO of ``closure_clean`` left 72 router markers. The ECO now
routes again every signal net that a marker names, for as long as the count
falls (commit ``af9d133``). On the tile that round found 62 nets and ended
with the same 72:

.. code-block:: text

   eco: 72 markers, 62 nets named in them to route again (round 1)
   [INFO DRT-0199]   Number of violations = 72.
   report: eco drc 72
   eco: after the ECO setup 22.5 ps, hold 11.9 ps, 0 pins over their slew limit

The count does not depend on the nets' wires. 57 of the 72 markers name a
net with one of the 268 hold buffers that the ECO inserts, so the cause lies
in where those buffers are placed or in their global route. The sign-off's
routing check reads 0 rule violations and 0 shorts over the whole routed
database, so no sign-off check reports them. The item stays open (design
review row 30); the leaf's ECO ends with 0 markers, and its round is never
entered.

A trial after the build (``tile_eco_full_reroute``) took the tile's ECO
result, destroyed the wires of all 10,298 signal nets, and routed them
afresh: global route with no overflow, then the same detailed router and
passes. It ended with 5 markers (three spacing, two shorts, three of them
near x = 90 um, where several of the ECO's markers lie) in 17 minutes at eight
threads:

.. code-block:: text

   trial: 10298 nets without wires
   [INFO DRT-0199]   Number of violations = 5.
   trial: markers 5

So most of the 72 come from the ECO's incremental route, which keeps the
old guides and wires around the new buffers, and not from the placement of
those buffers. A full route of the ECO result is a candidate fix; it has
not been timed or signed off, and it is not in the flow.

The hop buffers resized in place
--------------------------------

In ``closure_rerun`` the top's placement stopped on its legality check:

.. code-block:: text

    detour_99_downstream (BUFx12f_ASAP7_75t_SL) overlaps detour_98_downstream (BUFx6f_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

Repair had grown ten of the fixed hop buffers from ``BUFx6f`` to
``BUFx12f``, and a firm cell is not moved by legalization. The hop buffers
are now firm through global placement only and are then placed like any
other cell (commit ``e19f5f9``).

The top's global placement
--------------------------

With that change, the top's placement on the same partitions
(``release_top_place_trial``) completed but read setup -252 ps and 3,484
of overflow in its route estimate, with 31,083 cells where
``top_tie_lifted`` had 19,137. Global placement had diverged: between
iterations 340 and 350 its wire length rose by 136% at an overflow of 0.20,
the placer did not revert, and the cells spread over the whole free area,
so that the timing-driven repair that followed added 4,592 buffers:

.. code-block:: text

      340 |   0.2020 |  2.219078e+05 |   +1.44% |  3.90e-06 |
      350 |   0.2488 |  5.255029e+05 | +136.81% |  5.62e-06 |
   [INFO RSZ-0038] Inserted 4592 buffers in 2324 nets.

The top of ``top_tie_lifted`` had diverged at the same point (``GPL-0324``
at iteration 350) and was saved by the placer's revert to the snapshot of
iteration 344. The tile's views of the two builds differ by at most 1.01 in any figure
(ps or fF), and the leaf's are identical, so the placement sat on the edge of divergence in both.
The density penalty's step was limited to 2% an iteration (``-max_phi_coef
1.02``; the placer's default is 1.05) and, as a check, to 3%, each in a run
of global placement alone on the same inputs at eight threads:

.. list-table::
   :header-rows: 1

   * - Step limit
     - Divergence
     - Iterations
     - Overflow at the end
     - Wire length at the end
   * - 1.05 (default)
     - at iteration 350, not reverted
     - 361
     - 0.07
     - 973,000 um
   * - 1.03
     - none
     - 686
     - 0.10
     - 212,000 um
   * - 1.02
     - none
     - 1,048
     - 0.10
     - 201,000 um

The top takes 1.02 (commit ``5e91f36``). Its whole placement stage on the
closing partitions then reads setup +11 ps, overflow 0, 19,701 cells and all
232 hop buffers, and ``release_1_0`` repeated those figures exactly.

The closing build
-----------------

``release_1_0`` took 1 hour 43 minutes: the leaf was final after 23 minutes
and the tile after 38, both at eight threads side by side; the top was built
in 31 minutes at eight threads beside the partitions' sign-off; the top's
sign-off took 20 minutes and the project's checks 14. The tile's and the leaf's
final netlists and DEF files are byte for byte those of ``closure_rerun``,
and so are the top's copies of their views.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lpm_tile``
     - ``lpm_leaf``
     - ``lpm_top``
   * - Sign-off
     - OPEN on ``goals``
     - OPEN on ``goals``
     - OPEN on ``levels`` and ``goals``
   * - Checks passed
     - 27
     - 26
     - 27
   * - Setup at SS, extracted
     - +23.6 ps
     - +1.2 ps
     - +44.8 ps (partitions as views)
   * - Hold at FF, extracted
     - +15.0 ps
     - +10.6 ps
     - +15.1 ps
   * - Power, TT, workload
     - 39.7 mW
     - 39.0 mW
     - 234.9 mW (tiles counted at 0 mW)
   * - Static IR drop
     - 0.18%
     - 0.19%
     - 1.73%
   * - Router markers after the ECO
     - 72
     - 0
     - 0
   * - Die area
     - 20,298 um2
     - 19,969 um2
     - 164,985 um2

The top's stages, from its own reports:

.. code-block:: text

   report: place setup_slack_ns 0.011
   report: place overflow 0
   report: route overflow 0
   report: route_repaired hop budget late u_tile1/in_data[56] at 516.2 ps against 550 ps, margin 33.8 ps
   report: route drc 0
   eco: routed setup -42.6 ps, hold 7.9 ps, 4 pins over their slew limit
   report: eco drc 0
   eco: after the ECO setup -13.5 ps, hold 15.1 ps, 3 pins over their slew limit
   report: final hop budget late u_tile1/in_data[46] at 543.3 ps against 550 ps, margin 6.7 ps

The top's ECO cost the hop into ``u_tile1/in_data[46]`` at least 27 ps: the
routed top's worst hop had 33.8 ps of margin, and after the ECO that hop has
6.7 ps. Its last buffer, ``wire6940`` (``BUFx2``), drives the pin at 94.3 ps
against the top's 50 ps limit, and two other partition inputs are over it
too (``u_leaf/in_data[64]`` 91.5 ps, ``u_tile1/in_data[49]`` 71.5 ps). The
ECO's slew repair times the nets that it creates without wires
(``EST-0027 ... Using wire load models``) until the changed nets are routed
and extracted again, which is the likely cause; it has not been traced
further. The flow's own worst setup, -13.5 ps, is on that input's budget
arc, which is about 20 ps tighter than the budget that the flat check
measures; the sign-off of the top, which times the partitions through their
own views, reads +44.8 ps.

The project's checks at the end of the run:

.. code-block:: text

   flat_timing/func/slow      PASS   flat_timing func slow: setup WNS 23.9 ps, hold WNS 48.2 ps, every partition port within its budget
   flat_timing/func/fast      PASS   flat_timing func fast: setup WNS 236.8 ps, hold WNS 10.6 ps, every partition port within its budget
   flat_timing/shift/slow     PASS   flat_timing shift slow: setup WNS 4032.5 ps, hold WNS 48.2 ps, every partition port within its budget
   flat_timing/shift/fast     PASS   flat_timing shift fast: setup WNS 4488.9 ps, hold WNS 10.6 ps, every partition port within its budget
   clock_report/slow          PASS   clock_report func slow: skew 87.3 ps, insertion 473.6 ps, taps within 7.8 ps
   clock_report/fast          PASS   clock_report func fast: skew 83.3 ps, insertion 307.1 ps, taps within 22.7 ps
   cell_mix/lpm_tile          OPEN   cell_mix lpm_tile: utilization
   cell_mix/lpm_leaf          OPEN   cell_mix lpm_leaf: utilization
   idle_power                 PASS   idle_power: idle 2.708 mW is 7.0% of the workload's 38.819 mW (at most 15%)
   PASS run_checks: 13 checks, 2 open on the pending list

The flat check and the top's hop report agree on the worst hop within
0.2 ps (``u_tile1/in_data[46]``, +6.5 and +6.7 ps of margin). The skew
(87.3 ps) is within 100 ps with 12.7 ps to spare; it was 82.7 ps in
``top_tie_lifted``.

Hand-off views
--------------

``make -j3 handoff`` wrote every level's views from the finished build
without touching a database, ``make handoff-check`` read them back, and
``make handoff-faults`` fed each check a broken view:

.. code-block:: text

   PASS handoff_timing lpm_top shift fast: setup slack 4559.47 ps, sign-off 4559.50 ps, difference -0.03 ps
   PASS handoff_check: 30 checks
   PASS handoff_faults changed_output_delay: the timing check of lpm_tile failed as it should
   PASS handoff_faults: every check failed on its broken view and passed on intact views

All 30 checks pass, and the largest difference between a hand-off SDC's
worst slack and the sign-off's is 0.05 ps. The output-delay fault now moves
the tile's output budgets by 100 ps (the tile's worst setup path ends at an
output, so its slack fell from +23.60 to -76.39 ps).

Release runs
------------

``signoff run --release`` on each level, each into its own folder, on the
same build:

.. code-block:: text

   SIGNOFF FAIL lpm_tile (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF FAIL lpm_leaf (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL lpm_top (not signed off): 28 passed; failed: levels, goals; not applicable: lock, frozen, antenna, rebuilt

A release run allows nothing open, so the die-area goals fail there as they
stand open in the ordinary runs; nothing else fails. The checkout of the
build lies outside the project's folder, where the sign-off finds no lock
to compare, so ``lock`` reads N/A in every run of the build;
``signoff lock`` in the project's own folder at the same commit reads
``LOCK PASS`` (0 of 3 locked files missing or changed).

Release 1.0
-----------

Release 1.0 is ``release_1_0`` at commit ``5e91f36``. It is not signed off:
no level reads SIGNOFF PASS. What it holds:

- Every level passes every check of the sign-off except the die-area goal,
  and the top also its ``levels`` check, which waits for the partitions.
- The flat timing across the levels passes in both modes at both corners,
  with every partition port within its budget, and the clock report passes
  skew, insertion delay and the tap spread.
- The hand-off views of every level, built from the final databases and
  checked as an integrator reads them.

Listed misses, each with its best figure and cause:

.. list-table::
   :header-rows: 1

   * - Item
     - Best figure
     - Cause
     - Run
   * - ``lpm_tile:goals``, die area 13,750 um2
     - 20,298 um2 routed and signed off; 19,809 um2 at global route with
       ``FLOORPLAN=floorplan_dense``
     - eight memories in a row with every pin on one edge, the channels
       that their pins need and the band between them take more area than
       1,400 um2 of cells can fill at 54%
     - ``release_1_0``; ``runs/floorplan_attempts.rst``
   * - ``lpm_leaf:goals``, die area 12,844 um2
     - 19,969 um2 routed and signed off; 18,566 um2 at global route with
       ``FLOORPLAN=floorplan_dense``
     - the same memory row and band, with about 950 um2 of cells
     - ``release_1_0``; ``runs/floorplan_attempts.rst``
   * - ``lpm_top:goals``, die area 117,800 um2
     - 164,985 um2
     - the die follows the partitions' outlines, with channels of at most
       12 um
     - ``release_1_0``
   * - ``lpm_top:levels``
     - both partitions OPEN on their goals alone
     - the partitions' goals
     - ``release_1_0``
   * - Utilization of the tile and the leaf (``cell_mix``,
       ``check_floorplan``), 54%
     - 16.6% and 11.5% routed
     - as for the die-area goals
     - ``release_1_0``

Known weaknesses that no check fails on, listed in the README: the tile's
72 ECO router markers, the three partition inputs over the top's 50 ps slew
limit, and the flow's -13.5 ps on one budget arc.

``make ci`` passes in a clean clone with an empty HOME at commit ``3ced7b4``
(10 of 10 steps, 119 s).
