release-2: one make signoff from an empty build, and the release run
====================================================================

Everything in this run was built from an empty ``build/`` in a fresh clone of
commit 2477c47, with 10 threads for the tile flow and 12 for the cluster
flow (``make release-build RELEASE_RUN=release-2 TILE_THREADS=10
CLUSTER_THREADS=12``, started 10:33 UTC). Nothing was stopped, edited or
run by hand while it ran.

Sequence
--------

1. ``make release-build``: one ``make signoff SIGNOFF_RECORD=--record``
   (10,825 s, exit 2), then ``make handoff`` (596 s, exit 0), as
   ``build/release/steps.txt`` gives them.
2. ``runs/signoff.csv`` as the two sign-off runs wrote it, with the pending
   rows brought up to date, was committed as the release commit 59b3bca.
   Between 2477c47 and 59b3bca only documents, records, the pending rows and
   the clock slew check's parser (below) changed; no input of a flow stage.
3. In the same checkout, pulled to 59b3bca, ``make release-signoff``:
   ``signoff run NAME.toml --release`` on the tile and then the cluster.

Times of the first step, from the files' dates:

.. list-table::
   :header-rows: 1

   * - part
     - wall time
   * - technology set-up and the tile, synthesis to its views
     - 42 min
   * - the cluster, synthesis to its final report (routing 36 min)
     - 58 min
   * - the cluster's ECO and views
     - 9 min
   * - own layout checks, then the tile's ``signoff run --record``
     - 20 min together
   * - the cluster's ``signoff run --record``
     - 38 min
   * - ir-split, both correlation checks and flat timing
     - 12 min
   * - ``make handoff``
     - 10 min

Release verdicts
----------------

On the release commit 59b3bca, ``make release-signoff``
(``build/release/steps.txt``)::

    SIGNOFF PASS bp_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS bp_cluster: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The tile took 610 s and the cluster 2,851 s at ``-j 8``, the cluster's run
beside a CI run of ``.ci/run``. At the release bars a pending row excuses
nothing; ``signoff/pending`` held only the project's own ``correlate``
row, which no sign-off check reads. The tile's release run gave its clock
latency at SS as 231 ps with 45 ps of skew, and 27 of 30 mutants (20 of 20
control) caught.

What ``make signoff`` reported
------------------------------

::

    SIGNOFF PASS bp_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS bp_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
    make signoff: failed: bp_cluster-clock-slew bp_tile-correlate bp_cluster-correlate

``lock`` is not applicable in a clone without the locked limits beside it.

* ``bp_cluster-clock-slew`` failed on its own parser, not on the layout:
  2477c47 writes the tile clock pin budget as one transition for each
  view's corner, and the check still looked for ``-max`` and ``-min``::

      FAIL  no set_input_transition -max on clk in .../constraints/bp_tile.sdc

  abb0f34 reads the new form and fails where a corner has none. Run at
  abb0f34 on this run's routed cluster, the check passes::

      PASS  ss func: 9432 clock tree pins, worst 59.5 ps at tile_clock_trunk_378/A, limit 80.0 ps; 8 tile clock pins, worst 26.5 ps, budget 40.0 ps
      PASS  ff func: 9432 clock tree pins, worst 48.9 ps at wire7186/A, limit 80.0 ps; 8 tile clock pins, worst 14.6 ps, budget 25.0 ps

  (shift the same), and with the FF budget taken out of a copy of the
  constraints it fails (``FAIL  no clk transition budget for ff``), as the
  new case in ``make checks-faults`` does. The check did not pass inside
  this ``make signoff``.
* Both correlation checks failed on their capacitance tables, the open item
  ``correlate`` below. Their stage tables pass.
* Every other own check passed: ``bp_tile-check``, ``bp_cluster-checks``,
  ``notch``, ``vt-share`` (tile 24.5%, cluster 4.6% SLVT), ``chain-length``
  (spine chains 1,413 to 1,414 flops), ``clock-offset``, ``bp_tile-clock-slew``,
  ``lane-latency``, ``reset-copies``, ``scan-shift`` (4 of 4 chains),
  ``scan-shift-cluster`` (38 of 38), ``tile-scan-inputs``, ``xcheck``,
  ``ir-split`` (1.056% together) and ``bp_cluster-flat``.

Flat timing
-----------

The item that closure-1 missed by 0.1 ps now passes, with the views written
as views-1 found and the tiles' hold allowance of 0.87::

    PASS  func  slow hold  from_tile       +24.9 ps  u_tile_4/u_out/px_x[4]$_SDFFE_PP0P_/QN -> u_output.rx_x[24]$_DFF_P_/D
    PASS  func  slow setup cluster         +15.0 ps  u_output.count[10]$_SDFF_PN0_/QN -> u_output.pix_data[39]$_DFFE_PP_/D
    PASS  func  fast hold  cluster          +6.0 ps  u_output.entry_data[2388]$_DFFE_PP_/QN -> u_output.entry_data[2451]$_DFFE_PP_/SI
    PASS  func  fast hold  from_tile       +12.5 ps  u_tile_4/u_out/px_x[4]$_SDFFE_PP0P_/QN -> u_output.rx_x[24]$_DFF_P_/D
    PASS  func  fast hold  into_tile       +28.7 ps  u_input.in_data[631]$_DFF_P_/QN -> u_tile_4/u_load/write_data[119]$_DFF_P_/D
    PASS  func  fast hold  tile             +4.0 ps  u_tile_1/u_banks/bank_wdata[31]$_DFF_P_/QN -> u_tile_1/u_banks/u_bank_a00/u_ram/wd_in[31]
    check_flat_timing: 0 failed

Shift mode gives the same hold figures. The cluster's clock-tree stage put
1,489 hold buffers on 861 endpoints (closure-1: 959 on 677). The ECO found
hold met with the allowance (+6.0 ps, no endpoint below 0), so it made only
the clock balance's 11 Vt swaps (worst tile offset 27.7 to 5.6 ps) and kept
every wire::

    eco: before, worst setup slack 15.0 ps, worst hold slack 6.0 ps (mode func)
    eco: with the hold allowance, worst hold slack 6.0 ps, 0 endpoints below 0
    eco: setup is met; 11 cells swapped in Vt, every wire kept

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``bp_tile``
     - ``bp_cluster``
     - ``bp_cluster`` in closure-1
   * - setup at SS, ``func`` (ps)
     - +258.5
     - +15.0
     - +15.0
   * - hold at FF (ps)
     - +4.0
     - +6.0
     - +3.8
   * - flat hold from the tiles at FF (ps)
     -
     - +12.5
     - -0.1
   * - IR drop
     - 0.36%
     - 0.69% (1.056% together)
     - 0.69%
   * - power at TT (mW)
     - 62.0
     - 518.5
     - 518.5
   * - placed cells of the level
     - 36,255
     - 33,183
     - 32,313
   * - clock latency at SS, skew (ps)
     - 231, 45
     - 555, 34
     - 548, 36
   * - R5 offsets, SS and FF (ps)
     -
     - -4.0 to +2.4, -5.4 to +5.6
     - -7.9 to +0.9, -5.9 to +7.2
   * - tile clock pins, SS and FF (ps)
     -
     - 26.5, 14.6
     - 27.2, 15.4

The tile's figures equal closure-1's: its inputs did not change apart from
the views, which the tile's own sign-off does not read.

Correlation and stage margins
-----------------------------

Estimated against extracted wire capacitance of nets over 20 um, by main
layer, global-route estimate (limits: median within 5%, 90% within 15%):

.. list-table::
   :header-rows: 1

   * - level, layer
     - nets
     - median
     - p90 of error
     - within 15%
   * - tile M2
     - 76
     - -2.2%
     - 15.5%
     - 89.5%
   * - tile M3
     - 1,743
     - -1.9%
     - 23.0%
     - 72.7%
   * - tile M4
     - 224
     - +5.3%
     - 37.1%
     - 66.1%
   * - tile M5
     - 713
     - -7.9%
     - 32.5%
     - 50.1%
   * - tile M6
     - 5
     - +6.1%
     - 40.3%
     - 60.0%
   * - cluster M2
     - 1,190
     - +5.8%
     - 26.4%
     - 72.0%
   * - cluster M3
     - 1,037
     - +10.9%
     - 76.3%
     - 51.7%
   * - cluster M4
     - 1,347
     - -3.3%
     - 22.5%
     - 74.0%
   * - cluster M5
     - 64
     - +0.2%
     - 52.5%
     - 59.4%
   * - cluster M6
     - 808
     - -1.1%
     - 26.4%
     - 67.8%
   * - cluster M7
     - 8
     - +1.0%
     - 21.0%
     - 50.0%

The median is within 5% on 6 of 11 groups, and no group reaches 90% within
15%: both correlation checks fail, as ``signoff/pending`` lists. Each
stage's worst setup slack in ``func`` against sign-off's, beside its margin:

.. list-table::
   :header-rows: 1

   * - stage
     - tile, above sign-off (ps)
     - cluster, above sign-off (ps)
     - margin (ps)
   * - placement
     - +28.2
     - -21.5 (the flow's own mode)
     - 40
   * - clock tree
     - -0.8
     - +34.0
     - 45
   * - global route
     - +0.3
     - +40.1
     - 50
   * - final (flow's extraction)
     - -0.4
     - 0.0
     -

Every stage is within its margin at both levels.

Hand-off set
------------

``make handoff`` built every view of both levels from the routed databases,
and its check passed::

    bp_tile: 270 signal ports, supplies ['VDD', 'VSS'], pins bottom on M5; 1347 port timings compared, largest difference 0.00 ps on inputs, 1.64 ps on outputs with nets of up to 5.52 ps
    bp_cluster: 380 signal ports, supplies ['VDD', 'VSS'], pins bottom on M5, left on M4, notch on M4; 1680 port timings compared, largest difference 0.00 ps on inputs, 7.35 ps on outputs with nets of up to 33.55 ps
    check_handoff: pass, manifest of commit 2477c47428b6

In release-1 the same check failed on 340 output arcs, up to 12.1 ps above
the levels' own timing; the models are now written before any timing query
(views-1).
