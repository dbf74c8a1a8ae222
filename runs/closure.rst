Closing every level
===================

This record covers the changes that took the design from ``signoff_closure``
to the closing build ``closure_clean``, the trials that decided them, and
the sign-off of that build. In ``closure_clean`` the partitions were
built and signed off by ``make -j3 signoff`` in a clean checkout whose build
folder started empty at commit ``c1460fe``. The top's first placement in
that run spent over 20 minutes in its congestion estimate, so the top was
stopped and rebuilt from its floorplan by ``make top-final`` at commit
``5707b59``, which changes only the top's thread count (eight, since the
partitions were final) and the estimate's iterations. The top's sign-off and
the project's checks then ran as the ``signoff`` target runs them.

The top timed through its partitions
------------------------------------

The top's flow read the partitions' timing views after its constraints, so
its timing graph had no arc through a partition, and neither repair nor the
router saw a hop. The flat timing of ``signoff_closure`` found tile 2's
``in_data[42]`` 49.7 ps past its 550 ps budget at SS. Read with the views
first, the same routed top shows why:

.. code-block:: text

      57.1  165.8   30.6  812.8 ^ wire4637/Y (BUFx4f_ASAP7_75t_L)
           645.4  215.8 1028.6 ^ u_tile2/in_data[42] (lpm_tile)
                         -67.1   slack (VIOLATED)

The hop from tile 1 to tile 2 runs straight over result macro 0 and the
leaf, where the top can place no cell, so its last repeater stood in the
channel above the leaf and drove 57 fF across it. Reading the views first
was not enough on its own (``top_views_first``, flat setup -60.2 ps),
because each view's setup arc for an input is the partition's own need
(about 45 ps), far looser than its budget, and takes no account of slew.

The fix has four parts:

- Every top stage reads the views ahead of the constraints (``load_stage``
  with the top's ``read_level_views``).
- The top's copies of the views carry each input's budget window as its
  setup and hold arcs on ``clk``, from the mean latency of the partition's
  registers that the view's own session measures
  (``flow/lib/view_budget.tcl``, ``flow/lpm_top/budget_view.py``). For the
  tile at SS the setup arc is 1000 - 30 - 550 - 164.5 = 255.5 ps.
- Each input carries a ``max_transition`` of 50 ps. The partitions are
  signed off with a ``BUFx4`` at every input, 7 to 17 ps of slew, which no
  top buffer reaches through a wire (``RSZ-0090 ... Best achievable
  transition time is 7.262ps`` at FF), so the top holds its own 50 ps
  budget, and the flat timing times the partitions' logic with the slews
  that the top delivers.
- Hops whose straight route crosses a block are led through two fixed
  buffers in the free column west of the blocks that they cross, one beside
  each partition, so that repair can place repeaters along the whole hop
  (``place: 116 hops led through buffers at x 190.1 um``). The band below
  the leaf, where the leaf's and tile 2's pins face each other, is widened
  from 6 to 10.26 um, because at 6 um the buffers of 23 of those inputs were
  legalized into the column beside it and their pins ended at up to 116 ps.

The top's flow now reports every partition input against its window as the
flat check measures it (``report: final hop budget``). On the routed top of
``signoff_closure`` that report read ``u_tile2/in_data[42] at 597.2 ps``,
where the flat check read 599.7 ps. The trial ``top_hops_trial`` (the
partitions of ``signoff_closure``, the top rebuilt with the first three
parts and the hop buffers, band at 6 um) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_closure``
     - ``top_hops_trial``
   * - Flat setup at SS
     - +9.3 ps
     - +20.7 ps
   * - Flat hold at FF
     - +11.5 ps
     - +11.5 ps
   * - Worst input budget at SS, flat check
     - ``u_tile2/in_data[42]`` -49.7 ps
     - ``u_tile3/in_data[49]`` +30.6 ps
   * - Same, the top's own report
     - none
     - +28.8 ps
   * - Top flow setup and hold
     - +20.8 ps, +10.5 ps (views without budgets)
     - +9.6 ps, +10.8 ps

The tile's outputs still missed in that trial, since its partitions were
the old ones.

The scan_out budget and the budget reference
--------------------------------------------

The tile's ``scan_out`` missed its 780 ps output budget by 5.1 ps at SS.
The chain was ordered by nearest neighbour from ``scan_in`` and ended on a
register far from the pin, and repair had put that register's output and
the ``scan_out`` buffer behind one ``BUFx8`` with functional loads. The
chain now ends on the scan flop nearest ``scan_out``, whose own buffer
drives a net that repair leaves alone. On the tile that flop is 5.6 um from
the pin, and on the leaf 9.1 um.

The flow also read that budget 16 ps easier than sign-off. Its stages read
the constraints before any wire had delay, and ``at_mean_arrival`` then
picked a register whose clock came at 205.2 ps, where sign-off's register
(``stage3_data[85]``) comes at 189.2 ps. The route, ECO and finish stages
now read the constraints again once the wires have delay, and a session
with both corners takes the register that sign-off picks at the slow
corner. OpenSTA keeps one reference pin for each port and clock edge, so
hold shares it.

A side build of both partitions with these two changes, before the input
transition budget (``budget_reference_trial``), gave:

.. code-block:: text

   192.7 ^ stage3_internal_count[39]$_DFF_P_/CLK
   284.1 v stage3_internal_count[39]$_DFF_P_/QN
   353.0 v scan_out_buffer/Y (BUFx4_ASAP7_75t_R)
   353.8 v scan_out (out)
                             26.4 slack (MET)

The tile's setup rose from -5.1 to +23.4 ps and its hold from +3.8 to
+15.0 ps. The leaf, which now saw its budgets as sign-off does, read -1.9 ps
on ``out_leaf_result[15]``, a register clocked 17 ps after the mean whose
path is already an SLVT inverter and buffer, and which repair may not
resize. The ECO now swaps a scan flop that launches an output short of its
budget to its SLVT twin, which keeps its footprint and wires. On that leaf
the swap alone took the path from -1.9 to +0.5 ps.

Two ECO routes of these builds stopped with ``DRT-1231`` (a pin without an
access point, on a net that the ECO had not touched). The ECO now destroys
that net's wires and routes again, at most three times.

Library scripts
---------------

The top kept its own copies of the stitch, route, finish and GDS scripts.
Each is now one library script with level settings, and the top's extra
reports are in ``flow/lpm_top/finish_reports.tcl``. The partitions' finish
and GDS outputs of ``signoff_closure`` came out byte for byte the same from
the library scripts, and the leaf's route reports matched line for line.
Two report files had never been written, because ``tee`` was given its
command in braces, and now are.

A first closing build
---------------------

A first closing build (``closure_first``, commits ``f86284a`` to
``2bf8c48``) gave the partitions' inputs a transition budget of 50 ps for
setup and 10 ps for hold in place of the ``BUFx4``, so that the top's limit
would equal the slew that the partitions were signed off with. It was
stopped after the partitions' sign-off:

.. code-block:: text

   FAIL  sdc   fail driver/func: in_best[0], in_best[10], in_best[11] and 114 more:
               no set_driving_cell for both edges, min and max
   [INFO RSZ-0032] Inserted 389 hold buffers.            (tile ECO)
   FAIL  lvs   fail shorts: 1 shorts: VDD to u_mem_b0_c2.read_data[99]
   FAIL  electrical  fail slew/func/SS: 27 pins over; worst channel_feed_2_243/A 1.16 ns

The sign-off requires a driving cell on every input, and the sharp hold edge
took 389 hold buffers into the tile's ECO, whose routing then shorted a
memory pin to VDD and left 27 pins over the slew limit. The partitions went
back to the ``BUFx4`` and the top keeps its own 50 ps budget. The leaf of
that build read setup +2.6 ps and hold +11.2 ps at sign-off.

Sign-off of closure_clean
-------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power (TT, workload)
     - Open
   * - ``lpm_tile``
     - SIGNOFF OPEN
     - +23.4 ps
     - +15.0 ps
     - 39.7 mW
     - goals (die area 20,298 um2 against 13,750 um2)
   * - ``lpm_leaf``
     - SIGNOFF OPEN
     - +1.2 ps
     - +10.6 ps
     - 39.0 mW
     - goals (die area 19,969 um2 against 12,844 um2)
   * - ``lpm_top``
     - not run
     - 
     - 
     - 
     - the build had not finished

The tile's first sign-off in this run failed only on the pending row of the
``scan_out`` budget, under which nothing failed any more. With the row
removed, the tile's sign-off was repeated on the same layout and reads
SIGNOFF OPEN on its goal alone. The leaf's ECO swapped
``out_leaf_result[15]`` to its SLVT twin (``eco: out_leaf_result\[15\]$_DFF_P_
to SDFHx1_ASAP7_75t_SL ... at -0.8 ps``) and ended at +1.1 ps, which the
sign-off reads as +1.2 ps.

The tile's ECO stopped once on ``DRT-1231`` at ``stage3_data[74]/D`` and
routed again. Its router left 72 markers, 31 of them shorts (for example
``net:VDD net:memory_write_data\[16\]`` on M3), which the sign-off's LVS and
its DRC on 44 of the tile's 220 windows do not report. They are listed as an
open weakness until a DRC over every window has read them.

The top of ``closure_clean`` was still in its global route when this record
was written. Its first placement in the run spent more than 20 minutes in
the congestion estimate, and the rebuilt top's estimate, cut to five
iterations, read 10,191 of overflow, about 6,500 markers of it in the
6 um channel between result macros 0 and 1 and over them (x 200 to 240 um,
y 180 to 320 um), where the result memories' write data enters
(``net10230: u_result_m1.u_ram/wd_in[67] ... u_result_m0.u_ram/wd_in[67]
... wire10230/Y (BUFx12f) @185.956,277.695``). The trial tops over the old
partitions routed there with no overflow. The route stage's global route was
still at its 18th extra iteration after 22 minutes, about 2.5 minutes an
iteration, and was stopped as not converging.

The placements differ where the write data enters the result macros. In the
band trial the gates that drive ``wd_in`` of result macro 1 stand in the
channel beside its pins, and in the closing top they stand west of macro 0,
with a ``BUFx12f`` each driving 33 um across it:

.. code-block:: text

   band trial:  wd_in[67] driver _09468_ INVx2_ASAP7_75t_R @232.864,290.655
   closing top: wd_in[67] driver wire10230 BUFx12f_ASAP7_75t_R @185.956,277.695

Over the macro only M6 runs horizontally, so those nets crowd it. A region
that held the result stage's 487 cells east of the spine column made global
placement diverge (``GPL-0307``) and was not kept. A routability-driven
placement of the same top read the same estimate (overflow 10,216) with the
write-data gates again west of the macro, and its clock tree stage then
stopped on ``DPL-0033``, because repair had sized a fixed hop buffer up to
``BUFx12f`` over its neighbour (``detour_103_downstream ... overlaps
detour_102_downstream``). The hop buffers stay fixed through every stage, so
repair must not resize them; that is open. At placement every scan flop of the top still has its scan input on one tie
cell (991 pins), which the band trial placed at (106.9, 184.3) um and the
closing top at (181.4, 221.8) um, and the write-data registers followed it.
With those pins lifted off the tie net during global placement alone, the
closing top's estimate read no overflow at all:

.. code-block:: text

   closing top:        Total  10377523  1034595  9.97%  21 / 3 / 10191
   tie net lifted:     Total  10377396   410369  3.95%   0 / 0 /     0

The top's placement now lifts the tie net in that way (commit
``f255db3``). A top built so on the closing partitions (``top_tie_lifted``, in
a side folder from commit ``e999f70`` with the same change, at eight
threads) routed with no overflow and no router marker. Its flow ended at
setup -1.2 ps on the tile 3 to leaf hop, which is the budget arc's
check with the capture clock's early arrival, while the same hop reads
+17.6 ps in the top's hop report and +16.2 ps in the flat check
(``u_leaf/in_data[59]`` at 532.4 and 533.8 ps against 550 ps). Its flat
timing and clock report, run on its sign-off netlists and parasitics with
the closing partitions, pass:

.. code-block:: text

   PASS flat_timing func slow: setup WNS 34.9 ps, hold WNS 48.2 ps, every partition port within its budget
   PASS flat_timing func fast: setup WNS 274.4 ps, hold WNS 10.6 ps, every partition port within its budget
   PASS flat_timing shift slow: setup WNS 4039.4 ps, hold WNS 46.2 ps, every partition port within its budget
   PASS flat_timing shift fast: setup WNS 4470.7 ps, hold WNS 10.6 ps, every partition port within its budget
   PASS clock_report func slow: skew 82.7 ps, insertion 470.6 ps, taps within 3.6 ps
   PASS clock_report func fast: skew 74.2 ps, insertion 305.4 ps, taps within 17.5 ps

Its sign-off (run without ``--record``) passes every check, DRC, LVS, slack, electrical, clocks and IR included, and reads ``SIGNOFF FAIL lpm_top (not signed off): 27 passed; failed: record; open: levels, goals``: ``record`` fails because its figures were compared with the earlier run's in ``runs/signoff.csv`` (``cell_area_um2: 1331.1, recorded as 1219.1``), and ``levels`` and ``goals`` are open on the die areas. It is not the closing build, because its top was built
outside the one ``make signoff`` run, so the pending list and the README
keep the closing build's state. The top's
sign-off, the flat timing, the clock report and the hand-off views of
``closure_clean`` are therefore not available.

Flat timing over the closing partitions
---------------------------------------

With no closing top, the flat timing was run on the tile's and the leaf's
sign-off netlists and parasitics of ``closure_clean`` under the routed top
of ``top_hops_trial`` (run ``mixed_flat``, netlists and parasitics named by
``NETLIST_*`` and ``SPEF_*``). The hops are then the trial's, timed into the
closing partitions. Every check passes in both modes at both corners:

.. code-block:: text

   PASS flat_timing func slow: setup WNS 20.7 ps, hold WNS 48.2 ps, every partition port within its budget
   PASS flat_timing func fast: setup WNS 259.5 ps, hold WNS 10.6 ps, every partition port within its budget
   PASS flat_timing shift slow: setup WNS 4082.4 ps, hold WNS 48.2 ps, every partition port within its budget
   PASS flat_timing shift fast: setup WNS 4511.3 ps, hold WNS 10.6 ps, every partition port within its budget

At SS in ``func`` the tightest ports are the leaf's ``out_leaf_result[8]``
(9.4 ps) and the tiles' ``out_data`` (26.6 to 30.7 ps). In ``shift`` at SS
the tightest inputs are tile 2's ``in_data[80]`` (32.1 ps) and the leaf's
``in_data[53]`` (54.4 ps). The tiles' ``scan_out`` no longer appears among
the worst ports.

The release bars (``signoff run --release``) were run on the tile and the
leaf into a folder of their own. Both read SIGNOFF FAIL on ``goals`` alone,
because the release allows no open item.
