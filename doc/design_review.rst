Burlap-LPM design review
========================

The plan was worked through concrete cases before any design work, and the
architecture changes that followed were reviewed again in the same way. Every
fault found is listed below with its failing case. The specification and the
interface specification carry the fixes. Runs marked "not yet run" have not
been performed, so the fault they cover is still open on that count.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A tile-1 key list holds a /22 result entry and a child entry toward a
       /30. A key that matches both and then misses below loses the /22 when
       the first matching entry wins.
     - Serious
     - Two independent priority picks. The first matching result entry sets
       the best result, and the first matching child entry gives the next
       line.
     - ``+test=formats``, ``python3 model/selftest.py`` (nested key-list case)
   * - 2
     - A tile-1 skip node leads to a /45 and carries a /26. Applied only on a
       full match, the /26 is lost for a key that leaves the path at bit 30.
       Applied always, it is given wrongly to a key that leaves at bit 40.
     - Minor
     - The skip node carries its result's length along the path, and the
       result applies when the key matches the path up to that length. The
       tests put the covering route at /18 in tile 0, because a /19 is tile
       1's own relative length 0 and would sit in the skip node itself.
     - ``+test=formats``, ``python3 model/selftest.py`` (skip-path cases)
   * - 3
     - After idle, a lookup sits in a gated root hop register that keeps
       valid set, so tile 0 takes it on every edge of its wake window.
       ``res_valid`` sticks high in the same way, a gated register ignores
       the synchronous reset, and a scanned-in enable of 0 stops the shift
       clock.
     - Serious
     - There is no clock gating below the five partition gates, so valid
       registers and ``res_valid`` take every edge that reaches their level.
     - ``+test=idle``, ``+test=reset_traffic``, ``+test=reset_pulse``, the
       scan shift simulation (not yet run)
   * - 4
     - ``rst_n`` falls 20 ps before an edge with ``req_valid`` high, and the
       ingress register, already in reset, completes the transfer. With a
       one-cycle pulse the partitions reset two edges after the top, so the
       leaf returns a packet that should be dropped and a write on the first
       hop can commit half-cleared at a wrong address.
     - Serious
     - ``rst_n`` clears only the synchronizer. All other flops are reset
       synchronously from one pipeline tapped at equal depth, ``req_ready``
       one edge earlier. No macro is enabled in reset, the clock gates are
       forced on from the synchronizer's output, and ``test_mode`` bypasses
       the synchronizer.
     - ``+test=reset_traffic``, ``+test=reset_pulse``, the four-state
       simulation after reset (not yet run), the gate-level bench runs (not
       yet run)
   * - 5
     - A tile decode in one cycle needs about 1.75 ns for a bitmap node at the
       slow corner in RVT (popcount alone about 1.0 ns), and about 1.1 ns in
       SLVT.
     - Serious
     - Two decode stages and six edges per tile, for a latency of 36 of 40.
       The chunk masks are formed during the RAM cycle.
     - ``runs/lpm_tile_place.rst``, ``+test=workload`` (latency)
   * - 6
     - A 180 × 105 µm tile less 11,236 µm² of macros leaves 7,664 µm² for
       1,700 to 2,500 µm² of cells, 22% to 33% utilization against 54%.
     - Serious
     - Pair channels of about 6 µm with pin escapes on M5, a logic band set
       from the synthesized area at 54%, a tile of about 160 × 100 µm, and
       the leaf, spine and die derived from it.
     - ``runs/lpm_tile_place.rst``, ``runs/lpm_leaf_place.rst``,
       ``runs/lpm_top_place.rst``, ``scripts/check_floorplan.tcl``
   * - 7
     - Two 180 µm tiles and a 12 µm channel need 372 µm in a 370 µm die, and
       the height needs 434 µm in 420 µm, so the channels cannot exist as
       drawn.
     - Minor
     - Channels of 10 µm between the tiles of a row and 6 µm between a tile
       and the spine, in a die of about 330 × 410 µm.
     - ``runs/lpm_top_floorplan.rst``, ``scripts/check_floorplan.tcl``
   * - 8
     - At stride 6 a leaf entry is 66 bits, and 16 entries need 1,056 bits of
       a 1,024-bit line.
     - Minor
     - Superseded by row 15, which fixes the stride at 7.
     - ``python3 model/selftest.py`` (format-size check at strides 6, 7 and 8)
   * - 9
     - Counted from the clock pin, ``req_ready`` and ``res_*`` miss their
       450 ps and 400 ps budgets by 40 to 230 ps once the port registers are
       balanced to the partitions' flops.
     - Reported as fatal, no change
     - The budgets count from the mean clock arrival, to which the chip's
       tree balances the parser's and the resolver's flops. The port
       registers must lie within 30 ps of that mean.
     - ``doc/constraints.rst`` and ``constraints/lpm_top_func.sdc``, the
       top's clock-tree run (not yet run)
   * - 10
     - Recomputed at the slow corner, the gate-enable path leaves 330 to
       430 ps of setup margin, not the 500 ps stated.
     - Minor
     - The specification states about 350 ps and derives it.
     - The top's gating checks at the slow corner (not yet run)

Review of the changed architecture
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 11
     - The compiler writes a tile-3 node and then the root entry that links
       it. A reset between the two commits keeps the root entry, which
       commits one cycle after acceptance, and drops the node write still in
       flight, so lookups follow the new link to an old line.
     - Serious
     - No hardware fix, because a committed word cannot be recalled. The
       configuration software follows the interface specification's recovery
       rule ("Staged writes and reset") before any dependent lookup: every
       write accepted from 40 cycles before ``rst_n`` fell until
       ``req_ready`` fell, and every word whose last part had not been
       accepted by then, is sent again from its first part, in the original
       order.
     - ``+test=reset_traffic``
   * - 12
     - A reset falls between the two parts of a tile word. Reset clears the
       staging register, and the last part sent after it commits the word
       with its first half zero.
     - Serious
     - Each staging register keeps a present bit per part. A last part
       commits only when every earlier part is present, and reset and every
       last part clear the present bits.
     - ``+test=split_write``, ``+test=reset_traffic``
   * - 13
     - The tile's 13 µm band along 160 µm is 2,080 µm², smaller than the
       2,200 µm² of cells it was meant to hold.
     - Serious
     - The pair channels and the band are budgeted separately. As built, the
       channels are sized for the nets that leave them and the band for the
       nets between channels (rows 16 and 17), and the synthesized cells
       are about half the estimate, so the partitions reach 15% and 10%
       against 54%. That target is open in the pending list.
     - ``runs/lpm_tile_routability.rst``, ``runs/lpm_leaf_routability.rst``,
       ``scripts/check_floorplan.tcl``
   * - 14
     - The partitions' port budgets had no figures, and the hop hold
       allowance counted the branch derate but not the skew between the
       launching and capturing flops.
     - Serious
     - Per-port figures in the partition SDCs. The hop hold allowance counts
       100 ps of skew, 45 ps of derate and the hold uncertainty.
     - ``doc/constraints.rst``, ``constraints/lpm_tile_func.sdc``,
       ``constraints/lpm_leaf_func.sdc``, the flat timing run across both
       levels (not yet run), the top's clock-tree run (not yet run)
   * - 15
     - Keeping whichever stride comes nearer the 22,000-cell estimate could
       pick stride 6, where leaf entries straddle macro words. An in-place
       leaf update then takes two commits, and a lookup between them reads a
       torn entry.
     - Serious
     - ``STRIDE`` is fixed at 7, and the cell figure is an estimate only.
     - ``python3 model/selftest.py`` (format-size check at strides 6, 7 and 8)

Review of the changed floorplan and pipeline
--------------------------------------------

The partitions' floorplan, the compares moved into the memory cycle and the
partition port budgets were worked through again once the first placements
existed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 16
     - The plan's single macro row with 6 µm channels overflowed global
       routing by about 29,000 on M1 to M5. The write data, address and
       enables that all eight macros share joined pins at the same height on
       every macro by straight segments across the macros, where M2 and M4
       are blocked.
     - Fatal
     - Every net enters a channel only from the band. A channel holds only
       its own pair's cells, and each shared net has one buffer per channel,
       fixed below the channel's mouth. The tile is 185.4 × 109.1 µm and the
       leaf 191.5 × 104.8 µm.
     - ``runs/lpm_tile_routability.rst``, ``runs/lpm_leaf_routability.rst``,
       the partitions' detailed routing (not yet run to completion)
   * - 17
     - 232 hop pins on M5 at a 0.144 µm pitch, of which about 30 to 44 sat
       under the 2.976 µm supply straps, had no way into the core, and the
       tile's detailed routing stopped (DRT-0255).
     - Serious
     - The pins are placed on the M5 tracks and stepped off the strap pairs.
     - The tile's detailed routing (not yet run to completion)
   * - 18
     - The −115 ps input hold allowance needs about 14 delay cells per input
       bit at the fast corner. The leaf has 117 inputs and about 880 µm² of
       cells, so the delay cells alone are about 12% of its cell area,
       against the 10% limit. The allowance stacks the full 100 ps skew on
       top of ±30 ps at both port registers.
     - Serious
     - Fixed in the constraints. The top's taps came within 10.2 ps, so the
       skew term is the 20 ps tap target and the allowance is −35 ps
       (Constraints, Partition port budgets). The leaf's hold buffers fell from 9.5% to 6.9%
       of its cell area, and its hold slack at FF from −19.8 ps to +10.1 ps.
     - ``scripts/cell_mix.tcl`` and the sign-off run on the routed leaf
       (``runs/lpm_leaf_signoff.rst``); the top's flat timing checks the sum
   * - 19
     - The hop from tile 1 to tile 2 took 402 ps at the slow corner in the
       top's first placement, 32 ps over its 215 ps wire budget. The larger
       partitions lengthen it from about 196 µm to about 207 µm.
     - Serious
     - Fixed by the smaller input hold allowance (row 18), which returns
       80 ps to every input. The flat timing across the routed levels met
       setup at the slow corner with 40.9 ps to spare and every partition
       port within its budget, so the hop is not registered in the spine.
     - ``scripts/flat_timing.tcl`` at the slow corner on the routed top
       (``top_final``)
   * - 20
     - The feed nets into the channels are kept from repair, so no delay cell
       can be added on them for the macros' 50 ps input hold. With the
       memories clocked only 11 to 18 ps early, a port register feeding a
       macro enable through its feed buffer may miss hold at the fast corner
       by up to about 20 ps.
     - Serious
     - Measured. The tile's hold slack at FF is +4.9 ps and the leaf's
       +10.1 ps, with the memories' inputs included, so no feed cell needs a
       sized delay.
     - The tile's and the leaf's sign-off runs at the fast corner
   * - 21
     - Tapping the SRAM clocks 80 ps early would take the tile's insertion
       delay to about 625 ps, against 590 ps, and would turn the top's
       +19 ps path into the result macros' address into a −61 ps one.
     - Serious
     - The specification takes the lead as measured, and both the macro
       input hold and the paths out of the macros are timed against it.
     - ``runs/lpm_tile_clock.rst``, ``runs/lpm_top_route.rst``
   * - 22
     - Each channel's fixed select buffer drives 128 bank-mux inputs along
       the 84 µm channel, about 90 to 125 fF, which may exceed the 320 ps
       slew limit at the slow corner, and repair cannot touch the net.
     - Not settled
     - Measured. The tile's electrical check passes at every corner, with
       no pin over 320 ps.
     - The tile's sign-off electrical check


Review of the closing runs
--------------------------

The faults below were found in the runs that closed the design, by a query
on the flat timing, by the sign-off and by the flow's own checks.
``runs/closure.rst`` and ``runs/release.rst`` give the runs that found them.
Each is covered in the release build ``release_1_1``, whose flat timing
passes every partition budget in both modes at both corners, and whose
sign-off passes every check but the die-area goals at every level.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 23
     - The top's flow read the partitions' timing views after its
       constraints, so its timing graph had no arc through a partition and
       its repair never saw a hop. The flat timing found tile 2's
       ``in_data[42]`` 49.7 ps past its 550 ps budget at SS, at the end of
       a hop from tile 1 whose last repeater drove 57 fF across the leaf at
       645 ps of slew.
     - Serious
     - Every top stage reads the views ahead of its constraints. The top's
       copies of the views carry each input's budget window as its setup
       and hold arcs and its 50 ps transition budget as ``max_transition``.
       Hops that would cross a block are led through fixed buffers in the
       free column beside it, and the top's flow reports every hop against
       its window as the flat timing measures it.
     - ``scripts/flat_timing.tcl`` at SS and FF in both modes, and the
       top's ``report: final hop budget`` lines
   * - 24
     - The tile's scan chain ended on a register far from ``scan_out``, and
       repair buffered that register's output together with its functional
       loads, so ``scan_out`` missed its output budget by 5.1 ps at SS.
     - Serious
     - The chain ends on the scan flop nearest ``scan_out``, through a
       buffer of its own on a net that repair leaves alone.
     - The tile's sign-off timing check at SS
   * - 25
     - With the slow and fast corners loaded together, ``at_mean_arrival``
       picked a register 16 ps later than the one that sign-off picks at
       SS, so every port budget read 16 ps easier in the flow than at
       sign-off.
     - Serious
     - The flow's two-corner sessions take the register that sign-off picks
       at the slow corner, and read the constraints again once the wires
       have delay.
     - The partitions' sign-off timing checks, against the flow's
       ``report: final`` lines
   * - 26
     - The partitions are signed off with a ``BUFx4`` driving every input,
       which gives 7 to 17 ps of slew. No top buffer reaches that through a
       wire (RSZ-0090 at the fast corner), so the top cannot deliver the
       slew that the partitions were timed with. A transition budget in
       place of the driving cell failed the sign-off's ``sdc`` check, which
       requires a driving cell on every input.
     - Serious
     - Every partition input is driven by the ``BUFx4`` with a 50 ps edge at
       its input and 11 fF on the port, which gives the top's 50 ps limit
       at the lightest input at SS (51.9 ps measured). The sign-off's
       ``sdc`` check accepts it. The partitions' views are written at the
       slews that this model gives at each corner.
     - The partitions' sign-off (``sdc``, ``slack`` at SS and FF) and
       ``scripts/flat_timing.tcl``, in ``release_1_1``
   * - 27
     - Until the chain is stitched, every scan flop of the top has its scan
       input on one tie net of 991 pins. Global placement pulled the result
       memories' write-data registers about 100 um west of their macros
       towards it, and the write data then crossed macro 0 on M6 alone,
       which global route could not clear (overflow 10,191 in the estimate).
     - Serious
     - The top lifts the scan inputs off the tie net during global
       placement and puts them back before repair.
     - The top's ``report: place overflow`` and ``report: route overflow``
       lines, 0 and 0 in ``release_1_0``
   * - 28
     - The buffers that lead a hop round a block were kept firm through
       every stage, while repair was free to resize them. On the closing
       partitions repair grew ten of them to ``BUFx12f``, which then
       overlapped their neighbours in the column, and the top's placement
       stopped on the legality check (``DPL-0033``).
     - Serious
     - The hop buffers are firm through global placement only, and are then
       legalized like any other cell.
     - The top's ``report: place detour buffers`` line and the legality
       check of every later stage, in ``release_1_0``
   * - 29
     - The top's global placement diverged at an overflow of 0.20 with the
       placer's default density-penalty step: its wire length rose by 136%
       in ten iterations, the placer did not revert, and the cells spread
       over the whole free area (repair then added about 11,000 buffers,
       setup -1.23 ns). The top of ``top_tie_lifted`` diverged at the same
       point and was saved only by the placer's own revert.
     - Serious
     - The top's placement raises the density penalty by at most 2% an
       iteration; the same inputs then converge to an overflow of 0.10.
     - The top's placement log (no ``GPL-0324`` divergence warning) and its
       ``report: gpl`` lines, in ``release_1_0``
   * - 30
     - The tile's ECO left 72 router markers (31 shorts), 57 of them on
       nets of its hold buffers, while the sign-off's routing check read 0.
       The ECO's first detailed route stopped on ``DRT-1231`` and it routed
       again in the same session, where the router keeps its own copy of
       every net that it holds and counts markers against wires that the
       saved database does not have.
     - Serious
     - Every detailed route of the ECO starts from the database with
       ``pin_access``. On a rebuilt tile the router's count fell from 10 to
       2, equal to the sign-off's findings. The 2 left are one memory pin
       that the route stage reaches across the memory's obstruction (row
       34).
     - The ``report: eco drc`` line of every level and the sign-off's
       routing check, in ``release_1_1``
   * - 31
     - The top's ECO timed the nets that its repair created without wires
       (``EST-0027``). A ``BUFx2`` that it placed drove ``u_tile1/in_data[46]``
       at 94.3 ps against 50 ps, and that hop's margin fell from 33.8 to
       6.7 ps.
     - Serious
     - Repair times every net that it touches by its incremental global
       route, with the extracted wires read over the estimates. The ECO
       extracts its result and repeats, at most three rounds, until no miss
       is left and no hop has fallen below its routed margin under 20 ps.
     - The top's ``eco: after round`` lines and ``report: final slew
       violators``, in ``release_1_1``
   * - 32
     - The flow read the hop into ``u_tile1/in_data[46]`` at -13.5 ps where
       the flat check read +6.5 ps. A setup arc on a partition's clock pin
       takes the capture clock's early arrival, while the budget counts from
       the late mean, so every hop read 18 to 20 ps worse in the flow.
     - Minor
     - The flow's setup uncertainty at each partition's clock pin is the
       clock's less its branch's derate spread from the root buffer. Sign-off
       reads the SDC alone.
     - The top's ``constraints:`` lines and its hop report against its worst
       budget arc, in ``top_eco_trial`` and ``release_1_1``
   * - 33
     - Each chain ends on a datapath register without reset, so ``scan_out``
       of every level read unknown after reset in mission mode on the final
       netlists.
     - Minor
     - Stitching drives each ``scan_out`` through an AND with ``test_mode``
       and its port buffer, and ``scripts/xcheck.sh`` judges every bit.
     - ``scripts/xcheck.sh final`` and ``scripts/scan_shift.sh``, in
       ``release_1_1``
   * - 34
     - On a rebuild of the release 1.0 files, the tile's route stage
       reached memory pin ``u_mem_b0_c2`` ``rd_out[20]`` from an M5 track
       over the memory, and its ``VIA45`` and M4 ran across the memory's
       obstruction and VDD. The sign-off's routing check reports the
       short.
     - Serious
     - None yet. A V4 blockage over each memory outside its pin column is a
       candidate that has not been tried.
     - The tile's sign-off routing check, which passes in ``release_1_1``;
       the short is not mended, only absent from that route
   * - 35
     - The top's second ECO round ran in the session of the first, found the
       first round's new nets with global routes that miss pins
       (``EST-0026``) and stopped in repair on one of them (``RSZ-0074``).
     - Serious
     - Each round after the first runs in a session of its own, from the
       database that the round before saved, as the first round does.
     - The top's ``eco: round 2 in a new session`` lines in the second pass
       of ``release_1_1`` (``runs/release_1_1.rst``)
   * - 36
     - The tree builder hung two result-stage registers on a level-3 net
       that also drives leaf buffers, about 80 um from its buffer, and their
       clock slew read 106.5 ps at TT against 60 ps. The flow checks no
       clock slew against that limit, and the sign-off's clock check found
       it.
     - Serious
     - Registers on a net that also drives tree buffers get a leaf buffer of
       their own before the tree's buffers are moved to the middle of their
       loads.
     - The top's ``cts:`` lines and the sign-off's clock check, in
       ``release_1_1``
