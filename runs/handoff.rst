Hand-off views on signoff_closure
=================================

``make handoff`` and ``make handoff-check`` were first run on a copy of the
finished ``signoff_closure`` build (every level routed and signed off), at
three threads. The views are built by ``flow/handoff.mk`` from each level's
final database and sign-off outputs, and ``doc/handoff.rst`` lists them.

``make -j3 handoff`` took 2 minutes 57 seconds for 28 steps, and
``make handoff-check`` 4 minutes 54 seconds. Its last line reads
``PASS handoff_check: 30 checks``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Link (sta and OpenROAD, timing and LVS netlists)
     - 9 of 9 pass, no missing cell or pin
   * - Pins (LEF against GDS and Liberty)
     - pass; the tile has 238 signal pins matched by name, layer and shape,
       the leaf 259 and the top 211, and every Liberty corner agrees
   * - Timing (written SDC against the sign-off reports)
     - 18 of 18 level, mode and corner runs within 0.05 ps, for example
       ``lpm_tile func slow: setup slack -5.08 ps, sign-off -5.10 ps`` and
       ``lpm_top func fast: hold slack 10.50 ps, sign-off 10.50 ps``

``make handoff-faults`` breaks one view at a time, and each check failed on
its broken view:

.. code-block:: text

   FAIL handoff_pins lpm_tile layout: ... in_valid is in the layout, not in the LEF
   FAIL handoff_pins lpm_tile slow Liberty: differs from the LEF in 1 item: scan_in is missing
   FAIL handoff_timing lpm_tile func slow: setup slack -7.08 ps, sign-off -5.10 ps, difference -1.98 ps
   FAIL handoff_timing lpm_leaf func slow: setup slack -1.60 ps, sign-off 0.40 ps, difference -2.00 ps
   PASS handoff_faults: every check failed on its broken view and passed on intact views

The SDC is written once for each mode and corner, because the sign-off
picks a different reference register at each corner (the tile's
``stage3_data[85]`` at SS and ``stage3_data[12]`` at FF). The SPEF of each
corner is the sign-off's own extraction, and the three corners' files are
equal, since ASAP7 has one set of extraction rules.

Not checked: the top's own LEF and Liberty are compared for pins only, and
no chip-level netlist was linked against them. The partitions' Liberty has
no ``pg_pin`` groups, so supplies are compared by name. The timing check
reads the platform's stock Liberty, while the top's sign-off reads its own
copies with the clock gate's ``when`` condition removed. The fault case of
the output delay relies on the tile's worst setup path ending at
``scan_out``, which was true of that build only. The views have not yet been
built on ``closure_clean``.
