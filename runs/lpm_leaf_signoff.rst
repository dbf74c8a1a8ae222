Leaf: whole sign-off run
========================

The leaf's final database was written again from its routed database
(``5_2_route.odb``, without the ECO, which did not complete) after the
finishing stage learned to rename nets that share a name with an instance.
The channel feed nets were named like their buffers, Yosys rejected the final
netlist, and seven checks (equiv, rtl, structure, crossings, gatesim, power
and ir) could not read it in the first run. The unread line-number bit
``in_node[8]`` was listed under ``[[allow]]`` with its reason from the
interface specification.

The run was ``signoff run signoff/lpm_leaf.toml --record``, and its figures
are in ``runs/signoff.csv``::

    OPEN  slack        33 of 36 items passed
    OPEN  electrical   11 of 13 items passed
    OPEN  rtl          3 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN lpm_leaf (not signed off): 24 passed; open: rtl, slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - This run
   * - equiv, structure, crossings, gatesim, power, ir
     - could not read the final netlist
     - pass
   * - slack
     - setup −5.0 ps at SS, hold −19.8 ps at FF
     - the same
   * - electrical
     - 5 pins over 320 ps, worst 349 ps
     - the same
   * - rtl
     - could not read the final netlist
     - 137 outputs and 760 of 1,193 registers read as different
   * - drc
     - not finished
     - pass, with 16,671 markers of the rules that stock blocks break

The static drop is 0.19% (1.3 mV) against the partition's 1.0% share, at
39.0 mW of which 34.4 mW is the memories' stated power. Clock skew at the
leaf's registers is 39 ps. The hold misses (106 endpoints at FF) are input
ports into the write staging register, behind the −115 ps input hold
allowance, and the slew misses are on channel feed nets that repair may not
touch. Both are open findings of the design review (rows 18 and 22).

The rtl check compares register by register from matching start states. The
flops store inverted data (``flow/synth/flops.v``), and every output that
leaves such a flop reads as different, although equiv (final against the
synthesized netlist) and gatesim (the bench on both netlists, from random
starts and from all ones) pass. This reading is not yet settled.

Not run: the ECO stage (its incremental global route stopped on local
overflow), the project's own checks on this database other than
``scripts/cell_mix.tcl`` (hold buffers 9.5% of cell area, SLVT 1.5%,
utilization 11.8%).

Second run, from a clean build
------------------------------

The leaf was built again from an empty build folder after four changes: the
flops keep their RTL value with the inverter on the QN side
(``flow/synth/flops.v``), the input hold allowance is −35 ps instead of
−115 ps (doc/constraints.rst), repair at global route keeps slew and setup
margins, and the ECO stage extracts in a session of its own.

The first whole run on that build failed routing, drc and lvs with 4,551
minimum-area markers on M2 and 4,083 V1 enclosure markers. The ECO stage had
found no violation and saved its database after extracting in the same
session, which drops the router's patches. With the extraction moved to a
child session, the stage read −13.0 ps of setup at the slow corner, sized
the output path, rerouted 85 nets and saved setup +0.2 ps::

    eco: routed setup -13.0 ps, hold 0.8 ps
    eco: 85 nets to route again
    report: final slow setup 1.5 ps, hold 44.3 ps
    report: final fast setup 98.9 ps, hold 9.2 ps

The whole run on that database (``signoff run signoff/lpm_leaf.toml
--record``)::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row lpm_leaf:electrical: remove the row
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row lpm_leaf:slack: remove the row
    FAIL  rtl          6 of 7 items passed
            fail pending/*: nothing fails under the pending row lpm_leaf:rtl: remove the row
    FAIL  routing      4 of 6 items passed
            fail rules/Metal_Spacing/M4: 1 ... VSS and u_mem_c6.read_data[24] at 159.339 27.180 um
            fail rules/Short/M4: 1 ... inst:u_mem_c6.u_ram and u_mem_c6.read_data[24] at 159.351 27.180 um

The three stale rows were removed. What is left is the router's own pair of
markers at one memory output pin, which it held for the last 42 passes of
both the route and the ECO stages.

.. list-table::
   :header-rows: 1

   * - Item
     - First run
     - Second run
   * - setup, slow corner
     - −5.0 ps
     - +0.4 ps (``out_data[2]``)
   * - hold, fast corner
     - −19.8 ps, 106 endpoints
     - +10.1 ps
   * - worst slew
     - 349 ps, 5 pins over 320 ps
     - 318 ps
   * - rtl comparison
     - 137 outputs read as different
     - pass
   * - cells at synthesis
     - 4,203
     - 3,654
   * - cell area, final (sign-off)
     - about 1,005 um2
     - 868 um2
   * - routing markers
     - 0
     - 2
   * - static IR drop
     - 0.19%
     - 0.19%
   * - power, workload at TT
     - 39.0 mW
     - 39.0 mW

Not run on this database: the project's own checks other than those that
``make checks`` runs after the top is built.
