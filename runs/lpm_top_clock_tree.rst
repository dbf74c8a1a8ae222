Top clock tree
==============

``flow/lpm_top/clock_tree.tcl`` builds the top's clock distribution on the
stitched placement. You run it with ``make top-cts``. The port ``clk``
enters on M7 at the north edge between tiles 0 and 1. A buffer at the mouth
of that channel drives the trunk down to the root buffer (BUFx16f, LVT)
beside the five clock gates. The root net feeds the gates, three memory
branches and the root of the top's own register tree.

Each gate drives a branch of two LVT BUFx12: a drive buffer in the row above
the gates and a corner buffer in a spine channel on the centre line between
the tile columns, from which the last leg runs east or west to the
partition's ``clk`` pin. The four tile branches are mirror images of one
another, apart from the gates standing 10.8 um north of the spine's middle,
which makes the north branches' first leg 21.8 um shorter. The leaf's pin is
on its south edge, so its branch turns in the south channel as well, and
its corner stands where its last leg equals the tiles' (192.7 um against
191.0 um). The trunk, root and branch nets carry a double width and spacing
rule on M4 to M7.

The top's 992 registers hang from a tree that ``clock_tree_synthesis``
builds on their net alone (``-clk_nets clock_registers``), so the trunk and
branches are not buffered again. The 60 registers in the channel under the
leaf, which take the leaf's outputs, have a tree of their own with its own
wire from the root. Delay buffers (BUFx4, RVT) ahead of each tree's root are
added one at a time until the top's mean arrival meets the mean of the
partitions' flops, which is taken as each tap's arrival plus the middle of
the clock tree path in the partition's slow view. The memories' branches get
delay buffers the same way until they lead the registers' mean by about 80
ps.

Every figure here is an estimate at the slow corner, from placement
parasitics with clock wires at M5's resistance, and from partition views
written from the partitions' clock tree databases (tile 185.4 x 109.1 um,
leaf 191.5 x 104.8 um) rather than from their final views.

Results
-------

The stage's own lines after setup and hold repair::

   cts: repaired taps within 10.2 ps
   cts: repaired top registers 512.0 to 622.7 ps, mean 521.4 ps
   cts: repaired all flops 471.3 to 622.7 ps, skew 151.4 ps, insertion 622.7 ps
   cts: 3 delay buffers ahead of the register tree, partitions' flops 511.7 ps, registers 516.4 ps
   cts: tree under the leaf behind 3 delay buffers, at 557.0 ps against 558.1 ps

.. list-table:: Tap arrivals after repair, slow corner
   :header-rows: 1

   * - Tap
     - Arrival (ps)
     - Partition's flops (ps)
   * - ``u_tile0/clk``
     - 337.8
     - 472.3 to 538.3
   * - ``u_tile1/clk``
     - 336.9
     - 471.4 to 537.4
   * - ``u_tile2/clk``
     - 346.0
     - 480.5 to 546.5
   * - ``u_tile3/clk``
     - 347.2
     - 481.6 to 547.7
   * - ``u_leaf/clk``
     - 343.7
     - 471.3 to 540.2

.. list-table:: Against the targets
   :header-rows: 1

   * - Item
     - Target
     - Estimate
   * - Spread of the five taps
     - 20 ps
     - 10.2 ps
   * - Skew across all flops, flat
     - 100 ps
     - 151.4 ps, missed
   * - Insertion delay
     - 590 ps
     - 622.7 ps, missed
   * - Port registers against the mean
     - 30 ps
     - 22.2 ps at both corners
   * - Memory clock lead on the registers' mean
     - about 80 ps
     - 62.3 to 81.2 ps

The root buffer's output is at 174.5 ps, of which the port's driving cell and
the trunk's 110 um above the trunk buffer take 117 ps. The north taps are 9
to 10 ps earlier than the south ones because of their shorter first leg. An
earlier run that gave the north branches a detour of 10.9 um between gate
and drive buffer made them 14 ps later instead, since that wire hangs on the
gate's ICGx1, so the detour was dropped.

Port registers
--------------

The 150 registers on port paths lie within 22.2 ps of the mean at both
corners (``res_data[8]``, 22.2 ps early at the slow corner and 22.1 ps at the
fast one), measured as the budgets count it, midway between early and late
arrival. The stage's own line (``ingress_write`` at +51.7 ps) compares a late
arrival with that midway mean and so reads about 26 ps high. The finishing
stage reports the budgets' measure on the extracted database.

Gating checks
-------------

The enable registers stand beside the gates and are clocked by the register
tree at 593.6 ps, while the gates take the clock at 154.7 ps, so the enable
path starts 439 ps late. Its setup slack at the slow corner is 389.1 ps
(``u_gate_leaf``) to 398.1 ps (``u_gate_tile2``), close to the 350 ps of
margin that the architecture expects, with 30 ps of uncertainty and 5%
derate included.

Misses
------

Skew and insertion are set by the register tree, not by the branches. Most
registers arrive between 532 and 581 ps (5th to 95th percentile), and the
tails come from wires that the tree builder leaves long between its last
levels. The latest register, ``leaf_best[10]`` at 622.7 ps, stands at x 187 um
in the spine west of the leaf and is fed by ``clkbuf_leaf_97`` over 127 um
from ``clkbuf_3_1_0`` at x 127 um, which alone takes 135 ps. The ingress
registers on the west edge sit behind a 66 um wire (81 ps). Tries on the
same stitched placement, none kept:

.. list-table::
   :header-rows: 1

   * - Change
     - Latest register (ps)
     - Flat skew (ps)
     - Port registers, stage's line (ps)
   * - Kept tree
     - 624.2
     - 151.1
     - +53.1
   * - Clusters of 10 sinks and 25 um
     - 638.4
     - 165.2
     - +74.5
   * - A buffer halfway along every tree wire over 60 um
     - 610.3
     - 137.2
     - +84.6
   * - The same over 100 um
     - 613.3
     - 140.2
     - +53.9

On the first placement, made from the partitions' earlier views (tile 170.1
um wide), the register tree, then one tree for all registers, reached 653.8
ps. Buffering its wires every 50 um took that to 622.2 ps, while
``-no_obstruction_aware`` gave 647.4 ps, so the first was kept.

Splitting the long wires helps the latest register but moves the ingress
registers away from the mean, and none of the tries brings flat skew near
100 ps, since the partitions' flops start at 471 ps and the register tree's
body reaches 581 ps. Closing it needs a tree whose last level is built from
the registers' actual clusters, or partitions whose own trees are about 60
ps longer, so that the top's tree can start later.

Not checked
-----------

No figure here comes from routed or extracted wires, and the branches' M6
and M7 are estimated at M5's resistance, which overstates their delay. The
partitions' flops are placed by their views' clock tree paths, not timed
flat. Clock slew at the register pins was not reported.
