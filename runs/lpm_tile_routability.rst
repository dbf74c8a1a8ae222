Tile: routability on M1 to M5
=============================

The tile placed by the band run (170.1 x 109.1 um, channels 8.8 um, band
23.0 um) overflowed at global route on M2 to M5, nearly all of it on the
horizontal layers::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              191498         59545           31.09%             4 /  1 / 14066
    M3              238027         79566           33.43%             1 /  5 / 1470
    M4              187624         60896           32.46%             4 /  1 / 13375
    M5              168971         33865           20.04%             0 /  4 / 421
    Total           786120        233872           29.75%             9 / 11 / 29332

Cause
-----

The congestion report and the router's heat map put the horizontal overflow
in gcells over the macros that have no horizontal capacity at all, spread
evenly over the macros' height, for example::

    violation type: Horizontal congestion
        srcs: net:net3345
        comment: capacity:0 usage:1 overflow:1
        bbox = (112.2900, 49.5900) - (112.8600, 50.1600) on Layer -

Net ``net3345`` is write data bit 63. It reaches the four macros of columns 2
and 3, whose ``wd_in[63]`` pins all lie at y = 81.9 um, from a buffer in the
channel of column 2. The router's Steiner tree joins pins at one height by a
straight segment, which here crosses two macros where M2 and M4 are blocked,
and its maze search stays near that segment, so it never finds the way
through the band 57 um lower. Of the 14,160 horizontal overflow entries,
13,753 belong to the 401 nets with macro pins in more than one channel
(write data, address and write enable, which every macro shares). Most of
the rest belong to nets between cells that placement had put in different
channels, where 5,860 of the 10,582 cells sat. The router's settings were
not the cause, since M2 to M5 were all available to signals and M1 holds
the cell pins and rails.

Fix
---

Every net now enters a channel from the band, so no net has a reason to
cross a macro:

- A channel holds only its own bank mux, the cells that join the two banks'
  read bits (128 AOI22 cells). A fence keeps every other cell out of it
  during global placement.
- Every net that the channels share gets a buffer of its own for each
  channel, fixed in the band rows below the channel mouth. The buffers'
  output nets are kept from repair, because the timing repair inside global
  placement otherwise removed all 560 of them and rebuffered the nets
  across the channels again (12,943 overflow in that run).
- At placement the fences become soft blockages, so that legalization keeps
  repair buffers beside a channel's pins. Before that, every cell that
  global placement left over a macro, or in a channel with a net into
  another channel, is moved to the band.
- The channels are sized at 55% track use. At 65% (9.7 um) the first run
  with these changes left 3,904 overflow, vertical on M3 at the channel
  mouths.
- The estimate in the placement stage uses the routing stage's layers and
  adjustment (signals on M2 to M5, the clock on M4 and M5, 0.25), and leaves
  out the macros' clock pins, which the clock tree stage feeds from a buffer
  in each channel.

The tile's key-list compares were then moved onto the memory output in the
RTL. On that netlist 192 nets are shared between channels (708 feed
buffers), a channel sends 326 nets into the band, and the channels widen to
12.6 um. The last run overflowed by 2, on M3 at one channel mouth::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              238644         51457           21.56%             0 /  0 /  0
    M3              294431         83044           28.20%             0 /  1 /  2
    M4              232684         66783           28.70%             0 /  0 /  0
    M5              210223         61919           29.45%             0 /  0 /  0
    Total           975982        263203           26.97%             0 /  1 /  2

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Channels (um)
     - Utilization (%)
     - Overflow, 5 iterations
     - Placed WNS (ns)
   * - band run
     - 170.1 x 109.1
     - 8.8
     - 18.4
     - 29,332
     - -0.003
   * - channels fenced, feed buffers removed by repair
     - 173.8 x 109.1
     - 9.7
     - 17.5
     - 12,943
     - -0.004
   * - feed buffers fixed and kept
     - 173.8 x 109.1
     - 9.7
     - 17.4
     - 3,904
     - -0.004
   * - channels at 55% track use
     - 180.9 x 109.1
     - 11.5
     - 16.1
     - 170
     - -0.001
   * - clock pins left out, cross-channel cells moved
     - 180.9 x 109.1
     - 11.5
     - 16.1
     - 247
     - -0.004
   * - compares on the memory output (new RTL)
     - 185.4 x 109.1
     - 12.6
     - 15.2
     - 2
     - 0.000

The band stays at 23.0 um. The new outline is 185.4 x 109.1 um, against
about 160 x 100 um in the plan, so the die and the spine must be drawn again
from it. Utilization is 15.2%, counted as cells over the core less the
macros, with the channels counted as free area. The tile's cells are about
half the plan's estimate, so 54% is out of reach without added logic.

One run with channels at 50% track use (12.6 um, on the first netlist) is not in the table: its
global placement diverged (GPL-0999, reverted at an overflow of 0.25), left
2,603 cells over the macros and overflowed by 6,825. Each of the runs above
placed without divergence.

Detailed routing and the clock tree were not run on this placement. The
feed buffers' output nets are kept from repair, so hold at the macros'
inputs must come from the memories' early clock and cannot be fixed by delay
cells on those nets. A later stage that runs repair_timing should pass
-skip_buffer_removal as the placement stage does.
