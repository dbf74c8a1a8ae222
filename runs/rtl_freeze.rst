RTL freeze
==========

The RTL was frozen at commit ``6d5b59b``. Release 1.0 and every run
recorded up to release 1.1's build come from that RTL. One change followed,
at commit ``886087a``, in ``rtl/lpm_reset_ctrl.sv`` alone: in test mode
``req_ready`` takes the bypassed reset, so that no transfer is accepted on
an edge at which ``rst_n`` holds the logic in reset
(``runs/release_1_1.rst``). It changes the top only; the tile's and the
leaf's RTL is as frozen. The runs of the first full pass asked for no
further RTL change:

* The leaf's misses against the RTL comparison came from the flop mapping,
  which stored inverted data. The mapping now keeps each register's value
  (``flow/synth/flops.v``), and the leaf's comparison passes.
* The tile 1 to tile 2 hop (design review row 19) gains the 80 ps that the
  re-derived input hold allowance returns to every input (Constraints,
  Partition port budgets), so it is not registered in the spine and the
  spare cycles stay spare.
* The bench, coverage (100% of lines, 97.8 to 100% of branches) and mutants
  (top 29/30 and 19/20, tile 29/30 and 18/20, leaf 30/30 and 18/20) are
  unchanged on this RTL. Coverage and mutants run in CI.

Outlines at 54% utilization
---------------------------

An outline at the target utilization holds the macros and the frozen
standard-cell area divided by 0.54. The cell areas are the final routed
ones that sign-off reads (taps, fill and the memories excluded). Each
partition holds eight ``fakeram_256x128`` (16.72 × 84.0 um, 11,235.8 um2
together) in one row 133.76 um wide.

.. list-table::
   :header-rows: 1

   * - Level
     - Macros (um2)
     - Cells (um2)
     - Area at 54% (um2)
     - Outline at 54% (um)
     - Built outline (um)
   * - ``lpm_tile``
     - 11,235.8
     - 1,357.6
     - 13,749.9
     - 133.76 × 102.80
     - 186.1 × 109.1
   * - ``lpm_leaf``
     - 11,235.8
     - 868.4
     - 12,844.0
     - 133.76 × 96.02
     - 190.6 × 104.8

The outline at 54% leaves no channel between the macros. Every memory has
its pins on one 84 um edge, and the routed partitions needed 12.8 um (tile)
and 13.9 um (leaf) channels for the nets that leave them. With four channels
of 12 um, the smallest outline is 181.76 × 84.0 um (15,267.8 um2) with all
cells in the channels, which gives 33.7% for the tile and 21.5% for the
leaf. The 54% target and pin escape from these memories cannot both be met
in a row of eight, and the pending rows ``check_floorplan/*/utilization``
stay open.

Die
---

The top keeps its arrangement: two columns of tiles, north and south of a
spine that holds the root pair (20.33 × 166.6 um each) on the west, and the
leaf under the row of four result memories (33.25 × 84.0 um each) on the
east. With the 54% outlines and 12 um channels, the die is
2 × 133.76 + 12 = 279.5 um wide. The spine is the taller of the root pair
(166.6 um) and the leaf, a channel and the result row
(96.02 + 12 + 84.0 = 192.0 um), so the die is
2 × 102.80 + 2 × 12 + 192.0 = 421.6 um tall, about 117,800 um2
before the core margin. The spine's 53,670 um2 hold the leaf, the top's
17,946 um2 of memories and its 2,087 um2 of logic at 54% (1,126.8 um2 of
cells) with room to spare. The built die is 383.3 × 426.1 um (163,300 um2).
