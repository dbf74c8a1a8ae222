Tile: flop mapping and ABC target
=================================

The first placement of ``lpm_tile`` missed the clock by 213 ps at the slow
corner. Synthesis had mapped every register with ``dfflibmap`` to
DFFHQNx1, which has only a QN output, so each register carried an inverter
on its output, and ABC had mapped the logic against the full 1000 ps period
with no room for the flop, the uncertainty, the derates or the wires. ABC
reported its own critical path as 805 ps.

The worst path ran from the key chunk register through the key-list compare
and both priority picks::

    Startpoint: stage2_chunk[6]$_DFF_P_
    Endpoint: stage3_child[2]$_DFF_P_
      4   17.6  201.6  114.8  830.9 v _07559_/Y (AO21x1_ASAP7_75t_R)
                            1129.2   data arrival time
                            -212.7   slack (VIOLATED)

Every ``out_*`` register also missed its 220 ps output budget by up to
100 ps, because the output inverter and a repair buffer stood between the
flop and the port buffer.

Two changes followed. Plain flops are now mapped by a techmap
(``flow/synth/flops.v``) that stores the inverted data, so that QN gives the
register value and the inverter lands on the D side, where ABC merges it
into the logic. ABC now maps against 700 ps, the period less about 300 ps
for the flop, the uncertainty, the 5% derate and the wires.

.. list-table::
   :header-rows: 1

   * - Run
     - ABC delay (ps)
     - Cells at synthesis
     - Placed WNS (ns)
     - Placed TNS (ns)
   * - ``dfflibmap``, ABC at 1000 ps
     - 805
     - 6,911
     - -0.213
     - -4.243
   * - techmap, ABC at 700 ps
     - 683
     - 6,626
     - -0.085
     - -0.358

Both runs used the 7.9 um band and 8.8 um channels, and the second ran on
RTL that had changed slightly in between. Placed timing has ideal clocks and
no hold repair, and the memories' typical view is derated by 10%, so the
figures are estimates. Routing was not run.
