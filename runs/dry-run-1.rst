dry-run-1: make signoff from an empty build, before release 1.2
================================================================

A rehearsal of the release run: both levels, the timing ECOs, the functional
ECO, every own check and sign-off of all three, from an empty ``build/`` in a
fresh clone, at the release run's thread counts. It is not a release run:
it was restarted twice on the way, as below, and ran beside other jobs.

How it ran
----------

1. 01:29 UTC: ``make signoff TILE_THREADS=10 CLUSTER_THREADS=12
   ECO_THREADS=12`` in a clone of 700e17d (the sequential ``make signoff``
   of integration-1). It built the tile from synthesis to its final report.
2. 02:24: stopped as the tile's timing ECO began, pulled to 18a7884 (the
   ECO repairs, the shared ECO route, ``make signoff`` as a graph; no input
   of the tile's stages before its ECO changed) and started again with
   ``SIGNOFF_JOBS=6``. The tile's ECO and views ran.
3. 02:52: stopped once the tile's views were written, pulled to 183f39b
   (pending rows and documents only) and started again with
   ``SIGNOFF_RECORD=--record``, as the release run does; the tile's stages
   were found up to date. It was pulled to 1ac2d0f before the functional
   ECO's sign-off began (pending rows only).

That last ``make signoff`` ran 193 minutes (02:52 to 06:05; 4 h 36 min from
the first start) and ended with ``make signoff: failed: signoff-bp_cluster
bp_tile-correlate bp_cluster-correlate signoff-bp_cluster_eco``. Every later
stage ran once, inside it, with the
tests of eco-repair-1, two CI runs and a test of the next fix beside it.

Parts and wall times
--------------------

From ``build/signoff_steps.txt`` of the last start, with the tile's flow from
the stages' log dates:

.. list-table::
   :header-rows: 1

   * - part
     - started
     - wall time
     - result
   * - the tile, synthesis to its final report (step 1)
     - 01:29
     - 55 min (detailed route 29 min)
     - done
   * - the tile's timing ECO and its views (step 2)
     - 02:24
     - 25 min and 2 min
     - one buffer on the scan hop over the slew limit; the first route
       stopped on ``u_banks/bank_address[38]$_DFF_P_/SE`` (DRT-1231), the
       second was clean
   * - ``signoff run signoff/bp_tile.toml --record``
     - 02:54
     - 9 min 28 s
     - SIGNOFF PASS, 28 checks
   * - the cluster, synthesis to its views, with its timing ECO
     - 02:54
     - 70 min (detailed route 30 min)
     - done
   * - own layout checks (``LAYOUT_CHECKS``), one after another
     - 04:04
     - 15 min
     - every one passed
   * - ``signoff run signoff/bp_cluster.toml --record``
     - 04:04
     - 55 min
     - SIGNOFF FAIL: slack, -4.8 ps on one output (below)
   * - the functional ECO (synthesis, compare, edit, repair, route, final
       report, timing)
     - 04:04
     - 57 min
     - 157 cells added, 6 of them by its repair; 30 removed; 224 nets
       routed; the first route stopped on ``u_regs.req_wdata[14]$_DFFE_PP_/SI``
       (DRT-1231), the second was clean
   * - the ECO's own layout checks (``ECO_LAYOUT_CHECKS``)
     - 05:00
     - 10 min
     - every one passed
   * - ``signoff run signoff/bp_cluster_eco.toml --record``
     - 05:01
     - 52 min
     - SIGNOFF FAIL: slack, -2.6 ps on the base's output path
   * - IR split, both correlation checks, flat timing
     - 05:00
     - IR split 1 s each, correlation 1 to 2 min each, flat timing 12 min
     - IR split and flat timing passed, for ``bp_cluster`` and for
       ``bp_cluster_eco``; both correlation checks failed, the listed
       correlation item

Results
-------

The tile reproduced integration-1's tile exactly up to its ECO (the same
98.5 ps of setup and 3.0 ps of hold in the flow's mode, the same slew miss
and the same pin without access point), as its flow inputs and thread count
were the same. Its sign-off: setup +184.5 ps at SS, hold +3.0 ps at FF,
61.97 mW at TT, 36,306 placed cells.

The cluster was built again from synthesis, since the tile's views from the
repaired tile differ from integration-1's. Its sign-off passed 28 checks and
failed ``slack``::

    fail output_setup/func/SS: -0.004798 ns (at least 0), u_tile_4/scan_out[0] to scan_out[16]; 1 of 142 endpoints miss, by 0.004798 ns in all

The path runs from the tile's scan output through five buffers to the
cluster's port. The cluster's own final report agreed (-4.7 ps), but its
timing ECO had seen +5.8 ps and left the route as it was, with 17 Vt swaps.
The cause is the order in which the ECO read its inputs: the SDC's port
budgets count from the register whose clock arrival is nearest the mean, as
picked when the SDC is read, and the ECO read the SDC before the extracted
parasitics, so it counted from another register. 6906ebb reads the
parasitics first in the timing ECO, in the functional ECO's timing report
and in flat timing. On a copy of this run's routed cluster the fixed ECO
sees -4.7 ps, and ``repair_timing`` (sizing and Vt swaps, no buffering)
took the path to +22.0 ps by the resizer's own figure; its route stopped once on ``u_regs.req_wdata[14]$_DFFE_PP_/SI``, the pin that the functional ECO had met too, and the second session routed clean (0 markers). The final report of the result gives func setup +22.4 ps at SS (-4.7 before) and hold +1.4 ps at FF, unchanged; sign-off did not run on it. Flat timing
with the new order on this run's sign-off outputs passed (0 failed).

Other figures of the cluster's sign-off: hold +3.7 ps at FF, 518.4 mW at
TT, IR drop 0.694%, 33,105 placed cells, clock latency 552 ps with 33 ps of
skew.

The functional ECO on this run's cluster (``build/bp_cluster_eco``):

* its repair read -17.1 ps on placement estimates through the new cells, and
  +39.1 ps after ``repair_design`` and ``repair_timing`` had added six
  buffers;
* 157 cells added (30 flops, 121 gates and buffers of the patch, 6 of the
  repair), 30 base cells swept, 0 moved, 330 nets rerouted as sign-off
  counts them;
* scan chain 32 holds 1,436 flops and chain 37 (``reg_clk``) 67;
* the new flops' clock arrivals lie within -3.0 to +6.4 ps of their
  registers' base flops at SS (first rows of
  ``reports/8_function_eco_clock_arrivals.rpt``).

Its sign-off passed 28 checks, among them equiv, rtl, frozen, goals (every
bound), levels (the tile's run passed), DRC, LVS, routing, IR, power,
gatesim, bench, coverage and mutants, and failed only ``slack``::

    fail output_setup/func/SS: -0.002556 ns (at least 0), u_tile_4/scan_out[0] to scan_out[16]; 1 of 148 endpoints miss, by 0.002556 ns in all

That is the base cluster's miss above, not a path of the ECO's; the ECO's
own paths met. Hold was +3.7 ps at FF, power 518.4 mW at TT. Every check in
``ECO_LAYOUT_CHECKS`` passed on its layout.

What this means for the release run
-----------------------------------

A release run from a commit with 6906ebb's order should build the same tile
and cluster as this run up to the cluster's timing ECO, which then repairs
the output path before the functional ECO starts from it. Every own check
passed here, bar the listed correlation item, and ``make signoff``'s parts
ran side by side as intended: the tile's sign-off beside the cluster's flow,
the cluster's checks and sign-off beside the functional ECO.

Time. Three of the routes in this run stopped once on a pin without access
point and ran again: the tile's timing ECO, the functional ECO, and the fixed
timing ECO on the copy of the cluster. From this run's parts, a release run
takes about 83 minutes for the tile with its ECO, 70 to 95 for the cluster
(more when its timing ECO routes), 57 for the functional ECO, 52 for its
sign-off and 12 for its flat timing: about five hours for ``make signoff``,
then 10 minutes of hand-off. ``make release-signoff`` (the tile's run, then
the cluster's two side by side) adds about 65 minutes. The two parts of the
release run therefore do not fit in one six-hour stretch together; the
release commit, with ``runs/signoff.csv`` as ``release-build`` wrote it,
comes between them.
