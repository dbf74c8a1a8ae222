Tile: band height and congestion
================================

The first tile floorplan followed the area rule alone: channels of 8.8 um,
sized from the 267 nets that leave the busiest macro pair, and a band of
7.9 um, the minimum, since at about 1,200 um2 of cells the channels already
hold the logic below 54%. A short global route of the placed tile on M2 to
M5 overflowed badly::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              120980         59193           48.93%             5 /  1 / 21510
    M4              120539         58011           48.13%             6 /  1 / 17044
    Total           499078        215519           43.18%            13 /  9 / 39951

Most of the overflow lay on M2 and M4 over the macros, where both layers are
blocked, and the rest in the band. Every net between two channels must
cross the band, because nothing horizontal may pass over a macro below M6.
Counted on the placement, 276, 642 and 303 nets crossed the three lines
between the macro pairs. At about 28 usable horizontal tracks per um, 642
nets need a band of about 22 um, so the band minimum was raised to 22 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Band (um)
     - Utilization (%)
     - Overflow, 5 iterations
     - Overflow, 40 iterations
     - Placed WNS (ns)
   * - band 7.9 um
     - 170.1 x 94.0
     - 7.9
     - 28.8
     - 39,951
     - not run
     - -0.085
   * - band 23.0 um
     - 170.1 x 109.1
     - 23.0
     - 18.4
     - 28,956
     - 24,450
     - -0.143

The taller band carries the traffic between the channels with no overflow
of its own, but the global router still leaves about 15,000 units of
horizontal overflow over the macros and 4,000 of vertical overflow, even
after 40 iterations (14 minutes). The tile does not route in this form. The
single macro row with its pins facing narrow channels, a 128-bit write bus
that reaches all eight macros and a 512-bit line that the decoders combine
across columns needs horizontal capacity that M1 to M5 do not give over the
macros. The utilization of 54% is out of reach as well, since the macros
and channels alone are larger than the cells at that utilization.

Neither detailed routing nor an arrangement other than the planned single
row was tried.
