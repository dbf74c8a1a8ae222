Cell counts at synthesis
========================

Every level is synthesized at full size with ``flow/synth/synth.tcl``
(``make tile-synth``, ``leaf-synth``, ``top-synth``). The counts below are
standard cells of the mapped netlist before scan replacement, taps and
repair. The top's counts leave out its five partitions, which stay black
boxes, and its six SRAM macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Plan estimate
     - First synthesis
     - Current RTL
     - Area now (µm²)
     - Ceiling (1.5 × locked cells)
   * - ``lpm_tile``
     - 22,000
     - 6,911
     - 6,731
     - 1,008
     - 66,000
   * - ``lpm_leaf``
     - 19,000
     - 4,177
     - 4,203
     - 610
     - 57,000
   * - ``lpm_top``
     - 12,000
     - 5,483
     - 5,483
     - 716
     - 36,000

The whole engine synthesizes to about 5,483 + 4 × 6,731 + 4,203 = 36,610
cells, against the plan's estimate of about 119,000. Placement adds about
2,700 tap and end cells to each partition, most of them in the short rows of
the macro channels, and repair and the feed buffers add more, so the placed
tile has about 10,400 cells.

The first tile count is from the RTL with the key-list compares after the
line register. Moving the compares into the memory cycle (the current RTL)
registers 20 match bits in place of 80 line bits in the tile and shrinks the
leaf's line register to its match bits and results.

Stride
------

The tile was synthesized at stride 7 only. The plan asked for a second
synthesis at stride 6 and for keeping whichever count came nearer to 22,000
cells. The second review of the plan showed that stride 6 makes leaf entries
66 bits wide, so that they straddle the 128-bit macro words and an in-place
leaf update takes two commits with a torn entry between them. The stride is
therefore fixed at 7, the cell estimate decides nothing, and the RTL supports
stride 7 only. The stride 6 count was not taken.

What was not checked: the counts are Yosys's, before placement. The placed
counts are in ``runs/runs.csv``.
