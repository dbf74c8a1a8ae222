Top routing
===========

``flow/lpm_top/route.tcl`` routes the top on the clock tree stage's database,
and ``flow/lpm_top/finish.tcl`` fills it, writes ``6_final.odb``, ``.def`` and
``.v``, extracts it and times both corners. ``flow/lpm_top/gds.py`` streams
``6_final.gds`` from the final DEF with the platform's layer map. You run all
three with ``make top-final``. Signals route on M2 to M7 and clocks on M4 to
M7, with M1 left to the cells' pins and rails and M8 and M9 to the mesh. The
partitions' abstracts block M1 to M5, so only M6 and M7 cross them.

How these runs were made
------------------------

The top's stages read the partitions' views from ``build/lpm_top/views``.
Each partition's final views are copied there once it has a final database
with views beside it. Until then the rules write a LEF and one Liberty model
per corner there from the partition's newest database with a stitched chain,
each corner in a session of its own. This is what cleared the stop at the
placement's constraint check, where the early models had no ``scan_out``
arc::

   check: constraints cover every endpoint

The runs below used views written from ``build/lpm_tile/5_1_cts.odb`` (185.4
x 109.1 um) and ``build/lpm_leaf/5_1_cts.odb`` (191.5 x 104.8 um), which give
a die of 382.1 x 426.1 um. The partitions were being rebuilt in the same
folder while the top ran, so ``make`` was given ``-o`` on the copied views to
keep one set for the whole run. Every figure rests on those views and on the
SRAMs' typical model, so all are estimates.

Global route
------------

The global router needed 15 of its extra iterations to clear the overflow
that its first pass left, and ended with none::

   [INFO GRT-0303] Global routing runtime = 00:02:28
   report: route overflow 0

Setup at the slow corner was -78 ps on global-route parasitics before repair
and met after it. The worst path after repair runs from the leaf's output
register ``leaf_data[77]``, one of the latest registers of the top's tree at
622 ps, to the address of result macro ``u_result_m2``, whose clock leads the
registers by 80 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - TNS (ns)
     - Hold, fast (ns)
     - Cells with taps
   * - Clock tree stage
     - +0.003
     - 0
     - +0.010
     - 17,437
   * - Global route, before repair
     - -0.078
     - -0.893
     - -0.002
     - 17,437
   * - Global route, repaired
     - +0.0002
     - 0
     - +0.011
     - 17,472

The repaired figures by corner::

   report: route_repaired slow setup 0.2 ps, hold 44.5 ps
   report: route_repaired fast setup 273.6 ps, hold 10.6 ps

Detailed route
--------------

The first pass of the detailed router took 19 minutes on four threads and
left 3,003 violations, most of them on M2 (546 end-of-line keep-outs, 447
to be checked again, 186 shorts) and M3::

   [INFO DRT-0199]   Number of violations = 3003.
   Total wire length = 231078 um.

The later passes brought the count down, quickly at first and then by one
to three a pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
   * - 0
     - 3,003
   * - 1
     - 420
   * - 2
     - 240
   * - 5
     - 45
   * - 8
     - 33
   * - 10 to 15
     - 30

The first two passes took 19 and 21 minutes and the later ones between one
and six. At pass 16 the run had spent about 85 minutes in the detailed
router, and the count had not moved for six passes, so it will most likely
run to the router's last pass with these 30 markers.

What was not run
----------------

Detailed routing had not ended when this record was written, so no
``5_2_route.odb`` and none of the finishing stage's outputs exist yet:
``6_final.odb``, ``.def``, ``.v``, the extraction, the timing of both
corners on extracted wires, the taps and flat skew on routed clock wires,
the routed picture and ``6_final.gds``. The antenna check, which finds
nothing by construction on ASAP7's LEF, did not run either. The stream
script was tried on a DEF of the clock tree stage's database and wrote a
stream of 100 cells, with both partitions left as empty cells because
neither has a stream yet. Once they do, ``gds.py`` merges each one's stream
into its cell by name. No sign-off check was run on the top.

The router's remaining markers are not yet known by kind. If they stay,
the next step is to read ``route_drc.rpt`` for their places, since the
double width and spacing rule on the clock nets and the partitions' pins
off the top's tracks are the likely sources.

Second run: spacing-only clock rule
-----------------------------------

The markers of every pass are now written out. On a first try of this run
the router held ``Rect Only`` markers on M5 on the clock legs
(``clock_memory_0_leg``, ``clock_branch_u_leaf_tap``,
``clock_registers_south_leg``) from its first passes. The clock rule gave
the trunk and branches double width, and M4 to M7 allow only the widths of
their width tables (0.024, 0.12 um and up on M4 and M5, 0.032, 0.16 um and up
on M6 and M7), so a 0.048 um wire cannot be drawn there. The rule now keeps
the width and doubles the spacing. The top's M5 strap pitch was also halved
to 2.7 um, because the rows in the east result pair's channel had missed
both rails' straps and the power grid's connectivity check had stopped on
636 end cells (PSM-0069).

The run used the leaf's final views and the tile's views written from its
clock tree database of the same floorplan (the abstract's pins and outline
are those of the final tile), so its timing is an estimate. Detailed routing
converged in five passes::

    [INFO DRT-0199]   Number of violations = 2739.
    [INFO DRT-0199]   Number of violations = 402.
    [INFO DRT-0199]   Number of violations = 231.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    report: route drc 0

The finishing stage then extracted the routed top and timed both corners::

    report: final slow setup 40.9 ps, tns 0.0 ps, hold 38.1 ps
    report: final fast setup 254.7 ps, tns 0.0 ps, hold 10.6 ps
    report: final all flops 378.8 to 505.9 ps, skew 127.1 ps, insertion 505.9 ps
    report: final 150 port registers at slow, farthest res_data[62]$_SDFFE_PN0P_ at +35.1 ps from the mean 437.3 ps

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Clock tree estimate
     - Routed and extracted
   * - Spread of the five taps, slow corner
     - 20 ps
     - 9.9 ps
     - 31.9 ps (247.6 to 279.5 ps), missed
   * - Skew across all flops
     - 100 ps
     - 117.6 ps
     - 127.1 ps, missed
   * - Insertion delay
     - 590 ps
     - 585.5 ps
     - 505.9 ps
   * - Port registers against the mean
     - 30 ps
     - 
     - 35.1 ps, missed
   * - Gate-enable setup slack
     - about 350 ps
     - 370.8 to 382.6 ps
     - 409.0 to 423.3 ps

The tap estimate comes from placement parasitics with clock wires at M5's
resistance, and the routed branches differ from it by up to 30 ps. The
picture is ``runs/lpm_top_final.png``. Detailed routing took about an hour
on four threads while both partitions were routing beside it.
