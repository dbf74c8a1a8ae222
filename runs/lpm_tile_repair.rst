Tile: setup repair after legalization
=====================================

With the 23 um band the tile placed 143 ps short of the clock. The placement
stage then ran only ``repair_design`` before legalization, and the worst
paths again ran from ``stage2_chunk`` through the key-list compare into
``stage3_child`` and ``stage3_result``, with buffers on the long wires
between the channels and the band::

    Startpoint: stage2_chunk[...]$_DFF_P_
    Endpoint: stage3_child[...]$_DFF_P_
    report: place wns_ns -0.143
    report: place tns_ns -1.385

The stage now runs ``repair_timing -setup`` at the slow corner on the legal
placement, after ``detailed_placement``, ``improve_placement`` and
``optimize_mirroring``, and legalizes the changed cells once more. Repair at
global placement had been tried first on the leaf: it cleared every
violation there, and legalization then lost 50 ps again.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Cell area (um2)
     - Cells
     - SLVT cells
   * - ``repair_design`` only
     - -0.143
     - -1.385
     - 1,291.4
     - 10,583
     - none
   * - ``repair_timing`` after legalization
     - -0.003
     - -0.004
     - 1,291.6
     - 10,582
     - 35

The cell counts include 2,671 tap and end cells. Clocks are ideal, hold is
not repaired (the fast-corner hold slack of -0.104 ns comes from the inputs'
-115 ps hold budget), and the scan chains are not yet stitched. The
memories' typical view is derated by 10%, so these are estimates.
