eco-repair-1: both ECOs repair their own misses
===============================================

This run took integration-1's two misses to the ECO stages that caused or
left them, on integration-1's build (its routed levels, not an empty build):
the tile's one scan input over the slew limit, and the functional ECO's setup
miss. The flow commit is 18a7884. Each stage ran through its make target,
with a rehearsal of ``make signoff`` in another clone beside it.

Tile: timing ECO with slew repair
---------------------------------

``make bp_tile-eco TILE_THREADS=4`` redid only the timing ECO, whose scripts
had changed (``flow/common/eco.tcl`` repairs slew and capacitance on the
extracted wires; ``flow/common/eco_route.tcl`` routes again)::

    eco: before, worst setup slack 98.5 ps, worst hold slack 3.0 ps (mode flow)
    eco: 1 pins over their slew limit, 0 over their capacitance limit
    eco: after repair_design, 0 pins over their slew limit, 0 over their capacitance limit

``repair_design`` inserted one buffer on the scan hop. The first detailed
route stopped after 25 minutes with DRT-1231 on
``u_banks/bank_address[38]$_DFF_P_/SE``, a pin of the scan enable tree's
leaf net that the repair had not touched (41, then 22 violations before the
stop). The pin went into ``reports/6_eco_access.txt``, and the second
session routed that net again too: 52, 22, 22 and 0 violations, 0 markers,
29 minutes. With the final report and GDS the stage took 56 minutes at 4
threads.

Sign-off's electrical check on the result
(``signoff run signoff/bp_tile.toml --only electrical``, 105 s) found no pin
over a limit, and failed only because the pending row ``bp_tile:electrical``
had nothing left under it. The row was taken out.

The tile's views from the repaired layout differ from integration-1's: the
mean clock arrival at the port registers moved from 239.1 to 239.3 ps at SS,
and the Liberty arcs by up to 0.16 ps. The cluster's synthesis reads those
views, so the cluster of a build with this ECO is built again from synthesis;
the functional ECO below still ran on integration-1's cluster.

Cluster: functional ECO with its own repair
-------------------------------------------

``make bp_cluster_eco-apply ECO_THREADS=6``, then ``make bp_cluster_eco``.
The repair (``flow/eco/function_repair.tcl``) ran after the new cells were
placed and before the route, as ``reports/8_function_eco_repair.rpt`` gives
it (placement estimates, func mode, paths through the new cells)::

    placed, estimated: through new cells, setup -13.9 ps at slow, hold 16.8 ps at fast; 3 slew and 0 capacitance violations in the level
    46327 base cells and 33093 nets set dont_touch for the repair
    after repair_design: through new cells, setup 24.0 ps at slow, hold 16.8 ps at fast; 0 slew and 0 capacitance violations in the level
    after setup repair to a margin of 25 ps: through new cells, setup 25.5 ps at slow, hold 16.8 ps at fast; 0 slew and 0 capacitance violations in the level
    5 cells added, 0 new cells resized or swapped

The five cells are wire buffers (``wire9245`` to ``wire9249``, BUFx3 to
BUFx6f) on the ECO's long nets, among them the read multiplexer's input from
``u_regs.angle_error[4]`` across the spine, which had 915 ps of slew in
integration-1. The estimate saw -13.9 ps where the routed, extracted ECO of
integration-1 read -67.9 ps on that path: the routed net's detour is what
the margin of 25 ps allows for.

The incremental route of 217 nets ended with 0 markers and no stop on a pin
without access point (674, 129, 116, 17 and 0 violations; detailed route 27
minutes, the whole step 30 minutes at 6 threads). An earlier attempt with the
same scripts routed clean as well, but was lost: its script was edited while
it ran, and OpenROAD, which reads a script as it goes, stopped on the changed
line after the route.

ECO timing (``make bp_cluster_eco``, ``reports/timing.txt``)::

    base func: setup WNS 6.1 ps TNS 0.0 ps at slow, hold WNS 5.3 ps TNS 0.0 ps at fast
    8_function_eco func: setup WNS 5.9 ps TNS 0.0 ps at slow, hold WNS 5.4 ps TNS 0.0 ps at fast
    8_function_eco shift: setup WNS 713.8 ps TNS 0.0 ps at slow, hold WNS 5.4 ps TNS 0.0 ps at fast

Sign-off of ``bp_cluster_eco``, ``--only slack,electrical,frozen,goals,clocks``
(4 min), on the result with the repaired tile's layout:

.. list-table::
   :header-rows: 1

   * - figure
     - integration-1
     - eco-repair-1
   * - setup at SS / hold at FF
     - -67.9 / +5.3 ps
     - +7.7 / +5.4 ps
   * - pins over the slew limit
     - 3 (915 ps worst)
     - 0
   * - cells added / removed / moved
     - 151 / 29 / 0
     - 156 / 29 / 0
   * - nets rerouted
     - 321
     - 327
   * - frozen, clocks
     - pass
     - pass

slack and electrical failed only on the pending rows ``bp_cluster_eco:slack``
and ``bp_cluster_eco:electrical``, which had nothing left under them and were
taken out. goals passed every bound and reported the two figures that other
checks measure (``bench_batch_cycles``, ``die_area_um2``) as missing, since
``--only`` left those checks out. The rest of sign-off did not run on this
build, whose cluster predates the tile's new views; the rehearsal of
``make signoff`` judges all three levels.

Hand-off with the ECO
---------------------

``make handoff TILE_RUN=eco-repair-1 CLUSTER_RUN=eco-repair-1`` then ran
for the first time with the cluster taken from the functional ECO's layout,
at b5994b0 (build as above; the working tree held only a comment change in
``flow/handoff.mk``). Its check passed::

    bp_tile: 270 signal ports, supplies ['VDD', 'VSS'], pins bottom on M5; 1347 port timings compared, largest difference 0.00 ps on inputs, 1.21 ps on outputs with nets of up to 4.33 ps
    bp_cluster: 380 signal ports, supplies ['VDD', 'VSS'], pins bottom on M5, left on M4, notch on M4; 1698 port timings compared, largest difference 0.00 ps on inputs, 7.50 ps on outputs with nets of up to 29.86 ps
    check_handoff: pass, manifest of commit b5994b0c1ae1

The manifest's ``eco`` entry of ``bp_cluster`` names the release whose RTL
the ECO starts from (59b3bca), the ECO's own commit, the base database with
its checksum, and both patches with theirs. ``make handoff-bad-view`` did not
run on this set.
