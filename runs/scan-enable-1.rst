scan-enable-1: scan_en as a buffer tree
=======================================

In release 1.1 the placer's repair had left ``scan_en`` as chains of buffers,
6 deep in the tile and 61 at the cluster, where the SE arrivals spread from
58.9 ps to 7.2 ns at SS. Shift runs at 10 ns, so it met timing, but no chip
team expects a chain there. ``flow/common/scan_enable_tree.tcl`` now builds a
tree at both levels after global placement, from the sinks that it finds on
the database, and ``make scan-enable-tree`` reports the routed tree and fails
on excess depth, a sink off the tree or a slew over the limit. The fan-outs
and depths are derived in the specification (Scan).

The run built both levels from placement on, at 6 threads, from a copy of
release-2's build at 4f16a28 plus the tree's commits (51e4a6a). The tile's
views for the cluster came from the routed tile. Neither the cluster's timing
ECO nor sign-off ran in this run.

Tree report (``reports/scan_enable_tree.rpt``)::

    tile     depth 3 of 3, 199 buffers, worst slew 137.2 ps SS, 92.9 ps FF
    cluster  depth 4 of 4, 477 buffers and the port buffer, worst slew 298.8 ps SS, 283.8 ps FF

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (release-2's databases)
     - scan-enable-1
   * - tile: depth, buffers
     - 6, 186
     - 3, 199
   * - tile: SE spread at SS / FF
     - 276.1 / 222.2 ps
     - 90.6 / 75.2 ps
   * - cluster: depth, buffers
     - 61, 252
     - 4, 477 and the port buffer
   * - cluster: SE spread at SS / FF
     - 7,151 / 3,952 ps
     - 126.9 / 116.1 ps
   * - tile flow timing, func: setup / hold
     - +258.1 / +4.0 ps
     - +184.6 / +3.0 ps
   * - cluster flow timing before its ECO: setup / hold
     - +15.0 / +6.0 ps (after the ECO)
     - +7.0 / -1.2 ps

Two fixes came out of the run. A clock gate on a leaf missed setup in the
flow's own mode by 61 ps after CTS, because its clock pin comes 236 ps ahead
of the registers' mean arrival, so the gates hang on the root. At the cluster
the long nets' move to M5 to M7 stopped global routing with ODB-0370, since
odb refuses to take a ``dont_touch`` net apart; the rebuild now lifts the
mark and sets it again.

The tile's worst func path after the change runs from ``u_ctrl/engine_start``
to the clock gate's enable, loaded by a 60 um scan hop that the chain
reorder gave that flop; it is not on the tree. The cluster's hold miss is on
tile outputs into the spine (``u_tile_4`` into ``u_output.rx_data[279]``),
which the timing ECO's hold step repairs in ``make signoff``. The scan shift
passed 4 of 4 chains in the tile and 38 of 38 at the cluster, and the chain
lengths held. The cluster's worst tree slew, at the root's input after the
246 um trunk, is under the 320 ps limit but over the 256 ps aim. The fault
cases of the report (a second buffer behind a leaf, an SE pin off the tree)
both failed as they must.
