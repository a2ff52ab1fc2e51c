Runs
====

One row for each run that decided something. Stage is the last stage
reached. Slack is at SS for setup and at FF for hold, in ps, from the flow's
own timing with ideal clocks where no tree is built, and from sign-off's run
where there is one. Overflow and DRC wait for
global and detailed routing. Area is the standard-cell area of the level's own
logic, without SRAMs or tiles.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - record
   * - function-1
     - both
     - 83c8c37
     - RTL benches, coverage, mutants
     -
     -
     -
     -
     -
     -
     - :doc:`function-1`
   * - tile-place-1
     - ``bp_tile``
     - 1dac501
     - detailed placement
     - +232.2 (func), +33.2 (flow)
     - 0
     - -10.0
     - not routed
     - not routed
     - 4,771 (synthesis)
     - :doc:`tile-place-1`
   * - cluster-place-1
     - ``bp_cluster``
     - f255e01 (flow), RTL before it
     - detailed placement, early sign-off FAIL
     - -31.6
     - -62.0
     - -8.7
     - not routed
     - not routed
     - 4,709
     - :doc:`cluster-place`
   * - cluster-place-2
     - ``bp_cluster``
     - f255e01
     - detailed placement, early sign-off PARTIAL
     - 0 (worst +19.7)
     - 0
     - -8.7
     - not routed
     - not routed
     - 4,649
     - :doc:`cluster-place`

   * - cluster-place-3
     - ``bp_cluster``
     - 8d98d8f
     - detailed placement
     - 0 (worst +22.8)
     - 0
     - -9.2
     - not routed
     - not routed
     - 4,635
     - :doc:`cluster-place`

   * - tile-route-1
     - ``bp_tile``
     - 8204e20
     - global route; detailed route stopped at 4,361 violations
     - +17.6 (flow), +214.3 (func)
     - 0
     - +8.0
     - 0
     - 4,361 (router, iteration 4)
     - 4,771 and 2.3% of hold buffers
     - :doc:`tile-route-1`
   * - tile-route-2
     - ``bp_tile``
     - e2ef2f3
     - detailed route, stopped at 6 markers
     - +17.4 (flow, global route)
     - 0
     - +8.0
     - 0
     - 6 router markers
     -
     - :doc:`tile-route-2`
   * - tile-route-3
     - ``bp_tile``
     - 23517e3
     - GDS, SIGNOFF PASS
     - +239.9
     - 0
     - +5.0
     - 0
     - 0
     - 5,282
     - :doc:`tile-route-3`
   * - cluster-route-1
     - ``bp_cluster``
     - 93de887
     - GDS, SIGNOFF OPEN
     - -14.0
     - -20.8
     - +3.3
     - 0
     - 0
     - 5,135
     - :doc:`cluster-route-1`
   * - correlate-1
     - ``bp_tile``
     - c4f49a3
     - detailed placement with the fitted layer RC, and the correlation of
       both routed levels (FAIL on capacitance spread)
     - +286.7 (func), +27.8 (flow)
     - 0
     - -10.2
     - not routed
     - not routed
     - 7,832 with the SRAMs
     - :doc:`correlate-1`
   * - tile-cts-1
     - ``bp_tile``
     - 68d14b2
     - clock tree on tile-route-3's placement
     - +234.4 (func), +25.5 (flow)
     - 0
     - +8.0
     - not routed
     - not routed
     -
     - :doc:`scan-order`
   * - cluster-cts-1
     - ``bp_cluster``
     - 68d14b2
     - global route (clock tree: -35.9, TNS -69.9, hold +7.7)
     - +15.7
     - not read
     - not read
     - not read
     - not routed
     -
     - :doc:`cluster-grt-1`
   * - cluster-eco-1
     - ``bp_cluster``
     - 93de887 (database)
     - ECO to GDS, no sign-off
     - +0.5 (final report)
     - 0
     - +3.9
     - 0
     - 0
     - 5,135 and 4 cells sized up
     - :doc:`cluster-eco-1`
   * - cluster-grt-1
     - ``bp_cluster``
     - 7979032
     - global route, long nets on M5 to M7
     - +22.1
     - 0
     - +8.0
     - 0
     - not routed
     -
     - :doc:`scan-order`
   * - cluster-pdn-1
     - ``bp_cluster``
     - 4e81dc1
     - global route, power grid only
     - +18.4 (func)
     - 0
     - +8.0
     - 0
     -
     -
     - :doc:`cluster-pdn-1`
   * - cluster-clock-1
     - ``bp_cluster``
     - e25cac8
     - global route
     - -10.9
     - -10.9
     - +8.0
     - 0
     - not routed
     - not read
     - :doc:`cluster-clock-1`
   * - cluster-rtl-1
     - ``bp_cluster``
     - 2e66193
     - detailed placement, no scan stitching
     - -14.3
     - -49.3
     - -13.6
     - not routed
     - not routed
     -
     - :doc:`cluster-rtl`
   * - cluster-rtl-2
     - ``bp_cluster``
     - 6cd5dbf less ``keep``
     - detailed placement, no scan stitching
     - -23.9
     - -259.7
     - -13.2
     - not routed
     - not routed
     -
     - :doc:`cluster-rtl`
   * - cluster-rtl-3
     - ``bp_cluster``
     - 6cd5dbf
     - detailed placement, no scan stitching
     - -45.3
     - -89.0
     - -13.1
     - not routed
     - not routed
     -
     - :doc:`cluster-rtl`
   * - function-2
     - both
     - 9c4d71d
     - RTL benches, coverage, mutants
     -
     -
     -
     -
     -
     -
     - :doc:`function-2`
   * - tile-route-4
     - ``bp_tile``
     - d3b8b1e
     - GDS, SIGNOFF PASS
     - +258.5
     - 0
     - +4.0
     - 0
     - 0
     - 5,242
     - :doc:`tile-route-4`
   * - cluster-route-2
     - ``bp_cluster``
     - 3717d50
     - detailed route stopped at 19 markers (global route +50.1 / +8.1)
     - +50.1
     - 0
     - +8.1
     - 0
     - 19
     -
     - :doc:`cluster-route-2`
   * - cluster-route-3
     - ``bp_cluster``
     - 2d525d5
     - GDS, SIGNOFF FAIL (rtl, drc; three stale pending rows)
     - +20.1
     - 0
     - +5.8
     - 0
     - 6 (M6.W.3, M7.W.3)
     - 4,986
     - :doc:`cluster-route-3`
   * - cluster-route-5
     - ``bp_cluster``
     - 8e2f307
     - GDS, SIGNOFF FAIL on a stale pending row; open: rtl
     - +19.0
     - 0
     - +5.8
     - 0
     - 0
     - 4,968
     - :doc:`cluster-route-5`
   * - cluster-rtl-4
     - ``bp_cluster``
     - 82ce02f with its record's changes
     - synthesis, sign-off's ``rtl`` on the synthesized netlist
     -
     -
     -
     -
     -
     -
     - :doc:`cluster-rtl-4`
   * - cluster-clock-2
     - ``bp_cluster``
     - 82ce02f with its record's changes
     - clock-tree stage
     - +44.6
     - 0
     - +8.1
     -
     - not routed
     -
     - :doc:`cluster-clock-2`
   * - release-1
     - both
     - a627a3b, then 0392a7a and 6c4dc64; release commit efb47e6
     - GDS; tile SIGNOFF PASS, cluster SIGNOFF FAIL on slack, electrical, routing
     - tile +258.5, cluster -32.3
     - cluster -0.45 ns
     - tile +4.0, cluster +3.1
     - 0
     - cluster 1 (router, at the notch edge)
     - tile 5,242, cluster 4,968
     - :doc:`release-1`
   * - clock-balance-1
     - ``bp_cluster``
     - 50d7d5e, on release-1's routed database
     - routed clock balance by Vt swaps, not written back
     - -28.6 (func)
     -
     - +3.1
     -
     -
     -
     - :doc:`clock-balance-1`
   * - cluster-route-6
     - ``bp_cluster``
     - 50d7d5e, tile of release-1
     - GDS, ECO clock balance; sign-off's slack, routing, clocks pass, electrical fails
     - +19.5
     - 0
     - +0.9
     - 0
     - 0
     -
     - :doc:`cluster-route-6`
   * - closure-1
     - both
     - 50d7d5e to 8748c3f, from an empty build (see its record)
     - GDS; SIGNOFF PASS at both levels
     - tile +258.5, cluster +15.0
     - 0
     - tile +4.0, cluster +3.8
     - 0
     - 0
     - tile 5,242, cluster 5,022
     - :doc:`closure-1`
   * - views-1
     - ``bp_tile``
     - 2477c47, on closure-1's routed tile
     - timing views against the tile's timer
     -
     -
     -
     -
     -
     -
     - :doc:`views-1`
   * - hold-eco-1
     - ``bp_cluster``
     - 2477c47's ECO, on closure-1's routed cluster
     - ECO hold step and route, 0 markers
     - +11.3 (func, flow's extraction)
     -
     - -3.4 with the allowance, to 0.0
     -
     - 0
     -
     - :doc:`hold-eco-1`
   * - correlate-2
     - both
     - 2477c47, on closure-1's net tables
     - layer fit judged offline
     -
     -
     -
     -
     -
     -
     - :doc:`correlate-2`
   * - release-2
     - both
     - 2477c47, from an empty build; release commit 59b3bca
     - GDS and hand-off set; SIGNOFF PASS at both levels
     - tile +258.5, cluster +15.0
     - 0
     - tile +4.0, cluster +6.0
     - 0
     - 0
     - tile 5,242, cluster 5,085
     - :doc:`release-2`
   * - eco-stage-1
     - both
     - release-2's build at 59b3bca, in a checkout of the change
     - timing ECO rerun twice; results unchanged
     - tile +25.3 (flow mode), cluster +15.0
     -
     - tile +4.0, cluster +6.0
     -
     -
     -
     - :doc:`eco-stage-1`
   * - ci-time-1
     - both
     - 1256dfe, against 4f16a28
     - ``make ci`` to the cluster's early sign-off, 948 s against 1,360 to 1,397 s on 4 cores
     -
     -
     -
     -
     -
     -
     - :doc:`ci-time-1`
   * - scan-enable-1
     - both
     - 51e4a6a, from placement on a copy of release-2's build
     - GDS at both levels, no timing ECO or sign-off
     - tile +92.7 (flow mode), cluster +7.0
     - 0
     - tile +3.0, cluster -1.2 (before its ECO)
     - 0
     - 0
     -
     - :doc:`scan-enable-1`
   * - integration-1
     - both and ``bp_cluster_eco``
     - 0782c75 to d5eaaa4, stage by stage on scan-enable-1's levels
     - sign-off of all three; functional ECO routed
     - cluster +7.2, ECO -67.9
     - ECO -67.9
     - cluster +5.3, ECO +5.3
     - 0
     - 0
     - cluster 5,132
     - :doc:`integration-1`
   * - eco-repair-1
     - ``bp_tile`` and ``bp_cluster_eco``
     - 18a7884, on integration-1's build
     - the tile's timing ECO and the functional ECO with their repairs; sign-off's electrical check (tile) and timing checks (ECO)
     - tile +98.5 (flow mode, before), ECO +7.7
     - 0
     - tile +3.0, ECO +5.4
     - 0
     - 0
     -
     - :doc:`eco-repair-1`
   * - dry-run-1
     - both and ``bp_cluster_eco``
     - 700e17d, then 18a7884 to 1ac2d0f (restarted twice), from an empty build
     - ``make signoff`` with ``--record``: tile PASS, cluster and ``bp_cluster_eco`` FAIL on slack only
     - tile +184.5, cluster -4.8, ECO -2.6
     - cluster -4.8, ECO -2.6
     - tile +3.0, cluster +3.7, ECO +3.7
     - 0
     - 0
     - cluster 5,125
     - :doc:`dry-run-1`
   * - integration-2
     - both and ``bp_cluster_eco``
     - 27ce19d, then 961cbed and fbf600f (stopped and resumed twice), from an empty build; the fix copy at fbf600f with the change of 933ffc4
     - ``make signoff``'s parts with ``--record``: tile and cluster PASS, ``bp_cluster_eco`` FAIL on slack only (-8.2 ps on a base path that the ECO loaded; fixed in 933ffc4; fix copy +21.9, sign-off failed only record)
     - tile +184.5, cluster +22.4, ECO -8.2 (fix copy +21.9)
     - ECO -12.3
     - tile +3.0, cluster +3.7, ECO +3.7
     - 0
     - 0
     - cluster 5,125
     - :doc:`integration-2`
   * - integration-3
     - both and ``bp_cluster_eco``
     - 98a7ff9, on integration-2's build (both levels up to date, the functional ECO run again)
     - ``make signoff`` with ``--record``: tile, cluster and ``bp_cluster_eco`` SIGNOFF PASS; only the two correlation checks failed (the listed item)
     - tile +184.5, cluster +22.4, ECO +21.9
     - 0
     - tile +3.0, cluster +3.7, ECO +3.7
     - 0
     - 0
     - cluster 5,125, ECO 5,146
     - :doc:`integration-3`

The pictures are in ``runs/pictures/``, drawn by ``runs/picture.py`` from
each run's ``3_place.odb`` or ``6_final.odb``.
