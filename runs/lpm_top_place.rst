Top placement
=============

``flow/lpm_top/place.tcl`` places the top's own cells around the fixed
partitions and SRAMs. It buffers the ports, runs timing-driven global
placement, repairs slew, capacitance and long wires, legalizes, repairs
again on the legal placement, repairs setup at the slow corner and
legalizes the changed cells. Timing uses the top's functional SDC (5% early
and late derate, 10% on the SRAMs, 30 ps setup uncertainty) with ideal
clocks, and the partitions' early Liberty models, which
``write_timing_model`` made from the placed tile and leaf. The SRAMs have a
typical view only and the partitions are abstracts, so every figure here is
an estimate. You run it with ``make top-place``.

How these runs were made
------------------------

The committed flow stops at the stage's first gate check today, because
the partitions' models give ``scan_out`` no timing arc, so the top's
``scan_out[1]`` to ``scan_out[5]`` have no arrival::

   Warning: There are 5 unconstrained endpoints.
     scan_out[1]
     ...
   [ERROR FLW-0020] check_setup reports problems in the constraints

The tile's placed database still drove ``scan_out`` from a tie cell when
its model was written, so the arc should appear once the models are
written from the stitched databases. The runs below are therefore the same script in a scratch build
folder, with ``check_constraints`` reporting instead of stopping, on the
committed flow's own floorplan and grid. The first run's netlist also had
the black-box parameter overrides removed by hand, which synthesis now
does itself.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Leaf abstract
     - Setup slack (ns)
     - TNS (ns)
     - Cells
     - Cell area (um2)
     - Slew violations
   * - Case analysis lifted during global placement
     - 186.732 x 109.08
     - stopped, RSZ-2008
     -
     -
     -
     -
   * - Lifted for repair only
     - 186.732 x 109.08
     - +0.081
     - 0
     - 6,189
     - 885.0
     - hop wires up to 482 ps
   * - 100 um repeaters, repair after legalization
     - 186.732 x 109.08
     - +0.079
     - 0
     - 6,778
     - 1,001.8
     - 38, up to 423 ps
   * - 20% repair margin
     - 186.732 x 93.96
     - +0.064
     - 0
     - 6,733
     - 992.9
     - 15, up to 390 ps
   * - Repair after improvement and mirroring
     - 186.732 x 93.96
     - -0.039
     - -0.156
     - 6,842
     - 1,014.7
     - none
   * - Setup repair after the new buffers are legal
     - 186.732 x 93.96
     - +0.019
     - 0
     - 6,842
     - 1,014.9
     - none

Cells and cell area leave out the taps (9,533 and 278.0 um2 with the taller
leaf, 9,239 and 269.4 um2 with the shorter), which fill every row of the
mostly empty spine. The last run's stage lines are::

   report: place cells 16081
   report: place cell_area_um2 1284.3
   report: place setup_slack_ns 0.019
   report: place hold_ns -0.010
   report: place taps 9239, 269.4 um2
   report: place overflow 0
 Slew violations leave out two groups that
the top cannot repair: the 990 scan inputs on one tie cell until the chain
is stitched, and the ``scan_en`` pins of the five partitions, which load
about 1.9 pF each. Global routing of every run reported no overflow on M2
to M7.

Runs that changed the script
----------------------------

With the case analysis on ``scan_en`` in force, repair skips the net, and
``scan_en`` reached a thousand pins unbuffered. Its slew of several ns then
passed through every gate that it enters. A run on the scratch abstract
showed a path at -345 ps whose slew jumped to 3,805 ps at a NOR2 fed by
``scan_en``.
The case analysis is now lifted while nets are repaired. Lifting it for
timing-driven global placement as well stopped the resizer on the
partitions' 1.9 pF ``scan_en`` pins::

   [CRITICAL RSZ-2008] buffering pin wire2043/Y: wire step options empty

so it is lifted only for ``repair_design``.

The hop wires have no driver of the top's own, and repair left the 196 to
211 um hop from tile 1 to tile 2 unbuffered::

   u_tile1/out_data[66] (lpm_tile)   cap 46.3   slew 90.1
   u_tile2/in_data[66] (lpm_tile)               slew 481.6

``repair_design -max_wire_length 100`` now cuts every wire at 100 um.

Legalization moved some cells by up to 55 um (``max displacement 55.1 u``),
and about 40 nets, mostly the result stage's staged write data running from
the spine channel into the pair channels, ended between 320 and 440 ps. A
20% margin on slew and capacitance left 15, and repair after improvement
and mirroring removed the rest. Its buffers moved as far when they were
legalized (``max displacement 48.6 u``), which took the result table's
address path from +86 to -39 ps, so setup is now repaired after they are
legal. The last legalization then moves cells by 0.2 um at most.

Worst paths
-----------

All figures are at the slow corner from the last run.

The worst path (+19 ps) runs from the result stage's ``leaf_write``
register through the write decode in ``lpm_result_stage.sv``
(``config_write``, ``last_part`` and ``commit``, which tests the stage
count, the part and the present bits) into the select of the address mux
(``address = commit ? line[7:0] : leaf_best[10:3]``) and on to
``addr_in[7]`` of ``u_result_m3``, the result macro farthest east. The
register sits in the spine channel under the leaf, at x 196.3 and y 113.7,
beside the leaf's output pins, while the result row stands above the leaf,
so the path crosses the leaf through five wire buffers. The same path to the
other three macros has 20 to 51 ps.

The next group, above +50 ps in the last run and +65 ps in the run with the
20% margin, is the ingress decode: ``req_data[126]``
with its 450 ps input delay, through the opcode and target compare that
forms ``hop_write`` in ``lpm_ingress.sv``, to the clearing of
``data[87:80]`` in the ``ingress_data`` register.

The hops have far more room, since both ends are registered inside the
partitions:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Arrival (ns)
     - Slack (ns)
   * - ``u_tile0/in_valid``, from the root stage
     - 0.192
     - 0.679
   * - ``u_tile1/in_data[53]``
     - 0.183
     - 0.667
   * - ``u_tile2/in_data[67]``, across the spine through three repeaters
     - 0.402
     - 0.464
   * - ``u_tile3/in_data[53]``
     - 0.183
     - 0.667
   * - ``u_leaf/in_data[66]``
     - 0.158
     - 0.608
   * - ``u_result_stage.leaf_data[70]``, from the leaf
     - 0.579
     - 0.327
   * - ``res_data[38]``, output
     - 0.240
     - 0.330

Checks on the last database
---------------------------

``signoff run signoff/lpm_top.toml --early`` on it passed lock, taps,
constrained, exceptions and sdc::

   note: 5 scan pins have no driver yet, which only an early run allows: scan_out[1], scan_out[2], scan_out[3] and 2 more
   SIGNOFF PARTIAL lpm_top (not signed off): 5 passed

``scripts/cell_mix.tcl`` passed (41 SLVT cells of 6,842, no hold buffers,
channels of 10.02 and 5.94 um). ``scripts/check_floorplan.tcl`` passed every
item but ``channels``, which also counts tiles 0 and 3, and tiles 1 and 2,
as facing each other across the spine (196 um).

A first drop analysis of the placed top (``analyze_power_grid -net VDD
-corner slow -source_type BUMPS``, 16 um bumps at 50 um) counted only the
top's own cells at the default activity, 19.3 mW, with no power in the
SRAMs or the partitions::

   Worstcase IR drop: 9.46e-03 V
   Percentage drop  : 1.50 %

The worst nodes are the five clock gates and their enable registers in the
band between the leaf and the result row, where each gate drives a
partition clock pin that the early models give about 0.9 pF. That load
shrinks to a tree's root buffer once the partitions have their clock
trees, and the cluster's drop should be taken again then, with the SRAMs'
and partitions' power.

Not checked
-----------

Clocks are ideal, so hold (-0.010 ns at the fast corner) and the port
budgets' reference to the mean clock arrival are not judged here. The top's
scan chain is not stitched. The drop analysis above left out the SRAMs and
the partitions, so it is no IR figure for the top's 2% share, and the
electrical check counts the Liberty limits only.

Later runs
----------

The stop on the partitions' ``scan_out`` arcs is cleared: the top now reads
partition views written from their stitched databases, or their final views
once they exist (``flow/lpm_top/partition_view.sh``), and ``make top-place``
passes its constraint check. The clock tree and routing that followed are
recorded in ``runs/lpm_top_clock_tree.rst`` and ``runs/lpm_top_route.rst``.
