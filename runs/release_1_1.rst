Release 1.1
===========

Release 1.1 closes five weaknesses that release 1.0 listed or that a clean
rebuild of it found: partition inputs signed off at a slew that the top
cannot deliver, a top ECO that timed its own changes without wires, a flow
that read every hop about 20 ps worse than the flat check, router markers
that the tile's ECO counted and no sign-off check found, and ``scan_out``
unknown after reset in mission mode. It mends one RTL defect (``req_ready``
in test mode) and two project checks that judged less than the
specification (pending rows that held open more than they stated, and the
flat check's derate of the partitions' memories), and two flow faults that
its own build found (a second ECO round in one session, and registers
beside the top's tree buffers). It also shows that two clean builds of the
top agree exactly. This record gives the cause and fix of each, the trials
that decided them, and the release build ``release_1_1``.

Partition inputs at the top's slew
----------------------------------

The partitions were signed off with a ``BUFx4_ASAP7_75t_R`` at each input,
7 to 17 ps of slew, while the top holds each partition input only to 50 ps.
The sign-off's ``sdc`` check asks for ``set_driving_cell`` on every input,
for both edges, min and max, with the cell that ``[[timing.port]]`` names,
and accepts ``set_load`` on a port. Each input is now driven by that
``BUFx4`` with a 50 ps edge at its input and 11 fF of wire on the port
(derived in ``doc/constraints.rst``). On the placed tile the model gives:

.. code-block:: text

   11.7   51.9   23.6  573.6 ^ in_data[3] (in)        slow, max
   11.5   42.2   19.1  -15.9 v in_data[3] (in)        slow, min
   11.7   23.7   10.7  560.7 ^ in_data[3] (in)        fast, max

The sign-off's ``sdc`` and ``electrical`` checks passed on a leaf built with
it (``PASS sdc 20 of 20 items passed``). The views that the top reads are
written with the slews of this model at their corner in place of the
driver, so their check arcs hold at the slew that the top delivers.

The top's ECO with wires
------------------------

The ECO read the extracted wires of the routed database, but a net that
repair created or changed had no parasitics until it was routed and
extracted (``EST-0027 ... Using wire load models``). Repair then judged new
buffers without their wire. In ``release_1_0`` a ``BUFx2`` that it placed
(``wire6940``) drove ``u_tile1/in_data[46]`` at 94.3 ps against 50 ps, and
the hop's margin fell from 33.8 to 6.7 ps.

The ECO now starts an incremental global route, estimates parasitics from
it, and reads the extracted wires over the estimates. Unchanged nets keep
their extracted wires, and every net that repair touches is timed by its
global route. After routing, the ECO extracts and times its result again
and repeats the round, at most three times, until no setup, hold or slew
miss is left and no hop has fallen more than 1 ps below its routed margin
under the 20 ps setup margin. ``EST-0027`` no longer appears.

On the leaf, from the same routed database and constraints:

.. list-table::
   :header-rows: 1

   * - ECO
     - Hold buffers
     - Nets routed again
     - Setup after
     - Hold after
   * - without wires (release 1.0 script)
     - 183
     - 325
     - −0.8 ps
     - +7.7 ps
   * - with global-route wires (this release)
     - 123
     - 241
     - +0.9 ps
     - +6.0 ps

On a top built with the release 1.0 flow on this machine's partitions
(``top_eco_trial``), the new ECO ran one round:

.. code-block:: text

   eco: routed setup 21.1 ps, hold 4.0 ps, 2 pins over their slew limit
   eco: routed worst hop u_tile2/in_best[2], margin 41.8 ps
   [INFO RSZ-0038] Inserted 44 buffers in 31 nets.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco: routed in 35.0 minutes, 0 markers left
   eco: after round 1 setup 21.1 ps, hold 15.3 ps, 0 pins over their slew limit
   eco: after round 1 worst hop u_tile2/in_best[2], margin 41.7 ps, 0 hops fallen

Budget arcs against the late clock
----------------------------------

The flow read ``u_tile1/in_data[46]`` at −13.5 ps where the flat check and
the hop report read +6.5 and +6.7 ps. The top's copies of the views put
each input's budget on the partition's ``clk`` pin as a setup arc, and a
setup check takes the capture clock's early arrival. The flat check counts
the budget from the partition's late mean, as the partition's own
constraints do. The difference is the derate spread on the part of the
clock branch that the partition does not share with the launch: 18.0 to
20.2 ps after routing. The view's arc, the reference register and the
input slew agree between the two.

The flow now sets, in its own sessions only, each partition ``clk`` pin's
setup uncertainty to the clock's 30 ps less that spread, measured from the
root buffer where the branches part. Sign-off reads the SDC alone. On the
clock tree stage of the trial top, the flow's worst budget arc and the hop
report read the same figure on the same pin:

.. code-block:: text

   constraints: u_tile1/clk setup uncertainty 17.8 ps, its branch spreads 12.2 ps
   report: test hop budget late u_tile1/in_data[51] at 525.8 ps against 550 ps, margin 24.2 ps
    -17.8 1096.0   clock uncertainty
      8.3 1104.3   clock reconvergence pessimism
   -254.2  850.1   library setup time
           24.2   slack (MET)

The hold side is left as it was. The flow's hold arcs read each hop earlier
than the flat check by the same spread, which errs on the safe side.

The tile's ECO markers
----------------------

The tile's ECO of ``release_1_0`` ended with 72 router markers while the
sign-off's routing check read 0. A rebuild of the release 1.0 files here
(``baseline_1_0``, whose constraints differ from release 1.0's from the ECO
on) ended its ECO with 10. Its first ``detailed_route`` stopped on
``DRT-1231``, and the ECO routed twice more in the same session. Of the 10
markers, the 6 short markers on ``u_mem_b0_c2.read_data[20]`` were in the
saved database, and the 3 M3 spacing markers and the recheck were not: the
written DEF has no metal of ``memory_write_data[24]`` where they lay, a
fresh ``drt::check_drc`` of the database does not find them, and the
sign-off finds only the short:

.. code-block:: text

   fail rules/Short/M4: 2 ... VDD and u_mem_b0_c2.read_data[20] at 109.701 30.348 um
   fail shorts: 1 shorts: VDD to u_mem_b0_c2.read_data[20] on V4 at 109.692 30.348 um

A second ``detailed_route`` in one session does not read the database
again. The router keeps its own routes of every net that it already holds
and counts markers against them, while ``pin_access`` clears that copy.
Release 1.0's ECO also stopped once on ``DRT-1231`` and routed again in the
same session, and its 72 markers, 57 of them on nets that the stopped call
had routed, most likely came the same way. That database could not be run
again.

Every ``detailed_route`` of the ECO now starts from the database with
``pin_access``. On the same routed tile the router then ended at 2 markers,
equal to the sign-off's findings and to a fresh check:

.. code-block:: text

   eco: 2 markers, 1 nets named in them to route again (round 1)
   eco: routed in 74.8 minutes, 2 markers left
   report: eco drc 2

The 2 that are left come from the route stage. The router reaches
``u_mem_b0_c2`` ``rd_out[20]`` from an M5 track over the memory, and its
``VIA45`` and M4 run across the memory's obstruction and VDD. Routing the
net again rebuilt the same access. Each ``pin_access`` adds about 1 to 2.5
minutes on the tile.

``scan_out`` in mission mode
----------------------------

Each chain ended on a datapath register without reset, so ``scan_out``
read unknown after reset on the final netlists, and ``scripts/xcheck.sh``
did not judge it. Stitching now drives each ``scan_out`` from the chain's
last register through ``scan_out_gate``, an ``AND2x2`` whose other input is
``test_mode``, and then the port buffer that sign-off asks for. In mission
mode every bit reads 0, which is also what the RTL's tie gives. The check
now judges every bit and names the level that drives it.

On the release 1.0 files (the top's stitched netlist of ``top_repeat_a``,
the partitions' final netlists of ``baseline_1_0``):

.. code-block:: text

   xcheck: scan_out[0] of lpm_top unknown in 0 of 355 cycles
   xcheck: scan_out[1] of u_tile0 unknown in 2 of 355 cycles, first at edge 3
   xcheck: scan_out[5] of u_leaf unknown in 355 of 355 cycles, first at edge 3
   FAIL xcheck final: scan_out unknown after reset, scan_out[1] of u_tile0 in 2 cycles, ...

The top's own chain ends on a register with a synchronous reset, so its bit
happened to be known. With the gate, on partitions built to their final
views and the top's stitch stage on the same placement:

.. code-block:: text

   scan: test_mode reaches scan_out_gate through 5 buffers
   PASS xcheck final: no unknown control or result output in 355 cycles after reset, and every scan_out bit known
   PASS scan_shift lpm_top: 6 chains shift through

In ``func`` the gate makes ``scan_out`` constant, so the timing views lost
its arc and the top's placement gate read ``scan_out[1]`` to ``[4]`` as
unconstrained. The views are now written with the gate's ``test_mode``
input held at 1, which gives the arc back (one ``timing()`` group on the
leaf's ``scan_out``, none before). In ``shift`` the tile's ``scan_out``
reads +4773.0 ps setup and +129.2 ps hold at SS (+4819.5 and +97.2 ps
without the gate). The floorplan check now follows a chain through the
gate. A fault case deletes the leaf's ``scan_out`` tie in the RTL, and
``xcheck.sh rtl`` fails on it.

Two clean builds of the top
---------------------------

A clean rebuild of ``e85663e`` on a second machine reproduced the tile and
the leaf exactly and the top's placement figures, but from routing on the
top differed (worst hop after routing ``u_leaf/in_data[64]`` at 32.1 ps
against ``u_tile1/in_data[56]`` at 33.8 ps, top sign-off setup +33.0 against
+44.8 ps). Here two tops of the release 1.0 flow (``top_repeat_a`` and
``top_repeat_b``) were built side by side at eight threads from the same
partitions, each in an empty folder, and every stage database was compared
by its sha256 as it was written:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``top_repeat_a``
     - ``top_repeat_b``
   * - floorplan
     - ``8e281c328cd8``
     - ``8e281c328cd8``
   * - power grid
     - ``1d90f0fb2561``
     - ``1d90f0fb2561``
   * - placement
     - ``26e912fb8214``
     - ``26e912fb8214``
   * - stitching
     - ``2f3503485a89``
     - ``2f3503485a89``
   * - clock tree
     - ``81b17e52ccc9``
     - ``81b17e52ccc9``
   * - routing
     - ``af7bc3541ed4``
     - ``af7bc3541ed4``

On one machine and from one shell, the top repeats exactly through routing.
The ECO and finishing stages of these two builds were stopped to free the
machine for the release build and were not compared. The cause of the
difference on the second machine was not settled by this comparison.

Both tops were then finished, ``top_repeat_b`` from an empty environment
(``env -i``), and agreed on every database, the final DEF and netlist, and
the GDS once it is written without dates (572 bytes of ``BGNLIB`` and
``BGNSTR`` dates had differed). Started with a different environment, the
route stage gave two instances other pin access patterns from the same
database (``_06284_`` 4 and ``_06677_`` 3 against 3 and 4), with the same
log, figures and DEF. The top's stages now run under a fixed environment and
the stream is written without dates. Whether that explains the second
machine's 12 ps is not shown.

On these tops the release 1.0 ECO took routed setup from +21.1 to -45.6 ps,
with the final hop ``u_tile1/in_data[51]`` at -26.5 ps. The new ECO on the
same routed database ended at +21.1 ps with the worst hop at 41.7 ps.

req_ready in test mode
----------------------

In test mode the reset synchronizer and the reset pipeline are bypassed and
every flop takes ``rst_n`` on the next edge, but ``req_ready`` came from the
pipeline's second register and fell two edges later. A transfer offered on
the first or second edge with ``rst_n`` low was accepted into a register
held in reset and lost. ``req_ready`` now takes the bypassed reset in test
mode (``test_mode ? rst_sync_n : top_n``), so it follows ``rst_n`` there;
mission mode is unchanged. The new path from ``rst_n`` to ``req_ready``
lies under the shift mode's bound on ``rst_n`` (5000 ps, no hold check, as
the tester changes ``rst_n`` only with the clock stopped).

The bench gained two records, one that sets ``test_mode`` and one that
holds ``rst_n`` low for a number of edges and changes it only with the
clock stopped, and the run ``+test=test_reset``: result line 1 and root
entry 5 are written as a tester would, and lookups are offered on edge *E*
(the first with ``rst_n`` low), on *E* + 1, after a one-edge reset and
inside a stream. On the release 1.0 RTL the run fails (``signoff run
signoff/lpm_top.toml --only design,bench``):

.. code-block:: text

   [77] reset 2 in test mode: rst_n low for edges 78 to 81
   [77] MISMATCH req_ready is 1 for edge 78, at which rst_n holds the logic in reset
   [118] MISMATCH lookup 1 accepted on edge 78: no result within 40 cycles
   [138] MISMATCH req_ready is 1 for edge 139, at which rst_n holds the logic in reset
   [180] MISMATCH lookup 2 accepted on edge 140: no result within 40 cycles
   FAIL  bench        13 of 14 items passed, 12 s

With the change all 14 bench runs pass. In ``release_1_1`` the new path is
timed in mode ``shift`` under that bound (the flat netlists at SS):

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: req_ready (output port clocked by clk)
   Path Group: path delay
      486.4   data arrival time
   5000.0 5000.0   max_delay
   -450.0 4550.0   output external delay
          4063.6   slack (MET)

Pending rows by item
--------------------

``scripts/run_checks.sh`` matched a failing check under its full name and
under the part of its name before the first ``/``, so the row ``cell_mix``,
which stated the partitions' utilization, turned any failure of
``cell_mix/lpm_tile``, ``cell_mix/lpm_leaf`` or ``cell_mix/lpm_top`` into
OPEN. Now ``cell_mix`` gives one verdict for each item at each level
(``hold_buffers``, ``slvt``, and ``utilization`` at a partition or
``channels`` at the top), an item without its verdict line fails, and a
failure is open only under a row that names it in full. The two
utilization misses have rows of their own.

``tests/run_checks_faults.sh`` runs the driver on stub logs with a pending
list of its own, and ``make ci`` runs it. Its seven cases pass on the new
driver. Run through the previous driver's judging (its matching copied
into a scratch folder, with the same stubs), all seven fail, and the case
with a tile hold-buffer miss under the single row ``cell_mix`` ends with
exit status 0:

.. code-block:: text

   PASS case tile_hold_buffers: FAIL run_checks: 1 failed, 2 open on the pending list
   PASS case top_slvt_channels: FAIL run_checks: 3 failed, 2 open on the pending list
   PASS case row_by_script: FAIL run_checks: 4 failed, 0 open on the pending list
   PASS run_checks_faults: 7 cases

   (previous driver) FAIL case row_by_script: exit status 0, expected 1; ...

ECO rounds in sessions of their own
-----------------------------------

The first build of this release stopped in the top's ECO. Round 1 left a
hop 24 ps below its routed margin, and round 2, in the same session, found
round 1's new nets with global routes that miss pins and stopped:

.. code-block:: text

   eco: hop u_tile1/in_data[44] fell from 39.0 to 14.9 ps
   [WARNING EST-0026] Missing route to pin load_slew6838/A in net u_result_stage.staged\[0\]\[26\].
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew6848/Y' and net 'net6848' ...
   == lpm_top eco: FAILED after 557 s

Round 1 starts from a saved database in a new session and had never met
this. Each later round now does the same: the round saves its database and
the routed hop margins, and the next round runs in a new OpenROAD session
(commit ``97bf819``). A level that needs one round runs as before; the
tile's and the leaf's ECO databases of the two builds agree by sha256.

Registers beside the top's tree buffers
---------------------------------------

With the ECO mended, the same build's top reached sign-off and failed its
clock check on two registers:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 606 s
        fail slew/func/TT: 106.54 ps (at most 60), u_result_stage.leaf_best[7]$_SDFFE_PN0P_/CLK; 2 of 992 pins over

The tree builder had hung ``leaf_best[3]`` and ``leaf_best[7]`` on the
level-3 net ``clknet_3_1__leaf_clock_registers``, which also drives four
leaf buffers, about 80 µm from its buffer. The flow checks no clock slew
against the sign-off's 60 ps. Before the tree's buffers move to the middle
of their loads, the registers on a net that also drives tree buffers now get
a leaf buffer of their own at their middle (commit ``2b859c3``). On this
top that is one net (``cts: 2 registers on clknet_3_1__leaf_clock_registers
beside its tree buffers, now behind clkbuf_leaf_stray_0``). A first version
of the rule also took the 24 nets of the small port and south trees, which
drive registers alone and are their trees' leaf nets; it was narrowed before
any run went past the clock tree.

The first clean build, stopped
------------------------------

The clean build ``release_1_1_partial`` ran ``make -j3 signoff`` on commit
``8390381`` in a new clone whose build folder started empty. The leaf was
final after 60 minutes and the tile after 122, on a machine that trial
runs loaded 1.5 to 2.5 times over. Its views lack the ``scan_out`` arc
(mended in ``b2f0389``), and the top stopped at its placement gate on them,
as did a second top built from the same partitions:

.. code-block:: text

   Warning: There are 5 unconstrained endpoints.
     scan_out[1]
     ...
     scan_out[5]
   [ERROR FLW-0020] check_setup reports problems in the constraints
   == lpm_top place: FAILED after 24 s

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_0``
     - ``release_1_1_partial``
   * - Leaf setup at SS (sign-off)
     - +1.2 ps
     - +1.9 ps
   * - Leaf hold at FF (sign-off)
     - +10.6 ps
     - +12.6 ps
   * - Leaf power, IR drop
     - 39.0 mW, 0.19%
     - 39.0 mW, 0.19%
   * - Leaf ECO: routed, then after
     - not recorded
     - setup -0.6 / hold -18.9 ps, then +1.7 / +4.4 ps, one round
   * - Leaf router markers after the ECO
     - 0
     - 0
   * - Leaf sign-off
     - OPEN on goals
     - OPEN on goals (27 checks passed)
   * - Tile route stage markers
     - not recorded
     - 16
   * - Tile ECO: routed, then after
     - setup 22.5 / hold 11.9 ps after
     - setup +11.9 / hold -16.4 ps, then +19.9 / +9.7 ps, one round
   * - Tile hold buffers of the ECO
     - 268
     - 192
   * - Tile router markers after the ECO
     - 72
     - 0
   * - Tile setup at SS, hold at FF (sign-off)
     - +23.6 ps, +15.0 ps
     - +20.0 ps, +13.7 ps
   * - Tile power, IR drop
     - 39.7 mW, 0.18%
     - 39.7 mW, 0.22%
   * - Tile sign-off
     - OPEN on goals
     - OPEN on goals (28 checks passed, routing, LVS and DRC among them)

Both partitions' sign-off ran with their inputs at the top's slew (the
leaf's ``sdc`` 20 of 20, ``electrical`` 13 of 13, ``slack`` 36 of 36). The
tile's ECO router ended with 0 markers and the sign-off's routing check
passed on the same database, so the two counts agree there. The project's
checks that read the top (xcheck on the final netlists, scan shift, flat
timing, clock report, idle power) failed on the missing top files, as they
must; ``xcheck.sh rtl`` passed with every ``scan_out`` bit known.


The release build
-----------------

``release_1_1`` ran ``make -j3 signoff`` in a new clone whose build folder
(a link to a folder outside the checkout) started empty, at commit
``7605b67``, on a 15-core machine with 48 GiB and no other runs. It went in
three passes, each in the same folder, with the checkout moved forward
between them; each stage is redone when the content of its inputs changes:

#. At ``7605b67``: both partitions to their views and sign-off, the leaf
   final after 21 minutes and the tile after 42. The top's ECO stopped in
   its second round (above).
#. At ``97bf819``: the ECO stage of every level ran again, since its
   script changed. The tile's and the leaf's ECO databases came out equal
   by sha256 to the first pass (``c92d9ae4e054`` and ``4900eb33ffe1``), so
   no later partition stage ran again. The top's ECO ran two rounds, the
   second in a new session, and ended at setup +20.7 ps and hold +15.2 ps
   with the fallen hop back at +20.7 ps. The top's sign-off then failed its
   clock check on two registers (above).
#. At ``2b859c3``: the top from its clock tree to GDS, the sign-off of
   every level and the project's checks. ``make signoff`` exited 0 after
   55 minutes.

Every stage of the final databases therefore ran with the inputs of
``2b859c3``. The partitions' sign-off ran again in the third pass, on the
same databases, with the same verdicts.

.. code-block:: text

   SIGNOFF OPEN lpm_leaf (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lpm_tile (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN lpm_top (not signed off): 28 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, record
   cell_mix/lpm_tile/hold_buffers PASS   hold_buffers   828 cells, 60.4 um2, 4.47% of cell area (under 10%)
   cell_mix/lpm_tile/utilization  OPEN   utilization    16.4%, 1437.8 um2 of cells and taps over 8744.6 um2 (target 54% within 4 points)
   cell_mix/lpm_top/channels      PASS   channels       6 channels, widest 10.26 um (u_tile3 to spine), at most 12 um
   PASS run_checks: 19 checks, 2 open on the pending list

The top's last pass:

.. code-block:: text

   cts: 2 registers on clknet_3_1__leaf_clock_registers beside its tree buffers, now behind clkbuf_leaf_stray_0 at 189.7 153.4
   eco: routed setup 6.7 ps, hold 7.3 ps, 4 pins over their slew limit
   eco: routed worst hop u_tile2/in_best[4], margin 16.8 ps
   eco: round 1, 74 nets to route again
   eco: routed in 7.6 minutes, 0 markers left
   eco: after round 1 setup 21.1 ps, hold 13.5 ps, 0 pins over their slew limit
   eco: after round 1 worst hop u_tile2/in_best[9], margin 21.1 ps, 0 hops fallen
   report: final all flops 402.2 to 467.7 ps, skew 65.5 ps, insertion 467.7 ps
   report: final hop budget late u_tile2/in_best[9] at 528.9 ps against 550 ps, margin 21.1 ps

Against release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_0``
     - ``release_1_1``
   * - Tile setup at SS, hold at FF (sign-off)
     - +23.6 ps, +15.0 ps
     - +20.0 ps, +13.7 ps
   * - Leaf setup at SS, hold at FF (sign-off)
     - +1.2 ps, +10.6 ps
     - +1.9 ps, +12.6 ps
   * - Top setup at SS, hold at FF (sign-off, partitions as views)
     - +44.8 ps, +15.1 ps
     - +25.1 ps, +13.0 ps
   * - Flat func setup at SS, hold at FF
     - +23.9 ps, +10.6 ps (memories of the partitions at 5%)
     - +25.1 ps, +10.2 ps (at 10%)
   * - Worst hop, flat check / top's hop report
     - ``u_tile1/in_data[46]`` +6.5 / +6.7 ps
     - ``u_tile2/in_best[9]`` +23.2 / +21.1 ps
   * - Partition inputs over 50 ps after the top's ECO
     - 3 (up to 94.3 ps)
     - 0
   * - ECO router markers, tile / leaf / top
     - 72 / 0 / 0
     - 0 / 0 / 0
   * - Tile hold buffers (cell area)
     - 5.5%
     - 4.5%
   * - Clock skew at SS, insertion, tap spread (flat)
     - 87.3 ps, 473.6 ps, 7.8 ps
     - 69.0 ps, 482.9 ps, 12.1 ps
   * - ``scan_out`` after reset (four-state, final netlists)
     - unknown, not judged
     - known at every bit
   * - Idle power share
     - 7.0%
     - 7.2%
   * - Hand-off checks, worst difference
     - 30 pass, 0.05 ps
     - 30 pass, 0.05 ps

Flat timing with the partitions' memories at 10%
------------------------------------------------

The flat check of this build was run once more with the check of commit
``886087a``, which gave the partitions' memories 5%. The worst slacks and
every port margin are the same, because no worst path runs through a
partition memory. The worst read path of each partition's memories moves
by 10.9 ps, as the 10% derate on the memory's 218 ps clock-to-output arc
gives:

.. list-table::
   :header-rows: 1

   * - Path
     - 5% (``886087a``)
     - 10% (this release)
   * - Leaf memory read, setup at SS
     - +317.1 ps
     - +306.2 ps
   * - Leaf memory read, hold at FF
     - +183.7 ps
     - +172.8 ps
   * - Tile 0 memory read, setup at SS
     - +322.4 ps
     - +311.5 ps
   * - Tile 0 memory read, hold at FF
     - +189.8 ps
     - +178.9 ps

Hand-off and release runs
-------------------------

``make -j3 handoff``, ``make handoff-check`` (30 checks pass, worst
difference 0.05 ps against the sign-off's slack) and ``make handoff-faults``
(every check fails on its broken view; the tile's setup fell from +19.96 to
-80.04 ps with its output delays 100 ps longer) ran on this build.
``signoff run --release`` on each level:

.. code-block:: text

   SIGNOFF FAIL lpm_tile (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF FAIL lpm_leaf (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL lpm_top (not signed off): 29 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt

``make ci`` in a clean clone with an empty ``HOME`` (``.ci/run``) at
``19d182d``: 11 passed, 0 failed, in 121 s, the stub test of the checks'
driver among them.

Not run or not settled
----------------------

- The die-area goals and the partitions' utilization stay open, as in
  release 1.0.
- The release build moved forward twice while it ran; no single pass from
  an empty folder at ``2b859c3`` has been run. Every stage's inputs are
  those of ``2b859c3``, as above.
- The tile's route stage left one memory pin reached across the memory's
  obstruction on the rebuild of the release 1.0 files (design review row
  34). This build's tile does not have it (routing and LVS pass), and
  nothing in the flow prevents it.
- The flow checks no clock slew against the sign-off's 60 ps limit; the
  leaf buffer rule mends the one cause that this build showed.
- In the top's second ECO round of the second pass, the new session read
  hold 11.6 ps at its start where the first round's session had read
  14.2 ps on the same database; the cause was not looked into.
- The flow's hold budget arcs still count from the early clock, 18 to 20 ps
  earlier than the flat check, which errs on the safe side.
- ``equiv`` leaves ``scan_out`` uncompared, as ``[[inserted]]`` lists it, so
  no proof covers the gate. The xcheck and the scan shift simulation run
  it.
- Two builds of the top are shown to agree through routing on one machine
  (above); the second machine's difference is not settled.
