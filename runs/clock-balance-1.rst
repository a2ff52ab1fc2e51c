clock-balance-1: routed tile clock balance on release-1's cluster
================================================================

Command: ``flow/bp_cluster/clock_balance.tcl`` as committed in 50d7d5e,
sourced in one OpenROAD session (4 threads) on release-1's routed cluster
(``6_final.odb`` with its ``6_final.spef`` at SS and FF), with the
constraints of 50d7d5e in ``func``. Nothing was written back, and no route,
repair or sign-off was run.

Cause
-----

The clock-tree stage balances the tile pins on placement parasitics, with
every clock wire estimated on M5. The routed trunk runs 72% on M6 (24% on
M5), whose lower resistance brought the far tiles' clock about 30 ps sooner
than estimated. Re-estimating release-1's clock-tree database, on M6 the
offsets came within 14.6 ps of the routed ones and the far tiles' within
3.8 ps, against 18.2 ps on M5. No single wire setting fitted both the trunk
and the register tree (six settings of R and C tried, all 13 ps or more off
somewhere), so the last correction is made on the extracted wires.

Fix
---

The script swaps the clock buffers that the project placed (trunk, pads, pin
buffers, the register tree's feed and delay buffers; 42 cells) between the
kit's LVT, RVT and SLVT flavours, which share footprint and pins. It measures
each swap's effect on the sixteen offsets, picks swaps greedily while the
worst offset falls, makes them, and measures again::

    clock_balance: before  t0/slow +8.0 t0/fast +0.9 t1/slow +8.4 t1/fast +6.0 t2/slow -4.6 t2/fast -1.0 t3/slow -13.8 t3/fast -0.2 t4/slow -29.9 t4/fast -5.3 t5/slow +6.2 t5/fast -0.8 t6/slow +10.7 t6/fast +6.4 t7/slow -3.9 t7/fast -0.9
    clock_balance: round 1, model 5.5 ps, measured 5.5 ps
    clock_balance: after   t0/slow +2.1 t0/fast -0.6 t1/slow -2.7 t1/fast +2.8 t2/slow -2.5 t2/fast +2.3 t3/slow -2.8 t3/fast +4.7 t4/slow -4.2 t4/fast +5.5 t5/slow +0.3 t5/fast -2.3 t6/slow -0.5 t6/fast +3.2 t7/slow -1.7 t7/fast +2.4
    clock_balance: 16 swaps, worst tile offset 5.5 ps, before 29.9 ps

The far trunk nodes (``tile_clock_trunk_271``, ``tile_clock_trunk_484``)
went to RVT, and the root, the register feed, one feed delay buffer, three
pin buffers and eight pads to SLVT. The session took 39 s.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst tile offset, SS and FF (ps)
     - 29.9
     - 5.5
   * - setup in ``func`` at SS (ps)
     - -29.4
     - -28.6
   * - hold in ``func`` at FF (ps)
     - +3.1
     - +3.1

The setup miss that stays is ``pix_ready`` into ``pix_data``, which the
clock does not touch. The clock slew at the swapped pins and sign-off's
checks were not run on this database. The script now runs as the first step
of the cluster's ECO stage.
