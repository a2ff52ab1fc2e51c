Integration notes
=================

``bp_cluster`` is an L-shaped hard block of 539.46 x 359.64 um with a notch at
its upper right, built from eight ``bp_tile`` partitions and the spine. These
notes are for the chip team that places it next to the front-end and the image
writer. The ports and their protocols are in :doc:`interface`, and the
floorplan and budgets are derived in :doc:`specification`.

Hand-off views
--------------

``make handoff`` writes the hand-off set of both levels from their layouts
into ``build/handoff/bp_tile`` and ``build/handoff/bp_cluster``, and then
checks it. The tile's layout is its timing ECO's result
(``build/bp_tile/eco/results/7_timing_eco.odb``), and the cluster's is the
result of its functional ECO (``build/bp_cluster_eco/results/8_function_eco.odb``,
see :doc:`eco`). The manifest names the ECO's patches, its base database and
the commits of the base release and of the ECO. Nothing in the set is
committed. Release 1.1's set came from the routed databases before these
changes.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``NAME.gds``
     - layout with one top cell; the cluster's has the tile's layout merged in
   * - ``NAME.lef``
     - abstract: signal pins with their layers, supply pins, obstructions by
       layer
   * - ``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``
     - timing models from extracted parasitics, one OpenROAD session a corner
   * - ``NAME.v``
     - final netlist with scan, without physical-only cells
   * - ``NAME.pg.v``
     - the same with supply connections, as used for LVS
   * - ``NAME_ss.spef``, ``NAME_tt.spef``, ``NAME_ff.spef``
     - parasitics at the corners that sign-off times, from the flow's final
       extraction with the kit's extraction rules
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - constraints of each mode, resolved on the routed database
   * - ``manifest.json``
     - commit, run and database of each level, clock-tree latency of each
       model, and the size and SHA-256 of every file

The models are written one corner to a session, because with several corners
loaded the fast view gets the slow clock-to-output, which hides hold at the
level above. They are written without ``set_driving_cell``, since
``write_timing_model`` would fold the driver on the clock port into every arc.
Each model is written before anything else is timed in its session: written
after a timing query, the clock-to-output tables stood 2.5 to 3.2% above the
timer's own arrivals (release-1 and closure-1; on closure-1's tile at FF,
``px_valid`` into 1.44 fF read 192.3 ps against the timer's 186.8 ps), and
written first they equal them. A model holds one clock-to-output table, the
late one without derates, which the level above reads for hold as well; the
cluster's flow allows for that on the tiles (``TILE_HOLD_DERATE`` in
``flow/bp_cluster/config.mk``), and a chip that times the cluster's models for
hold should do the same on its outputs.
The cluster's models are written on the tile's hand-off models of the same
corner.

The check (``tests/check_handoff.py``) fails on any of these:

* a missing file, or a file that does not match its manifest checksum;
* LEF pins, netlist ports and Liberty pins that differ in name or direction,
  supply pins other than ``VDD`` and ``VSS``, a signal pin that reaches no
  edge, or a routing layer without an obstruction (M1 to M6 in the tile, M1 to
  M9 in the cluster);
* a GDS with other than one top cell, or with a shape in the notch on any
  layer but the die-area marker, and a LEF obstruction or pin in the notch;
* an SDC warning while the constraints of a mode are resolved;
* a Liberty port arc that differs from the routed level's own timing by more
  than its tolerance at any corner, or an arc that one side has and the other
  lacks. The resets are left out of this comparison, because they are bounded
  by ``set_max_delay -ignore_clock_latency``, which the model does not state
  as a clock check.

Built from runs tile-route-3 and cluster-route-1, the set passes every item
of the check except the constraints of both modes and the notch in the GDS,
all on the cluster:

* the constraints of both modes name ``scan_in`` and ``scan_out`` 34 to 37,
  which the database of cluster-route-1 does not have, because it was routed
  before the scan ports were widened to 38 chains;
* the GDS has one shape on layer 31/0 that covers exactly the notch. It is
  not a layer of the kit's layer map, and we have not yet found which step
  writes it.

The tile's set passes in full.

``make handoff-bad-view`` spoils three copies of the set (a LEF pin dropped,
a setup arc moved by 20 ps, a shape in the notch) and passes only when the
check fails each of them for that reason.

Model accuracy
~~~~~~~~~~~~~~

For the timing comparison, we time the routed level at each corner with its
extracted parasitics and measure what the model states: the setup and hold
time of every input and the clock-to-output of every output, against each
clock, with the propagated tree and no source latency. Output loads are 4 fF,
as in the constraints. The models carry no clock uncertainty and no on-chip
variation derate, so both are left out of the measurement too.

The model and the measurement come from the same timing engine on the same
parasitics, so what remains is the model's table lookup. Output arcs are
tables over load at 1.44, 2.88, 5.76 and 11.52 fF and up. The 4 fF load plus
the output pin's own capacitance (about 3.4 fF on the tile's pixel outputs)
falls between two points, where linear interpolation misses the curve by up
to 1.7 ps (tile, SS, ``px_data[45]``). Input arcs are scalars and agree to
0.1 fs. We allow 3 ps. That is under 1% of the smallest budget outside the
cluster (380 ps), and well below what a wrongly built view moves an arc by:
the missing 5% derate alone moves the tile's arcs by 8 to 28 ps.

The level above must apply its own derate and uncertainty to the models' arcs.

The output arcs are the weak part. Each output's net is lumped into its pin
capacitance, so the model leaves out that net's own delay from its last
driver to the pin, and the model's clock-to-output is early by up to that
delay. We therefore allow 3 ps plus the net's delay on outputs. On the
tile's outputs the nets are short (at most 5.2 ps) and the model is within
1.7 ps. On the cluster, the scan outputs and some pixel outputs had long
nets (up to 124 ps), and the model was up to 16.3 ps early on them (run
cluster-route-1, ``scan_out[8]``). Since closure-1 the ports whose nets reach
further than 100 um have a buffer at the pin; in release-2 the cluster's
output nets take up to 33.6 ps, and the model is within 7.4 ps of the
cluster's own timing. Setup of the cluster's outputs should be taken with
that much margin.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
   * - ``sino_*``
     - the notch's vertical inner edge, from 1 um above its foot upwards
     - M4
   * - ``pix_*``
     - bottom, below the channel between ``u_tile_2`` and ``u_tile_3``
     - M5
   * - ``reg_*``, ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``,
       ``scan_*``
     - left, centred on the spine
     - M4
   * - ``VDD``, ``VSS``
     - M9 straps over the lower band of the L
     - M9

Pins are 0.384 um long, on the M4 or M5 tracks, at a 0.144 um pitch on the
left edge, 0.288 um on the notch's edge and 0.096 um on the bottom edge. The
sinogram pins stand at twice the left edge's pitch because at 0.144 um their
vias took every M3 track beside them, and the router left a spacing
violation against the notch's obstruction (release-1). The tile's own pins are all on its bottom edge on M5.

Clocks and port timing
----------------------

``clk`` (943 ps) and ``reg_clk`` (5 ns) are asynchronous, and both enter on
the left edge. The two clocks may have any phase relation to each other. Only
these periods are specified. Every port faces a register inside the cluster
with no logic in between, apart from the AND of ``sino_ready`` and ``reg_ack``
with their synchronized reset.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the cluster, in and out
   * - ``sino_*``
     - ``clk``
     - 380 ps
   * - ``pix_*``
     - ``clk``
     - 470 ps
   * - ``reg_*``
     - ``reg_clk``
     - 2.2 ns
   * - ``scan_in``, ``scan_out`` 0 to 36
     - ``clk``
     - 380 ps
   * - ``scan_in[37]``, ``scan_out[37]``
     - ``reg_clk``
     - 380 ps

In ``func`` the paths from the scan inputs into the tiles' ``scan_in`` pins
are false: with ``scan_en`` at 0 the tiles' scan flops capture their D
inputs and never SI. The tiles' models keep those arcs, because they are
written with ``scan_en`` free, so the chip's own functional constraints need
the same exception where they time through the cluster's netlist with the
tiles as models. ``shift`` times them at its 10 ns period.

Budgets count from the mean clock arrival at the cluster's port registers,
so the chip must deliver its own clock to the neighbouring registers at that
latency. The resolved SDC names the register nearest the mean as the
reference pin of every port delay. The models state the tree's latency as
``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - model, min to max (ps)
     - mean at the port registers (ps)
   * - ``clk``
     - SS
     - 288.4 to 329.3
     - 549.8
   * - ``clk``
     - TT
     - 225.3 to 247.1
     - 413.2
   * - ``clk``
     - FF
     - 188.3 to 200.3
     - 335.7
   * - ``reg_clk``
     - SS
     - 55.9 to 61.6
     - 67.7
   * - ``reg_clk``
     - TT
     - 41.5 to 46.0
     - 49.7
   * - ``reg_clk``
     - FF
     - 33.3 to 37.0
     - 39.4

The model figures are the rising edge of each clock pin's
``min_clock_tree_path`` and ``max_clock_tree_path`` in the hand-off models
of run release-1. In the hand-off models of release-2 they are, for
``clk``, 314.6 to 332.1 ps at SS, 234.9 to 253.1 ps at TT and 190.2 to
209.4 ps at FF, and for ``reg_clk`` 54.8 to 59.8, 40.9 to 44.6 and 32.9 to
35.9 ps; sign-off's mean for ``clk`` at SS is 555.1 ps there (the TT and FF
means were not taken in release-2). The means in the table are sign-off's clock arrival figures of the
same run, in mode ``func``, which times the clock port through the SDC's
``BUFx4_ASAP7_75t_L`` driver and with the 5% derate, while the models have
neither. We have not traced the rest of the difference between the two
(about 220 ps at SS for ``clk``), so the chip team should take the clock
latency from the sign-off figures until the two are reconciled. The
cluster's ``clk`` latency grew from 492.6 ps (cluster-route-1) to 549.8 ps
at SS: the register tree's feed now holds two delay buffers that balance it
against the tile clock trunk (``runs/cluster-clock-2.rst``).

Tile clock pin
~~~~~~~~~~~~~~

Every tile's ``clk`` pin is driven by one buffer of the cluster's tree placed
at the pin. The tile's constraints budget the transition at that pin, and
each of the tile's models is written at its own corner's budget, the TT model
at that of SS. Next to each Liberty view,
``bp_tile_<corner>_port_clock.txt`` gives the clock arrival at the tile's
port registers, which the cluster's tile clock trunk is balanced against.

.. list-table::
   :header-rows: 1

   * - corner
     - transition at each tile ``clk`` pin
   * - SS (setup)
     - 40 ps
   * - FF (hold)
     - 25 ps

The cluster must deliver each tile clock pin within these figures at each
corner. A slower edge moves the tile's internal latency and its port timing
away from the models. The resolved tile SDC in the hand-off set carries the
command as the tile was signed off with it.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous inputs that the cluster
synchronizes. Each is asserted and released on its own clock, and each clock
must run while its reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n``
     - 4 ``clk`` cycles
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
   * - both
     - 4 cycles of each clock, overlapping

After power-up and after scan shift, both resets must be asserted, each for
at least its minimum length with its clock running, before either port is
used. After that, neither reset needs the other, and the register port
recovers from either alone. Both are timed to their first synchronizer stage
within two core periods (1,886 ps) of the port, with hold left unchecked.

Scan
----

In shift mode both clocks run at 10 ns, ``scan_en`` is 1 and both resets are
held high. The cluster has 38 chains.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
   * - 0 to 31, tile ``t`` chain ``c`` at ``4t + c``
     - ``clk``
   * - 32 to 36, the spine
     - ``clk``
   * - 37, the register port
     - ``reg_clk``

The length of each chain, and with it the number of shift cycles of a load
or unload, is given in the specification ("Clocks, resets and modes").

Power
-----

The cluster's supply pins are its M9 straps, 1.6 um wide, 50 for each net at
a pitch of 10.8 um across the whole L:

.. list-table::
   :header-rows: 1

   * - net
     - pin centres
     - extent
   * - ``VSS``
     - x = 3.78 + 10.8 k um, k = 0 to 49
     - y = 1.07 to 358.57 um for k < 30, and to 196.80 um below the notch
   * - ``VDD``
     - x = 6.98 + 10.8 k um, k = 0 to 49
     - the same

The chip's grid must hold every one of these pins at the supply along its
whole length, for example with a Pad-layer mesh that crosses each pin, or
bumps on each pin, at points no more than 40 um apart. Sign-off judges the cluster's drop with
every pin held so. The drop along a pin between the chip's feed points is
the chip's own. At 40 um it is about 2.5 mV by hand, from the 51 uA per um
that the pins draw on average and 0.25 ohm per um of M9.

The 2% static drop of the specification is shared out between the levels,
since their drops add:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured from
   * - cluster
     - 1.4%
     - the M9 pins to the tiles' M6 pins and the spine's cells
   * - tile
     - 0.6%
     - the tile's M6 pins to its cells and SRAMs, 1.5 mW for each of the
       64 SRAMs

Sign-off loads each tile with the power of the tile's own sign-off run, and
so needs that run's report in ``build/signoff/bp_tile`` before the cluster's.
The power and drop figures so far:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - power of the cluster, sustained workload, TT
     - 518.4 mW, of which 495.9 mW in the eight tiles
     - release-1
   * - power of the cluster at SS / FF, each tile at the same corner
     - 484.0 / 590.6 mW: the spine's own 18.6 / 29.5 mW (22.5 mW at TT)
       and eight tiles at 58.2 / 70.1 mW
     - release-1
   * - power of one tile, tile workload, SS / TT / FF
     - 58.2 / 62.0 / 70.1 mW, of which 35.9 mW in the SRAMs at each
     - release-1
   * - static drop inside a tile
     - 0.36% (2.53 mV)
     - release-1
   * - static drop of the cluster, ``VDD`` / ``VSS``
     - 0.69% (4.86 mV at ``u_tile_1``) / 0.65%
     - release-1

Power is sign-off's: the activity of the sustained workload, extracted
parasitics, and each tile counted with the power of its own run. The tile's
SS and FF figures come from sign-off's power check at those corners
(``signoff run signoff/bp_tile_power.toml --only power -D power_corner=SS``,
and ``FF``) on the release run's tile. The SRAMs count 1.5 mW each at every
corner, as the limits set it, since their model has no power. The
cluster's power at SS and FF is the same check with
``signoff/bp_cluster_power.toml``; it counts each tile with its TT run
(514.5 mW at SS and 525.4 mW at FF as it reports them), so the cluster at a
corner is its own power there, that total less the tiles' 495.9 mW, plus
eight times the tile's at that corner.

The notch
---------

The upper right of the bounding box (0.40 of the width by 0.45 of the height,
215.78 x 161.84 um from x = 323.68 um and y = 197.80 um) is not part of the
cluster. It holds the front-end's buffers, which the chip team places and
routes there on every layer. The cluster keeps a placement blockage and a
routing obstruction on every routing layer over it, and no cell, wire or via
of the cluster lies in it. The kit's technology LEF has no OVERLAP layer, so
the abstract is the full rectangle with obstructions over the L only. The
parent must treat the notch as a region of its own and must not take the
absence of an OVERLAP shape as space for other blocks.

The sinogram pins face the notch on its vertical inner edge, so the
front-end's buffers connect to them from inside the notch on M4.

The cluster's GDS also carries the flow's placement blockages (the
channels between the tiles and the notch) as shapes on layer 31/0, which
the kit's layer table does not define and no mask uses; the chip team may
drop that layer. In release-1 one M2 wire of ``sino_data[32]`` ends closer
to the notch's obstruction than the M2 spacing at (323.669, 205.083) um, on
our side of the edge (sign-off's ``routing``, open); the kit's DRC deck
finds nothing there, but a shape of the chip placed against the notch edge
at that point would need the M2 spacing from it.

What the views leave out
------------------------

* The SRAM (``fakeram7_128x64``) has one typical timing view, so every tile
  figure that passes through an SRAM is an estimate. Sign-off derates it by
  10% each way at SS and FF, and the models, which carry no derate, use the
  typical view at every corner.
* The SPEF of every corner is the same extraction, since the kit has one
  extraction model.
* The models carry no OCV derate and no clock uncertainty.
* The LEF abstract has the supply pins' M9 shapes only; the M1 to M8 grid is
  inside the obstructions.
* The power-aware netlist leaves out physical-only cells (taps, fill, decap),
  as the stock flow's LVS netlist does.
