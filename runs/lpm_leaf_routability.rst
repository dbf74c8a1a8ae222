Leaf: routability on M1 to M5
=============================

The leaf placed by the band runs (186.7 x 94.0 um, channels 13.0 um, band
7.9 um) overflowed at global route on M2 to M5, all of it on the horizontal
layers::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              164542         55999           34.03%             3 /  0 / 15417
    M3              203767         76553           37.57%             1 /  0 /  6
    M4              161866         54263           33.52%             3 /  0 / 11773
    M5              144704         31883           22.03%             0 /  0 /  0
    Total           674879        218698           32.41%             7 /  0 / 27196

Cause
-----

The cause is the tile's (see the tile's routability record). The write data,
address and write enable reach all eight macros, whose pins for one bit lie
at one height. The router joins them by a straight segment across the
macros, where M2 and M4 are blocked, and does not search as far as the band.
The leaf's compare logic sat in the channels as well, so nets between its
entries crossed the macros in the same way.

Fix
---

The leaf takes the tile's fix. No mux joins two of its macros' outputs, so
on the first netlist its channels held no cells and were blocked softly.
Each of the 137 nets that the channels share got a buffer of its own below
every channel, 548 in all, and a channel sent 388 nets into the band, which
at 65% track use gave 12.7 um channels.

The band now holds all of the leaf's logic and every net between channels.
The 10 um band that the cell area gives at 54% overflowed by about 2,400 in
the band itself, and 10,463 in all, so the band minimum was raised to 18 um.
The remaining overflow then came from the macros' enable logic, which global
placement had put in the channels of columns 0 to 3 and which drove the
enables of columns 6 and 7. The placement stage now moves such cells to the
band before legalization. The last run left two units of overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              215442         43807           20.33%             0 /  0 /  0
    M3              265246         72769           27.43%             0 /  1 /  2
    M4              210401         61062           29.02%             0 /  0 /  0
    M5              190547         60540           31.77%             0 /  0 /  0
    Total           881636        238178           27.02%             0 /  1 /  2

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Channels (um)
     - Band (um)
     - Utilization (%)
     - Overflow, 5 iterations
     - Placed WNS (ns)
   * - band runs
     - 186.7 x 94.0
     - 13.0
     - 7.9
     - 17.8
     - 27,196
     - -0.005
   * - channels closed, feed buffers removed by repair
     - 185.9 x 96.1
     - 12.7
     - 10.0
     - 17.2
     - 26,221
     - -0.070
   * - feed buffers fixed and kept
     - 185.9 x 96.1
     - 12.7
     - 10.0
     - 17.1
     - 10,463
     - -0.005
   * - band 18 um, clock pins left out
     - 185.9 x 104.8
     - 12.7
     - 18.7
     - 13.6
     - 711
     - -0.001
   * - cross-channel cells moved to the band
     - 185.9 x 104.8
     - 12.7
     - 18.7
     - 13.6
     - 2
     - -0.004
   * - compares on the memory output (new RTL)
     - 191.5 x 104.8
     - 14.1
     - 18.7
     - 10.4
     - 0
     - -0.005

The leaf's compares were then moved onto the memory output in the RTL. On
that netlist a channel holds 12 to 34 compare cells that join two read bits
of its pair, 140 shared nets get 558 feed buffers, and a channel sends 431
nets into the band, so the channels widen to 14.1 um. That run, the last row
above, routes globally with no overflow at all::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              237427         45685           19.24%             0 /  0 /  0
    M3              287670         77487           26.94%             0 /  0 /  0
    M4              228309         67175           29.42%             0 /  0 /  0
    M5              207795         52655           25.34%             0 /  0 /  0
    Total           961201        243002           25.28%             0 /  0 /  0

The new outline is 191.5 x 104.8 um, against about 160 x 100 um in the plan.
Utilization is 10.4%, counted as cells over the core less the macros, with
the channels counted as free area although they hold few cells. The leaf's
cells are less than half the plan's estimate, so 54% is out of reach
without added logic.

Detailed routing, the clock tree and the macros' clock routes were not run.
The estimate leaves out the macros' clock pins, which the clock tree stage
feeds from a buffer in each channel. The feed buffers' output nets are kept
from repair, so hold at the macros' inputs must come from the memories'
early clock and cannot be fixed by delay cells on those nets.
