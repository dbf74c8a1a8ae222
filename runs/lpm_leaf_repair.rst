Leaf: setup repair after legalization
=====================================

The leaf's first placement missed the clock by 81 ps at the slow corner.
Every failing path ran from the key register ``stage2_data`` through the 16
entry compares and the first-match pick into ``stage3_result``, with the
compare fan-out buffered across the 13 um channels::

    Startpoint: stage2_data[46]$_DFF_P_
    Endpoint: stage3_result[12]$_DFF_P_
      5    9.5  108.6   84.4  532.9 v _4029_/Y (AND5x1_ASAP7_75t_R)
                             999.9   data arrival time
                             -80.6   slack (VIOLATED)

Setup repair on the global placement fixed all 27 failing endpoints, but
legalization then lost 48 ps. Run after ``detailed_placement``, with one
more legalization for the resized cells, the repair held.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Cell area (um2)
     - Cells
   * - ``repair_design`` only
     - -0.081
     - -0.764
     - 1,066.7
     - 8,792
   * - ``repair_timing`` before legalization
     - -0.053
     - -0.272
     - 1,066.7
     - 8,792
   * - ``repair_timing`` after legalization
     - -0.005
     - -0.006
     - 1,066.9
     - 8,792

These runs used the 7.9 um band. The short global route after placement
still overflowed (27,196 units on M1 to M5), for the reasons given in the
tile's band record. Clocks are ideal and hold is not repaired.
