Design review
=============

Before design work the plan was read against the requirements alone, by
working concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets. Every fault that a case could show is a row below,
with the fix that the plan took and the test or run that covers it. A second
reading added rows S1 to S5. Bench runs are named as in the ``plusargs`` of
``designs/bp_tile.json`` (tile) and ``designs/bp_cluster.json`` (cluster).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1
     - ``sino_ready`` is a register and cannot see the tag of the beat it
       accepts. After tile 3's last beat the front-end presents tile 4's first
       beat while tile 4 is in pass 3, so the beat lands under a running pass
       or is dropped and tile 4 waits forever. A safe one-in-two rule costs
       3,072 cycles a batch.
     - serious
     - Two-entry buffer at the port; ``sino_ready`` depends only on its
       room. The head beat leaves only when its tile holds credit; a beat for
       a busy tile holds the port.
     - cluster ``switch`` run (next-cycle switch to a tile without credit,
       busy and free); ``workload`` run measures 192 beats in about 192
       cycles at each switch.
   * - R2
     - After ``rst_n`` a tile has credit within a few cycles and starts pass
       1 near cycle 200, when an iterative CORDIC has produced about 11 of 60
       entries. Separate writes of start and step can build a table from a
       new start and an old step.
     - serious
     - Start and step act together on a commit. After reset and each commit
       the port holds first beats until every tile is idle and all 60 entries
       are broadcast.
     - cluster ``reset_start`` run (beat in the first cycle after
       ``rst_n``); ``commit`` run (commit at a random cycle, each subimage
       matching exactly one angle set).
   * - R3
     - ``rst_n`` falls just after an edge with ``sino_valid`` and
       ``sino_ready`` high; synchronous logic keeps ready high to the next
       edge, so the port accepts a transfer while its logic is in reset.
     - serious
     - Each ready or acknowledge output is the AND of its register and the
       domain's synchronized reset, and falls at the edge at which the logic
       behind it enters reset (see S4 for the form of the synchronizer).
     - cluster ``core_reset`` and ``reg_reset`` runs: valid and ready (req
       and ack) never both high at an edge in reset, at several phases.
   * - R4
     - ``px_ready`` through the tile's port register and a spine register is
       a three-register loop, so a two-entry spine buffer loses two beats at
       every stop.
     - serious
     - Credits on the pixel return as on the input; six-entry spine buffer
       per tile covering the round trip.
     - cluster ``pixstall`` run: ``pix_ready`` dropped at random for 1 to 10
       cycles; every pixel exactly once. Tile ``credits`` run: no beat
       without credit.
   * - R5
     - Boundary paths have no logic (about 38 ps at FF). A stock top tree
       clocks tile flops about 85 ps late, so hold misses by about 55 ps on
       about 1,400 tile inputs and needs thousands of hold buffers.
     - serious
     - The top's tree is built against each tile's clock-pin latency from its
       routed views, aiming at 10 ps between spine flops and tile port
       registers at FF. The tile keeps 5 ps of hold margin.
     - Closed by run closure-1: routed and extracted, every tile's port
       registers lie within -7.9 to +0.9 ps of their spine registers at SS
       and -5.9 to +7.2 ps at FF (``make clock-offset``), after the ECO
       stage balanced the trunk again by Vt swaps on the extracted wires
       (``flow/bp_cluster/clock_balance.tcl``; cluster-route-6 also passed,
       -5.1 to +5.4 ps). Run release-2 repeats it (-4.0 to +2.4 ps at SS,
       -5.4 to +5.6 ps at FF), and flat hold from tile port registers into
       the spine passes there at +12.5 ps at FF (closure-1: -0.1 ps), with
       1,489 hold buffers at the clock-tree stage. History: run cluster-route-1: the stock tree balanced against the tiles'
       views leaves the tiles' port registers 10 ps early to 72 ps late
       against the spine registers that face them at FF, and 43 ps early to
       53 ps late at SS (its routed database read again for
       ``6_final_tile_clock_offset.rpt``), and hold repair at the top
       inserted 4,166 buffers. Flat timing (``make bp_cluster-flat``) reads
       hold at FF of -23.1 ps from spine to tile and -3.9 ps inside a tile
       (+5.0 ps alone). Run cluster-clock-1 (global route, not extracted):
       the tile clock trunk brings six tiles within 10 ps of their spine
       registers at the clock-tree stage and leaves ``u_tile_4`` 52 ps late,
       and hold repair inserts 1,786 buffers. After its global route the
       report puts ``u_tile_1``, ``u_tile_4`` and ``u_tile_6`` within 10 ps
       at SS and FF, ``u_tile_2``, ``u_tile_3`` and ``u_tile_7`` 15 to 30 ps
       early at both corners, and ``u_tile_0`` and ``u_tile_5`` 12.4 and 10.6 ps late at SS.
       Run release-1 (routed and extracted): all eight tiles within 10 ps
       at FF (-5.3 to +6.4 ps); at SS ``u_tile_4`` -29.9 ps, ``u_tile_3``
       -13.8 ps and ``u_tile_6`` +10.7 ps, the others within. 946 hold
       buffers at the cluster's clock-tree and global-route stages.
   * - R6
     - At angle 0 with shift -8 the window must start on word 1. Reading
       word ``w`` of the even bank and ``w+1`` of the odd bank gives words 0
       and 1 or 2 and 3, so every odd-start window is wrong.
     - minor
     - Window at ``w = p >> 2``; the bank of ``w``'s parity read at
       ``w >> 1``, the other at ``(w + 1) >> 1``.
     - model self-check (impulse at bin 8, angle 0, four quadrants); tile
       ``impulse`` run against the model.
   * - R7
     - The pass engine's clock is gated while the tile idles, so a
       synchronous reset after scan shift or from a random start leaves stale
       valid bits that write child words when pass 1 opens the gate.
     - minor
     - The gate is held open during reset.
     - tile ``reset`` run (reset while idle, then a checked subimage), run by
       signoff's gate simulation from three random starts and all ones.
   * - R8
     - Four views at +32,767 sum to 131,068, which a 16-bit pixel shows as -4.
     - minor
     - A pixel is the four-view sum with two LSBs dropped.
     - model self-check and tile ``fullscale`` run (constants +32,767 and
       -32,768, and alternating full scale).
   * - R9
     - The only ASAP7 flop with an asynchronous clear (DFFASRHQNx1) has no
       scan twin, so asynchronously cleared synchronizer flops cannot be
       scan flops.
     - minor
     - Superseded by S4: reset is now asserted and released synchronously,
       so the synchronizers are plain flops, swapped to scan flops like every
       other flop, with resets held high in shift.
     - ``make scan-shift`` and ``scan-shift-cluster`` on the placed
       netlists (4 of 4 tile chains, 34 of 34 cluster chains, the
       synchronizers on chains 32 and 33); the placed-design check that every
       flop is on a chain.
   * - R10
     - Sign-off allows synthesized cells up to 1.5 times ``cells``, so the
       budget reading proposed 36,000 and 21,000.
     - minor, not adopted
     - The setting is twice each estimate on purpose, because synthesis
       settings alone move the count by half; the 1.5 factor is stated in
       the specification. The sizing lever stays ``LANES``.
     - Size figure of the first synthesized netlist of each level, reported
       against 24,000 and 14,000 in the run records.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - S1
     - Every tile is idle and holds a credit. A commit starts the broadcast at
       once, and the front-end sends tile 0 a subimage on its old credit; pass
       1 starts before most entries are new and mixes old and new angles.
       Counting an unspent credit as busy instead can hang the commit.
     - serious
     - During a commit the port holds the next first beat even when its tile
       has credit; the broadcast starts when the distribution pipeline is
       empty and every tile is idle.
     - cluster ``commit`` run: commit with all tiles idle and holding
       credits, then a subimage at once, which must use the new angles in
       full.
   * - S2
     - After a 4,000-cycle ``pix_ready`` stall all tiles sit in
       backprojection. A round-robin merge lets all finish together, then all
       run their passes while the port idles, and the period stays at about
       3,300 cycles. A test from reset with ready high cannot see it.
     - serious
     - Oldest-first merge with an age matrix; free cycles go to the next
       oldest, so the tiles fall out of step.
     - cluster ``pixstall`` run: sustained batch cycles measured after the
       long stall, failing above 2,400.
   * - S3
     - Beats carry tile, view and beat tags and nothing keeps a subimage
       together. Interleaved subimages block the port behind a tile without
       credit during a commit, which then never ends, and stretch loads so
       that the period passes 2,800 cycles.
     - serious
     - The interface requires a subimage's 192 beats to be consecutive; a
       beat out of order is discarded, sets ``ERROR.ORDER``, and the port
       discards every later beat until ``rst_n`` without ever blocking.
     - cluster ``order`` run: interleaved and skipped beats set the flag,
       the port keeps accepting, and the cluster works again after reset.
   * - S4
     - Asynchronous assertion drops ``sino_ready`` and ``reg_ack`` at an
       arbitrary time into neighbours that keep running; their flops can
       disagree about a transfer. Static timing and RTL simulation do not
       show it.
     - serious
     - Reset is asserted and released through two plain flops; ready and
       acknowledge fall at the edge at which the logic behind them enters
       reset. The cycles are counted in the minimum reset length (four
       cycles of each clock).
     - cluster ``core_reset`` and ``reg_reset`` runs; sign-off's crossing
       check of the reset synchronizers.
   * - S5
     - At the cluster the SRAMs are inside the tile abstracts, so a power
       figure for ``fakeram7_128x64`` matches nothing and the IR-drop check
       loads the grid with the top's cells alone, far below the real load.
     - serious
     - Each tile instance is loaded with the power of the tile's own
       sign-off run (the tool's default for a hardened block), which includes
       1.5 mW for each of its eight SRAMs. The cluster run is to be read for a
       non-zero macro power on every tile.
     - Cluster ``power`` in run cluster-route-1 notes that each ``bp_tile``
       counts with the 62.2 mW of its own run (35.9 mW of it in the SRAMs),
       and ``ir`` reads 2.22% on VDD with that load (open, over 1.4%). In run
       cluster-pdn-1 an ``ir`` run without the tile's sign-off report loaded
       every tile at 0 W and gave no note, so the figure is read only with
       each tile's 62.2 mW in its ``ir/VDD.tcl``. Since cluster-route-5 the
       top grid carries that load within its share: in release-2 ``ir``
       reads 0.69% with each tile at the 61.99 mW of its own run.
