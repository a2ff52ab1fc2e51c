correlate-2: the layer fit of closure-1, judged on closure-1's own nets
======================================================================

Command: ``flow/tech/fit_layer_rc.py`` at 2477c47 with ``--run`` on
closure-1's net tables (``correlate_nets.tsv`` of ``make
bp_tile-correlate`` and ``make bp_cluster-correlate``) and sign-off's SS
SPEF of each level. The global-route and placement estimates of each net
were then recomputed from the table's own per-layer lengths with the new
values, and judged by ``flow/common/correlate_caps.py``. No flow stage ran,
and the committed fit (tile-route-3 and cluster-route-1) is unchanged.

The fit moves M3's C from 0.991 to 0.934 times the platform's, M5's from
0.903 to 1.002, and the others by 1% or less. Global-route estimate, median
error and share within 15%:

.. list-table::
   :header-rows: 1

   * - group
     - closure-1 (committed fit)
     - refitted on closure-1
   * - tile M2 (76 nets)
     - -2.2%, 89.5%
     - -3.8%, 88.2%
   * - tile M3 (1,743)
     - -1.9%, 72.7%
     - -5.5%, 67.9%
   * - tile M4 (224)
     - +5.3%, 66.1%
     - +4.9%, 63.4%
   * - tile M5 (713)
     - -7.9%, 50.1%
     - -1.4%, 56.2%
   * - tile M6 (5)
     - +6.1%, 60.0%
     - +6.3%, 60.0%
   * - cluster M2 (1,187)
     - +6.0%, 71.3%
     - +4.1%, 74.5%
   * - cluster M3 (1,045)
     - +9.7%, 54.6%
     - +5.8%, 57.8%
   * - cluster M4 (1,419)
     - -3.5%, 73.7%
     - -4.3%, 73.0%
   * - cluster M5 (57)
     - -3.6%, 33.3%
     - +1.4%, 43.9%
   * - cluster M6 (816)
     - -0.9%, 65.1%
     - +0.0%, 64.6%

The refit brings the median within 5% on 7 of 10 groups (was 5). M3 cannot
meet both levels with one value: the tile's M3 nets read 1.9% low and the
cluster's 9.7% high under the same C, so the midway value leaves each 5.5 to
5.8% off. No group reaches 90% within 15% under either fit, since one R and
C per layer do not follow a net's detours, vias and neighbours. The refit is
not taken into the flow here, because the release run was already running on
the committed fit.
