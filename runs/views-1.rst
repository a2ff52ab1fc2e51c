views-1: the tile's timing views against its own timer
======================================================

Command: OpenROAD sessions on closure-1's routed tile (``6_final.odb`` with
its ``6_final.spef``), the FF libraries only, the tile's constraints of
2477c47 with ``TIMING_MODEL`` set, the tree propagated, and
``write_timing_model`` against ``report_checks`` and ``find_timing_paths``
arrivals at the ``px_valid`` port. Each variant ran in a session of its own
(4 threads). Nothing was written into a build.

Cause
-----

The tile's views are the cluster's only picture of the tiles, and flat
timing of closure-1 read hold from ``u_tile_7/u_out/px_valid`` into the
spine 6.3 ps worse than the cluster's own timing did (-0.1 against +6.2 ps
in the flow's own mode). The view gives that port 176.6 ps of clock to
output where flat timing gives 172.9 ps, and puts the tile's ``clk`` pin
3.0 ps later (188.2 against 185.2 ps).

Findings, rising ``px_valid`` into 1.44 fF unless stated:

.. list-table::
   :header-rows: 1

   * - session
     - model table (ps)
     - timer (ps)
   * - constraints of closure-1 (``-max 40``, ``-min 25`` on ``clk``), a
       timing query first, as ``abstract.tcl`` did
     - 192.2
     - late 191.1 into 2.56 fF without derates
   * - the same at 25 ps only
     - 190.5
     -
   * - 25 ps, model written before any timing query
     - 186.8
     - late 186.8, early 180.0, without derates
   * - 25 ps, a timing query first
     - 192.3
     -
   * - 25 ps, the model written first, then again after queries
     - 186.8 both
     -

* The model writer reads only the larger of the two ``clk`` transitions: the
  FF view was written at 40 ps, not at its 25 ps budget (1.7 ps later).
* Written after a timing query in the same session, the model's
  clock-to-output stands 2.5 to 3.2% above the timer's late arrival, the
  offset that the hand-off check had found (release-1: up to 12.1 ps);
  written first, the model equals the timer at every load tried
  (1.44 and 23.04 fF). The writer's own cause was not traced further.
* The model has one clock-to-output table, the late one without derates. The
  cluster reads it for hold too, where the tile's early timing is 3.7% faster
  before the 5% early derate.

Fix (2477c47)
-------------

* ``abstract.tcl`` writes the model before ``port_clock.tcl`` times anything.
  Rewritten so on closure-1's tile, ``px_valid`` reads 186.8 ps at FF (was
  194.1 in closure-1's view) and 325.8 ps at SS (was 337.2). The SS port clock
  file is unchanged; the FF one moves 1.8 ps earlier with the 25 ps budget.
* ``TIMING_MODEL`` names the corner, and the tile's constraints set that
  corner's budget alone (SS and TT 40 ps, FF 25 ps).
* The cluster's flow mode derates the tiles' early arcs by
  ``TILE_HOLD_DERATE`` = 0.87, derived in ``flow/bp_cluster/config.mk`` from
  the figures above, where it was 0.90 on views that stood 3% high.
