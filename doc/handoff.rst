Burlap-LPM hand-off views
=========================

Burlap-LPM reaches chip integration as the hard block ``lpm_top``, which holds
four copies of ``lpm_tile``, one ``lpm_leaf`` and six SRAM macros. The views
of each level are written from its final database, its partition views and
its sign-off run, and none of them is kept in the repository. You build them
with ``make handoff`` and check them with ``make handoff-check``.

Files
-----

``make handoff`` writes one folder per level, ``build/handoff/lpm_top``,
``build/handoff/lpm_tile`` and ``build/handoff/lpm_leaf``. In the table,
``LEVEL`` stands for the level's name, ``CORNER`` for ``slow``, ``typical``
or ``fast`` and ``MODE`` for ``func`` or ``shift``.

.. list-table::
   :header-rows: 1

   * - File
     - Levels
     - Contents and use
   * - ``LEVEL.gds``
     - all
     - Layout stream of ``6_final.gds``. The top's stream has the partitions
       merged in. The SRAMs stay as empty cells, since the kit has no layout
       for them.
   * - ``LEVEL.v``
     - all
     - Final netlist without fill and tap cells and without supply pins, for
       timing and gate-level simulation
   * - ``LEVEL_lvs.v``
     - all
     - Final netlist with every fill and tap cell and the supply pins, for LVS
   * - ``LEVEL.lef``
     - all
     - Abstract of the level. The partitions have their pins on M5, and the
       top has its signal pins on M4 and M5, its clock on M7 and its
       supplies on M9.
   * - ``LEVEL_CORNER.lib``
     - all
     - Timing model of the level, one per corner. ``slow`` and ``fast`` are
       for timing, ``typical`` for power.
   * - ``LEVEL_CORNER.spef``
     - all
     - Parasitics that the sign-off extracted from the final layout
   * - ``LEVEL_MODE_CORNER.sdc``
     - all
     - Constraints of one mode at one corner, with every value resolved

``build/handoff/logs`` holds the log of every step.

Building the views
------------------

Run ``make -j3 handoff`` after ``make signoff``. The target reads these files
of each level and edits none of them:

- ``build/LEVEL/6_final.odb`` and ``build/LEVEL/6_final.gds``
- ``build/LEVEL/abstract/LEVEL.lef`` and ``LEVEL_CORNER.lib`` of each
  partition, as the flow wrote them with one corner loaded per session
- ``build/signoff/LEVEL/parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``

It never rebuilds a level. If one of these files is missing, or a sign-off
extraction is older than the level's database, the level's collect step lists
the files and stops. Each run empties the level's folder first to avoid
mixing two builds in one folder. On three cores the whole target takes about
four minutes, mostly in the eighteen constraint sessions.

The partitions' abstracts and timing models are copies of the flow's. The
top's are written by ``flow/handoff/top_views.tcl`` in the same way, one
corner per session, from its functional constraints without their driving
cells, which ``write_timing_model`` would otherwise add into every arc. The
partitions' models take each input at the slew that the top delivers, as
the constraints guide derives. Every model is written with the
``test_mode`` input of ``scan_out_gate`` held at 1, so that ``scan_out``
keeps its arc although the functional constraints hold it at 0. Note that the top's model counts its setup, hold and clock-to-output times from
the ``clk`` pin, while its port budgets count from the mean clock arrival at
its registers, as the integration notes describe.

The netlists are written from the final database by
``flow/handoff/netlist.tcl``. The fill and tap cells that ``LEVEL.v`` leaves
out are the instances of masters without a signal pin.

The parasitics are the sign-off's own extraction, copied once for each
corner. ASAP7 has a single set of extraction rules, so the three files hold
the same values. On the current build they also equal the flow's
``6_final.spef`` in everything but the date.

Constraints
-----------

The project's SDC files in ``constraints/`` count every port delay from the
registers' mean clock arrival, which they find through the sign-off tool's
``/opt/signoff/sdc.tcl`` (``at_mean_arrival``). ``flow/handoff/sdc.tcl`` reads
the final database, the corner's Liberty, the partitions' views at that corner
and the sign-off's parasitics, reads the level's SDC as the sign-off does, and
writes the constraints back with ``write_sdc``. The written file calls none of
the tool's procedures, and a timer reads it on its own.

Each port delay keeps the ``-reference_pin`` of the register nearest the mean
arrival. The sign-off picks that register at each corner on its own (on the
current build, ``stage3_data[85]`` at SS and ``stage3_data[12]`` at FF in the
tile). One file per mode and corner is therefore written, and you must use the
file of the corner that you time. Values are in ps and fF, which the first line states with
``set_units``. ``write_sdc`` keeps no comments, so the reasons for the two
exceptions on ``rst_n`` (a maximum delay and no hold check) are found in the
level's own SDC in ``constraints/``.

The sign-off also times recovery, removal and clock-gating checks. In
OpenSTA, turn them on before you compare slacks with the sign-off:

.. code-block:: tcl

   set sta_recovery_removal_checks_enabled 1
   set sta_gated_clock_checks_enabled 1

Checks
------

``make handoff-check`` runs ``scripts/handoff_check.sh``, which reads the
views as an integrator does. Each check writes its log to
``build/checks/handoff/logs``. A check passes only when its tool exits
cleanly and prints no ``FAIL`` line and no warning or error. A cell or pin
that does not link is only a warning to the tools, and it fails the check. A
missing tool, view or sign-off report fails it too. The 30 checks take about
six minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Reads
     - Passes when
   * - ``link LEVEL timing sta`` and ``link LEVEL timing openroad``
     - ``LEVEL.v`` with the slow corner's Liberty, and for the top the
       partitions' ``LEVEL_slow.lib`` and (in OpenROAD) ``LEVEL.lef``
     - The netlist links with no missing cell or pin
   * - ``link LEVEL lvs openroad``
     - ``LEVEL_lvs.v`` with the cells', macros' and partitions' LEF
     - The netlist links with no missing cell or pin
   * - ``pins LEVEL``
     - ``LEVEL.lef``, the three ``LEVEL_CORNER.lib`` and ``LEVEL.gds``
     - Every signal pin of the LEF has a Liberty pin of the same name and
       direction at every corner and a labelled pin shape in the GDS on the
       same layer with the same corners, and no view has a pin that the LEF
       lacks. Every pin shape of a supply in the GDS is one of the LEF's.
   * - ``timing LEVEL MODE CORNER``
     - ``LEVEL.v``, ``LEVEL_CORNER.spef`` and ``LEVEL_MODE_CORNER.sdc`` in
       OpenSTA, with the partitions' ``LEVEL_CORNER.lib`` at the top
     - Worst setup and worst hold slack are each within 1 ps of the
       sign-off's report for that level, mode and corner
       (``build/signoff/LEVEL/timing/MODE/SS/setup.rpt`` and so on)

``make handoff-faults`` runs ``tests/handoff_faults.sh``, which shows that
each check fails on a broken view. It builds folders of links to the views in
``build/checks/handoff_faults``, replaces one file in each with an edited
copy, and expects the check to fail with a message that names the fault.
The cases are a renamed LEF pin (``in_valid`` of the tile), a LEF pin moved
by 0.144 um, a Liberty pin removed (``scan_in`` from the tile's slow view),
output delays 100 ps longer in the tile's SDC and a setup uncertainty 2 ps
larger in the leaf's. The same checks are first run on intact links and must
pass. The output delays move by more than the tile's outputs have in setup
slack over its worst path, so the worst slack moves wherever that path ends
(in ``release_1_1`` it ends at an output, and fell from +19.96 to
-80.04 ps). The test takes about five minutes.

Limits of the views
-------------------

The top's timing models are checked for their pins only, and no chip-level
netlist is linked against them.

The Liberty models list ``VDD`` and ``VSS`` as plain input pins,
as ``write_timing_model`` writes them, without ``pg_pin`` groups. The pins
check therefore compares the supplies by name only. In the GDS a supply is
labelled on one of its shapes, and its other pin shapes are matched to the
LEF's supply shapes as a set, not net by net.

The SRAMs have only a typical timing view, which every corner uses with the
10% derate that the constraints set on them.
