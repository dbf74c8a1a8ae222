Burlap-LPM specification
========================

Burlap-LPM is a 64-bit longest-prefix-match engine for one 400GbE port of a
router line card. It accepts one lookup or configuration packet per cycle at
1.0 GHz from the parser and returns the result of every lookup to the next-hop
resolver a fixed 36 cycles later. The engine is hardened in ASAP7 as a top
level (``lpm_top``) that contains four copies of one stage tile (``lpm_tile``,
instances ``u_tile0`` to ``u_tile3``) and one leaf partition (``lpm_leaf``,
instance ``u_leaf``). It has 46 SRAM macros and about 119,000 placed cells.

You find the ports, packet formats, reset timing in edges, ordering rules,
table layouts and the hop bus between partitions in the interface
specification. They are not repeated here.

Function
--------

The engine walks a multibit trie with one pipeline stage for each trie level,
so it completes one lookup in every cycle. Every stage owns its memory and
reads exactly one line of it per packet. The nodes follow Tree Bitmap and its
pipelined form with a separate memory per stage, as described in
"Optimalizace vyhledání nejdelšího prefixu síťové adresy s využitím částečné
dynamické rekonfigurace FPGA" (sections 2.3 and 3). The format of each node is
chosen to suit its contents, in the manner of the Tree Bitmap and Shape
Shifting Tree discussions in "Vyhledání nejdelšího shodného prefixu v FPGA"
(sections 3.5 and 3.6).

A lookup is resolved in these steps:

1. The top reads the root table with key bits 63:52. The entry gives the
   tile-0 line and, for prefixes of up to 12 bits, a result index.
2. Each tile takes the next 7 key bits, reads the line named by the stage
   before it, decodes it by format and passes on the next line and the best
   result found so far.
3. The leaf compares the last 24 key bits with up to 16 entries of the line
   named by tile 3. Each entry carries its own 32-bit result.
4. The top returns the leaf's result when a leaf entry matched. Otherwise it
   reads the result table at the best result index, or reports a miss when no
   stage found a result.

Configuration writes share the request stream with lookups and travel down the
same pipeline in their own slot. Nothing in the pipeline stalls, and
``req_ready`` is high in every cycle outside reset.

Key split and stride
--------------------

The key is consumed as 12 bits in the root, ``STRIDE`` bits in each of the four
tiles and the remaining 64 − 12 − 4 × ``STRIDE`` bits in the leaf. ``STRIDE``
is fixed at 7 in ``rtl/lpm_pkg.sv`` and in the reference model, which leaves
24 bits for the leaf. Of the strides from 6 to 8, seven is the only one at which
every node format fits its line and every leaf entry lies inside one macro
word:

* At stride 8 a bitmap node needs 255 internal and 256 external bitmap bits,
  a 9-bit child base, a 13-bit result base and the 3-bit format, which is 536
  bits against the 512-bit node line.
* At stride 6 the leaf key grows to 28 bits and a leaf entry to 66 bits. Only
  15 entries fit the 1024-bit leaf line, and entries straddle the 128-bit
  macro words. An in-place change of one leaf entry would then take two
  commits, and a lookup between them could read a torn entry.
* At stride 7 a leaf entry is 62 bits, padded to 64, so two entries share each
  macro word and every entry changes in one commit.

The tile estimate of 22,000 cells is only an estimate and does not decide the
stride. The reference model's self-test checks the format sizes at strides 6,
7 and 8.

Memories
--------

Every macro is instantiated through a wrapper (``lpm_sram_256x128``,
``lpm_sram_256x256`` or ``lpm_sram_2048x39``).

.. list-table::
   :header-rows: 1

   * - Level
     - Table
     - Macro
     - Count
     - Organisation
   * - ``lpm_top``
     - Root table
     - ``fakeram7_2048x39``
     - 2
     - 4096 entries of 39 bits, bank selected by key bit 52
   * - ``lpm_top``
     - Result table
     - ``fakeram7_256x256``
     - 4
     - 1024 lines of eight 32-bit results (8K results)
   * - ``lpm_tile``
     - Node memory
     - ``fakeram_256x128``
     - 8 per tile, 32 in all
     - 2 banks of 4 columns, 512 lines of 512 bits
   * - ``lpm_leaf``
     - Leaf memory
     - ``fakeram_256x128``
     - 8
     - 8 columns read together, 256 lines of 1024 bits

The macros have one read/write port and no write mask. They have a 218 ps
clock-to-output delay and 50 ps setup and hold on every input. Only a typical
timing view exists, so sign-off derates them by 10%, and every figure that
rests on their timing or power is an estimate. Their pins lie on the left edge
on M4, M1 to M4 are blocked over the whole macro, and the supplies are M4
stripes.

In every cycle only the addressed bank or macro is enabled. No macro is
enabled while the design is in reset.

Node formats
------------

A tile decodes its line by the 3-bit format field. The bit layouts are given
in the interface specification. Every format gives the same result for the
same routes, so the choice affects only memory use and the decode path
exercised.

.. list-table::
   :header-rows: 1

   * - Format
     - Used for
     - Decode
   * - None
     - Unused lines
     - The lookup leaves with its best result
   * - Dense
     - A node with more than 20 entries in which at least half of the 128
       chunks have a child
     - Child and result are the bases plus the chunk, gated by per-chunk
       valid bits
   * - Bitmap
     - Any other node with more than 20 entries
     - Longest internal match, then popcounts below the match and below the
       chunk, added to the bases
   * - Key list
     - A node with at most 20 results and children in all
     - 20 masked compares in parallel with two independent priority picks,
       one for the result and one for the child
   * - Skip
     - A chain of nodes with one child each and at most one result on the
       chain
     - Compare of up to 28 path bits. The result applies up to its own
       length along the path, the target line applies on a full match, and
       the tiles spanned pass the lookup through without a read

The table compiler in ``model/lpm_model.py`` tries the formats in the order
skip, key list, dense and bitmap, and takes the first that fits. A skip path
spans 7, 14, 21 or 28 bits and never runs past the leaf. Key-list entries are
sorted longest first.

A leaf line holds 16 entries sorted longest first, and the first match wins.
Every stage carries the best result so far (a valid bit and a 13-bit index)
downstream, and a later match always replaces it because it is longer.

Pipeline and latency
--------------------

Every partition port is registered at the partition boundary. The register
stages are counted in edges from the edge that accepts a request (edge 0).

.. list-table::
   :header-rows: 1

   * - Edges
     - Level
     - Stages
   * - 0
     - Top
     - Ingress register (west edge)
   * - 1 to 3
     - Top
     - Root RAM, root line register with bank mux, root decode and hop
       register
   * - 4 to 9
     - Tile 0
     - Input register, node RAM, line register with bank mux, decode 1,
       decode 2, output register
   * - 10 to 15
     - Tile 1
     - As tile 0
   * - 16 to 21
     - Tile 2
     - As tile 0
   * - 22 to 27
     - Tile 3
     - As tile 0
   * - 28 to 32
     - Leaf
     - Input register, leaf RAM with the 16 entry compares, match and result
       register, first-match pick, output register
   * - 33 to 36
     - Top
     - Result input register, result RAM, line register with macro mux, word
       select and ``res_*`` register

The latency is fixed, whatever the traffic, the formats met or the idle time
before. The 4 cycles spare against the limit (see `Latency`_) are held for the
leaf and the top in case placed timing needs them.

A tile has two decode stages because the bitmap decode does not fit one cycle.
After the line register it needs the longest internal match, a masked popcount
over up to 127 bits, a 13-bit add and the format mux. At the slow corner the
popcount alone takes about 1.0 ns in RVT cells and the whole path about
1.75 ns, and still about 1.1 ns in SLVT. The chunk masks are therefore formed
during the RAM cycle, and the decode is split at the popcount. The 20 key-list
compares also run on the bank-mux output in the RAM cycle, so that the line
register holds their match bits. Decode 1 picks the first result and child
entry within each column, and decode 2 picks across the columns. The leaf
likewise compares its 16 entries on the memory output and registers only the
match bits and results, which leaves the first-match pick alone in its
stage.

The node read takes one cycle from the SRAM clock to the registered line, bank
mux included, in every stage.

Configuration writes
--------------------

A write packet carries 64 bits. Because no macro has a write mask, the macro
word is the unit of update (39 bits root, 128 bits tile and leaf, 256 bits
result). The earlier parts of a word wait in the target stage's staging
register, and the packet with the last part commits the whole word in one
cycle. The staging register keeps a present bit for each part. A last part
commits only when every earlier part of its word is present, and every last
part clears the present bits, whether it commits or not.

Writes stay in order with lookups, so a lookup sees every write accepted
before it and none accepted after it. Writes commit at different depths, from
1 cycle after acceptance in the root to 34 cycles in the result table. The
table compiler writes every new node before the word that links it, and never
changes a live line other than by one word.

Reset
-----

Reset drops every packet in flight and clears every valid bit, staging
register, present bit and wake record. The tables keep their contents. Note
that a link can commit while the earlier write it points to is dropped,
because the link's table may commit at a shallower depth. The configuration
software must therefore follow the recovery rule of the interface
specification ("Staged writes and reset") before it sends lookups that depend
on the writes: "After every reset, send again, from their first part and in
their original order, every write accepted from 40 cycles before ``rst_n``
fell until ``req_ready`` fell, and every word whose last part had not been
accepted by then."

The design has one clock domain and one reset input, ``rst_n``. Only the flops
of the reset synchronizer (``lpm_reset_sync``) are cleared asynchronously.
Every other flop is reset synchronously from one registered reset pipeline in
the top, tapped at equal depth, so that the whole design enters and leaves
reset on the same edge:

* The top's flops take the reset from the pipeline's last register.
* Each partition registers its ``rst_n`` input once, so the top drives the
  partitions from the register one stage earlier.
* ``req_ready`` comes from a flop whose tap is one edge earlier than the rest.
  A transfer accepted just before reset therefore lands in live logic and is
  dropped with the other packets in flight, and no transfer is accepted while
  any logic is in reset.

In ``test_mode`` the synchronizer and the reset registers are bypassed, so the
reset follows ``rst_n`` and no scanned flop drives a reset. ``req_ready`` then
follows ``rst_n`` as well, so it is low on every edge at which the logic is
held in reset.

Clocks and modes
----------------

The design has one clock, ``clk``. Uncertainty is 30 ps for setup and 10 ps
for hold in both modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 1.0 ns
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 1
     - 1

Both inputs are held by case analysis in each mode.

Port budgets count from the mean clock arrival of the design's registers,
because the chip's clock tree balances the parser's and the resolver's flops
to that mean. The registers on port paths must lie within 30 ps of the mean,
and the clock tree script reports their arrivals. The top's port budgets and
the partitions' budgets are given in doc/constraints.rst.

Clock tree
~~~~~~~~~~

The clock pin is on the north edge, in the channel between tiles 0 and 1. A
trunk on M7 runs down that channel to the die centre, where the root buffer and
five integrated clock gates (``lpm_clock_gate``, one per partition) are placed
together. Each gate drives its own branch, on M6 east-west and M7 north-south,
to its partition's clock pin (the tap). The four tile branches are mirror
images of one another, and the leaf branch is matched to them by wire length
and buffering. ``flow/lpm_top/clock_tree.tcl`` places and routes this tree and
reports the five tap arrivals.

The top's own flops are clocked by a tree that clock tree synthesis builds from
the root buffer, ahead of the partition gates, balanced to the partitions'
flops.

The plan taps the SRAM clock pins about 80 ps ahead of the register sinks, to
meet the macros' 50 ps input hold without delay cells. The partition clock
tree feeds each channel's memories from a branch of their own. The first
tile tree put them 11 to 18 ps ahead of the registers' mean at the slow
corner, and on the routable floorplan they come 12 to 27 ps after it, because
the register tree got faster (``runs/lpm_tile_clock.rst``,
``runs/lpm_leaf_route.rst``). Neither is the 80 ps lead. A lead of 80 ps would take
the tile's insertion delay past 590 ps and would cost the top's path from the
result stage's write decode to the result macros the same 80 ps. The lead is
therefore taken as measured, and the hold at the macro inputs and the setup
of the paths out of the macros are both timed against it.

Clock gating
~~~~~~~~~~~~

Ports are idle for much of the day, so the wake logic in the top stops the
clock of every idle partition. It keeps a shift record of accepted packets,
as deep as the leaf's output register edge. The gate of a partition passes
every edge from one cycle before the first packet can reach the partition's
input register to one cycle after the last packet has left its output
register. A packet leaves the output register on the edge after it was loaded
there, when the register takes its empty slot. An idle partition therefore
holds no valid bit, and the first lookup after idle keeps the fixed latency.

For a packet accepted on edge *n*, the windows follow from the stage table.

.. list-table::
   :header-rows: 1

   * - Partition
     - Input register
     - Output register
     - Gate passes edges
   * - Tile 0
     - *n* + 4
     - *n* + 9
     - *n* + 3 to *n* + 11
   * - Tile 1
     - *n* + 10
     - *n* + 15
     - *n* + 9 to *n* + 17
   * - Tile 2
     - *n* + 16
     - *n* + 21
     - *n* + 15 to *n* + 23
   * - Tile 3
     - *n* + 22
     - *n* + 27
     - *n* + 21 to *n* + 29
   * - Leaf
     - *n* + 28
     - *n* + 32
     - *n* + 27 to *n* + 34

The result stage in the top is never gated. The gates are also forced on from
the synchronizer's output, before the reset pipeline acts, until the reset has
left every partition, and by ``test_mode``. The enable registers are placed
beside the gates at the die centre. They are clocked late by the top's tree
and captured early by the gates (see `Gate-enable setup`_).

There is no clock gating below the five partition gates, so valid registers
and ``res_valid`` take every edge that reaches their level.

Floorplan
---------

The die is about 380 µm wide and 425 µm tall. A spine about 195 µm tall runs
west to east across the middle and contains the top logic, the top's macros
and the leaf. The tiles are placed above and below it, so the hops run in a
ring from the root through tiles 0, 1, 2 and 3 to the leaf. Requests enter on
the west edge, where the parser abuts, and results leave on the east edge
toward the resolver.

.. list-table::
   :header-rows: 1

   * - Tile
     - Place
     - Orientation
   * - ``u_tile0``
     - North-west
     - R0
   * - ``u_tile1``
     - North-east
     - MY
   * - ``u_tile2``
     - South-east
     - R180
   * - ``u_tile3``
     - South-west
     - MX

The leaf is placed in the south-east half of the spine, next to tile 3's
output pins. The four result macros form one row of two mirrored pairs in the
north-east half of the spine, above the leaf, and the two root macros form one
mirrored pair near the west edge.

The channel between the two tiles of a row is 10 µm, and the channel between a
tile and the spine is 6 µm. The root pair is 167 µm tall and sets the spine's
height. The ingress and configuration logic lies between the root macros and
the west edge, the root decode and wake logic between them and the centre, and
the egress logic on the east edge beside the result macros.

A tile is 185.4 × 109.1 µm (run ``tile_routability`` in ``runs/runs.csv``). Its
eight macros form one row along the tile's outer edge as four mirrored pairs
(MY, then R0), so that the pins of each pair face a shared channel. A pair
holds one column of both banks, so the bank mux sits in the pair's channel.
The line register and decoders fill the band between the macro row and the
spine-facing edge. The leaf has the same arrangement and is 191.5 × 104.8 µm
(run ``leaf_routability``).

Nothing horizontal may cross a macro below M6, and partitions route only on
M1 to M5, so every net must reach a channel from the band. A channel
therefore holds only the cells that join the two read bits of its own pair
(the bank mux in a tile, part of the entry compares in the leaf). Each net
that several channels share, such as the write data, the address and the
enables, gets one buffer per channel, fixed in the band just below the
channel's mouth. A channel is sized for the nets that leave it, at 55% of its
vertical tracks in the tile (12.6 µm) and 65% in the leaf (14.1 µm), and
the band for the nets that run between channels, 23.0 µm in the tile and
18.7 µm in the leaf. The plan's single row with 6 µm channels and a band sized
from the cell area did not route (``runs/lpm_tile_routability.rst``).

The ``in_*`` and ``out_*`` pins of a tile are on its spine-facing edge, at the
end nearest the die's north-south centre line, so that the mirrored copies
bring every hop to the middle of the die. The hops from tile 0 to tile 1 and
from tile 2 to tile 3 cross the 10 µm channel, and the hop from tile 1 to
tile 2 crosses the result row and the leaf on M6 and M7. The tile's clock
pin is in the middle of its spine-facing edge.

Partitions route signals on M1 to M5, and the top on M1 to M7. M6 and M7 also
carry the clock tree, and M8 and M9 carry power.

Power grid
----------

The partitions' grids use M1 and M2 rails and M5 straps, with their supply pins
on M5. The top's grid is an M8 and M9 mesh with via stacks through M6 and M7 to
the partitions' M5 pins and to the top's own M5 straps. Feed points are taken
on M9 at a 50 µm bump pitch for each rail.

The drops of the two levels add, so the specification's 3% static drop per rail
is shared out between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Static drop per rail
   * - ``lpm_top``
     - 2.0%
   * - ``lpm_tile``, ``lpm_leaf``
     - 1.0%

The drop is computed with 1.5 mW per ``fakeram_256x128``, 2.5 mW per
``fakeram7_256x256`` and 2 mW per ``fakeram7_2048x39``. That is 12 mW of
macro power in each tile and in the leaf, and 14 mW in the top.

Sizes and margins
-----------------

Utilization
~~~~~~~~~~~

Utilization is the standard-cell area, taps included and fill excluded, over
the core area less the macros. A ``fakeram_256x128`` is 16.72 × 84.0 µm, so a
tile's eight macros take 11,236 µm². The plan sized the tile for about
2,200 µm² of cells at 54%, with 6 µm channels and a band of about 13 µm.

Synthesis gives about 1,000 µm² for the tile and about 600 µm² for the leaf,
about half of the plan's estimates. The channels and the band are sized for
routing (see `Floorplan`_), and they alone are larger than these cells can
fill at 54%. The placed tile is at 15.2% and the placed leaf at 10.4%, and the
target of 54% is not met. No logic is added to reach it.

Die and channels
~~~~~~~~~~~~~~~~

The die follows from the partition outlines and the channels, and is
computed by the top's floorplan script from the partitions' abstracts. The
channel between the tiles of a row is 10 µm and the channel between a tile
and the spine is 6 µm, both within the specification's limit of 12 µm. The
spine is set by the east stack (the leaf, one spine channel and the 84 µm
result macros) and holds the 167 µm root pair as well. The leaf is wider than
a tile, so it stands flush with the east edge, and the hop from tile 1 to
tile 2 crosses the result row and the leaf on M6 and M7. The current die is
given in ``runs/lpm_top_floorplan.rst``.

Latency
~~~~~~~

The root takes 4 edges including ingress, each tile 6, the leaf 5 and the
result stage 4, so 4 + 4 × 6 + 5 + 4 = 37 register stages, edge 0 to edge 36,
give a latency of 36 cycles against the limit of 40.

Hop hold budget
~~~~~~~~~~~~~~~

A hop launches in one partition and captures in the next, on different clock
branches. The only bound on the skew between those two flops is the
specification's 100 ps across all flops, which also contains the 20 ps spread
of the taps. The branches below the root share nothing, so the 5% early and
late derates apply to both, about 10% of some 450 ps of branch at the slow
corner and 250 ps at the fast corner.

.. list-table::
   :header-rows: 1

   * - Term
     - Slow corner
     - Fast corner
   * - Skew, capture later than launch
     - 100 ps
     - 100 ps
   * - Derate on the unshared branches
     - 45 ps
     - 25 ps
   * - Hold uncertainty
     - 10 ps
     - 10 ps
   * - Total
     - 155 ps
     - 135 ps

The launching partition guarantees 10 ps at its output, which leaves a flop
through at most a buffer. The capturing partition covers the rest with hold
delay cells between its inputs and its input register. The partition SDCs
apply the slow-corner figure at both corners, and doc/constraints.rst gives
the per-port budgets.

Gate-enable setup
~~~~~~~~~~~~~~~~~

The enable registers are clocked by the top's tree at about 560 ps, while the
gates sample the clock at the die centre at about 110 ps. At the slow corner
this leaves

   1000 − (560 − 110) − 90 − 55 − 30 − 25 ≈ 350 ps

after the enable register's clock-to-output and wire (90 ps), the gate's setup
(55 ps), the setup uncertainty (30 ps) and the derate on the launch branch
(25 ps). All these figures are estimates until the top's clock tree is built.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Clock
     - 1.0 GHz at SS, 0.63 V, 100 °C
   * - Throughput
     - One lookup per cycle, sustained
   * - Latency
     - At most 40 cycles, request to result, without contention
   * - Cells
     - At most 44,000 per tile, 38,000 in the leaf, 24,000 in the top
   * - Utilization
     - 54% in tiles and leaf
   * - Top channels
     - At most 12 µm wide
   * - Clock skew
     - 100 ps across all flops
   * - Insertion delay
     - At most 590 ps
   * - Tap arrivals
     - Within 20 ps of one another at the slow corner
   * - Port registers
     - Within 30 ps of the mean clock arrival
   * - Hold
     - Met at SS and FF with OCV, hold buffers under 10% of cell area
   * - SLVT
     - At most 32% of cells at every level
   * - Idle power
     - Standard-cell power with the clock running and no requests at most
       15% of the sustained workload's, and the first lookup after idle
       within the fixed latency
   * - Static IR drop
     - 3% per rail, shared as above
   * - Timing
     - Port budgets per partition, and flat timing with extracted parasitics
       across both levels
