hold-eco-1: the ECO's hold step on closure-1's routed cluster
=============================================================

Command: ``do-eco`` of ``flow/bp_cluster/config.mk`` at 2477c47's ECO
script, 4 threads, on closure-1's routed cluster (its ``6_final.odb`` after
closure-1's own ECO, with ``6_final.spef``) and closure-1's tile views,
writing into a scratch folder. The allowance was 0.85 on the tiles' early
arcs (``TILE_HOLD_DERATE`` in the working copy before 2477c47, which sets
0.87), on closure-1's views. Only the ECO ran: no final
report, extraction, sign-off or flat timing.

Result::

    eco: before, worst setup slack 11.3 ps, worst hold slack 3.8 ps (mode func)
    eco: with the hold allowance, worst hold slack -3.4 ps, 16 endpoints below 0
    [INFO RSZ-0032] Inserted 15 hold buffers.
    eco: after hold repair, worst hold slack 0.0 ps with the allowance, worst setup slack 11.3 ps
    [INFO DRT-0199]   Number of violations = 51.
    [INFO DRT-0199]   Number of violations = 26.
    [INFO DRT-0199]   Number of violations = 26.
    [INFO DRT-0199]   Number of violations = 0.
    drc_markers: 0 markers in .../6_eco_drc.rpt

The worst endpoint was ``u_output.rx_valid[7]``, the one that flat timing of
closure-1 failed. The nets of the 15 buffers lost their wires when the
resizer changed them with the incremental router open, and were routed
again; the whole session took 35 min. The clock balance ran first on the
already balanced database and made 4 swaps (worst offset 7.9 ps before and
after), which a database from the flow would not show. This run shows that
the step repairs and routes; its effect on flat timing waits for a full run.
