Leaf: band height
=================

The tile needed a 23 um band to carry the nets between its channels, so the
same band minimum was tried on the leaf. It changed little. The leaf keeps
its line register and most of its compare logic in the four 13 um channels,
and its band held only the hop registers, so the extra 15 um of band stood
nearly empty while the overflow over the macros stayed where it was.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Utilization (%)
     - Overflow, 5 iterations
     - Placed WNS (ns)
     - Placed TNS (ns)
   * - band 7.9 um
     - 186.7 x 94.0
     - 17.8
     - 27,196
     - -0.005
     - -0.006
   * - band 23.0 um
     - 186.7 x 109.1
     - 12.3
     - 27,987
     - -0.003
     - -0.012

The leaf therefore keeps the 8 um band minimum. Its overflow has the same
cause as the tile's and is open. Both runs placed the same netlist; the
taller band's extra rows brought more tap cells and its longer wires more
buffers, so its cell area is about 20 um2 larger.
