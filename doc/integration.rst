Burlap-LPM integration guide
============================

Burlap-LPM reaches the chip as one hard block, ``lpm_top``, which contains
the four stage tiles (``u_tile0`` to ``u_tile3``), the leaf (``u_leaf``) and
the six SRAMs of the root and result tables. The line-card ASIC carries eight
copies, one per 400GbE port. Each copy abuts its parser on the west edge and
drives its next-hop resolver from the east edge. The ports, packets, reset
timing and table formats are specified in the interface specification
(doc/interface.rst), and the constraints behind every budget are derived in
doc/constraints.rst.

Footprint and pins
------------------

The block is a rectangle whose outline is given under `Footprint`_ below,
with the tiles two to a row above and below a central spine that holds the
leaf and the top's own logic and memories. Its signal and clock pins sit on
all four edges:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Placement
   * - ``req_valid``, ``req_ready``, ``req_data[127:0]``
     - west
     - M4
     - one column in that order, ``req_data`` from bit 127 down, at a
       1.248 um pitch, centred on the spine
   * - ``res_valid``, ``res_data[63:0]``
     - east
     - M4
     - one column in that order at the same pitch, centred on the result
       memory row
   * - ``clk``
     - north
     - M7
     - on the centre line between the two tile columns
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - north
     - M5
     - beside ``clk``, 1 um apart
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - south
     - M5
     - on the centre line at a 0.576 um pitch
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - the straps of the mesh (see `Power hookup`_)

The exact pin shapes are those of ``lpm_top.lef``. Signals and the clock are
routed on M1 to M7 inside the block and the mesh covers M8 and M9, so you
should plan no chip routing across it.

Power hookup
------------

The top's grid is a mesh over the whole die, the partitions included. M9
straps run north to south, 4 um wide, with a strap of each rail every 25 um,
so that a VDD and a VSS strap alternate 12.5 um apart over the full height.
These straps are the block's supply pins. M8 straps run east to west, with a
strap of each rail every 12.5 um, and feed the M5 straps of the partitions and of the top's own rows
through stacks on M6 and M7. Your bumps or chip grid must land on the M9
straps of each rail at a 50 um pitch or finer.

The static drop is limited to 3% per rail in the specification, and the
limit is shared between the levels because their drops add: 2.0% for the top,
from its M9 straps to the partitions' M5 pins and its own cells, and 1.0% for
each partition, from its M5 pins. Any drop in the chip grid above the M9
straps is outside this budget. The sign-off takes every M9 strap as an ideal
supply over its whole length, so the drop along a strap between your bumps is
not counted either.

The drop is computed with 1.5 mW per ``fakeram_256x128``, 2.5 mW per
``fakeram7_256x256`` and 2 mW per ``fakeram7_2048x39``, 74 mW of memory power
in all. These are the specification's figures, and the memories have only a
typical view, so every drop figure is an estimate.

Clock
-----

``clk`` enters on M7 in the middle of the north edge. A trunk buffer at the
mouth of the channel between tiles 0 and 1 drives an M7 wire down to the root
buffer at the die centre, where the five partition clock gates
(``lpm_clock_gate``) and their enable registers are placed together. Each gate
drives its own branch, a drive buffer beside the gates and a corner buffer in
a spine channel on the centre line, to its partition's clock pin (the tap).
North-south legs are on M7 and east-west legs on M6. The memories of the top
have branches of their own from the root, tapped about 80 ps ahead of the
registers. The top's registers are clocked by trees built from the root
buffer ahead of the gates, the port registers on trees of their own, and each
tree is brought to the partitions' flops by delay buffers ahead of its drive
buffer.

Every port budget counts from the mean clock arrival at the engine's
registers, not from the ``clk`` pin. Your clock tree must therefore balance
the parser's and the resolver's flops to that mean arrival, which the
measured figures give at each corner, and the engine keeps its own port
registers within 30 ps of it. ``clk`` and every other input are constrained
as driven by a ``BUFx4_ASAP7_75t_R``.

The clock tree script
~~~~~~~~~~~~~~~~~~~~~

``flow/lpm_top/clock_tree.tcl`` builds the tree on the stitched placement,
with its procedures in ``flow/lpm_top/clock_procs.tcl``. It assumes the
following, and stops with an error where it can check:

- ``clk`` reaches exactly five ICG cells, and each gate's output clocks one
  partition (``FLW-0150``, ``FLW-0151``).
- ``u_tile0`` is north-west, ``u_tile1`` north-east and ``u_tile3``
  south-west, and the floorplan has placed the gates and their enable
  registers at the die centre.
- Each partition's slow view in ``build/lpm_top/views`` carries its minimum
  and maximum clock tree path, which is taken as the latency from the tap to
  its flops (``FLW-0152``).
- Clock wires are estimated as M5, which overstates the delay of the M6 and
  M7 legs. The routed tree is trimmed later on its extracted wires.

After routing, the ECO runs ``flow/lpm_top/clock_trim.tcl``, which evens out
the taps and brings the top's trees to the partitions' flops by the threshold
flavour of the branch buffers alone, so that no wire is routed again.

You rebuild the tree with ``make top-cts``, which writes
``build/lpm_top/5_1_cts.odb`` and prints the tap arrivals as ``cts:`` lines
in ``build/lpm_top/logs/clock_tree.log``. ``make top-final`` then routes,
runs the ECO with the trim and finishes the block, and its
``build/lpm_top/logs/finish.log`` gives the final taps as ``report: final
tap`` lines. Each stage is redone when its input database, its scripts, the
constraints or its settings change. Every stage of the top also depends on
the partition views, so a new set of views rebuilds the top from its
floorplan.

Clock gating and wake
---------------------

Ports are idle for much of the day, so the engine stops the clock of every
idle partition itself, and you need no chip-level gating of ``clk`` for idle
power. The wake logic (``lpm_wake``) keeps a shift record of the lookups and
hop writes accepted at the ingress. The gate of a partition passes every edge
from one cycle before the first packet can reach the partition's input
register to one cycle after the last packet has left its output register. For
a packet accepted on edge *n* the gates pass these edges:

.. list-table::
   :header-rows: 1

   * - Partition
     - Input register
     - Output register
     - Gate passes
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

An idle partition therefore holds no valid bit, and the first lookup after
any idle time still returns after 36 cycles. The ingress, the root and the
result stage are never gated. There is no clock gating below the five
partition gates, so valid registers and ``res_valid`` take every edge that
reaches their level. The gates are held open from the reset
synchronizer's output until the reset has left every partition, and by
``test_mode``.

Reset and configuration
-----------------------

``rst_n`` may be asserted and released at any time, asynchronously to
``clk``. The two flops of ``lpm_reset_sync`` take it, and one reset pipeline
(``lpm_reset_ctrl``) then resets every other flop synchronously, so that the
whole engine enters and leaves reset on the same edge. A reset drops every
packet in flight and every staged write part and keeps the tables.
``req_ready`` is low while any logic is in reset. Results loaded before the
reset takes effect are still delivered. The first transfer accepted after
release is the one on the fourth edge after the first edge that sees ``rst_n``
high. The interface specification gives every step in edges. In ``test_mode`` the synchronizer and the
pipeline are bypassed, ``rst_n`` acts on the next edge and ``req_ready``
follows ``rst_n``. ``clk`` may stop between any two edges in either mode.

The configuration software must follow these rules:

1. Send the parts of one word together. Writes to different targets may be
   interleaved.
2. Write every new node and leaf line before the word that links it, and
   change a live line only by one word at a time.
3. After every reset, send again, from their first part and in their original
   order, every write accepted from 40 cycles before ``rst_n`` fell until
   ``req_ready`` fell, and every word whose last part had not been accepted by
   then. Send them before any lookup that depends on them (interface
   specification, "Staged writes and reset").

Rule 3 is needed because a write commits at its target's depth in the
pipeline, from 1 cycle after it is accepted at the root to 34 cycles at the
result table. A reset can therefore drop a node write that is still in flight
while a later link to it has already committed. The reference model
(``model/lpm_model.py``) writes in the intended order, the deeper tables
first.

Results and scan
----------------

The result stream has no back-pressure. The resolver must take a result on
every edge at which ``res_valid`` is high, and it sees exactly one result for
every lookup, in request order, 36 cycles after the request was accepted.
Write packets and ignored packets produce no result.

In scan shift (mode ``shift``, 100 MHz) ``scan_en`` and ``test_mode`` are both
high, and the tester drives and strobes at 40% of its 10 ns cycle. There are
six chains: chain 0 in the top, chains 1 to 4 in tiles 0 to 3 and chain 5 in
the leaf. No chain crosses a level, so none needs a lockup latch, and you can
join them to the chip's chains in any order. In ``release_1_1`` the chains
hold 990, 1632 (each tile) and 1193 scan flops, and chain 5 delivers its
pattern inverted at ``scan_out[5]`` (``scripts/scan_shift.sh``).

Hand-off views
--------------

``make -j3 handoff`` writes the views of each level from a finished build
into ``build/handoff/LEVEL``, and ``make handoff-check`` reads them back as
you would. doc/handoff.rst describes both. You need only the ``lpm_top`` views
to place the engine. The partition views let you repeat the flat timing
across both levels.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout, with the partitions merged into the top's. The SRAMs are
       empty cells.
   * - ``LEVEL.v``, ``LEVEL_lvs.v``
     - Final netlist for timing and simulation, and with fill, tap cells and
       supply pins for LVS
   * - ``LEVEL.lef``
     - Abstract
   * - ``LEVEL_CORNER.lib``
     - Timing model for ``slow``, ``typical`` and ``fast``. The typical one is
       for power.
   * - ``LEVEL_CORNER.spef``
     - Sign-off parasitics for each corner, all three from one set of
       extraction rules
   * - ``LEVEL_MODE_CORNER.sdc``
     - Constraints of ``func`` or ``shift`` at one corner, every value
       resolved

Use the SDC file of the corner that you time, because each one names the
register nearest the mean arrival at that corner as its reference pin. Note
that the top's timing model counts its setup, hold and clock-to-output times
from the ``clk`` pin, while the port budgets count from the mean arrival.
Besides the views you receive ``flow/lpm_top/clock_tree.tcl`` with its
procedures and trim, and the measured figures below.

.. include:: integration_figures.rst

What was not checked
--------------------

The design is not signed off, and ``signoff/pending`` lists every open item
with its figure. These are the ones that matter to you, with the limits of
the checks behind the figures above:

- Every level's sign-off is open on its die-area goal, the outline at 54%
  utilization, which the row of eight memories with its pin channels cannot
  meet, and the top's also on ``levels``, which waits for the partitions.
  Every other check of every level passes.
- The partitions are signed off with every input at the top's 50 ps slew
  limit, from a ``BUFx4`` model with a 50 ps edge and 11 fF on the port; no
  partition input is over that limit after the top's ECO. The flat timing,
  which times the partitions' logic with the slews that the top delivers,
  passes.
- The tile's DRC reads 44 of its 220 windows, as the sign-off samples them.
  No DRC over every window has run.
- The static drop takes the M9 straps as ideal along their whole length, and
  its memory power is the specification's estimate.
- Power leaves out glitches, and the memory power rests on typical views.
- The top's DRC runs on a sample of its windows, the kit has no antenna rules,
  and LVS traces metal to the cells' pins without extracting devices. The
  partitions are traced to their pins only, and the SRAMs are black boxes.
- Equivalence is checked with ``scan_en`` at 0, and ``scan_out`` is not
  compared. The clock-domain crossing search skips mode ``shift``, and the
  ``rst_n`` crossing is listed with its reason but not verified.
- The top's timing models are checked for their pins only, and no chip-level
  netlist has been linked against them.
- The tap spread is judged at SS only. At FF the taps spread further, as the
  clock arrivals show.
