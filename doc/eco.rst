Functional ECO
==============

After release 1.1 the block is frozen: ``rtl/`` equals the released RTL, and
the scripts still rebuild the released database from it. A functional change
asked for after that is made as an ECO on the routed cluster, so that the
tiles, the floorplan, the clock tree and nearly every wire stay as signed off.
The change now made has three parts, each a pair of patches:

.. list-table::
   :header-rows: 1

   * - patches
     - change
   * - ``angle_step``
     - ``top_angle`` takes ``ANGLE_STEP`` as a signed angle (:doc:`interface`,
       "Level-view angles"), so a clockwise step puts every level 1 to 3 view
       midway between the two views that it merges
   * - ``read_reset``
     - ``top_regs`` clears its acknowledge level only by the register port's
       reset, so a read that meets a core reset is not made a second time
       while the register side samples the hold register
   * - ``subimages``
     - ``SUBIMAGES`` is widened from 16 to 32 bits (:doc:`interface`,
       "Registers")

This page describes how the change is made, so that the next one can follow
the same steps.

What the ECO starts from
------------------------

The base is the cluster as ``make`` builds it from the frozen RTL and scripts,
through its timing ECO: ``build/bp_cluster/eco/results/7_timing_eco.*``. Each
part of the change is a pair of patches in ``eco/``:

* ``*_rtl.patch`` against ``rtl/``, the design change;
* ``*_tb.patch`` against ``tb/``, the testbench change that checks it.

``make bp_cluster_eco`` applies every pair, in the order of the file names,
to copies in
``build/bp_cluster_eco/src/`` and runs every step below. Each step sits behind
a content stamp, so a second call does nothing unless a patch, a script or
the base has changed.

Steps
-----

1. **Synthesis.** The patched RTL is synthesized with the cluster's own
   settings (``flow/bp_cluster/config.mk``, only ``VERILOG_FILES`` pointing at
   the copies). Its netlist is the reference that sign-off proves the result
   against.
2. **Comparison.** ``flow/eco/cone_match.py`` reads the base's routed netlist
   and the patched netlist with the cells' Liberty functions. Register names
   match between the two; gate and net names don't. Both netlists are
   simulated on the same random words at the ports and register outputs, and
   a register is new when the base lacks it and changed when the signature of
   its D input differs. An output port counts like a register. Each changed
   cone is walked back from its register or port and stops at any net whose
   signature a base net shares, so shared logic such as the address decode is
   taken from the base rather than copied. Where a gate's output and the
   buffers that repeat it share the signature, the cone takes a buffer's
   output, so that it adds no load to the gate, which may lie on a base path
   with little slack. The matcher is only a heuristic.
   Sign-off's equivalence check of the final netlist against the patched
   netlist is the proof.
3. **Edit.** ``flow/eco/function_eco.tcl`` copies the new cones into the
   routed database, moves each changed register's D pin and each changed
   port's driver to its new cone, and sweeps every base gate left without a
   load, in turn. New flops are scan flops, clocked from the clock leaf of the
   nearest base flop on the same clock port and enabled from its scan enable
   net. They are inserted into the chain of their clock that passes nearest,
   after the chain's nearest flop, and the chain report is written again in
   the placement log's form (``reports/scan_chains.txt``).
4. **Placement.** Fillers and decaps are removed, every base cell is locked,
   and each new cell starts at the centroid of the nets it joins and is
   legalized into free sites. No base cell moves.
5. **Repair.** ``flow/eco/function_repair.tcl`` repairs the timing of the
   ECO's own cells before they are routed. Every base cell, and every base
   net whose wires the ECO keeps, is set dont_touch for the repair, as are
   the clock and scan enable nets of the new flops; the marks are taken off
   again afterwards. On sign-off's func mode at SS, with placement estimates,
   ``repair_design`` buffers the ECO's long nets and fixes slew and
   capacitance, and ``repair_timing`` meets setup on the paths through the
   new cells with ``FUNCTION_ECO_SETUP_MARGIN`` (25 ps, derived in
   ``flow/eco.mk``) and hold without margin. Its new cells join the ECO's
   and are legalized with the base locked; a base cell that changed or went
   stops the step. ``reports/8_function_eco_repair.rpt`` gives the slack
   through the new cells before and after each part, and the cells added.
6. **Route.** Only the nets whose pins changed lose their wires, and global
   and detailed routing run incrementally. A pin that the router finds
   without access point on an untouched net (DRT-1231) is recorded and its
   net rerouted in a second attempt, in a new session, as the timing ECO
   does too (``flow/common/eco_route.tcl``). The route must end with no
   marker. Fill and the supply connections follow.
7. **Reports.** The stock final report, SPEF and GDS are written as
   ``build/bp_cluster_eco/results/8_function_eco.*``. The new cells with
   their places, the swept cells, the rerouted nets, the clock arrival of
   each new flop against its neighbours and the timing of the base and the
   result in both modes are in ``build/bp_cluster_eco/reports/``.

Sign-off
--------

``signoff/bp_cluster_eco.toml`` includes ``bp_cluster_eco.limits.toml``, which
holds the same limits as ``bp_cluster``. It reads the ECO's layout, takes the
patched netlist as ``files.synth`` and the patched design description
(``eco/bp_cluster_eco.json``) for the bench, coverage and mutants, and uses
the tile's views and GDS exactly as ``bp_cluster`` does. The allowance for
constant ``reg_rdata[31:24]`` bits is gone, since they now carry
``SUBIMAGES``. Its ``[frozen]`` table starts from the base database and keeps
ports, pins, pin order, outline and placement.

Its goals bound the change, derived from the patch:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
   * - ``cells_moved``
     - 0
     - the base is locked
   * - ``cells_added``
     - 30 to 191
     - 30 new flops (``SUBIMAGES[31:16]``, and ``rdata_hold`` and
       ``reg_rdata`` bits 24 to 26 and 28 to 31), about three gates a bit for
       the counter's upper half (48), two a bit for the read multiplexer over
       bits 31:16 (32), one hold multiplexer for each new ``rdata_hold`` and
       ``reg_rdata`` flop (14), one inverter at each new ``reg_rdata``
       output (7) and at most three gates each for the new D logic of
       ``level_step[16]`` and ``ack_level`` (6), 137 in all, and about ten
       buffers on base nets that feed several of them, times 1.3
   * - ``cells_removed``
     - 46
     - the six tie cells of the constant ``reg_rdata`` bits, at most three
       gates a bit of the old read logic of the nine changed ``rdata_hold``
       bits and of the old D logic of ``level_step[16]`` and ``ack_level``,
       39 in all, and a few repeaters of nets that fed only that logic
   * - ``nets_rerouted``
     - 440
     - the new cells' outputs (about 147), the D and port nets they replace
       (18), the clock and scan enable nets of the new flops (at most 60),
       the scan nets split by the insertions (30) and the inputs of removed
       cells (about 120), about 375 in all

Bit 30 of ``rdata_hold`` and ``reg_rdata`` counts as new although ``ID`` sets
it, because synthesis of the base merged it with bit 27, which holds the same
value.

Checks
------

The repairs of ``top_angle`` and ``top_regs`` add no flop. Each has a test
that fails on the RTL as released (:doc:`verification`): the clockwise angle
set of the cases in the patched bench's ``test=commit``, and
``make -f tests/checks.mk read-reset-eco``, which moves a core reset across a
register read and watches the hold register.

The patched testbench checks all 32 bits of ``SUBIMAGES`` through the
register port, and a read swept across the cycle in which the count advances.
The carry from bit 15 into bit 16 and the wrap at 2^32 can't be reached
through the ports in a simulation, so ``make -f tests/checks.mk
subimages-eco`` presets the counter by a deposit into the patched RTL's
register and checks both from there. Sign-off's bench, coverage and mutants
run on the patched design at the bars of ``bp_cluster``. Our own layout checks
run again on the ECO's layout (``ECO_LAYOUT_CHECKS`` in ``tests/checks.mk``):
scan shift through every chain of its database, the four-state reset
simulation of its netlist, notch, SLVT share, chain length, clock offset and
clock slew, and flat timing and the IR split on its sign-off run.

Timing
------

The new cones are placed where their loads are, but some of their inputs
come from base nets far along the spine. In integration-1, before the ECO
had a repair of its own, one copied gate of the read multiplexer saw 915 ps
of slew at its input, and func setup at SS missed by 67.9 ps on one endpoint
where the base had +7.2 ps. A repair after the route, in the same session
as its detailed route, was tried first: that route diverged (353,000
violations at 20%) and was stopped.

The repair now runs before the route (step 5). In eco-repair-1 it read
-13.9 ps on placement estimates, buffered the long nets with five cells, and
reached +25.5 ps estimated; routed and extracted, sign-off gave +7.7 ps at SS
and +5.4 ps hold at FF, with no slew miss, and the goals held (156 cells
added, within the bound of 184 that the SUBIMAGES patch alone gave).
The margin of 25 ps covers the difference between the estimate and the
routed net, which was 54 ps on the unbuffered cross-spine net.

The repair sees only paths through the new cells. A new cone that reads a
base net also loads that net's driver, which lies on base paths. In
integration-2 the new D logic of ``level_step[16]`` read two nets of the
angle unit's load decode straight from the NAND gates ahead of their
buffers, and the added load and wire took the base path from ``u_input.loading`` to
``u_angle.phase[16]`` to -8.2 ps at SS, where the base had at least
+22.4 ps. The comparison now takes a buffer's output where one carries the
same signal (step 2). With that, the ECO in integration-3 copied the same
cones onto buffered nets, swept 27 base cells, added 160, needed no repair,
and reached +21.9 ps at SS, which sign-off confirmed.

The figures of the first ECO are in the run record integration-1, those of
the repair in eco-repair-1, and those of the three-part change in
integration-2 (before the comparison's fix) and integration-3 (signed off).
