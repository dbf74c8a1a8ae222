Tile: clock tree and memory clock lead
======================================

The tile's register tree was built from LVT ``BUFx12`` with clock wires
estimated on M5, after the scan chain was stitched and with the eight memory
clock pins held off the net. The tree has 161 buffers, five on every path
and 134 leaf clusters::

    [INFO CTS-0018]     Created 161 clock buffers.
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 5.
    [INFO CTS-0013]     Maximum number of buffers in the clock path: 5.
    cts: 117 output registers, farthest out_data\[26\]$_DFF_P_ at +27.8 ps from the mean 212.2 ps

The registers' mean arrival is 206.6 ps at the slow corner before repair and
212.2 ps after it, and every output register lies within 30 ps of the mean.

Memory clock lead
-----------------

The memories should be clocked about 80 ps ahead of the registers' mean. Their
clock pins sit at the top of the channels, 108 um above the die's south edge
and about 85 um above the band where the tree's registers lie, and a pair puts
50 fF on one point. Three arrangements were timed at the slow corner.

.. list-table::
   :header-rows: 1

   * - Memory clock source
     - Memory clock arrival (ps)
     - Lead on the mean (ps)
   * - ``BUFx4`` beside each pin, fed from the tree's root net
     - 187 to 217
     - -10 to 19
   * - ``BUFx12`` beside each pair, fed from the ``clk`` input net
     - 224 to 238
     - -26 to -12
   * - ``BUFx16f`` at the clock pin, ``BUFx12`` at each channel's mouth and
       beside each pair's pins
     - 194 to 201
     - 11 to 18

The first gave a buffer input slew of 118 ps after the long root wire and a
buffer delay of 85 ps. The second loaded the input's ``BUFx4`` driver with
four long wires. The third is kept: the channel wire then carries one buffer
input instead of the two memory pins::

    cts: u_mem_b0_c0.u_ram clock at 200.5 ps, 11.1 ps ahead of the registers' mean
    cts: u_mem_b1_c2.u_ram clock at 194.0 ps, 17.6 ps ahead of the registers' mean

About 195 ps is the earliest that a buffered wire of this length reaches, and
the register tree is balanced near 210 ps, so the 80 ps lead is not met in
this floorplan. The memories' 50 ps input hold is mended by delay cells
instead. The branch does not follow the register tree either: on a scratch
copy with 14.3 um channels the registers' mean fell to 170 ps and the
memories came 16 to 24 ps late. A lead that holds needs the memories' taps
placed against the register tree's own arrivals, with delay on the register
side, at the cost of insertion delay.

Repair
------

Setup and hold repair with 10 ps of hold margin inserted 1,247 hold buffers
(about 93 um2, 6.9% of the cell area) and left hold 18 ps short
(RSZ-0064). The worst setup paths run from ``in_data`` into ``stage0_data``
through 11 hold buffers, because the input budget (-115 ps and 550 ps) leaves
a narrow window and the capturing register's clock is 14 ps early.

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cell area (um2)
     - Cells
   * - stitched, before the tree
     - -0.161
     - -1.917
     - -0.111
     - 1,304.7
     - 10,621
   * - tree built, before repair
     - -0.185
     - -2.435
     - -0.130
     - 1,344.5
     - 10,791
   * - after repair
     - -0.082
     - -0.739
     - -0.018
     - 1,437.0
     - 12,050

Figures rest on placement parasitics and on the memories' typical view,
derated by 10%, so they are estimates. The fast-corner lead was not reported.
