cluster-route-6: routed clock balance, port buffers and the notch edge
=====================================================================

Command: ``make bp_cluster-final bp_cluster-eco CLUSTER_THREADS=12`` in a
clean checkout of 50d7d5e, with the tile's build (views, routed tile and
tech set-up) copied from release-1, whose tile inputs it shares. The ECO's
promotion stopped because its folder had no ``6_final.sdc``; that file was
then copied from the flow's results and ``flow/common/eco_promote.py`` run by
hand, which 12fe9d1 now does in the target. Then
``signoff run signoff/bp_cluster.toml --only slack,electrical,routing,clocks,structure,sdc,exceptions,constrained -j 6``
(9.0 min). The flow took 64.6 min from synthesis to the ECO.

Changes against release-1
-------------------------

- the tile clock balanced again in the ECO stage by Vt swaps, on the
  extracted wires (see clock-balance-1), and on M6 at the clock-tree stage;
- a ``BUFx12f`` 3 um inside each port whose net reaches further than
  100 um (52 ports), then a second timing repair after the long nets move;
- the sinogram pins at 0.288 um in place of 0.144 um;
- 10% slew margin in every ``repair_design``;
- in ``func``, no timing into the tiles' ``scan_in`` pins;
- in the flow's own mode, a further 5% early derate on the tiles' arcs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
   * - clock tree, ``func``
     - +46.0
     - +7.8
   * - global route, ``func``
     - +53.3 (release-1: -4.3)
     - +8.0
   * - routed, flow's extraction
     - +19.5
     - -2.5, from ``u_tile_3`` and ``u_tile_4`` into ``u_output.rx_data``
   * - after the ECO's clock balance
     - +19.5
     - +0.9
   * - sign-off ``slack``
     - +19.5
     - +0.9

The detailed route ended with 0 violations, and sign-off's ``routing``
passes: the spacing marker at the notch edge is gone with the wider pin
pitch. ``slack``, ``clocks``, ``structure``, ``sdc``, ``exceptions`` and
``constrained`` pass. The tile offsets of review item R5 before and after
the ECO's balance (8 swaps)::

    clock_balance: before  t0/slow +8.8 t0/fast +0.9 t1/slow +11.1 t1/fast +6.4 t2/slow -15.8 t2/fast -8.9 t3/slow -24.6 t3/fast -8.9 t4/slow -18.1 t4/fast +0.0 t5/slow +6.3 t5/fast -0.7 t6/slow +7.6 t6/fast +4.6 t7/slow -10.8 t7/fast -5.8
    clock_balance: after   t0/slow +1.8 t0/fast -0.7 t1/slow -1.4 t1/fast +3.0 t2/slow -1.9 t2/fast -3.3 t3/slow -3.6 t3/fast -0.9 t4/slow -5.1 t4/fast +5.4 t5/slow -0.7 t5/fast -2.3 t6/slow -0.3 t6/fast +2.7 t7/slow -2.1 t7/fast -2.0

The cluster has 31,983 placed cells of its own (release-1: 31,611), among
them 4,036 repair buffers and 1,047 clock buffers.

What failed
-----------

``electrical`` still fails, on one net::

    fail slew/func/SS: 7 pins over; worst _34291_/B 0.3231 ns (at most 0.32)
    fail slew/func/TT: 16 pins over; worst _34291_/B 0.3324 ns (at most 0.32)
    fail slew/func/FF: 24 pins over; worst _34291_/B 0.3518 ns (at most 0.32)

The net is ``net4090``: a ``BUFx24`` from placement's repair driving 82
inputs of the pixel buffers' entry selects (``NAND2x1``, ``OA21x2``) over
about 33 x 10 um. Its pin capacitance is 34.3 fF at SS and 60.6 fF at FF,
because the kit's FF inputs load up to 1.8 times as much, so the far loads
see more slew at FF than at SS. Global route had no pin over the limit.
The next run caps fan-out at 32 in the flow's own mode and keeps 20% of the
slew limit in repair (483d98e).

Two of the project's own checks were run on this database. ``make
-f tests/checks.mk clock-offset`` passed, every tile within -5.1 to +5.4 ps.
``make bp_cluster-flat``, with release-1's tile sign-off outputs, failed on
one item::

    PASS  func  slow hold  from_tile        +5.0 ps  u_tile_4/u_out/px_data[2]$_DFFE_PP_/QN -> u_output.rx_data[258]$_DFF_P_/D
    PASS  func  slow setup cluster         +19.5 ps  u_output.count[12]$_SDFF_PN0_/QN -> u_output.pix_data[10]$_DFFE_PP_/D
    FAIL  func  fast hold  from_tile        -3.7 ps  u_tile_4/u_out/px_data[2]$_DFFE_PP_/QN -> u_output.rx_data[258]$_DFF_P_/D
    PASS  func  fast hold  into_tile       +30.8 ps  u_angle.ang_index[38]$_DFF_P_/QN -> u_tile_6/u_angles/write_index[2]$_DFF_P_/D

(release-1: -14.5 ps at SS and -11.7 ps at FF). The top's own timing gives
the same path +3.2 ps at FF. Flat timing has the tile's output 6.9 ps
sooner: the tile's FF view is written at a 25 ps clock transition while the
cluster delivers 8.7 ps, and the view's clock-to-output stands a few ps
above the timer's (see the pending row ``handoff``). The capturing spine
register sits on a leaf 49 ps later than the launching tile register.
Sign-off's other checks (DRC, LVS, IR, power, the RTL comparison and the
rest) were not run on this database.
