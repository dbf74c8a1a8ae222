Leaf: global route overflows over the macros
============================================

The leaf was stitched (one chain of 1,657 flops), given its clock tree and
routed globally on M2 to M5 with the platform's 25% capacity reduction. Its
memories are clocked 10 to 17 ps ahead of the registers' mean of 215.7 ps,
for the same reason as in the tile, and its output registers lie within
24.1 ps of the mean. With 5 iterations the router ends at::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              241901         60482           25.00%             4 /  0 / 16399
    M3              299703         76926           25.67%             1 /  0 / 13
    M4              235474         54344           23.08%             4 /  0 / 11692
    M5              213141         32935           15.45%             0 /  0 /  0
    Total           990219        224687           22.69%             9 /  0 / 28104
    report: route_global wns_ns -0.170

Every unit of overflow is horizontal, on cells of zero capacity over the
macros, spread over the whole height of the macro row. The cause is the one
found in the tile: nets that join memories in different channels, with
drivers that placement put in a channel, so that the only legal path runs down
a channel, along the band and up again.

Detailed routing was not started. The leaf takes the same fix as the tile, in
its floorplan and placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cell area (um2)
     - Overflow
   * - stitched
     - -0.043
     - -0.251
     - -0.111
     - 1,105.1
     -
   * - clock tree, repaired
     - -0.114
     - -2.251
     - -0.014
     - 1,242.7
     -
   * - global route, 5 iterations
     - -0.170
     - -7.190
     - -0.021
     - 1,242.7
     - 28,104

The clock tree stage inserted 1,271 hold buffers. Not checked: detailed
routing and everything after it. The figures rest on placement and
global-route parasitics and on the memories' typical view, derated by 10%,
so they are estimates.

After the channel fix
---------------------

With the channel fix described for the tile, the leaf's global route ended
with no overflow after 9 iterations (20 s), and repair at global route took
setup from -119 ps to -1 ps. The memory branch lands 19 to 27 ps after the
registers' mean of 158.8 ps.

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
     - -0.119
     - -2.694
     - -0.013
     - 1,004.1
   * - global route, repaired
     - 0
     - -0.001
     - -0.002
     - -0.020
     - 1,005.0

Detailed routing then converged in 41 minutes on 4 threads::

    [INFO DRT-0199]   Number of violations = 3271.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    report: route drc 0

The passes left 3,271, 917, 711, 78, 9, 8, 8 and 0 violations. The leaf has
145,448 um of signal wire (M2 26,484, M3 46,726, M4 40,952, M5 31,284) and
81,697 vias.

ECO
---

Extracted with the platform's rules, the routed leaf reads::

    eco: routed setup 26.8 ps, hold -43.1 ps

The worst hold paths end at ``stage0_data``, behind the inputs' -115 ps hold
budget. The ECO's hold repair took them to -8.9 ps with 136 new cells and
then stopped (RSZ-0064). The incremental global route that followed ended in
GRT-0116 on local overflow around the new buffers, so the stage now lets it
end with overflow and leaves it to the detailed router, whose violations it
counts.

Final database and sign-off
---------------------------

The ECO's detailed route was stopped in its first pass at 250,129
violations, which the full reroute of every net around the old wires causes,
so the final database was written from the routed database without the ECO.
Extracted, it reads::

    report: final slow setup -3.5 ps, hold 41.9 ps
    report: final fast setup 95.0 ps, hold -23.5 ps

A whole sign-off run on it gave the following misses (drc had not ended when
this record was written):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -5.0 ps at SS (8 endpoints, in_data into memory_write_data), hold
       -19.8 ps at FF (125 endpoints) in both modes
   * - electrical
     - 5 pins over the 320 ps slew limit, worst place1301/A at 349 ps
   * - parasitics
     - 558 of 7,636 nets without full parasitics, all channel feed nets
   * - equiv, rtl, structure, crossings, gatesim, power, ir
     - no final netlist: the channel feed buffers and their nets share one
       name (channel_feed_0_13), which the netlist reader rejects
   * - routing, lvs, placement, grid, macros, corners, sdc, clocks,
       constrained, exceptions, antenna
     - pass, but each still has a pending row, which the run reports as a
       failure

Not checked: the fast-corner memory clock lag, the ECO on a routed database,
and drc.
