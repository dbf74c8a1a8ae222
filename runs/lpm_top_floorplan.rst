Top floorplan
=============

The top's floorplan is computed by ``flow/lpm_top/floorplan.tcl`` from the
partitions' early abstracts (``build/lpm_tile/abstract/lpm_tile.lef`` and
``build/lpm_leaf/abstract/lpm_leaf.lef``) and the two SRAM LEFs. The script
finds the four tiles and the leaf by following the ``out_valid`` to
``in_valid`` nets from the root stage, so the ring order (root, ``u_tile0``,
``u_tile1``, ``u_tile2``, ``u_tile3``, ``u_leaf``) comes from the netlist
and not from instance names. You run it with ``make top-floorplan``.

Result
------

The figures below are from the abstracts of the placed tile (170.1 x 109.08
um) and the placed leaf (186.732 x 93.96 um). The tile is taller than the
plan's 100 um, and the leaf is 16.6 um wider than a tile.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 351.378 x 415.260 um
   * - Core margin
     - 0.54 um on every side
   * - Spine
     - 184.14 um tall, y 115.56 to 299.70
   * - Channel between the tiles of a row
     - 10.016 um
   * - Channel between a tile and the spine
     - 5.94 um
   * - ``u_tile0`` R0, ``u_tile1`` MY
     - x 0.584 and 180.700, y 305.640
   * - ``u_tile3`` MX, ``u_tile2`` R180
     - x 0.584 and 180.700, y 0.540
   * - ``u_leaf`` R0
     - x 164.092 to 350.824, y 115.560 to 209.520
   * - Result macros MY, R0, MY, R0
     - x 180.700, 219.944, 253.194, 292.438, y 215.712
   * - Egress band east of the result row
     - 25.15 um
   * - Root macros MY, R0
     - x 10.584 and 36.908, y 124.368
   * - Clock gates and enable registers
     - x 172.206 to 179.226, y 210.60 to 211.14, 3.3 um from the die centre
   * - ``clk`` pin
     - north edge, x 175.680 on M7
   * - ``req_*`` pins
     - west edge, y 127.1 to 288.1, 1.248 um pitch on M4
   * - ``res_*`` pins
     - east edge, y 217.8 to 297.6, 1.248 um pitch on M4

The spine is set by the east stack, leaf height plus one spine channel plus
the 84 um result macros (93.96 + 5.94 + 84 = 183.90 um, rounded up to 184.14
on the row grid). The root pair needs only 166.6 + 2 x 5.94 = 178.5 um.

Hop lengths, from the centre of one partition's ``out_*`` pins to the centre
of the next one's ``in_*`` pins, as the floorplan stage prints them::

   floorplan: hop u_tile0 to u_tile1, 47.3 um
   floorplan: hop u_tile1 to u_tile2, 196.3 um
   floorplan: hop u_tile2 to u_tile3, 47.3 um
   floorplan: hop u_tile3 to u_leaf, 28.3 um

Runs that changed the script
----------------------------

The first runs used a scratch abstract with the tile's planned outline, made
only to develop the script before the tile's own abstract existed, and not
kept.

``place_macro`` snaps a macro so that its pins land on the routing tracks.
The mirrored east column moved 0.04 um east and left the core::

   [ERROR MPL-0034] Cannot place u_tile1 at (179.052, 298.62) (348.072, 395.82), outside of the core (0, 0) (348.03, 395.82).

The script now computes the column's x from the pins' offset to the M5
tracks, and the die is sized after it.

With the core on the die edge, the lowest row of the channel between tiles
3 and 2 had its VSS rail on the edge, and pdngen dropped the rail's vias::

   [WARNING PDN-0195] Removing 222 via(s) between M1 and M2 at (174.0420 um, 0.0010 um) for VSS
   [ERROR PSM-0069] Check connectivity failed on VSS.

A core margin of two rows (0.54 um) on every side cured it.

Tap insertion cuts the rows under the macros and partitions, and it will not
cut a row that holds a placed cell. The clock gates, placed first, kept two
rows whole under the leaf (``ODB-0386``). The gates are now placed after
the taps, east of any tap that they would cover.

With the real abstracts, the tile's hop pins lie 0.04 um off the M5 tracks,
and its control pins 0.03 um off, so no position puts all of them on
track::

   [ERROR MPL-0005] Couldn't align pin u_tile0/in_best[12] from the RightWayOnGridOnly layer M5 with the track-grid.

The partitions are now placed with ``-exact``, at the x that puts the most
pins of a column on track, which is every hop pin. The six control pins of
each tile stay off track until the tile's pins are placed on its own tracks.

The leaf is wider than a tile, so it no longer fits above tile 2. It stands
flush with the east edge of the core, covers the centre column below the
result row and reaches 6.6 um beyond it into the west half. The hop from
tile 1 to tile 2 then crosses the result row and the leaf on M6 and M7
instead of a free column. With the 109.08 um leaf the die centre fell inside
the leaf, so the clock gates now go to the nearest pair of free rows, which
lie between the leaf and the result row (10.8 um from the centre then, 3.3
um with the 93.96 um leaf).

.. list-table::
   :header-rows: 1

   * - Run
     - Abstracts
     - Die (um)
     - Spine (um)
     - Channels (um)
     - Outcome
   * - First
     - scratch, 169.02 x 97.2
     - 348.03 x 395.82
     - 189.54
     - 9.99, 5.94
     - MPL-0034, tile off the core
   * - Tracks and margin
     - scratch, 169.02 x 97.2
     - 349.164 x 396.900
     - 189.54
     - 10.020, 5.94
     - clean, grid connected
   * - Placed tile and leaf
     - 170.1 x 109.08, leaf 186.732 x 109.08
     - 351.378 x 430.380
     - 199.26
     - 10.016, 5.94
     - clean, grid connected
   * - Leaf band narrowed
     - 170.1 x 109.08, leaf 186.732 x 93.96
     - 351.378 x 415.260
     - 184.14
     - 10.016, 5.94
     - clean, grid connected

Not checked
-----------

The grid's vias were not run through the KLayout deck, so the cut pitches
given to ``add_pdn_connect`` (0.078 um through M6 and M7, 0.114 um from M8
to M9) are untested here. No IR drop was computed. The top's own scan chain
is not stitched at this stage, and ``scan_in[0]`` still drives nothing.
