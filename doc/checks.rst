Project checks
==============

Sign-off judges each level on its own. The targets that it does not measure,
and the behaviour that only a four-state or scan simulation shows, are held by
the short scripts below. Each prints its progress and figures, ends with a
``PASS`` or ``FAIL`` line and exits non-zero on a failure. A missing input, a
tool that cannot be found, a crash or a report that cannot be read is a
failure, never a pass.

You run them all with ``scripts/run_checks.sh`` after ``make signoff``. It
writes each log to ``build/checks/logs`` and prints a table of the results.
``cell_mix`` gives one verdict for each item at each level, such as
``cell_mix/lpm_tile/hold_buffers`` or ``cell_mix/lpm_top/channels``; an item
without its verdict line fails. A failure is shown as open only where
``signoff/pending`` lists the check under its full name, so a listed
utilization miss holds open that miss and no other item of its level. A listed
row under which nothing fails, or that names no check, is itself a failure.
``tests/run_checks_faults.sh`` runs the driver on stub verdicts
(``CHECKS_STUBS``) and a pending list of its own (``CHECKS_PENDING``), and
checks that a hold-buffer miss at a partition, SLVT and channel misses at the
top, a row under the script's name alone, a stale row and a run without item
lines each fail; ``make ci`` runs it.

Checks and limits
-----------------

.. list-table::
   :header-rows: 1

   * - Script
     - Measures
     - Limit
   * - ``scripts/xcheck.sh [rtl|synth|final]``
     - The top's control and result outputs, the partitions' valid outputs
       and every ``scan_out`` bit in a four-state Icarus run: reset from
       power-up, idle with unknown tables, lookups and a one-cycle reset in
       mid-traffic
     - No X or Z from the second edge after ``rst_n`` falls
   * - ``scripts/scan_shift.sh [lpm_top|lpm_tile|lpm_leaf]``
     - A pseudo-random pattern shifted through every chain of the final
       netlist in shift mode
     - ``scan_out`` repeats ``scan_in`` after exactly as many cycles as the
       chain's level holds scan flops
   * - ``scripts/flat_timing.tcl``
     - Setup and hold of the flat design, and the arrival at every partition
       port against its budget
     - No negative slack. Inputs within −35 to 550 ps (``scan_in`` in shift
       5000 ps) and outputs within 30 to 190 ps (``out_*`` in shift 9190 ps,
       ``scan_out`` 4970 ps) of the partition's mean clock arrival
   * - ``scripts/clock_report.tcl``
     - Clock arrival at every flop and at the five partition taps, flat
     - Skew 100 ps, insertion delay 590 ps, taps within 20 ps at the slow
       corner
   * - ``scripts/cell_mix.tcl``
     - Hold-buffer area and SLVT share at every level, utilization of tiles
       and leaf, channel widths of the top
     - Hold buffers under 10% of cell area, SLVT at most 32% of cells,
       utilization 54% within 4 points, channels at most 12 µm
   * - ``scripts/idle_power.sh``
     - Standard-cell power with the clock running and no requests, against
       the sustained workload's
     - At most 15%

Running one check
-----------------

The Tcl checks take their settings from the environment:

.. code-block:: sh

   MODE=func CORNER=slow sta -no_init -no_splash -exit scripts/flat_timing.tcl
   MODE=func CORNER=slow sta -no_init -no_splash -exit scripts/clock_report.tcl
   LEVEL=lpm_tile ODB=build/lpm_tile/4_place.odb openroad -no_init -no_splash -exit scripts/cell_mix.tcl

``MODE`` is ``func`` or ``shift`` and ``CORNER`` is ``slow`` or ``fast``. Each
session reads one corner. ``ODB`` defaults to the level's
``build/LEVEL/6_final.odb``.

The final netlist and parasitics of each level are the ones that its own
sign-off run writes, ``build/signoff/LEVEL/layout/final.v`` and
``build/signoff/LEVEL/parasitics/SS.spef`` (``FF`` and ``TT`` alike). You can
name others with ``NETLIST_TOP``, ``NETLIST_TILE`` and ``NETLIST_LEAF``, and
``SPEF_TOP``, ``SPEF_TILE`` and ``SPEF_LEAF``, in which ``%CORNER%`` stands for
the corner. The simulation scripts take ``TOP_NETLIST``, ``TILE_NETLIST`` and
``LEAF_NETLIST``.

How the figures are taken
-------------------------

Four-state run
~~~~~~~~~~~~~~

The kit's memory model ORs a write into the old word, so a table with unknown
contents cannot be written to a known value. The testbench therefore clears
every memory, as the configuration software would initialize the tables,
after the first idle phase and before it writes a few routes. A memory that is
not enabled gives X on its output, which must not reach a valid bit. The
testbench also checks that each lookup returns the expected result, so that a
run in which no request went through cannot pass.

Each ``scan_out`` bit is judged on its own and named by the level that drives
it: bit 0 by the top's chain, bits 1 to 4 by the tiles and bit 5 by the leaf.
The RTL ties them low. In the netlists, stitching gates each chain's last
register with ``test_mode`` ahead of the port buffer, so in mission mode every
bit reads 0 as well. Without the gate a bit shows the chain's last register,
a datapath register without reset, and reads unknown until data reaches it.

Flat timing
~~~~~~~~~~~

Each level's netlist is read, the top is linked, and each partition's SPEF is
read once for every instance with ``-path``. The mode's top-level SDC is read
with the clock propagated. That SDC derates the top's own memories by 10%;
the check gives the 40 memories of the tiles and the leaf the same 10%, early
and late, as their own sign-off does, and fails unless it finds all 40. A port's arrival is taken at the cells next to the
boundary: the loads of the net inside the partition for an input, and its
driver for an output. The budgets are those of the partition SDCs, derived in
"Timing constraints" under "Partition port budgets". ``scan_en`` and ``test_mode`` are held by case analysis
and are not timed.

An early change is measured from the mean of the registers' early clock
latencies and a late arrival from the mean of their late ones. Against the
late mean alone, an early change carried the derates' spread over the whole
clock path that the launching register shares with the others (about 27 ps
at FF), which the partitions' own timing removes as common path pessimism,
and the fast corner read outputs changing 18.4 ps after the mean edge against
30 ps. Neither side now counts the spread on the launching register's own
branch inside the partition. The flat setup and hold checks, which remove
common path pessimism, are the judge of the hops themselves.

The script lists the drivers that have no parasitics and prints their count
as an ``INFO`` line. On ``top_hops_trial`` they were 123, all of them request
bits and memory read bits that drive no load.

OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
``shift`` every register behind the partitions' gates was left untimed. The
script holds the gates' SE at 0 in that mode instead, and ENA, which the timer
then treats as data, passes the clock.

Clock report
~~~~~~~~~~~~

Skew and insertion delay use the late arrival at the clock pin of every flop,
memories left out, since their clock pins are tapped about 80 ps early on
purpose. A tap's arrival is the earliest arrival at the cells on the
partition's clock net, just inside its pin.

Cell mix
~~~~~~~~

Hold buffers are the instances that timing repair adds for hold, which it
names ``hold`` followed by a number. Set ``HOLD_PATTERN`` to a regular
expression if the flow inserts delay cells of its own. Fill and decap cells are
left out everywhere, and taps count toward utilization only. The row channel
lies between the two tiles of a row. The spine channel lies between a tile and
the box around the leaf and the top's memories.

Idle power
~~~~~~~~~~

The windows are found on the RTL, which is cycle for cycle the netlist. The
idle window runs from 60 to 280 cycles after the ``burst after idle`` label
of the bench's idle run, inside 300 cycles without requests that start after
the last single lookup. The workload window is the first 500 ns of the
sustained stream. The bench then runs on the final netlists in Icarus, and a
generated module dumps the design's activity in each window. OpenSTA reads the
flat design at the typical corner with each VCD and reports power. Memory and
pad power are left out, and glitches are not counted.

Faults
------

Each check must be seen to fail on a bad input. These were shown to fail:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``xcheck.sh rtl``
     - the tile's synchronous resets removed
     - ``FAIL xcheck rtl``, unknown outputs in 99 of 355 cycles
   * - ``xcheck.sh rtl``
     - the leaf's ``scan_out`` left undriven
     - ``FAIL xcheck rtl``, ``scan_out[5]`` of ``u_leaf`` unknown in 355 cycles
   * - ``scan_shift.sh lpm_tile``
     - one scan input of a stitched chain tied low
     - ``FAIL scan_shift lpm_tile``, chain does not repeat ``scan_in``
   * - ``cell_mix.tcl``
     - every tile cell swapped to SLVT
     - ``FAIL slvt``, 82.6% against 32%
   * - ``flat_timing.tcl``, ``clock_report.tcl``, ``idle_power.sh``
     - no final netlist or parasitics
     - ``FAIL``, naming each missing file
   * - ``run_checks.sh``
     - stub verdicts: a hold-buffer miss at a partition beside a listed
       utilization miss, SLVT and channel misses at the top, a row under
       the script's name alone, a stale row, a run without item lines and a
       missing log (``tests/run_checks_faults.sh``)
     - ``FAIL run_checks`` in each case, and ``PASS`` with two open on the
       listed utilization misses alone
   * - ``handoff_check.sh``
     - a renamed and a moved LEF pin, a missing Liberty pin, a longer
       output delay and a larger uncertainty (``make handoff-faults``)
     - ``FAIL`` on each, as ``runs/handoff.rst`` shows

What has run
------------

Every script ran at the end of ``make signoff`` in the release build
``release_1_1`` (``runs/release_1_1.rst``), on the levels that it built,
with every level's sign-off layout and parasitics:

- The four-state run passes on the RTL and on the final netlists, with every
  ``scan_out`` bit known.
- The scan shift passes through all six chains of the top.
- The flat timing passes in both modes at both corners: func setup +25.1 ps
  at SS and hold +10.2 ps at FF, with every partition port within its
  budget; the least input margin is tile 2's ``in_best[9]``, +23.2 ps at SS,
  and the least of all is the leaf's output ``out_data[4]``, +12.7 ps at SS.
  The 40 memories of the tiles and the leaf take their 10% derate there:
  the same layout timed without it (the check of commit ``886087a``) gives
  the same worst slacks, and moves the worst read path of a leaf memory
  from +317.1 to +306.2 ps in setup at SS and from +183.7 to +172.8 ps in
  hold at FF.
- The clock report passes skew (69.0 ps at SS, 77.0 ps at FF), insertion
  delay (482.9 ps) and the tap spread (12.1 ps at SS).
- The cell mix passes hold buffers, SLVT and channel widths at every level,
  and misses utilization in the tile (16.4%) and the leaf (11.4%), each on
  the pending list under its own name.
- The idle window draws 2.793 mW of standard-cell power, 7.2% of the
  workload's 38.659 mW.

The hand-off checks (``scripts/handoff_check.sh``) ran on the views of that
build, and all 30 pass with a worst difference of 0.05 ps against the
sign-off's slack; ``make handoff-faults`` shows each of them failing on its
broken view. The earlier builds are in ``runs/release.rst``,
``runs/signoff_clean.rst``, ``runs/signoff_closure.rst`` and
``runs/closure.rst``.

Surviving mutants
-----------------

The mutant bars are met at every level, and these survivors remain. Each was
given a directed case where the interface defines an outcome that it would
change, and the ones below change no output that a case could be built for.
None of them is formally proved.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no run catches it
   * - ``lpm_top``
     - bit 26 of root bank 1's write data stuck at 1
     - bit 26 is a reserved root-entry bit, which the engine ignores on read
   * - ``lpm_top``
     - tile 3 does not consume its own writes
     - the write leaves tile 3 with a stage count that no later stage takes
   * - ``lpm_tile``, ``lpm_leaf``
     - the input valid bit stuck at 1 in the own-write term
     - an idle stage repeats the last packet that passed it, and a repeated
       part or last part changes nothing
   * - ``lpm_tile``, ``lpm_leaf``
     - lost reset on payload flops (``out_best_valid``, a stage-4 hit bit)
     - every valid slot reloads them before use, and their valid bits are
       reset

