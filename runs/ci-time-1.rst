ci-time-1: the wall time of make ci
===================================

Command: ``.ci/run`` on a clean clone with an empty ``HOME``, as CI runs it,
twice at 4f16a28 (the CI of 8eb7bb2), at 7bb9808 and at 1256dfe (the same CI
but for one echoed line), each held to 4 cores of the 15 by ``taskset``.
Thread counts stayed as the Makefile sets them (8 for the tile's flow, 7 or 8
for the function sign-off). Times are wall and CPU (user+sys) from the
shell's ``time``, and each step's from its file dates (before) or from
``build/ci/steps.txt`` (after). Other jobs shared the
machine, so each figure comes with the 1-minute load average, sampled every
30 s, which counts the run's own threads too.

Cause
-----

CI took 1,745 s at 8eb7bb2. The eight earlier CI logs on this machine give
1,202 to 1,655 s. Every stage database in the 8eb7bb2 run has the same
checksum as in the 9dbdfde run (1,247 s), from ``1_synth`` to
``3_5_place_dp`` of the tile and ``1_synth`` of the cluster, and every check printed the same lines, so CI did
the same work. No step grew. Each took longer, and its CPU time grew with it,
single-threaded steps included:

.. list-table::
   :header-rows: 1

   * - step (from the CI logs)
     - 9dbdfde, wall / CPU (s)
     - 8eb7bb2, wall / CPU (s)
   * - tile synthesis, Yosys
     - 56 / 57
     - 87 / 87
   * - tile floorplan, first stage
     - 38 / 51
     - 65 / 78
   * - tile global placement (``3_3_place_gp``)
     - 125 / 263
     - 245 / 496
   * - tile resize and detailed placement
     - 105 / 153
     - 115 / 180
   * - tile mutants, cluster mutants (wall)
     - 104, 342
     - 147, 376
   * - tile and cluster early sign-off (wall)
     - 26, 24
     - 47, 66
   * - whole run (wall)
     - 1,247
     - 1,745

A single-threaded step that needs 1.5 times the CPU time for the same result
means that each core ran slower. This machine is a KVM guest, and its steal
counter shows that the host takes time from it now and then, which fits,
but the logs cannot show the cause. Global placement is the most sensitive
step, at 116 to 246 s for the same database over the nine CI logs here. The runs of df1971c (1,359 s) and 1b8e57e (1,459 s) left no log
here, so their steps were not compared.

What the logs do show is that CI ran its 13 steps one after another, with
the function checks (583 s at 8eb7bb2) ahead of a tile flow that reads
nothing they write.

Fix
---

``make ci`` now runs ``make -j 4 ci-function ci-flow``. The function checks
run in order in one branch (sign-off with ``-j 7``). The flow branch builds
the tile through detailed placement with its floorplan checks
(``bp_tile-check``), then runs the scan shift test, the tile's early
sign-off and the tile views at once. The cluster's synthesis follows the
views, and its early sign-off runs beside ``bp_tile-gpl-check``. Those
checks read ``2_floorplan.odb`` and ``3_3_place_gp.odb``, which the later
stages leave unchanged, so they give the same verdict at the end of the
branch. Every check of the old CI runs, on the same databases, and the flow's
settings are unchanged.

The flow's own makes keep ``-j1`` (make prints a warning when it resets the
jobserver for them). Steps that read the Makefile again run one at a time,
because ``content_dates.py`` rewrites ``build/input_dates.json`` through one
temporary file. Each step writes ``build/ci/STEP.log``, printed when the step
ends, and a line with its wall and CPU time.

Results
-------

Each step of the first run at 4f16a28 and of the run at 1256dfe, in seconds
from the start of ``make ci``:

.. list-table::
   :header-rows: 1

   * - step, 4 cores
     - before, start / wall
     - after, start / wall
   * - model checks
     - 0 / 13
     - 0 / 13
   * - tile function sign-off
     - 13 / 115
     - 12 / 130
   * - cluster function sign-off
     - 129 / 509
     - 143 / 548
   * - four-state simulation, lane latency
     - 638 / 8
     - 690 / 8
   * - tile flow to detailed placement, floorplan checks
     - 646 / 501
     - 0 / 772
   * - checks after global placement
     - 993 / 43
     - 886 / 62
   * - scan shift
     - 1,190 / 35
     - 772 / 47
   * - tile early sign-off
     - 1,226 / 39
     - 772 / 38
   * - tile views
     - 1,265 / 39
     - 772 / 50
   * - cluster synthesis
     - 1,304 / 64
     - 822 / 64
   * - cluster early sign-off
     - 1,368 / 29
     - 886 / 30
   * - whole run
     - 1,397
     - 948

Step lines of the run at 1256dfe::

    model-cases       exit 0  start     0 s  wall     1 s  cpu     1 s
    tile-place        exit 0  start     0 s  wall   772 s  cpu   592 s
    model-tests       exit 0  start     1 s  wall    12 s  cpu    12 s
    tile-function     exit 0  start    12 s  wall   130 s  cpu   359 s
    cluster-function  exit 0  start   143 s  wall   548 s  cpu  1653 s
    xcheck            exit 0  start   690 s  wall     1 s  cpu     1 s
    lane-latency      exit 0  start   691 s  wall     7 s  cpu     7 s
    scan-shift        exit 0  start   772 s  wall    47 s  cpu    50 s
    tile-early        exit 0  start   772 s  wall    38 s  cpu    87 s
    tile-views        exit 0  start   772 s  wall    50 s  cpu    50 s
    cluster-synth     exit 0  start   822 s  wall    64 s  cpu    65 s
    cluster-early     exit 0  start   886 s  wall    30 s  cpu    77 s
    tile-gpl          exit 0  start   886 s  wall    62 s  cpu    57 s
    ci: 948 s in all

.. list-table::
   :header-rows: 1

   * - run, 4 cores
     - wall (s)
     - CPU, user+sys (s)
     - load, median (range)
   * - 4f16a28, before
     - 1,397
     - 3,009
     - 10.7 (2.2 to 20.3)
   * - 4f16a28, before, again
     - 1,360
     - 2,983
     - 7.8 (5.7 to 16.3)
   * - 7bb9808, after
     - 949
     - 2,999
     - 15.0 (10.0 to 20.4)
   * - 1256dfe, after
     - 948
     - 3,009
     - 15.8 (9.8 to 19.1)

Wall time fell by 30 to 32% at the same CPU time (within 1%). The load was
higher during the runs after, partly from their own parallel steps.

The checks printed the same lines in every run, the same mutant survivors
included, and the databases have the same checksums as in the 8eb7bb2 run.
The mutant proofs have a time-out, so a heavily loaded machine could turn
one into a survivor. On 4 cores the run is bound by its 3,000 s of CPU, so
the tile's flow took 772 s to detailed placement beside the function
sign-off, against 501 s alone. On the CI's 15 cores, the step times of the
8eb7bb2 log give a longest chain of about 1,010 s (tile to detailed placement 811 s,
views 54 s, cluster synthesis 76 s, early sign-off 67 s), against 583 s for
the function branch.

``make ci`` was also run on a clone with one case file changed and an
unreadable ``designs/bp_tile.json``. Both branches failed at once
(``model-cases exit 1``, ``tile-place exit 2``), the summary was printed and
``.ci/run`` exited 2.

Not measured: the new CI on all 15 cores, which is its setting (4 cores
were the limit for these runs), and the speed of the machine during the
8eb7bb2 run.

The functional ECO then added a third branch: the patched design's function
sign-off, the ``SUBIMAGES`` preset test, and the patched synthesis with its
early sign-off. On a clean clone of d5eaaa4 with an empty HOME, on all 15
cores, ``.ci/run`` passed in 909 s (``ci: 909 s in all``), while the project's
fault targets ran beside it. The first run with that branch, at 98289a3, took
1,928 s beside two sign-off runs and two ECO routes.
