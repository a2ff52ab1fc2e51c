closure-1: both levels from an empty build, with the routed clock balance
=========================================================================

How it ran
----------

The run started from an empty build in a clean clone, and went through
three invocations of ``make signoff SIGNOFF_RECORD=--record`` followed by
its remaining steps by hand, in the same checkout. Every flow stage was
taken up to date by content, not redone.

1. At 50d7d5e (``TILE_THREADS=6 CLUSTER_THREADS=8``), from an empty
   build. It built the technology set-up and the tile to its views, and
   was stopped in the cluster's placement to take 483d98e (fan-out cap of
   32 and 20% slew margin, from cluster-route-6).
2. At 483d98e (``CLUSTER_THREADS=12``). The tile's stages were up to date
   by content. The cluster ran from synthesis to its final report, and was
   stopped in its ECO, which was routing the whole database again for two
   Vt swaps, to take 1ca270d.
3. At 1ca270d. The tile's views were rewritten with equal content, and the
   cluster began synthesis again on their new dates. It was stopped, and
   0048d25 now writes views only where their content changes.

The rest ran by hand at 5441a1f to 8748c3f, each step as ``make signoff``
runs it, with ``make -o`` on the flow targets so that nothing was rebuilt:
the cluster's ECO (three tries, below), its views, the project's layout
checks, ``signoff run`` of each level with ``--record``, and the checks on
sign-off's outputs. ``build/closure_logs/`` of the checkout keeps every
step's log and exit status.

The cluster's ECO
-----------------

The routed cluster came out of the flow at -5.8 ps setup and +3.8 ps hold
in ``func`` (flow's extraction), and its tile offsets reached -17.3 ps at
SS. The ECO's clock balance took them to within 8.6 ps by ten Vt swaps,
which moved setup to -9.4 ps::

    clock_balance: before  t0/slow +11.2 t0/fast +2.6 t1/slow +11.0 t1/fast +7.0 t2/slow -6.9 t2/fast -0.6 t3/slow -17.3 t3/fast -2.7 t4/slow -9.5 t4/fast +8.0 t5/slow +1.5 t5/fast -3.6 t6/slow +9.2 t6/fast +5.3 t7/slow -4.0 t7/fast +0.3
    clock_balance: after   t0/slow +2.1 t0/fast +0.0 t1/slow -1.7 t1/fast +3.5 t2/slow -3.8 t2/fast +0.0 t3/slow +0.9 t3/fast +2.6 t4/slow -6.4 t4/fast +8.6 t5/slow -2.4 t5/fast -4.5 t6/slow +1.1 t6/fast +3.3 t7/slow -0.9 t7/fast +1.0

The first try repaired the rest by two Vt swaps of the resizer and wrote
the database without a route (1ca270d). Sign-off then found seven open
nets, every net on the two swapped cells and on pin-swapped gates: with the
incremental global route already open, the resizer's swaps had taken those
nets' wires. The second try opened the router after the repair, and the
resizer's first swap crashed it (``grt::GlobalRouter::addDirtyNet`` under
``dbInst::swapMaster``). The third try (8748c3f) swapped 15 cells on the
worst paths to SLVT on the database directly; the timer was not brought up
to date between those rounds, so they showed no gain and the resizer's
repair followed, without pin swaps, with the router open before it as in
release-1. That repair made two Vt swaps (-9.4 to +11.7 ps in its own
timer), and the detailed route of the database ended at 0 violations
after six iterations. The timer update came after the run, in 67500da (not run
again).
