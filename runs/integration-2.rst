integration-2: both levels from an empty build, and the ECO with its two repairs
================================================================================

Both levels, their timing ECOs, the functional ECO with all three patch pairs
(``angle_step``, ``read_reset``, ``subimages``), every own check and sign-off
of all three, from an empty ``build/``, at the release run's thread counts
(10, 12 and 12), with ``SIGNOFF_RECORD=--record``. The base stages ran from
scripts equal to those of 6906ebb; the ECO ran at fbf600f. It is not a
release run: it was stopped and resumed twice on the same build, as below,
and ran beside the ECO's tests and one CI run.

How it ran
----------

1. 14:05 UTC: in a clone of 27ce19d, ``make -k -j 6 so-signoff-tile
   so-layout-checks so-signoff-checks SIGNOFF_RECORD=--record
   TILE_THREADS=10 CLUSTER_THREADS=12 ECO_THREADS=12`` (the parts of ``make
   signoff`` that do not need the ECO, whose patches were then being
   written). It built the tile from synthesis to its global route.
2. 14:28: stopped three minutes into the tile's detailed route, and resumed with the
   same command in the project's own checkout at 961cbed, on the same build
   (``build/`` linked to it), so that sign-off compares the lock. Only
   documents and the ECO bench's runner had changed; the content-date
   restore found every file of the build unchanged, and the route started
   again.
3. 15:25: once the tile's flow and views were done, that make was stopped
   (its tile sign-off and the cluster's synthesis had just started) and
   ``make -k -j 6 signoff-parts`` (the graph of ``make signoff``) started at
   fbf600f with the same settings. The tile's stages were found up to date.

Parts and wall times
--------------------

From ``build/signoff_steps.txt`` (the tile's flow also from its log dates):

.. list-table::
   :header-rows: 1

   * - part
     - started
     - wall time
     - result
   * - the tile, synthesis to its final report, with its timing ECO
     - 14:05 (detailed route again from 14:29)
     - 23 min to global route, then 53 min with its timing ECO
     - one buffer on the scan hop over the slew limit; the first ECO route
       stopped on ``u_banks/bank_address[38]$_DFF_P_/SE`` (DRT-1231), the
       second was clean
   * - ``signoff run signoff/bp_tile.toml --record``
     - 15:29
     - 10 min 14 s
     - SIGNOFF PASS, 29 checks
   * - the cluster, synthesis to its views, with its timing ECO
     - 15:29
     - 111 min (its timing ECO routed twice, about 30 min)
     - the output path repaired; the first ECO route stopped on
       ``u_regs.req_wdata[14]$_DFFE_PP_/SI`` (DRT-1231), the second was clean
   * - own layout checks (``LAYOUT_CHECKS``), one after another
     - 17:20
     - 19 min
     - every one passed
   * - ``signoff run signoff/bp_cluster.toml --record``
     - 17:20
     - 59 min
     - SIGNOFF PASS, 30 checks
   * - the functional ECO (sources, synthesis, compare, edit, repair,
       route, final report, timing)
     - 17:20
     - 39 min
     - 165 cells added, 33 removed, 253 nets routed, 0 markers in its
       first route
   * - the ECO's own layout checks (``ECO_LAYOUT_CHECKS``)
     - 17:59
     - 15 min
     - every one passed
   * - ``signoff run signoff/bp_cluster_eco.toml --record``
     - 18:19 (it waited for the lock that the cluster's run held)
     - stopped at 19:02, during DRC
     - ``slack`` failed (below); 26 checks had passed
   * - IR split, both correlation checks, flat timing of ``bp_cluster``
     - 18:19
     - IR split 1 s, correlation about 2 min each, flat timing 17 min
     - IR split and flat timing passed; both correlation checks failed, the
       listed correlation item

The ECO's sign-off was stopped once its verdict was known, to give the
machine to the sign-off of the fix below, so its DRC, levels, goals, faults
and record did not finish, ``runs/signoff.csv`` got no ``bp_cluster_eco``
rows from this run, and the ECO's IR split and flat timing did not run.

Results
-------

The tile's timing ECO met what dry-run-1's had met: one pin over the slew
limit, repaired with one buffer, and the same pin without access point
(``u_banks/bank_address[38]$_DFF_P_/SE``) in the first route, with a clean
second route. Its sign-off passed 29 checks, the lock among them: setup
+184.5 ps at SS, hold +3.0 ps at FF, 61.97 mW at TT, IR drop 0.304%, 36,306
placed cells. The figures differ from dry-run-1's in the last digits (cell
area 5,253.83 against 5,253.77 um2).

The cluster's timing ECO read the parasitics before the SDC (6906ebb), saw
the output path ``u_tile_4/scan_out[0]`` to ``scan_out[16]`` at -4.7 ps, and
took it to +22.4 ps at SS in its final report by sizing one cell and swapping
four in Vt. Its first route stopped on ``u_regs.req_wdata[14]$_DFFE_PP_/SI``
(DRT-1231) and the second routed clean. Hold stayed at +1.4 ps at FF in that
report.

The cluster's sign-off passed 30 checks, the lock and levels among them:
setup +22.4 ps at SS, hold +3.7 ps at FF, 518.4 mW at TT, IR drop 0.694%,
33,105 placed cells, clock latency 552 ps with 33 ps of skew. This is the
released RTL laid out again, the database that the functional ECO starts
from; it still has both defects that the ECO repairs.

The functional ECO
------------------

The comparison found the 30 new flops of the ``SUBIMAGES`` change, and 11
changed registers: ``rdata_hold`` bits 16 to 23 and 27 as before, and the two
repairs, ``u_angle.level_step[16]`` and ``u_regs.ack_level``. It copied 151
cells (30 flops and 121 gates) with 58 cone inputs taken from base nets.

Its repair read -5.2 ps through the new cells on placement estimates and
+50.4 ps after ``repair_design`` had added five buffers on long nets. The
route ran once, with no pin without access point and 0 markers. In all:

.. list-table::
   :header-rows: 1

   * - figure
     - integration-2
     - goal
   * - cells added (30 flops, 121 gates, 9 buffers on shared base nets, 5 of
       the repair)
     - 165
     - 30 to 191
   * - base cells swept
     - 33
     - at most 46
   * - cells moved
     - 0
     - 0
   * - nets routed by the ECO
     - 253
     - at most 440 as sign-off counts them
   * - scan chains 32 to 37
     - 1,436, 1,413, 1,413, 1,413, 1,414, 67
     - at most 1,532
   * - new flops' clock arrival against their base flops, SS
     - -0.4 to +12.2 ps
     -

The ECO's timing report on the extracted result (``reports/timing.txt``)::

    base func: setup WNS 22.4 ps TNS 0.0 ps at slow, hold WNS 3.7 ps TNS 0.0 ps at fast
    8_function_eco func: setup WNS -8.2 ps TNS -12.3 ps at slow, hold WNS 3.7 ps TNS 0.0 ps at fast

Three base paths miss, all from ``u_input.loading`` into the angle unit
(-8.2 ps at ``phase[16]``, -2.8 ps at ``phase[5]`` and -1.4 ps at
``level_base[5]``). None of them runs through a new cell, so the repair did
not see them. The new D logic of
``level_step[16]`` (``eco_48907``) reads two nets of the angle unit's load
decode, and the comparison took both from the NAND gates ahead of their
buffers (``_32263_``, whose net went from 2 loads to 3, and ``_32290_``, 6
to 7) rather than from the buffers ``place5352`` and ``place5301`` that
carry the same signals, because it ranked a buffer's net after a gate's.
``_32290_`` then took 186.6 ps with 180.7 ps of slew at its output.

Sign-off's timing agreed::

    fail setup/func/SS: -0.008195 ns (at least 0), u_input.loading$_SDFFE_PP0P_/QN to u_angle.phase[16]$_DFFE_PP_/D; 3 of 15744 endpoints miss, by 0.01234 ns in all

Before it was stopped, the ECO's sign-off had passed lock, design, bench,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen,
placement, macros, grid, routing, power, IR, LVS, corners, parasitics,
clocks, electrical, sdc, constrained and exceptions. Hold was +3.7 ps at FF.
Every check in ``ECO_LAYOUT_CHECKS`` passed on the ECO's layout, the scan
shift through all 38 chains, the four-state reset simulation, the
``SUBIMAGES`` preset test and the read across a core reset among them.

Tests of the two repairs
------------------------

.. list-table::
   :header-rows: 1

   * - test
     - on the ECO's RTL
     - on the RTL as released
   * - ``test=commit +seed=3`` of the ECO's bench, clockwise set 6
       (``tests/eco_bench/run.sh commit +seed=3``, and sign-off's bench)
     - passes; 8 subimages under set 6 bit-exact
     - fails: ``0 of 8 subimages used angle set 6``, 9 errors
   * - ``python3 model/accuracy.py --check`` (the model)
     - clockwise and mirror both 0.948% RMS of range
     - 52.177% against 0.948% with the step unsigned
   * - ``make -f tests/checks.mk read-reset-eco``, 800 starts
     - 0 reads made twice, 0 hold violations; 758 reads gave 0x1234 and 42
       gave 0x0400
     - 207 reads made twice (starts 1.75 to 12.50 ns), 123 starts with
       ``rdata_hold`` rewritten while sampled (3.95 to 10.80 ns), 39 of them
       within one ``clk`` period of the sampling edge

The first column is from this run's ``ECO_LAYOUT_CHECKS`` and sign-off, and
from CI at fbf600f; the second from the fault cases of ``eco-faults`` run by
hand at fbf600f (``tests/eco_bench/run.sh --rtl rtl``) and from the model
with the old ``angle_phase``.

Fix, shown on a copy
--------------------

The comparison now ranks a buffer's output first among the nets that carry
one signal, then a gate's, then a port's, with hold delay cells last
(``flow/eco/cone_match.py``). We ran the ECO with it on a copy of this
run's functional ECO folder, against the same base, tile views and
synthesis, at 8 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - integration-2
     - with the fix
   * - slack through the new cells, placed, estimated
     - -5.2 ps
     - +107.8 ps
   * - cells added by the repair
     - 5
     - 0
   * - cells added / swept / moved
     - 165 / 33 / 0
     - 160 / 27 / 0
   * - nets routed by the ECO
     - 253
     - 248
   * - func setup at SS / hold at FF, ECO's timing report
     - -8.2 / +3.7 ps
     - +21.9 / +3.7 ps
   * - new flops' clock arrival against their base flops, SS
     - -0.4 to +12.2 ps
     - -0.5 to +5.7 ps

The scan chains are the same (1,436 flops in chain 32 and 67 in chain 37),
and the route ran once with 0 markers.

Sign-off of the fix copy (``signoff run signoff/bp_cluster_eco.toml -j 10``, in a worktree whose ``build/`` linked this run's levels and the copy, without ``--record``) passed 29 checks: slack (setup +21.9 ps at SS, hold +3.7 ps at FF), equiv, rtl, frozen, goals, levels, DRC, LVS, routing, electrical and the rest. It failed ``record``::

    error run: runs/signoff.csv has no row for bp_cluster_eco: run once with --record, and commit it

since this run's ECO sign-off, which would have written the rows, was stopped and the copy ran without ``--record``. The lock was not compared there (the worktree lies outside the project's folder). The copy is therefore not signed off; a ``make signoff`` with ``--record`` at 933ffc4 or later is the next step.

That run is integration-3 (``runs/integration-3.rst``), on this build at
98a7ff9: its ECO equals the copy's, and all three sign-offs passed.

