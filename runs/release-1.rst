release-1: the release run of both levels
=========================================

Everything in this run was built from an empty ``build/`` in a fresh clone,
with 8 threads for the tile flow and 12 for the cluster flow
(``TILE_THREADS=8 CLUSTER_THREADS=12``).

Sequence
--------

1. Clone of commit a627a3b, ``make release-build TILE_THREADS=8
   CLUSTER_THREADS=12`` (started 22:58 UTC). Its ``make signoff`` built the
   tile and its views, and the cluster to GDS, and stopped after 6,727 s in
   the cluster's ECO stage: the ECO's detailed route left one router marker,
   M2 spacing between ``sino_data[32]`` and the notch's obstructions. The
   own checks and the sign-off runs did not run. The hand-off step that
   followed built the set, and its check failed (526 s, 347 failures: the
   manifest named the port-clock files, which the check's set left out; the
   flow's placement blockages on GDS layer 31/0 cover the notch; and the
   models' clock-to-output arcs, see below).
2. Commits 0392a7a (the ECO routes the nets that markers name again, up to
   two rounds) and 6c4dc64 (the hand-off check's set includes the port-clock
   files and judges the notch on the kit's layers only) were pulled into the
   same checkout. Neither is an input of a flow stage, and the flow's stages
   were up to date by content (``make -n bp_cluster-final`` did nothing).
3. In that checkout, the rest of ``make signoff`` was run step by step as
   its recipe runs it: ``make bp_cluster-eco bp_cluster-views``, the own
   layout checks, ``signoff run signoff/bp_tile.toml -j 8 --record``,
   ``signoff run signoff/bp_cluster.toml -j 8 --record``, the checks that
   read sign-off's outputs, and ``make handoff``. The ECO stopped again,
   with 3 markers after its two rounds, so ``bp_cluster-views`` did not run
   and the cluster kept its flow database. The tile's sign-off ran beside
   the ECO.
4. ``runs/signoff.csv`` as those runs wrote it, the pending rows below and
   an ``[[allow]]`` entry were committed as the release commit, and
   ``signoff run NAME.toml --release`` was run on it for each level.

Wall times from ``build/release/steps.txt``:

.. list-table::
   :header-rows: 1

   * - step
     - exit
     - seconds
   * - ``make signoff``, first pass, to the cluster's ECO
     - 2
     - 6,727
   * - ``make handoff``, first pass
     - 2
     - 526
   * - tile sign-off with ``--record``
     - 0 (SIGNOFF PASS)
     - 774
   * - ``make bp_cluster-eco bp_cluster-views``, second pass
     - 2
     - about 3,900
   * - own layout checks, 13 of them
     - 0, but ``clock-offset``: 1
     - 574 together
   * - cluster sign-off with ``--record``
     - 1 (SIGNOFF FAIL)
     - 3,002
   * - ``make ir-split``
     - 0
     - 0
   * - ``make bp_tile-correlate``, ``make bp_cluster-correlate``
     - 2, 2 (misses, below)
     - 66, 87

The later steps (flat timing, hand-off, the two release runs) are at the end
of this record.

``bp_tile``: SIGNOFF PASS
-------------------------

28 checks pass, with the same figures as tile-route-4, whose build this run
repeats: setup +258.5 ps at SS, hold +4.0 ps at FF, IR drop 0.36%, power
62.0 mW at TT, 36,255 placed cells, utilization 55.5%, clock latency 231 ps
and skew 45 ps at SS, 0 DRC markers. Its ECO stage found setup met and
left the database as it was.

``bp_cluster``: SIGNOFF FAIL on four checks
-------------------------------------------

25 checks pass: among them ``rtl`` (6 of 6, every output and register
proved equal to the RTL, which had failed since cluster-route-3), ``equiv``,
``gatesim`` (24 runs), ``crossings``, ``drc`` (0 violations), ``lvs``,
``grid``, ``ir`` (0.69% on ``VDD``, 4.86 mV at ``u_tile_1``; 0.65% on
``VSS``), ``power`` (518.4 mW at TT, of which 495.9 mW in the eight tiles),
``clocks``, ``mutants`` (30 of 30, control 18 of 20), ``levels``, ``goals``
and ``faults`` (8 of 8). Hold is +3.1 ps at FF. Clock latency 550 ps at SS
(sign-off's mean at the registers), skew 32 ps. 31,611 placed cells of the
cluster's own, 28,878 from synthesis.

The four that fail, each with its cause:

- ``slack``: setup -32.3 ps at SS in ``func``; 32 of 15,716 endpoints
  miss, 0.45 ns in all (cluster-route-5 had +19.0 ps). Read from sign-off's
  ``timing/func/SS/sta.tsv``: 25 are ``pix_ready`` into the ``pix_data``
  registers (worst -29.5 ps), 2 are scan inputs into the far tiles (worst
  -32.3 ps, ``scan_in[16]`` to ``u_tile_4/scan_in[0]``), and 5 go from
  ``u_output.count[1]`` to head registers (worst -8.9 ps). The first two
  groups are input paths, whose budgets count from the mean clock arrival
  at the cluster's registers. The clock-tree stage estimated ``u_tile_4``'s
  port registers 68 ps late against the spine and put two delay buffers
  behind the register tree's feed, which moved that mean later by about
  50 ps; the routed trunk then reached the far tiles about 30 ps sooner
  than estimated (``u_tile_4`` -29.9 ps at SS once routed). The third group
  is the head registers' refill through the entries' pointer compares that
  cluster-rtl-4 brought. The ECO met every path in its own timer
  (+12.7 ps, 10 cells sized up and 16 Vt swaps) but its route did not end
  clean (below), so the flow's database stands.
- ``routing``: one M2 spacing violation between ``sino_data[32]`` and the
  notch's obstructions at (323.669, 205.083) um, at the notch edge where
  the ``sino_data`` pins sit. The flow's detailed route reported 0 markers
  after its last iteration. The ECO's route, which starts from these wires,
  left the marker, and left it again after two rounds of routing that net
  anew (3 markers at the end). The kit's DRC deck finds nothing there: the
  obstruction is the flow's own, not a drawn shape.
- ``electrical``: 11 pins over the 320 ps slew limit at SS (worst 327.6 ps
  at ``_37627_/B2``) and 17 at FF (325.6 ps), in both modes. They hang on
  buffers such as ``place5168`` (``BUFx6f``, 62 loads) that carry
  ``u_output.read_pointer`` bits to the pointer compares of the pixel
  buffers' entries. Since the entries are registers (cluster-rtl-4),
  synthesis builds each tile's entry read from the pointer bits, which
  then fan out to about 375 inputs a tile.
- ``structure``: ``pix_x[0]`` and ``pix_x[1]`` are constant 0. A pixel beat
  starts at a column that is a multiple of 4, as the interface states, and
  the spine registers only ``px_x[4:2]``; with the entries as registers
  synthesis sees it. The release commit lists the two bits under
  ``[[allow]]`` with that reason, so the release runs no longer fail it.

The first three stand in ``signoff/pending`` of the release commit.

Own checks
----------

Every own layout check passes but ``clock-offset``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``clock-slew``, cluster
     - pass: worst 57.9 ps at SS (``clkbuf_leaf_231_clk_regs/A``) and
       49.5 ps at FF against 80 ps; tile pins 26.9 / 15.0 ps against
       40 / 25 ps. cluster-route-5 had 88.0 ps at the port's repeater,
       which the register tree's feed at the port removed.
   * - ``clock-offset`` (review item R5)
     - fail at SS: ``u_tile_4`` -29.9 ps, ``u_tile_3`` -13.8 ps and
       ``u_tile_6`` +10.7 ps against 10 ps, the other five within; at FF
       all eight within, -5.3 to +6.4 ps. cluster-route-5: -15.6 to
       +52.4 ps at SS, -10.8 to +39.9 ps at FF.
   * - ``scan-shift``, ``scan-shift-cluster``
     - pass: 4 of 4 tile chains and 38 of 38 cluster chains of the final
       netlists
   * - ``notch``, ``vt-share``, ``chain-length``, ``lane-latency``,
       ``reset-copies``, ``xcheck``, ``bp_tile-check``, ``bp_cluster-checks``
     - pass
   * - ``ir-split``
     - pass: tile 0.36% and cluster 0.69%, 1.06% together

Clock latency by segment at SS, from ``6_final_clock_latency.rpt``: the
latest cluster register at 601.3 ps (port wire 37.3, register feed and its
two delay buffers 82.7, the tree builder's five delay buffers 139.2,
register tree 342.1), the tile port registers at 556.6 to 594.7 ps.

Correlation and stage margins
-----------------------------

From ``make bp_tile-correlate`` and ``make bp_cluster-correlate`` on this
run's databases and sign-off's SS parasitics: estimated against extracted
wire capacitance of nets over 20 um of routed wire, by main layer, and each
stage's worst setup slack against sign-off's. Limits: median within 5% and
90% of nets within 15%.

.. list-table::
   :header-rows: 1

   * - level, estimate
     - layer
     - nets
     - median
     - 90th percentile of the error
     - within 15%
   * - tile, global route
     - M2
     - 76
     - -2.2%
     - 15.5%
     - 89.5%
   * - tile, global route
     - M3
     - 1,743
     - -1.9%
     - 23.0%
     - 72.7%
   * - tile, global route
     - M4
     - 224
     - +5.3%
     - 37.1%
     - 66.1%
   * - tile, global route
     - M5
     - 713
     - -7.9%
     - 32.5%
     - 50.1%
   * - tile, global route
     - M6
     - 5
     - +6.1%
     - 40.3%
     - 60.0%
   * - cluster, global route
     - M2
     - 1,034
     - +5.8%
     - 26.4%
     - 70.9%
   * - cluster, global route
     - M3
     - 846
     - +10.0%
     - 70.8%
     - 56.0%
   * - cluster, global route
     - M4
     - 1,351
     - -2.3%
     - 22.8%
     - 73.3%
   * - cluster, global route
     - M5
     - 67
     - +18.4%
     - 64.0%
     - 40.3%
   * - cluster, global route
     - M6
     - 816
     - -0.8%
     - 26.8%
     - 67.0%
   * - cluster, global route
     - M7
     - 4
     - -3.4%
     - 15.4%
     - 75.0%

The global-route estimate has its median within 5% on 5 of 11 groups (tile
M2 and M3, cluster M4, M6 and M7), and no group has 90% of its nets within
15% (best: tile M2, 89.5%). The placement
estimate, in the check's report beside these, misses the same way. Both
checks fail on these misses.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - worst setup slack (ps)
     - above sign-off (ps)
     - margin (ps)
     - result
   * - tile
     - placement
     - +286.7
     - 28.2
     - 40
     - within
   * - tile
     - clock tree
     - +257.7
     - -0.8
     - 45
     - within
   * - tile
     - global route
     - +258.8
     - 0.3
     - 50
     - within
   * - cluster
     - placement (the flow's own mode)
     - -37.1
     - -4.8
     - 40
     - within
   * - cluster
     - clock tree
     - +44.5
     - 76.8
     - 45
     - miss
   * - cluster
     - global route
     - -4.3
     - 28.0
     - 50
     - within

Sign-off: tile +258.5 ps, cluster -32.3 ps. The cluster's clock-tree stage
misses its margin by 31.8 ps: it is the same estimate of the trunk to the
far tiles that set the register tree's delay, and once routed the trunk is
faster and the miss appears.

Flat timing
-----------

``make bp_cluster-flat`` (753 s) on both levels' sign-off netlists and
parasitics fails on five items:

::

    FAIL  func  slow setup cluster    -8.9 ps   u_output.count[1] -> u_output.head_data[262]
    FAIL  func  slow hold  from_tile -14.5 ps   u_tile_4/u_out/px_data[2] -> u_output.rx_data[258]
    FAIL  func  fast hold  from_tile -11.7 ps   u_tile_3/u_out/px_data[46] -> u_output.rx_data[238]
    (and the same two hold items in shift)

Hold inside a tile (+4.0 ps at FF, +18.9 ps at SS), into the tiles
(+24.5 ps at FF) and inside the cluster (+3.1 ps at FF) passes. The
from-tile misses come from the tiles that the routed trunk clocks early at
SS, as ``clock-offset`` reports. The port class is printed and not judged:
its worst, -75.2 ps from ``scan_in[16]`` into ``u_tile_4``, is the
cluster's own sign-off path read against the mean over both levels'
registers.

Hand-off set
------------

``make handoff`` after the fixes above (533 s) built every view of both
levels into ``build/handoff`` and its check passed on files, manifest and
checksums, LEF pins against netlist ports and Liberty pins, edges and
layers, and the notch of the cluster's LEF and GDS (layer 31/0, the flow's
placement blockages, is noted and not judged). It fails on the models'
output timing:

::

    bp_tile: 270 signal ports ... 1347 port timings compared, largest difference
      0.00 ps on inputs, 12.07 ps on outputs with nets of up to 5.52 ps
    bp_cluster: 380 signal ports ... 1680 port timings compared, largest difference
      0.00 ps on inputs, 11.83 ps on outputs with nets of up to 102.28 ps
    check_handoff: 340 failures

Every failure is a clock-to-output arc that the model gives 2.5 to 3.2%
above the routed level's own timing (at SS ``in_free`` of the tile:
356.8 ps in the model, 345.5 ps routed), against the 3 ps that the
integration notes allow; setup and hold of every input agree to 0.00 ps.
The cause is not found. Ruled out on the release tile, by timing the path
in a session of its own: the SDC's derates (the model stays at 356.8 ps
when written with every derate at 1.0), the tree-built flag of the
constraints, and the load (the model is above the routed figure already
at its smallest load of 1.44 fF).

Power at SS and FF
------------------

Sign-off's power check at the other corners
(``signoff/bp_tile_power.toml`` and ``signoff/bp_cluster_power.toml`` with
``--only power -D power_corner=SS`` or ``FF``, on this run's databases):
the tile 58.2 mW at SS and 70.1 mW at FF (62.0 mW at TT); the cluster's
check counts each tile with its TT run and gives 514.5 and 525.4 mW, so
its own share is 18.6 mW at SS and 29.5 mW at FF (22.5 mW at TT), and the
cluster with its tiles at the same corner 484.0 mW at SS and 590.6 mW at FF.

Release bars
------------

On the release commit efb47e6, in the release run's checkout, each with
its own output folder so that the checks reading ``build/signoff`` kept
theirs (``--out build/signoff/release_bp_tile`` and ``release_bp_cluster``;
the cluster's check of levels read the tile's run of the same GDS in
``build/signoff/bp_tile``):

::

    signoff run signoff/bp_tile.toml --release -j 6
    SIGNOFF PASS bp_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    (800 s)

    signoff run signoff/bp_cluster.toml --release -j 8
    SIGNOFF FAIL bp_cluster (not signed off): 27 passed; failed: routing, slack, electrical;
    not applicable: lock, frozen, antenna, rebuilt
    (2,687 s)

At the release bars a pending row excuses nothing, so the cluster fails on
its three open sign-off items. ``structure`` passes with the ``[[allow]]``
entry of the release commit, and ``record`` passes 17 of 17 against the
figures that the run recorded. ``lock`` is not applicable in the checkout,
which has no copy of the locked limits beside it; ``signoff lock`` in the
project's own working tree on the same commit gave LOCK PASS (2 of 2 locked
files equal).

Remaining wall times: ``make bp_cluster-flat`` 753 s (exit 2, the misses
above), ``make handoff`` 533 s (exit 2, the models' output arcs).
