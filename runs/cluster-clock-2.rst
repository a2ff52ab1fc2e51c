cluster-clock-2: register tree feed and delay, through the clock-tree stage
==========================================================================

Command: the stock flow's ``do-4_1_cts`` step with 6 threads, on a copy of the
placed database of cluster-route-5 (its ``3_place.odb``, scan chain report
and objects, the RTL before cluster-rtl-4) in ``build/cluster_clk``, with
``flow/bp_cluster/tile_clock.tcl`` and ``clock_latency.tcl`` as committed with
this record except that the column padding still stopped at 15 ps. Tile views
as in cluster-route-5. Global and detailed routing were not run.

Cause and fix
-------------

cluster-route-5 left two clock items open:

- 88.0 ps of slew at SS at ``wire6254/A``, a repeater 132 um from the ``clk``
  port on the wire to the register tree's root, which the port drove itself;
- the tile offsets of review item R5: -15.6 to +52.4 ps at SS. Its clock-tree
  stage already showed ``u_tile_4`` 68 ps late and ``u_tile_3`` 31 ps late
  (``tile_clock: 0 delay buffers at the root, latest tile offset +78.7 ps``),
  because the register tree that CTS balanced against its own tree to the
  tile pins is faster than the trunk to the far column, and the script could
  only delay the trunk.

Now the port drives two ``BUFx12`` beside it, the trunk's root and the
register tree's feed, and ``BUFx12`` delay buffers go in behind the feed
until the latest tile is within 8 ps::

    tile_clock: 0 delay buffers in the register tree's feed, latest tile offset +44.4 ps
    tile_clock: 1 delay buffers in the register tree's feed, latest tile offset +26.1 ps
    tile_clock: 2 delay buffers in the register tree's feed, latest tile offset +8.0 ps

Figures at the clock-tree stage (placement parasitics)
-----------------------------------------------------

From ``4_cts_tile_clock_offset.rpt``, offset of each tile's port registers
against the spine registers that face it, in ps:

.. list-table::
   :header-rows: 1

   * - tile
     - SS
     - FF
   * - ``u_tile_0``
     - +1.0
     - -7.8
   * - ``u_tile_1``
     - -9.9
     - -8.4
   * - ``u_tile_2``
     - -0.1
     - +1.4
   * - ``u_tile_3``
     - -2.2
     - +6.1
   * - ``u_tile_4``
     - -11.8
     - +6.8
   * - ``u_tile_5``
     - -1.2
     - -9.4
   * - ``u_tile_6``
     - -13.0
     - -11.1
   * - ``u_tile_7``
     - +0.0
     - +0.9

All tiles lie within -13.0 to +6.8 ps, against -10.6 to +68.0 ps at the same
stage of cluster-route-5. ``u_tile_6`` and ``u_tile_1`` share a column that
stopped at a mean of about -11 ps, just short of the 15 ps at which a column
was padded; the padding now starts at 10 ps.

Clock latency at SS (``4_cts_clock_latency.rpt``): the latest register at
612.0 ps (port wire 48.6, register feed and its delay buffers 85.3 in three
stages, the tree builder's five delay buffers 142.5, register tree 335.5),
and the tile port registers at 586.5 to 601.2 ps. The mean over the cluster's
registers is 598.0 ps at SS and 368.7 ps at FF. The far tile sets this floor:
its trunk takes 312 to 326 ps, its pin buffer 36 ps and the tile 238.8 ps.
cluster-route-5 had a mean of about 500 ps with ``u_tile_4`` 52 ps late.

After the stage's timing repair: setup +44.6 ps at SS and hold +8.1 ps at FF
in ``func`` (cluster-route-5 at the same stage: +27.1 and +7.3 ps), with 820
hold buffers against 922.

The clock slew at the feed's wire was not measured here: it needs the routed
database, and the next routed run gives it.
