integration-3: make signoff with the ECO's comparison fix
========================================================

One uninterrupted ``make signoff SIGNOFF_RECORD=--record TILE_THREADS=10
CLUSTER_THREADS=12 ECO_THREADS=12`` in the project's checkout at 98a7ff9,
on integration-2's build (``build/`` linked to it), from 20:20 to 22:41 UTC.
Between integration-2 and this commit only the ECO's comparison changed
(``flow/eco/cone_match.py``, 933ffc4) besides documents, so the content
stamps found both levels' stages up to date and the functional ECO ran again
from its comparison on. It is not a release run and did not start from an
empty build; the base levels are integration-2's, byte for byte.

Parts and wall times
--------------------

From ``build/signoff_steps.txt``:

.. list-table::
   :header-rows: 1

   * - part
     - started
     - wall time
     - result
   * - the tile's flow, timing ECO and views
     - 20:20
     - 83 s and 197 s
     - up to date; views written again, equal to the old ones
   * - the cluster's flow, timing ECO and views
     - 20:25
     - 229 s
     - up to date
   * - ``signoff run signoff/bp_tile.toml --record``
     - 20:25
     - 13 min 52 s
     - SIGNOFF PASS, 29 checks
   * - own layout checks (``LAYOUT_CHECKS``), one after another
     - 20:29
     - 21 min
     - every one passed
   * - the functional ECO (comparison, edit, repair, route, final report,
       timing)
     - 20:29
     - 39 min 53 s
     - 160 cells added, 27 removed, 248 nets routed, 0 markers in its
       first route
   * - the ECO's own layout checks (``ECO_LAYOUT_CHECKS``)
     - 21:09
     - 11 min
     - every one passed
   * - ``signoff run signoff/bp_cluster.toml --record``
     - 20:39
     - 58 min 25 s
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/bp_cluster_eco.toml --record``
     - 21:09, running from 21:37 (it waited for the lock that the cluster's
       run held)
     - 78 min 42 s with the wait, about 50 min running
     - **SIGNOFF PASS, 30 checks**
   * - IR split, both correlation checks, flat timing of ``bp_cluster``
     - 21:37
     - IR split 1 s, correlation about 100 s each, flat timing 15.5 min
     - IR split and flat timing passed; both correlation checks failed, the
       listed correlation item
   * - IR split and flat timing of ``bp_cluster_eco``
     - 22:27
     - 1 s and 14 min 20 s
     - both passed

The run's last line: ``make signoff: failed: bp_tile-correlate
bp_cluster-correlate``. Every other part exited 0.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, SS
     - hold, FF
     - other figures
   * - ``bp_tile``
     - SIGNOFF PASS, 29 checks
     - +184.5 ps
     - +3.0 ps
     - as integration-2 (the same database)
   * - ``bp_cluster``
     - SIGNOFF PASS, 30 checks
     - +22.4 ps
     - +3.7 ps
     - as integration-2 (the same database)
   * - ``bp_cluster_eco``
     - SIGNOFF PASS, 30 checks
     - +21.9 ps, ``u_output.count[14]`` to ``u_output.pix_data[28]``
     - +3.7 ps
     - 518.4 mW at TT, IR drop 0.694%, worst data slew 264.4 ps at SS, clock
       slew 28.2 ps at TT, port skew 12.5 ps at SS

Not applicable at the ECO: antenna (the kit has no rules), rebuilt, faults
and record (a ``--record`` run writes the figures and does not compare them).
The tile's and the cluster's rows of ``runs/signoff.csv`` came out equal to
integration-2's; the run added the 15 rows of ``bp_cluster_eco``.

The ECO's sign-off passed, among the rest: lock, bench, coverage (100% lines
and branches), mutants (30 of 30, control 19 of 20; the survivor is listed in
the verification document), gatesim, equiv and rtl (144 of 144 outputs
proved), crossings, frozen (0 changes outside its list), goals, levels, DRC
(the kit's deck on 389 of 1,944 windows, 50 min), LVS and electrical (0 pins
over a limit).

The functional ECO
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - integration-3
     - goal
   * - cells added (30 flops, 121 gates, 9 buffers on shared base nets, 0 of
       the repair)
     - 160
     - 30 to 191
   * - base cells swept
     - 27
     - at most 46
   * - cells moved
     - 0
     - 0
   * - nets routed, the ECO's count / sign-off's count
     - 248 / 336
     - at most 440 as sign-off counts them
   * - scan chains 32 to 37
     - 1,436, 1,413, 1,413, 1,413, 1,414, 67
     - at most 1,532
   * - new flops' clock arrival against their base flops, SS
     - -0.5 to +5.7 ps
     -

Through the new cells its repair read +107.8 ps on placement estimates and
added nothing. Its route ran once with 0 markers. Its timing report::

    base func: setup WNS 22.4 ps TNS 0.0 ps at slow, hold WNS 3.7 ps TNS 0.0 ps at fast
    8_function_eco func: setup WNS 21.9 ps TNS 0.0 ps at slow, hold WNS 3.7 ps TNS 0.0 ps at fast

The routed DEF is byte for byte that of the copy in integration-2 that had
the same comparison (``runs/integration-2.rst``, "Fix, shown on a copy"), run
there at 8 threads, and ``signoff/bp_cluster_eco.frozen.toml`` came out
unchanged. The layout picture ``runs/pictures/bp_cluster_eco_final.png`` is
therefore that of this run.

Own checks on the ECO's layout
------------------------------

Every check in ``ECO_LAYOUT_CHECKS`` passed: notch, SLVT share (4.7%),
chain length, clock offset (tile port registers -8.8 to 0 ps from the spine's
at SS), clock slew, the ``scan_en`` tree (depth 4, worst slew 215.3 ps at SS),
scan shift through all 38 chains, the four-state reset simulation, the
``SUBIMAGES`` preset test and the read across a core reset (800 starts: 758
reads gave 0x1234 and 42 gave 0x0400, no read made twice, no hold
violation).

Flat timing of ``bp_cluster_eco`` with the tiles (func and shift): setup
+21.9 ps in the spine and +186.3 ps in a tile at SS; hold +3.7 ps in the
spine, +6.6 ps from the tiles, +25.6 ps into the tiles and +3.0 ps inside a
tile at FF. The IR split passed.
