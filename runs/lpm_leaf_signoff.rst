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
