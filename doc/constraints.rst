Timing constraints
==================

Burlap-LPM has one clock, ``clk``, and two modes at every level: ``func``
(mission mode, 1.0 GHz) and ``shift`` (scan shift, 100 MHz). Each level has
one SDC file per mode, in ps and fF:

.. list-table::
   :header-rows: 1

   * - Level
     - ``func``
     - ``shift``
   * - ``lpm_top``
     - ``constraints/lpm_top_func.sdc``
     - ``constraints/lpm_top_shift.sdc``
   * - ``lpm_tile``
     - ``constraints/lpm_tile_func.sdc``
     - ``constraints/lpm_tile_shift.sdc``
   * - ``lpm_leaf``
     - ``constraints/lpm_leaf_func.sdc``
     - ``constraints/lpm_leaf_shift.sdc``

The flow reads the ``func`` file. Sign-off reads both, through the ``[[mode]]``
entries of ``signoff/NAME.toml``. Every file is complete in itself, because the
flow copies it into its build folder and would lose a relative ``source``.

Clock and modes
---------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 1000 ps
     - 30 ps
     - 10 ps
     - 0
     - 0
   * - ``shift``
     - 10000 ps
     - 30 ps
     - 10 ps
     - 1
     - 1

The clock is propagated once the flow sets ``::clock_tree_built``. Every
level applies a 5% derate, early and late, to cells and nets, and 10% to the
SRAM macros, whose only timing view is typical. The top's SDCs name only the
top's own memories, since the partitions' memories are inside their views
there; the flat check (``scripts/flat_timing.tcl``) reads the partitions'
netlists and gives their 40 memories the 10% itself.

``scan_en`` and ``test_mode`` are held by case analysis. In ``func`` this keeps
the shift path, the clock-gate force and the reset bypass out of the timing.
In ``shift`` it forces the five partition clock gates on and selects the raw
``rst_n`` in place of the synchronizer, as the tester sees them. There
``rst_n`` also reaches ``req_ready`` through the reset pipeline's bypass; that
path lies under the same bound on ``rst_n`` as its paths to the registers
(5000 ps, no hold check, since the tester changes ``rst_n`` only with the
clock stopped). Note that the
scan input of a scan flop is timed in ``func`` as well, because OpenSTA does
not switch the flop's setup arcs by the state of its enable. The scan ports
therefore carry budgets in both modes.

Port budgets count from the mean clock arrival at the level's registers. Each
SDC sources ``/opt/signoff/sdc.tcl`` and passes ``[at_mean_arrival clk]`` to
every ``set_input_delay`` and ``set_output_delay``. Before the clock tree is
built this is ``-clock clk``. After it, a register at the mean arrival becomes
the reference pin, so you can read every budget below as time from the mean
edge of that level. The registers on port paths must lie within 30 ps of the
mean, which the top's clock tree script reports.

Sign-off times each corner in a session of its own, while the flow's stages
load the slow and fast corners together. In those stages ``read_constraints``
sets ``budget_corner``, and the SDCs then take the register nearest the mean
at the slow corner alone, as sign-off does at SS. OpenSTA keeps one reference
pin for each port and clock edge, so the ``-min`` delays use the same
register. The route, ECO and finish stages read the constraints again once
the wires have delay, because a register picked without them can lie 16 ps
from the one that sign-off picks.

Top-level ports
---------------

The parser abuts the west edge and the next-hop resolver the east edge. Both
are clocked from the chip's tree, balanced to this design's mean arrival, so
the specification's budgets apply from that mean edge as they stand.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``req_valid``, ``req_data``, ``req_ready``
     - both
     - 0, 450 ps
     - 0, 450 ps
   * - ``res_valid``, ``res_data``
     - both
     - 
     - 0, 400 ps
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - ``func``
     - 0, 100 ps
     - 0, 100 ps
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - ``shift``
     - 0, 4000 ps
     - 0, 4000 ps

In ``func`` the tester holds the scan ports still, so their 100 ps is a
nominal figure that only keeps the paths constrained. In ``shift`` the tester
drives and strobes at 40% of its 10 ns cycle.

``rst_n`` is asynchronous to ``clk`` and clears only the two flops of
``lpm_reset_sync``, which release it two edges later. It gets no port budget.
Its delay from the pin is bounded to 800 ps by ``set_max_delay
-ignore_clock_latency``, and its hold check is removed. Sign-off takes it as a
reset crossing in ``func``. In ``shift`` the synchronizer is bypassed and the
raw pin drives the reset pipeline and, through it, every partition's
registers. The tester changes ``rst_n`` only while the clock is stopped, so
sign-off lists it there as a crossing of scheme ``other``, and its bound is
5000 ps, the scan ports' 4000 ps and 1000 ps across the die. At 800 ps the flat
timing found the farthest tile registers 174 ps late (945 ps from the pin).

Drivers and loads
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Driver or load
     - Reason
   * - ``lpm_top``
     - every input, ``clk`` too
     - ``BUFx4_ASAP7_75t_R``
     - the neighbour's port buffer, in the same kit
   * - ``lpm_top``
     - every output
     - 4 fF
     - the neighbour's input buffer and about 20 um of wire at 0.17 fF/um
   * - ``lpm_tile``, ``lpm_leaf``
     - ``clk``
     - ``BUFx4_ASAP7_75t_R``
     - the last buffer of the top's clock branch
   * - ``lpm_tile``, ``lpm_leaf``
     - every other input
     - ``BUFx4_ASAP7_75t_R`` with a 50 ps edge at its input, and 11 fF on the
       port
     - the top's last repeater and its wire to the pin, at the top's 50 ps
       slew limit
   * - ``lpm_tile``, ``lpm_leaf``
     - every output
     - 10 fF
     - about 50 um of M5 and the input of the top's first repeater

The top must therefore place a repeater within about 50 um of every partition
output. The partitions' timing models carry no capacitance limit of their
own, so the top's flow writes the 10 fF load into each output of its copies
of the views as ``max_capacitance`` (``flow/lpm_top/partition_view.sh``), and
repair then buffers every longer net next to the pin.

The top holds every partition input to 50 ps of slew: its copies of the views
give each input a ``max_transition`` of 50 ps, and its repair and ECO hold
each pin to that. The partitions are timed at that slew. Each input is driven
by the ``BUFx4_ASAP7_75t_R`` that sign-off's ``sdc`` check asks for, with a
50 ps edge at the buffer's input and 11 fF of wire on the port, which is about
60 um of the top's M4 and M5. From the slow corner's table of that buffer,
50 ps at its input into 11.5 fF gives 50.8 ps. The lightest input pin carries
only the partition's port buffer (0.5 to 0.7 fF), and the model gives it these
slews, measured at the pin of the placed tile:

.. list-table::
   :header-rows: 1

   * - Corner
     - Latest (rising, late derate)
     - Earliest (falling, early derate)
   * - slow
     - 51.9 ps
     - 42.2 ps
   * - typical
     - 33.2 ps
     - 28.2 ps
   * - fast
     - 23.7 ps
     - 21.1 ps

A heavier input pin gets a slower edge, which only adds to the margin. The
model also adds the buffer's delay into that wire to each input's arrival,
19 to 31 ps at the slow corner and 9 to 15 ps at the fast one. For setup that
errs on the safe side. For hold it makes the partition's own check of its
input paths easier than the budget at the pin by that much. The pin budget
itself is held by the views, which are written without the driver, and by the
flat timing check.

When the flow writes the partitions' timing views, it sets the environment
variable ``LPM_TIMING_VIEWS``. The partition SDCs then leave out
``set_driving_cell`` and the wire, because ``write_timing_model`` would
otherwise add the driver's delay to every arc and the top would read the
partitions' hold as better than it is. In their place every input gets the
slews of the table above for the view's corner, latest for ``-max`` and
earliest for ``-min``, so the views' check arcs are computed at the slew that
the top delivers.

Slew and capacitance limits are Liberty's: 320 ps on the standard cells and
227 ps at the SRAM pins. The constraints add no slew or fanout limit of their
own.

Partition port budgets
----------------------

Every partition port is registered at the partition's boundary. An output
leaves a scan flop through at most one buffer, and an input reaches a scan
flop through at most a chain of delay cells. The budgets therefore give the
inside of a partition only what those cells need and leave the rest of the
period to the hop between partitions. The four tiles share one abstract, so
one budget must serve the shortest and the longest hop.

The figures below come from the platform's RVT Liberty with the 5% derate
applied. Each figure was measured in OpenSTA on a single path of kit cells,
not on a layout.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Slow corner
     - Fast corner
   * - ``SDFHx1`` clock to ``QN``
     - 83 ps
     - 33 ps
   * - ``BUFx4`` output buffer into 10 fF
     - 68 ps
     - 27 ps
   * - ``BUFx2`` delay cell, one stage
     - 27 ps
     - 11 ps
   * - ``SDFHx1`` setup, hold
     - 40 ps
     - 0 ps
   * - 200 um of M5 with one ``BUFx4`` repeater
     - about 130 ps
     - 
   * - skew between any two flops (target)
     - 100 ps
     - 100 ps
   * - spread of the partitions' clock taps (target)
     - 20 ps
     - 20 ps
   * - derate on the unshared branches of the top's tree
     - 45 ps
     - 25 ps
   * - port register against its level's mean arrival
     - ±30 ps
     - ±30 ps

The first budget took the skew term at the full 100 ps target. The top's
clock tree then put the five partition taps within 10.2 ps of one another at
the slow corner (the top's clock tree record), the four tiles share one tree,
and the leaf's flops were matched to the tiles' window. The skew between the
partitions' mean arrivals is therefore taken at the 20 ps tap target. The
port register against its own partition's mean is timed inside each
partition, because its SDC counts from the mean arrival.

Outputs
~~~~~~~

A late port register (30 ps), the flop (83 ps) and the buffer (68 ps) reach
the output 181 ps after the mean edge at the slow corner. An output delay of
780 ps leaves 1000 − 30 − 780 = 190 ps for this. At the fast corner an early
register (−30 ps) with the flop and buffer changes the output no sooner than
30 ps after the mean edge. The output's minimum delay of −20 ps holds every
partition to those 30 ps, the 10 ps hold uncertainty included.

Inputs, hold on the shortest hop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shortest hops (tile 0 to tile 1 across the 10 um channel, and tile 3 to the
leaf) are about 12 um long and add no delay worth counting. The sending
partition's mean edge can lead the receiving partition's by the 20 ps tap
target, and derate on the unshared branches adds 45 ps at the slow corner. An
input can therefore change 30 − 20 − 45 = −35 ps from the receiving
partition's mean edge. One SDC serves both corners, so the slow corner's
derate stands for the fast one's 25 ps too. The input minimum delay is
−35 ps.

The receiving partition must then delay each input by 35 ps, plus the 10 ps
hold uncertainty, plus up to 30 ps for a late port register: 75 ps at the
fast corner, or 7 ``BUFx2`` stages. The same stages take 189 ps at the slow
corner. The top's flat timing checks the sum on the routed levels.

Inputs, setup on the longest hop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the input register that needs the most delay cells (late by 30 ps), the
input path takes 189 + 40 = 229 ps and the register's clock comes 30 ps late,
so the input may arrive up to 1000 − 30 + 30 − 229 = 771 ps after the mean
edge. The input maximum delay stays at 550 ps, which keeps 221 ps in hand for
the partitions' own wiring from the port to the first cell.

The longest hop runs from tile 1 to tile 2 across the spine, about 207 um. It
receives its data 190 ps after the sender's mean edge at the latest. With
20 ps of skew and 45 ps of derate, the wire may take
550 − 190 − 20 − 45 = 295 ps, against the estimate of 130 ps for 200 um of M5
with one repeater.

Budget table
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``in_*``
     - both
     - −35, 550 ps
     - 
   * - ``out_*``
     - both
     - 
     - −20, 780 ps
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - both
     - −35, 550 ps
     - 
   * - ``scan_in``, ``scan_out``
     - ``func``
     - −35, 550 ps
     - −20, 780 ps
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - −35, 5000 ps
     - −20, 5000 ps

``rst_n`` comes from the last stage of the top's reset pipeline and is
registered at the partition's boundary in ``func``, so it is budgeted as a hop
input. In ``shift`` the partition uses the raw ``rst_n`` with the whole 10 ns
period to spare. The shift budgets of the scan ports take the top's 4000 ps
and up to 1000 ps across the die.

The delay cells cost about 116 inputs x 7 stages, or 810 ``BUFx2`` cells of
0.073 um2 (about 60 um2) in each partition, about 6% of a tile's cells and 10%
of the leaf's. At the first budget of −115 ps the leaf's hold repair ran out of
buffers (2,600 of its 9,400 cells) and still missed by 20 ps.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Level, mode
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``, ``test_mode``
     - every level, ``func``
     - mission mode never shifts, never forces the clock gates on and never
       bypasses the reset synchronizer
   * - ``set_case_analysis 1`` on ``scan_en``, ``test_mode``
     - every level, ``shift``
     - the tester holds both high while it shifts
   * - ``set_max_delay -ignore_clock_latency 800`` from ``rst_n``
     - ``lpm_top``, ``func``
     - ``rst_n`` is asynchronous, so only its delay is bounded
   * - ``set_max_delay -ignore_clock_latency 5000`` from ``rst_n``
     - ``lpm_top``, ``shift``
     - the raw ``rst_n`` reaches every register and changes only while the
       clock is stopped
   * - ``set_false_path -hold`` from ``rst_n``
     - ``lpm_top``, both
     - the synchronizer takes either edge a cycle later

There are no multicycle paths, clock groups or disabled arcs.

What was not run
----------------

The budgets rest on single-path timing in OpenSTA with the platform's Liberty
and the platform's M5 resistance and capacitance per um. No placed or routed
database was timed for this page, and the hop wire delay is an estimate. The
partition budgets are held to sign-off's rules by ``signoff run --early`` on
every level in CI. Whether they add up across a hop is shown only by flat
timing of the routed levels.
