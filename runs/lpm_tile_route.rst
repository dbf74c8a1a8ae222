Tile: global route overflows over the macros
============================================

The tile was routed globally on M2 to M5 from its clock tree database, with
the platform's 25% capacity reduction on every layer. The router did not clear
its overflow. After 50 iterations (about 13 minutes) it took the clock's
non-default rule off and started again, and the run was stopped after 25
minutes. With 5 iterations it ends at::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              191508         76375           39.88%             6 /  1 / 19138
    M3              238027         90185           37.89%             1 /  5 / 2749
    M4              187624         50171           26.74%             5 /  1 / 7339
    M5              168971         33858           20.04%             1 /  4 / 758
    Total           786130        250589           31.88%            13 / 11 / 29984
    report: route_global wns_ns -0.402

A run with a 5% reduction went through the same two rounds of iterations
without finishing.

Diagnosis
---------

The congestion report was sorted by place against the macro outlines. The band
below the macros (y < 24.5 um) holds 36 units of overflow, the channels 1,996
and the area over the macros 17,647, nearly all of it horizontal on M2 and M4,
which the macros block. Two floorplan changes were tried on scratch copies
through placement, with the placement stage's 5-iteration estimate:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Channel (um)
     - Band (um)
     - Overflow
   * - as built
     - 8.8
     - 23.0
     - 28,956
   * - wider channels
     - 14.3
     - 23.0
     - 28,714
   * - taller band
     - 8.8
     - 40.3
     - 31,699

Neither moved it, so capacity in the channels or the band is not the cause.
The nets that carry the overflow join memories in different channels and are
driven from a third. For example, the write data bit ``wd_in[75]`` of the
memories in channels 0 and 1 is driven by a ``BUFx5`` that the placer put in
channel 3, at (150.7, 81.0) um::

    net2900 -> u_mem_b1_c0.u_ram/wd_in[75], u_mem_b0_c1.u_ram/wd_in[75], u_mem_b0_c0.u_ram/wd_in[75]
    driver place2900 BUFx5_ASAP7_75t_L at 150.714 81.0

Its only legal path runs 60 um down a channel, across the band and up again,
so the router takes the straight line over the macros and keeps the overflow.
The placer does not see that nothing horizontal may cross the macro row below
M6, and it spreads the write-data and address buffers into the channels.

A trial detailed route on the congested guides also stopped at the ports::

    [ERROR DRT-0255] Maze Route cannot find path of net in_best[0] in worker of routeBox ( 135660 0 ) ( 139650 3990 ).

29 of the tile's M5 port pins lie on or within one spacing of an M5 supply
strap, which runs to the die edge, so those pins cannot be reached.

Trials on scratch copies
------------------------

The fixes lie in the floorplan and placement, so they were tried on scratch
copies of the project, each through placement and, where
noted, the clock tree. All had 14.3 um channels.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow at placement
     - Overflow after the tree
   * - none
     - 28,714
     - not run
   * - soft blockages over the channels
     - 12,791
     - not run
   * - and buffers above the band that drive more than 20 um moved into it
     - 5,495
     - 9,046
   * - soft blockages, and in place of the move a buffer at each channel's
       mouth on every net that reaches memories in more than one channel
       (478 buffers)
     - 5,591
     - not run

The blockages and the moved buffers cut the overflow by four fifths, and it
still sits over the macros on M2. What is left comes from buffers that repair
adds after the move (hold buffers among them) and from repair's own buffer
chains, such as ``load_slew3661`` at (120.0, 81.5) um driving ``place3042`` in
channel 0. Global routing with ``-use_cugr`` on the unchanged tile was no
better (34,384). The port pins were also found off the routing grid, which
the detailed router reports for all 238 of them::

    [WARNING DRT-0421] Term clk has no pins on routing grid
    [WARNING DRT-0422] No routing tracks pass through the center of Term in_best[0].

Fix
---

Detailed routing was not started in the flow. These changes are needed ahead
of routing, in the floorplan and placement:

* Keep logic that serves more than one channel out of the channels: soft
  blockages over them, and every net that reaches memories in several
  channels split at the channel mouths, with repair and hold repair kept from
  putting buffers back above the band.
* Place the port pins on their layer's tracks and clear of the M5 straps, or
  on M3, which no strap uses.

A trial with hard blockages over the whole channels failed legalization
(DPL-0036, then DPL-0033), because repair puts buffers beside the memory pins.

Not checked: detailed routing, antennas, extraction and everything after it.
The timing figures rest on global-route parasitics and on the memories'
typical view, derated by 10%, so they are estimates.

After the channel fix
---------------------

The floorplan and placement were then changed along these lines: each channel
is fenced for its own bank mux, the nets that channels share get a buffer of
their own fixed below each mouth, cross-channel cells are moved to the band
before legalization, and the port pins sit on the M5 tracks clear of the
straps. The whole back end was run again from that placement. The global
router cleared its overflow in 8 iterations (34 s)::

    M2              238629         52746           22.10%             0 /  0 /  0
    M4              232692         69917           30.05%             0 /  0 /  0
    Total           975975        265853           27.24%             0 /  0 /  0

Repair at global route then took setup from -111 ps to -2 ps. The clock tree
on this floorplan has a registers' mean of 173.4 ps, and the memory branch
lands 12 to 20 ps after it, not ahead of it.

.. list-table::
   :header-rows: 1

   * - Point
     - Overflow
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cell area (um2)
   * - global route, before repair
     - 0
     - -0.111
     - -3.341
     - -0.015
     - 1,450.3
   * - global route, repaired
     - 0
     - -0.002
     - -0.002
     - -0.012
     - 1,451.4

Detailed routing was started on this database. Its first pass left 6,880
violations after 13 minutes on 4 threads.
The later passes brought the count down slowly::

    [INFO DRT-0199]   Number of violations = 6880.
    [INFO DRT-0199]   Number of violations = 2822.
    [INFO DRT-0199]   Number of violations = 2737.
    [INFO DRT-0199]   Number of violations = 1054.
    [INFO DRT-0199]   Number of violations = 759.

That run was stopped in its fifth pass, at 669 violations, when the session
that started it ended. A second run from the same clock-tree database on 10
threads gave the same 6,880 after its first pass and took about 10 minutes
a pass after that, and it was stopped too. The leaf, with the same channel
rule, fell from 3,271 to 0 in eight passes, while the tile keeps hundreds of
markers after four. Where they lie was not read. The tile has no final
database, GDS or sign-off run yet. Both runs had the hop pins on the M5
tracks and off the supply straps. The cause of the slow convergence (the
2 units of global-route overflow at a channel mouth, or the denser bank-mux
channels) is the next work.

A clean build with the markers written out
------------------------------------------

The tile was built again from an empty build folder, with the flops mapped
to keep their RTL value, the −35 ps input hold allowance and repair margins
at global route. Global route repair reached −23 ps of setup. Detailed
routing now writes its markers after every pass, and they were binned by
place against the floorplan (band below y = 24.5 um, channels, over the
macros). After the third pass 2,705 of the 2,957 markers lay in the band,
and about 1,900 of them in one knot of about 30 × 10 um (x 70 to 100 um,
y 10 to 20 um), mostly end-of-line and shorts on M2 to M4::

    [INFO DRT-0199]   Number of violations = 6431.
    [INFO DRT-0199]   Number of violations = 2750.
    [INFO DRT-0199]   Number of violations = 2957.
    ...
    [INFO DRT-0199]   Number of violations = 27.   (passes 16 and 17)

The knot's densest 10 × 5 um window held 52% cell area, with 73 ``OA33x2``
and 78 ``INVx1``. A run at a placement density of 0.45 instead of 0.62
spread the band, reached 0 ps of setup after repair at global route, and
fell faster (136 markers at the sixth pass against 498), but its last 62
markers sat in the same knot from the tenth pass on, at about 3 minutes a
pass on one thread. Both runs were stopped.

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Padding
     - Markers after passes 1, 3, 6, 11
     - Stopped at
   * - dense
     - 0.62
     - none
     - 6,431, 2,957, 498, 104
     - 27 markers, pass 17
   * - spread
     - 0.45
     - none
     - 6,134, 1,870, 136, 62
     - 62 markers, pass 11
   * - padded
     - 0.45
     - one site
     - 8,121, 3,992, not reached, not reached
     - 3,071 markers, pass 4

The padded run's global placement diverged and reverted to a snapshot at an
overflow of 0.186, which packed the knot to about 100% of a 10 × 5 um
window (107 ``OA33x2``). The kept run is the unpadded one at 0.45, now with
the router bounded at twelve passes. It repeated the stopped run's counts
pass for pass, and its last pass cleared most of the knot::

    [INFO DRT-0199]   Number of violations = 63.
    [INFO DRT-0199]   Number of violations = 62.
    [INFO DRT-0199]   Number of violations = 62.
    [INFO DRT-0199]   Number of violations = 15.
    report: route drc 15

Thirteen of the 15 markers are in the band (7 shorts, 3 end-of-line
keep-outs, 2 spacings, 1 end-of-line spacing on M2 and M3) and two on M4
at a memory pin. They are left for the sign-off run to classify. The knot
itself is not solved: its cells should be spread by a placement of their
own or by a cell choice with fewer pins, which needs a new run from global
placement.
