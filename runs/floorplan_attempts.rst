Tile and leaf: three floorplans against 54% utilization
=======================================================

The sign-off goal for the outline of each partition is 54% utilization of
the core outside the memories, from the frozen cell area: 13,750 um2 for the
tile and 12,844 um2 for the leaf. The routed partitions of
``signoff_closure`` reach 16.6% and 11.3%. ``runs/rtl_freeze.rst`` shows
why a row of eight memories whose pins all lie on one 84 um edge cannot
reach 54%. This record compares three floorplans of the frozen netlist and
keeps, for each level, the densest one that routes globally.

Every figure of the second and third attempts comes from the global route
trial (``flow/lib/route_trial.tcl``). It runs on the clock tree database
with the routing stage's layers, adjustment and 50 congestion iterations,
reports overflow and timing, repairs as the routing stage does, and routes
the repaired placement again for its overflow. Setup is the worst slack at
the slow corner and hold the worst at the fast corner. Hold at placement is
on ideal clocks before any hold repair, and reads -27 ps in every run of the
second and third attempts.

Attempts
--------

The first attempt is the plan's row of four mirrored pairs, drawn with
6 um channels and built with channels sized from the nets of the busiest
pair (8.8 um in the tile, 13.0 um in the leaf), no fence, and the logic
band at 23.0 um (tile) and 7.9 um (leaf).
Global route overflowed by about 29,000 in the tile and 28,000 in the leaf,
over the memories (``runs/lpm_tile_routability.rst``,
``runs/lpm_leaf_routability.rst``). Its figures come from the netlists of
that time, which were not frozen, and its floorplan code no longer exists,
so it was not rebuilt.

The second attempt is the current floorplan (``flow/lpm_tile/floorplan.tcl``
and ``flow/lpm_leaf/floorplan.tcl``). Each channel is fenced for the cells
that join its two memories, every net that several channels share gets a
buffer of its own below each channel, and every channel is as wide as the
busiest channel needs at 55% (tile) or 65% (leaf) of its vertical tracks.
The band is 23.0 um (tile) and 18.7 um (leaf). Its runs here are
``tile_fp2_trial`` and ``leaf_fp2_trial``, whose placement and clock tree
are byte for byte those of the current build.

The third attempt (``floorplan_dense``) keeps the same row, fences and feed
buffers, and sizes each channel from its own nets after three changes that
lower the count:

* The loads in the channels of every buffer tree are moved up to the tree's
  root, and the buffers left without loads are removed. The synthesized
  trees mix channels in their branches, so the tile's two bank selects
  reached every channel on about 45 nets and the leaf's key on about 47.
* The logic that reads a channel's memories, up to the registers, is taken
  into the channel wherever that lowers the channel's count. It is taken in
  all four channels of the leaf (the 16 entry compares) and in columns 0 and
  3 of the tile (the key-list compares). In columns 1 and 2 of the tile it
  would raise the count, so it stays in the band.
* A feed net with more than 16 loads is split over buffers of its own in the
  channel, in the order of the memory pins beside them, so that the bank
  selects enter each channel on one net each.

Channel widths
--------------

A channel's width is the count of nets that leave it over the vertical
tracks it offers and the share of them that the router can use. M3 gives
27.8 tracks per um and M5 20.8, less 8% for the supply straps, so a channel
offers 46.9 tracks per um::

    width = nets / (46.9 x track use)

.. list-table:: Nets that leave each channel
   :header-rows: 1

   * - Level
     - Floorplan
     - Column pair 0
     - 1
     - 2
     - 3
   * - ``lpm_tile``
     - current
     - 330
     - 323
     - 322
     - 308
   * - ``lpm_tile``
     - dense
     - 264
     - 270
     - 270
     - 224
   * - ``lpm_leaf``
     - current
     - 421
     - 425
     - 406
     - 409
   * - ``lpm_leaf``
     - dense
     - 297
     - 298
     - 298
     - 298

In the dense tile, column 1 carries 128 write data bits, 8 address bits, the
write enable, 2 memory enables, 128 bank-muxed read bits, 2 bank selects and
the clock. Column 3 sends 75 nets in place of 128 read bits, because its
key-list compares read the entries' values and lengths inside the channel,
and takes the 7 chunk bits in. A dense leaf channel carries the 137 write
and address nets, 2 enables, 128 result bits, 4 match bits, the key on 26
nets and the clock. Its 120 compare bits no longer leave the channel.

The share of tracks that the router can use is found by trial, and it falls
as a channel fills with cells. The current leaf routes at 65% with nearly
empty channels. The dense leaf, with 263 to 291 compare cells in each
channel, overflowed at the mouths at 65% (672 at the placement estimate)
and routed at 50%, 55% and 60%. The tile's channels hold the 128 cells of
the bank mux in either floorplan, and these take the same room however
narrow the channel is. At 55% and 50% the dense tile overflowed at the
mouths of channels 1 to 3, at 45% its global placement diverged
(GPL-0307), and at 47% it routed. The resulting widths are these.

.. list-table:: Channel widths, edge to edge of the memories (um)
   :header-rows: 1

   * - Level
     - Floorplan
     - Track use
     - Column pair 0
     - 1
     - 2
     - 3
   * - ``lpm_tile``
     - current
     - 55%, busiest channel
     - 12.80
     - 12.80
     - 12.80
     - 12.80
   * - ``lpm_tile``
     - dense
     - 47%
     - 11.99
     - 12.26
     - 12.26
     - 10.21
   * - ``lpm_leaf``
     - current
     - 65%, busiest channel
     - 13.93
     - 13.93
     - 13.93
     - 13.93
   * - ``lpm_leaf``
     - dense
     - 60%
     - 10.58
     - 10.58
     - 10.58
     - 10.58

Band
----

Every net between two channels crosses the band, since M2 and M4 are
blocked over the memories. The busiest cut, between column pairs 1 and 2,
was crossed by 543 nets in the current tile's placement and by 412 in the
current leaf's, which route at 23.6 and 22 nets per um of band. A band of
30 nets per um, about 65% of the M2 and M4 tracks, was tried first. The
tile's 18.7 um band then carried 595 nets at its centre (31.9 per um) and
overflowed on M2 and M4 by about 2,000 at the placement estimate, and
global placement left 678 cells over the memories for want of room. The
leaf's 14.3 um band carried 404 (28 per um) and, with channels at 55%,
did not converge at global route. Both levels therefore keep their current
bands of 23.0 um and 18.7 um.

Results
-------

.. list-table:: The three attempts
   :header-rows: 1

   * - Attempt, run
     - Level
     - Outline (um), area (um2)
     - Utilization at placement (%)
     - Overflow: placement estimate, global route, after repair
     - Setup, hold at placement (ps)
     - Setup, hold at global route (ps)
     - Setup, hold after repair (ps)
   * - 1, ``tile_repair`` and ``tile_global_route``
     - ``lpm_tile``
     - 170.1 x 109.1, 18,558
     - 18.4
     - 29,332, 29,984, not run
     - -3, -104
     - -402, -59
     - not run
   * - 1, ``leaf_repair`` and ``leaf_global_route``
     - ``lpm_leaf``
     - 186.7 x 94.0, 17,550
     - 17.8
     - 27,196, 28,104, not run
     - -5, -104
     - -170, -21
     - not run
   * - 2, ``tile_fp2_trial``
     - ``lpm_tile``
     - 186.1 x 109.1, 20,298
     - 15.0
     - 6, 0, 0
     - +7, -27
     - -26, -1
     - -21, +3
   * - 2, ``leaf_fp2_trial``
     - ``lpm_leaf``
     - 190.6 x 104.8, 19,969
     - 10.1
     - 0, 0, 0
     - -4, -27
     - -14, +1
     - -13, +11
   * - 3, ``tile_fp3_dense``
     - ``lpm_tile``
     - 181.6 x 109.1, 19,809
     - 15.8
     - 25, 0, 0
     - +4, -27
     - -2, -42
     - +13, +14
   * - 3, ``leaf_fp3_dense``
     - ``lpm_leaf``
     - 177.2 x 104.8, 18,566
     - 12.2
     - 9, 0, 0
     - -12, -27
     - -5, +6
     - +10, +9

The first attempt's global route ran 5 iterations after the clock tree, on
the netlists of that time. The utilization is the flow's own figure, cells
with taps over the core less the memories. After repair at global route it
reads 16.4% and 17.3% for the tile's second and third attempts and 11.3% and
13.5% for the leaf's, against 54%.

.. list-table:: Every run of the third attempt
   :header-rows: 1

   * - Run
     - Track use, band (um)
     - Outline (um)
     - Overflow: placement estimate, global route
     - Setup, hold at global route (ps)
     - Result
   * - ``tile_fp3_band19``
     - 55%, 18.7
     - 174.8 x 104.8
     - 3,143, not converged after 70 iterations
     - not reached
     - stopped
   * - ``tile_fp3_use55``
     - 55%, 23.0
     - 174.8 x 109.1
     - 967, 1,848
     - -13, -6
     - overflow at the mouths
   * - ``tile_fp3_use50``
     - 50%, 23.0
     - 178.8 x 109.1
     - 226, 269
     - -46, -8
     - overflow at the mouths
   * - ``tile_fp3_use45``
     - 45%, 23.0
     - 183.7 x 109.1
     - not reached
     - not reached
     - global placement diverged (GPL-0307)
   * - ``tile_fp3_dense``
     - 47%, 23.0
     - 181.6 x 109.1
     - 25, 0
     - -2, -42
     - routes
   * - ``leaf_fp3_band14``
     - 65%, 14.3
     - 174.0 x 100.4
     - 675, not converged after 90 iterations
     - not reached
     - stopped
   * - ``leaf_fp3_use55_band14``
     - 55%, 14.3
     - 181.1 x 100.4
     - 94, not converged after 77 iterations
     - not reached
     - stopped
   * - ``leaf_fp3_use50``
     - 50%, 18.7
     - 185.8 x 104.8
     - 0, 0
     - -21, -5
     - routes
   * - ``leaf_fp3_use55``
     - 55%, 18.7
     - 181.1 x 104.8
     - 0, 0
     - -16, +2
     - routes
   * - ``leaf_fp3_dense``
     - 60%, 18.7
     - 177.2 x 104.8
     - 9, 0
     - -5, +6
     - routes
   * - ``leaf_fp3_use65``
     - 65%, 18.7
     - 174.0 x 104.8
     - 672 at the estimate
     - not reached
     - stopped

Cause and fix
-------------

The current floorplan sizes every channel for the busiest one, and lets
each net that the channels share arrive on as many nets as its synthesized
buffer tree has branches. Its leaf also sends all 256 read bits of a pair
into the band, where the compares sit. The dense row removes both causes,
and its channels carry 18% (tile) and 30% (leaf) fewer nets. The outlines
shrink by less than that, for two reasons that the trials showed.

The band cannot shrink. Both bands carry the nets between channels at about
23 nets per um, and at 28 to 32 per um global route did not converge. Of
the 595 nets across the centre of the first dense tile, 218 come from the
line register's key-list fields and the registered chunk mask, which feed
decoders on both sides of the centre.

A channel's mouth takes fewer nets per um once cells fill the channel.
After 50 iterations at 55% the tile's congestion report still held, for
example::

    violation type: Vertical congestion
        comment: capacity:21 usage:22 overflow:1

at the foot of channels 1 to 3, and the run ended with 1,848 overflow. In
both floorplans global placement puts the tile's 128 bank mux cells at the
foot of their channel, next to the line register in the band (see the
pictures), so all 256 read bits of a pair run down the channel before they
are muxed. The foot of a tile channel therefore carries about 400 nets, not
the 270 that leave it, and that part does not shrink with the count. At
47% it routed, after 17 congestion iterations where the current tile needs
10. The leaf's compare cells cost it the step from 65% to 60%, and it needs
18 iterations where the current leaf needs 10. Both dense partitions
therefore route with less margin than the current ones.

The dense row is kept, selectable with ``FLOORPLAN=floorplan_dense``. It
routes globally with no overflow, its setup at global route and after
repair is better than the current floorplan's at both levels, and its hold
after repair is better in the tile and 2 ps lower in the leaf. Its leaf
places 8 ps worse (-12 ps against -4 ps), and its tile reads -42 ps of hold
before repair, which the repair takes to +14 ps. The default build keeps
the current floorplan, because only that one has been routed in detail and
signed off. The outlines gain 2.4% (tile, 19,809 against 20,298 um2) and
7.0% (leaf, 18,566 against 19,969 um2). Utilization stays at about a third
(tile) and a quarter (leaf) of the 54% goal, so the pending utilization
rows keep their cause, which is pin escape from one 84 um edge per memory
and the band's horizontal tracks, not the cells.

Rebuilding
----------

The current floorplan and its trial are built in ``build/``, and the dense
one in a folder of its own. With ``FLOORPLAN`` unset, the floorplan stage
writes the same database as before, byte for byte, so no later stage of the
default build runs again::

    make THREADS=2 tile-route-trial leaf-route-trial
    make BUILD=build/dense FLOORPLAN=floorplan_dense THREADS=2 tile-route-trial leaf-route-trial

Each trial writes ``reports/trial_global.figures`` and
``reports/trial_repaired.figures`` with the overflow. It stops with
FLW-0061 when the first global route leaves overflow, before the repair,
which on the 50% tile ran for over half an hour without finishing, and with
FLW-0063 when the repaired placement leaves overflow. On the 50% tile
(``tile_fp3_use50``) it stopped as it should::

    report: trial overflow 269
    [ERROR FLW-0061] global route left 269 overflow
    == lpm_tile route_trial: FAILED after 585 s

FLW-0063 has not been seen to fail. The runs of the third
attempt with other track uses and bands were made from the same scripts
with ``channel_track_use`` and ``band_min`` changed. Rebuilt from the
committed scripts, ``tile_fp3_dense`` and ``leaf_fp3_dense`` gave the same
placed databases, byte for byte. The placement pictures of the dense
floorplan are ``runs/lpm_tile_floorplan_dense.png`` and
``runs/lpm_leaf_floorplan_dense.png``.

Not run
-------

Neither dense partition was routed in detail, signed off or built into the
top, and the die was not redrawn from the new outlines. The stopped trials
report no timing after repair. The first attempt was not rebuilt on the
frozen netlist.
