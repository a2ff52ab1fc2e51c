eco-stage-1: the timing ECO with results of its own
===================================================

Until release-2 the timing ECO copied its repaired files over the route's
``6_final.*`` and touched them. The final database was then both its input
and its output, so a second ``make signoff`` in one checkout balanced and
repaired its own result again, and no file kept what the route produced. The
stage now reads the route's ``6_final.*`` in ``results/`` and writes
``eco/results/7_timing_eco.{odb,sdc,v,spef,def,gds}``, which the views, the
sign-off configurations, the hand-off set and our own checks read. A level
that needs no repair gets the route's files under those names. The stage runs
behind a content stamp of the route's results, its scripts, the level's
configuration and the tile's views and GDS (cluster), so it is redone only
when one of them changes in content (``flow/common/eco.mk``).

A second defect came out of the test. The stock rule for the final GDS depends
on a phony target, so ``make finish`` merged the GDS again on every call, and
the merged file carries the time of writing. Every stamp that reads it then
changed, and the ECO ran again. ``bp_*-final`` now asks for the final report,
netlist and SDC, and merges the GDS only when the DEF (or, at the cluster, the
tile's GDS) changes.

Test
----

Both levels of release-2's build (a copy, at 59b3bca) in a checkout of the
change, 4 threads. The first call converted the copy (the old promotion had
left the final report older than its input, so the cluster's final report and
both GDS merges ran once). Then:

.. list-table::
   :header-rows: 1

   * - call
     - what ran
     - wall time
     - checksums of every result
   * - ``make bp_tile-eco``, first
     - ECO: ``setup is met, nothing to repair`` (25.3 ps), route's files copied
     - 1 min 31 s
     -
   * - ``make bp_tile-eco``, second
     - nothing (``7_timing_eco.odb is up to date``)
     - under 1 min
     - ``eco/results/*`` and ``results/6_final.*`` unchanged
   * - ``make bp_cluster-eco``, first
     - ECO: setup +15.0 ps, hold +6.0 ps with the allowance, nothing to repair
     - about 15 min, most of it the conversion
     -
   * - ``make bp_cluster-eco``, second
     - nothing (``7_timing_eco.odb is up to date``)
     - 51 s, the stamp reading about 1 GB
     - cluster ``eco/results/*``, ``results/6_*`` and the tile's ``eco/results/*`` unchanged
   * - ``make bp_cluster-eco ECO_SETUP_MARGIN=20``
     - stamp changed; 11 cells swapped to SLVT, final report and GDS in ``eco/``, results renamed
     - about 11 min
     -
   * - ``make bp_cluster-eco``
     - stamp changed back; nothing to repair, route's files copied
     - about 3 min
     -

On the ECO's layout, the tile's scan shift (4 of 4 chains), its scan-input
check, its clock slew at SS and FF (worst 71.1 ps at SS), the clock slew
check's own fault target, and the cluster's notch, SLVT share (4.6%), clock
offset and chain-length checks passed. Sign-off and the hand-off set were not
run on these layouts in this test. The stamp and the rule were not run from an
empty build here, which the next release run does.
