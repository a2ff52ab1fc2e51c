Verification
============

Both levels are verified by self-checking testbenches written from
:doc:`interface`. ``tb/bp_tile_tb.sv`` plays the spine around one tile, and
``tb/bp_cluster_tb.sv`` plays the front-end, the pixel sink and the register
master around the whole cluster. Every pixel beat is compared bit for bit with
the reference model's cases in ``tests/cases/`` (six angle sets and sixteen
subimages, written by ``model/gen_cases.py``, and a seventh, clockwise set for
the cluster after its functional ECO). The sign-off tool builds each
bench with Verilator, runs it once for each entry of ``bench.plusargs`` in the
design's JSON file, and reuses the same runs for coverage and for mutants.

Tile testbench
--------------

The bench drives the tile's ports as the spine would and keeps a model of the
spine's view of the tile: the load it has granted, the subimages in flight,
the credits it holds and the status it expects. While ``in_valid`` or
``ang_valid`` is low, and during reset, the bench drives random values on the
data and tag inputs behind it, since the interface lets only valid cycles
count.

Checks made in every cycle:

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - pixel beats
     - ``px_data``, ``px_y``, ``px_x`` and ``px_last`` equal the case, or the
       bench's own arithmetic for a drawn angle set, and constant sinograms
       come back unchanged
   * - pixel hold
     - between beats the four pixel outputs hold the last beat sent, from the
       first beat after a reset on
   * - credits
     - no beat without a credit, and no pause of 24 cycles within a started
       subimage while a credit is free
   * - ``st_done``
     - high with the beat that has ``px_last`` and in no other cycle
   * - ``in_free``
     - a single-cycle pulse, not during a load or with ``cfg_enable`` low,
       not before pass 3 can have read buffer A, and at most eight cycles
       after buffer A is known to be free
   * - ``st_busy`` and ``st_error``
     - follow their cause within four cycles, hold, and clear with reset
   * - reset
     - every output is at its reset value at the edge after the tile acts on
       ``rst_n``
   * - progress
     - a watchdog of 80,000 cycles and a stall limit of 5,000 cycles

The runs:

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``test=workload``
     - six subimages back to back, prints ``FIGURE subimage_cycles``
   * - ``test=impulse``
     - the impulse sinogram and others under angle sets 1 to 3
   * - ``test=fullscale``
     - constant and alternating full-scale sinograms with slow credits and
       load gaps
   * - ``test=credits`` (seeds 1, 2)
     - long credit stalls in backprojection, with all six credits in use at
       least six times
   * - ``test=reset`` (seeds 1, 2)
     - resets in the load, in each pass, in backprojection with the next load
       running, in backprojection at full rate, and while idle
   * - ``test=order`` (seed 1)
     - swapped load beats, angle writes while busy, a stray beat with no load
       open, and a swap across a view boundary
   * - ``test=enable`` (seed 1)
     - ``cfg_enable`` held low through reset, for long stretches and briefly
   * - ``test=sets``
     - every angle set of the cases, with writes to entries 60 to 63
   * - ``test=random`` (seeds 1, 2)
     - a set of the cases, then two sets from random ``ANGLE_START`` and
       ``ANGLE_STEP`` values, with random credits, gaps and ``cfg_enable``

Reset in backprojection at full rate. Backprojection issues the two view
pairs of a row in consecutive cycles, and a beat leaves every second cycle. We
therefore apply two pairs of resets, each pair one cycle apart on the same
side of a beat, the first pair with ``rst_n`` low for one cycle and the second
with four. One reset of each pair meets the engine between the pairs of a
row, where a stale valid bit in the pass engine would replay the second pair
as a spurious pixel row.

Drawn angle sets. The six sets of the cases are regular (0, 45 and 90 degrees
among them), so 184 of the 1,920 bits of the angle table are 0 in all six.
``test=random`` therefore draws two sets of its own. The bench computes their
60 entries with the CORDIC of :doc:`interface` ("Level-view angles") and their
pixels with the steps of "Pixel values". Before it uses them, the run checks
that this arithmetic reproduces every angle and every pixel beat of the six
sets in the cases, and fails otherwise.

Cluster testbench
-----------------

The bench sends subimages as a front-end, takes pixels with ``pix_ready``
patterns, and reads and writes registers across ``reg_clk``. It follows the
angle sets in force through commits and accepts a subimage under any set
that may apply to it. While ``sino_valid`` or ``reg_req`` is low, the data and
tags behind it are random.

The checks:

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - pixel beats
     - every beat matches the case of its tile's current subimage, in order,
       and a tile's first beat comes at least the three passes' 1,280 issue
       cycles after its last sinogram beat
   * - pixel hold
     - a beat and its tags hold until ``pix_ready`` takes it
   * - merge
     - after a long stall the merge serves the oldest subimage first
   * - pixel room
     - after a stall that used up a tile's credits, the first beat of its
       next subimage comes within the interface's 26 cycles
   * - input
     - the beats after a first beat taken in consecutive cycles, a first beat
       held for a busy tile and during a commit, and no beat taken while
       ``rst_n`` is applied
   * - registers
     - reset values, field widths, unmapped addresses, read-only registers,
       ``reg_ack`` for one cycle, and the effect of each reset
   * - progress
     - a watchdog for each run

The runs:

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``test=workload``
     - five batches in rotation, prints ``FIGURE batch_cycles``
   * - ``test=switch``
     - first beats for tiles with and without a credit right after another
       tile's last beat
   * - ``test=reset_start``
     - first beats presented at ``rst_n`` release, and a second ``rst_n``
       during the reset broadcast
   * - ``test=commit`` (seeds 3, 4)
     - commits against first beats, in traffic, merged and during a
       broadcast, then one subimage for every tile under every angle set
   * - ``test=pixstall`` (seed 5)
     - random ``pix_ready``, then 4,000 cycles low, prints
       ``FIGURE batch_cycles_after_stall``; then the pixel room run below
   * - ``test=order``
     - interleaved, skipped and missing beats and the recovery after ``rst_n``
   * - ``test=registers``
     - every register and address, and requests during ``rst_n``
   * - ``test=core_reset`` (seed 7)
     - ``rst_n`` in traffic at six phases, then ``rst_n`` while pairs of tiles
       backproject at full rate
   * - ``test=reg_reset`` (seed 9)
     - ``reg_rst_n`` in each cycle of a register transfer
   * - ``test=both_resets`` (seeds 11, 12)
     - both resets together from a random start state, and a register write
       in flight that both resets meet, which must not be made

Reset in backprojection. Two tiles loaded back to back backproject together
at full rate, which the pixel port can carry. Each episode starts from
``rst_n`` with the same stimulus, so its timing repeats to the cycle. For each
pair of tiles we run two episodes and apply ``rst_n`` at a fixed offset from
the second tile's first pixel beat, and one cycle later in the second episode.
Every tile therefore meets a reset between the two view pairs of a row. The
reset lasts exactly four cycles, the minimum of the interface, because a
longer one flushes the pass engine's stages with reset values and hides a
stale valid bit.

Pixel room. The sign-off tool takes at most twelve runs, and the bench has
twelve, so this directed part runs at the end of ``test=pixstall``. Tile 7
backprojects one subimage while the next waits in its buffer A. The bench
holds ``pix_ready`` low after 150 beats until the next subimage is loaded,
then takes beats up to the 240th and holds ``pix_ready`` low for 2,000
cycles. The spine has then moved 242 beats of the tile toward the port, so
the tile reserves its last row with its last free row token, and its next
subimage's passes must run while no credit returns. After the stall the
first beat of that subimage must come at most 26 cycles after the first beat
that follows the stall (:doc:`interface`, "Pixel output"). It comes after 26
cycles, and after 1,331 cycles when the passes wait for pixel room.

SUBIMAGES after the functional ECO. The ECO widens ``SUBIMAGES`` to 32 bits,
and its bench is the released one with ``eco/subimages_tb.patch`` applied,
run on the patched RTL of ``eco/bp_cluster_eco.json``. Every read of the
register is then compared on all 32 bits. At the end of ``test=registers`` we
read ``SUBIMAGES`` while the last beat of a subimage waits at the pixel port,
and release that beat one cycle later for each new subimage. The request is
raised so that the ``reg_clk`` edge that captures it falls in the middle of a
``clk`` cycle, which keeps the core's access at the same edge from one
subimage to the next. :doc:`interface` gives no rule for a read that meets the
count's advance. The port takes the whole register at one ``clk`` edge, so
each read must give the count from before the beat or from after it. The
first read that gives the earlier count was taken in the cycle in which the
count advanced. With the RTL as released this happens at a release two
cycles after the capturing edge.

Before that, ``test=registers`` holds ``pix_ready`` low until the last seven
or eight beats of a subimage have queued in the port's and the spine's
buffers, for each tile in turn, and then reads ``SUBIMAGES`` exactly. The
spine's entries then hold beats that are not last when the last beat arrives,
so an entry whose last bit follows the tile's ``px_last`` between beats counts
the subimage twice.

Counting into bit 16 takes 65,536 subimages, which is far beyond a bench run.
``test=subimages`` therefore presets the counter by a deposit into
``u_regs.subimages`` and says so in its output. It reads back presets with
every bit at 1 and at 0 and counts on from them, then checks the carry from
0x0000FFFF and the wrap from 0xFFFFFFFF to 0, each with the read across the
advance above. It also checks the carry into bit 31 and that ``rst_n`` clears
the upper half. Because it reaches inside the design, the test is compiled
only with ``SUBIMAGES_PRESET``, which the sign-off bench leaves undefined.
It runs on the RTL alone with ``make -f tests/checks.mk subimages-eco``.

Clockwise angle step after the functional ECO. ``ANGLE_STEP`` is a signed
angle, so a step of 0x8000 and above turns the views clockwise. The cases
hold one clockwise set (``ANGLE_START`` 0xBE39, ``ANGLE_STEP`` 0xFC00, that
is -5.625 degrees) with its pixels for all sixteen subimages, in
``clockwise_sets.hex`` and ``clockwise_pixels.hex``, because the released
benches read exactly six sets. The ECO's bench (``eco/angle_step_tb.patch``)
loads it as set 6, and ``test=commit`` runs every tile under it bit-exact.
With the step taken unsigned, every level 1 to 3 view lies half a turn from
the views it merges, and ``test=commit`` fails on set 6.
``python3 model/accuracy.py --check`` compares the model's clockwise run with
the counter-clockwise run over the same 32 views (``ANGLE_START`` 0x4239,
``ANGLE_STEP`` 0x0400) and fails if the clockwise error against the direct
image is more than 0.01 points of the range above it (:doc:`accuracy`).

Register read across a core reset after the functional ECO. A core reset
leaves the register port's acknowledge level up, so a read that the core
has made is not made again while the register side samples the hold
register. ``test=read_reset`` writes ``ANGLE_STEP`` = 0x1234 and reads it
800 times, each time with a minimum-length ``rst_n`` (4 cycles) that starts
50 ps later than the last, from the ``reg_clk`` falling edge at which
``reg_req`` rises to 40 ns after it. A watch on ``u_regs`` opens at the
``reg_clk`` edge at which the first stage of the acknowledge synchronizer
takes the level high, and closes one ``clk`` period after the edge that
copies ``rdata_hold`` into ``reg_rdata``, because that path's hold is not
timed. Any change of ``rdata_hold`` inside it fails the test, as does a
read that gives neither 0x1234 nor 0x0400, or a read that the watch did not
see. Because it reaches inside the design, the test is compiled only with
``READ_RESET_PROBE`` and runs with ``make -f tests/checks.mk
read-reset-eco``. On the RTL as released, whose core reset clears the
acknowledge level, 123 of the 800 starts fail it.

Running
-------

From the project root::

    signoff run signoff/bp_tile.toml --only lock,design,bench
    signoff run signoff/bp_tile.toml --only coverage
    signoff run signoff/bp_tile.toml --only mutants -j 4 --seed 1
    signoff run signoff/bp_cluster.toml --only lock,design,bench
    signoff run signoff/bp_cluster.toml --only coverage
    signoff run signoff/bp_cluster.toml --only mutants -j 4 --seed 1

A single run can be repeated with the ``.cmd`` file beside its log in the
output folder.

Results
-------

The figures of the committed benches on the committed RTL come from run
function-2 (``runs/function-2.rst``), with the default draw of mutants:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - coverage, lines / branches
     - mutants, all / control
   * - tile
     - 12 runs pass, ``bench_subimage_cycles`` 1,819
     - 100% / 100%
     - 27 of 30 / 20 of 20
   * - cluster
     - 12 runs pass, ``bench_batch_cycles`` 2,048 before and after the
       stall
     - 100% / 100% (893 lines, 302 branches)
     - 30 of 30 / 19 of 20

The seed-1 draw of the cluster, run on the bench before the dropped write of
``test=both_resets`` was added, gives 29 of 30 and 18 of 20, with mutant 109
caught by the pixel room check. The earlier draws below are from function-1.

The draws of seeds 1 to 3 below were run while ``tile_out`` still let
``px_last`` fall after the last beat, which the new hold check caught. Those
tile runs left ``px_last`` out of that one comparison, on an otherwise
unchanged copy of the RTL; the RTL has since been fixed to hold it.

.. list-table::
   :header-rows: 1

   * - level
     - check
     - result
   * - tile
     - coverage
     - lines 437 of 437, branches 138 of 138
   * - tile
     - mutants, seed 1
     - 30 of 30 and 19 of 20 in control logic
   * - tile
     - mutants, seed 2
     - 29 of 30 and 20 of 20
   * - tile
     - mutants, seed 3
     - 29 of 30 and 19 of 20
   * - cluster
     - coverage
     - lines 874 of 874, branches 297 of 297
   * - cluster
     - mutants, seed 1
     - 29 of 30 and 17 of 20
   * - cluster
     - mutants, seed 2
     - 29 of 30 and 19 of 20
   * - cluster
     - mutants, seed 3
     - 29 of 30 and 19 of 20

The bars are 26 of 30 and 14 of 20. The draw depends on the bench as well as
on the RTL, so the tile's seed-1 draw above is not the one that the earlier
benches met. To follow the earlier survivors we rebuilt each earlier draw's
mutated netlist with the new bench and ran it again. The tile's earlier seed-1
draw then gives 27 of 30 and 20 of 20, and the cluster's earlier draws give 30
of 30 and 19 of 20 (seed 1), 29 of 30 and 19 of 20 (seed 2), and 29 of 30 and
19 of 20 (seed 3).

Surviving mutants
-----------------

Each survivor of the earlier benches and of the new ones is listed with what
was done about it. "Earlier" marks a survivor of the benches before these
changes.

.. list-table::
   :header-rows: 1

   * - level, seed, number
     - mutant
     - outcome
   * - tile 1, 16 (earlier)
     - ``u_out.px_data[4]`` inverted while no beat is sent
     - caught by the pixel hold check in every run
   * - tile 1, 2 and 30 (earlier); tile 3, 101; cluster 3, 91
     - reset value of ``u_agen.subimage``, ``view`` or ``quadrant``
     - equivalent, reason A
   * - tile 1, 11 (earlier); tile 1, 107
     - clock gate test enable stuck at 1; ``reset`` inverted in the gate
       enable
     - equivalent, reason B
   * - tile 2, 4
     - pass 3 pad bins not cleared
     - equivalent, reason C
   * - tile 3, 32
     - ``first_q`` loaded in cycles other than a first view pair
     - equivalent, reason D
   * - tile 1, 1
     - bit 2 of angle entry 8 read as 0, a bit that no set of the cases has
       at 1
     - survived until the drawn angle sets, now caught by ``test=random``
   * - cluster 1, 97 (earlier)
     - ``u_tile_3.u_agen.valid4`` reset to 1
     - caught by ``test=core_reset``, reset in backprojection
   * - cluster 3, 27 (earlier)
     - ``u_tile_3.u_agen.row_magnitude3`` bit 0 stuck at 1
     - caught by ``test=commit``, every tile under every angle set
   * - cluster 1, 90 (earlier) and 95; cluster 2, 2; ``bp_cluster_eco``
       default, 90 (``u_tile_5``, integration-3 and CI)
     - odd angle-table write enable stuck at 1 or inverted in one tile
     - equivalent at the cluster, reason E; caught at the tile
   * - cluster 3, 23; cluster 1, 26 (27 in function-2)
     - bit 4 of a lane's carry-save sum stuck at 1, or bit 3 inverted
     - equivalent, reason F
   * - cluster 2, 100
     - ``px_x`` of ``u_tile_0`` recomputed between beats
     - equivalent at the cluster, reason G; caught at the tile
   * - cluster 1, 92
     - ``u_tile_7`` writes a beat with no load open
     - equivalent at the cluster, reason H; caught at the tile
   * - cluster 1, 109
     - passes of ``u_tile_7`` wait for pixel room like backprojection
     - caught by ``test=pixstall``, pixel room (run function-2)
   * - cluster default, 14 (function-2)
     - the register port's own last reset stage stuck at 1
     - caught by ``test=both_resets``, a write dropped in both resets
   * - cluster default, 93 (release-2 and the ECO's first run)
     - entry 1 of tile 3's spine buffer takes ``px_last`` in every cycle
     - caught by the ECO bench's ``test=registers``, last beats queued

Reason A. The issue counters of ``tile_agen`` are read by the issue logic only
while ``running`` is high. ``running`` rises only with ``start``, and that
same edge loads all four counters with zero, so no issue sees their reset
values. Until then they reach only the stage registers behind them, whose
valid bits are low. Those values end at SRAM pins while chip enable is low, in
``first_q`` while ``first_pair`` is low, and in the row and word registers,
which are written into the FIFO or a bank only with a valid bit.

Reason B. With either change the engine's clock runs whenever the gate would
be closed. In those cycles ``running``, ``start`` and every stage valid bit
are 0, and they stay 0 because an issue needs ``running``. Only data
registers take new values, for example the angles read after a table write,
and these reach outputs only through writes qualified by a valid bit. The
inverted ``reset`` also keeps the gate closed in a reset of an idle engine.
The control registers are then already at their reset values, and the
counters keep theirs, which reason A shows to be unused.

Reason C. Pass 3 pads the six bins of a level-3 view to eight. Backprojection
reads bins ``i_h`` and ``i_h + 1`` with ``i_h`` at most 4 for every angle that
the angle unit can produce (:doc:`interface`, "Position bounds"), so no pixel
depends on bins 6 and 7.

Reason D. ``first_pair`` selects the cycles in which ``first_q`` takes the sum
of a row's first view pair. The engine always issues the second pair in the
next cycle, because an issue with ``view[0]`` high never waits. The tag
behind a first pair therefore always has its second bit set, so the mutant
cannot load ``first_q`` in the cycle before the row register takes
``first_q + sum_q``. Its extra loads fall elsewhere and are overwritten.

Reason E. At the cluster, ``top_angle`` changes ``ang_index``, ``ang_cos`` and
``ang_sin`` of a tile only together with ``ang_valid``. The one exception is a
core reset during a broadcast, after which a commit of the reset angles
rewrites all 60 entries before any first beat is released. A write enable
stuck at 1 therefore only repeats the last entry with its own value. Entries
arrive in pairs, the even entry and then the odd one in the next cycle,
followed by 31 idle cycles, so an inverted enable writes each odd entry one
cycle late, with the same value and before any tile reads the table. The tile
bench drives random indices and values while ``ang_valid`` is low and catches
both forms.

Reason F. ``tile_lane`` resolves the interpolation as ``sum_q + carry_q`` and
keeps bits 23 to 8. A change of 16 or less in ``sum_q`` moves those bits only
through the carry out of the low byte. The low bytes of ``sum_q`` and
``carry_q`` depend only on the low byte of the difference and on the fraction,
because the ninth row (the first sample times 256) has a zero low byte. We
evaluated the carry-save tree for all 65,536 pairs, and forcing or inverting
any of bits 0 to 4 of ``sum_q`` never changes the carry out of the low byte.
Bit 5 does, in 64 pairs when forced and 128 when inverted.

Reason G. The spine takes ``px_x`` into its buffer only with ``px_valid``. The
mutant changes ``px_x`` only between beats, which the tile bench's hold check
catches.

Reason H. The cluster sends a tile beats only after its ``in_free`` pulse,
192 of them, and the input port discards every beat that breaks the order
before it reaches the arms. A tile therefore sees ``in_valid`` only with its
load window open. The tile bench sends such a beat in ``test=order``.

Layout checks of our own
------------------------

Sign-off does not measure every target of the specification, so the project
checks the rest with short scripts of its own. ``make signoff`` runs the
checks on the layouts once both levels are built, and the checks on sign-off's
reports after sign-off, each as its own make call. A failing check fails the
whole run, while the checks after it still run, and the last line of the run
names every check that failed. A check that cannot read its input (a missing database or report,
an unparsed line, a missing corner or session) fails as well.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - limit
     - make target
   * - starting utilization of the tile
     - ``tests/check_floorplan.py``
     - the tile floorplan within 1.5 points of 52%, and the flow's setting at
       52%
     - ``bp_tile-check``
   * - channels between tiles
     - ``tests/check_channels.py``
     - at most 12 um between neighbouring tiles of the placed cluster
     - ``bp_cluster-checks``
   * - the notch, placed
     - ``tests/check_cluster_floorplan.py``
     - no cell, row, supply shape, pin or fill overlaps the notch
     - ``bp_cluster-checks``
   * - the notch, routed
     - ``tests/check_notch.py``
     - the same, and no signal wire or via on any layer
     - ``notch``
   * - SLVT share
     - ``tests/check_vt_share.py``
     - at most 28% of the standard-cell instances of each routed level
       (macros, taps, endcaps and fill not counted)
     - ``vt-share``
   * - IR drop shared between levels
     - ``tests/check_ir_split.py``
     - sign-off's worst drop at most 0.6% in the tile and 1.4% in the cluster,
       2% together, and the limits files hold that split with 1.5 mW per SRAM
     - ``ir-split``
   * - lane latency
     - ``tests/lane_latency/run.sh``
     - at most 9 cycles from bank address to child write in each pass
     - ``lane-latency``
   * - tile port registers against their spine registers (review item R5)
     - ``tests/check_clock_offset.py``
     - for every tile at SS and at FF, the mean clock arrival at its port
       registers within 10 ps of the mean arrival at the spine registers that
       face it, read from the final stage's ``tile_clock_offset.rpt``
     - ``clock-offset``
   * - flat timing
     - ``flow/bp_cluster/flat_timing.tcl``, ``tests/check_flat_timing.py``
     - no negative slack in ``func`` and ``shift``, setup at SS and hold at SS
       and FF, on sign-off's final netlists and parasitics of both levels.
       Paths from or to a cluster port are printed but not judged, since a
       flat session draws the budgets' reference register from both levels'
       registers; sign-off judges them at the cluster
     - ``bp_cluster-flat``
   * - correlation and stage margins
     - ``flow/common/correlate_parasitics.tcl``,
       ``flow/common/slack_table.py``
     - as in the specification
     - ``bp_tile-correlate``, ``bp_cluster-correlate``
   * - scan shift
     - ``tests/scan_shift/run.py``
     - every chain shifts a pattern through exactly its reported length
     - ``scan-shift``, ``scan-shift-cluster``
   * - scan chain length
     - ``tests/check_chain_length.py``
     - no chain longer than 1,532 flops, in the chain reports that the scan
       shift confirms
     - ``chain-length``
   * - tile scan inputs, the proof for the cluster's ``func``-mode false
       path to them
     - ``tests/check_tile_scan_inputs.py``
     - in the tile's final netlist, every bit of ``scan_in`` reaches through
       buffers and inverters only the ``SI`` pins of scan flops (no ``D``,
       ``SE`` or clock pin, gate or port), and each of those flops has its
       ``SE`` driven from ``scan_en`` through buffers and an even number of
       inverters, so with ``scan_en`` at 0 no value on ``scan_in`` is ever
       captured
     - ``tile-scan-inputs``

``make signoff`` also runs the four-state reset simulation (``make xcheck``).

The functional ECO has targets of its own in ``tests/checks.mk``. ``make
signoff`` runs all but ``eco-faults`` among ``ECO_LAYOUT_CHECKS``.
``scan-shift-eco`` shifts through the ECO's
database (``SCAN_ECO_ODB``, with its chain report ``SCAN_ECO_REPORT``) with
the released tile under it. ``xcheck-eco`` runs the four-state reset
simulation on the ECO's netlist (``XCHECK_ECO_NETLIST``) and the tile's final
netlist, with the kit's cell models where the flow installs them and
``sim/fakeram7_128x64.sv``. The kit installs Verilog models of its RVT cells
only, so each netlist is read with every flavour suffix set to RVT, which has
the same function. It checks the same 400 cycles after reset as the RTL run
(``XCHECK_ECO_CYCLES``). On release-2's netlists Icarus took 27 s to build
the cluster with its eight gate-level tiles and 66 s to simulate it.
``subimages-eco`` runs the preset test of ``SUBIMAGES`` and ``read-reset-eco``
the read across a core reset. ``eco-faults`` shows each failing on a bad
input: one spine flop taken out of its chain in the netlist that the scan
shift wrote, the netlist simulated without its resets, the preset test on the
released RTL, whose count has 16 bits, the read across a core reset on the
released RTL, and ``test=commit`` on the released RTL, whose angle unit takes
a clockwise step unsigned.

Flat timing links the tile's netlist under each of the eight instances, reads
the tile's SPEF for each by instance path, and loads one corner per session. Note
that the SDC's port budgets then count from the mean clock arrival at the
registers of both levels, which lies about 70 ps later at SS than the
cluster's own mean, so port paths differ from the cluster's sign-off figures.

The tile clock offset report is written at every stage from the clock tree
on (``flow/bp_cluster/clock_arrivals.tcl``). A tile's port registers are
clocked at its ``clk`` pin's arrival plus the mean insertion delay to its port
registers that comes with its views (``bp_tile_<corner>_port_clock.txt``). The
spine registers that face a tile are found by walking the netlist from the
tile's pins through buffers, inverters and logic to the nearest registers,
backwards from its inputs and forwards from its outputs. That gives 257
registers for every tile in runs cluster-route-1 and cluster-clock-1, more
than the 79 that the tile clock trunk balances against, since the trunk takes
only the worst path at each tile input. Registers on
``reg_clk`` are left out of the mean. The offset is the port registers' time
less that mean. The check also fails when a line's figures do not add up
within 0.15 ps, so an edited or cut-off report cannot pass. Each tile's whole
register range against the mean of all cluster registers is printed as well,
for information only, since the tile's own tree spans about 60 ps of it.

The scan input proof reads the flat Verilog that the flow writes, so it needs
no tool. It accepts the library's buffers (``BUFx*``, ``HB*xp67``) and
inverters (``INVx*``, ``CKINVDCx*``) on both paths, and ``SDFH*`` and
``SDFL*`` as scan flops, which capture ``SI`` only while ``SE`` is high. Any
other cell on a net of ``scan_in`` fails the bit, and so does a cell outside
the library on a net of the ``scan_en`` path, because its pin directions are
not known. A statement that the parser does not read (a parameter, a
positional connection, a replication) stops the check with a failure.
The proof covers the tile only. That each tile's ``scan_en`` pin follows the
cluster's ``scan_en`` port through buffers was read once on release-1's
cluster netlist with the same parser (4 to 40 buffers a tile), and is not
part of the committed check.

Fault proofs
~~~~~~~~~~~~

Each check above is seen to fail on a bad input by a ``[[fault]]`` entry in
``signoff/bp_tile.toml`` or ``signoff/bp_cluster.toml``. Sign-off's
``faults`` check runs the check on a copy of the project, where it must pass,
and again after the entry's build has put the bad input in place, where it
must fail and print the named line. Layout faults are planted by
``tests/plant_fault.py``, and those of the scan input proof by ``sed`` on the
tile's final netlist. The clock offset, IR split and flat timing checks
miss on today's layout (see ``signoff/pending``), so their entries change one
figure of a passing case in ``tests/cases/`` instead. ``make -f tests/checks.mk checks-faults`` runs every
proof outside sign-off.

.. list-table::
   :header-rows: 1

   * - entry
     - bad input
     - the check prints
   * - ``starting_utilization`` (tile)
     - tile floorplan with the core cut to 80% of its height (65.4%)
     - ``FAIL  floorplan utilization``
   * - ``slvt_share`` (tile)
     - every LVT cell of the routed tile swapped to SLVT (58.0%)
     - ``FAIL  bp_tile``
   * - ``chain_length`` (tile)
     - tile chain 1 reported with 1,533 flops
     - ``FAIL  bp_tile    chain  1``
   * - ``lane_latency_delay`` (tile)
     - ``tests/faults/lane_latency_delay.patch``, one more stage in
       ``tile_pack`` (10 cycles)
     - ``FAIL  pass 1 first word``
   * - ``scan_shift`` (tile)
     - the scan input of one flop of the routed tile disconnected
     - ``FAIL  chain``
   * - ``scan_input_load``, ``scan_enable_source`` (tile)
     - the tile's final netlist with ``scan_in[1]`` on the first ``D`` pin in
       it, or with every ``scan_en`` connection moved to ``rst_n``
     - ``FAIL  scan_in[1]  reaches D of``,
       ``comes from input rst_n, not scan_en``
   * - ``notch_cell``, ``notch_strap`` (cluster)
     - a buffer of the routed cluster moved into the notch, or a VDD strap on
       M8 across it
     - ``FAIL  cells``, ``FAIL  supply shapes``
   * - ``notch_placed`` (cluster)
     - a buffer of the placed cluster moved into the notch
     - ``FAIL  notch empty``
   * - ``channel_width`` (cluster)
     - ``u_tile_1`` of the placed cluster moved 2 um to the right (13.958 um)
     - ``FAIL``
   * - ``clock_offset`` (cluster)
     - ``tests/cases/clock_offset/pass.rpt`` with the spine registers of one
       tile 8.2 ps later at FF, so its offset is -10.2 ps
     - ``FAIL  fast u_tile_3  port registers  -10.2 ps``
   * - ``ir_split`` (cluster)
     - ``tests/cases/ir_split/`` with the cluster at 1.45%
     - ``FAIL  bp_cluster drop 1.450%``
   * - ``flat_timing_slack``, ``flat_timing_missing`` (cluster)
     - ``tests/cases/flat_timing/`` with one hold slack at -0.4 ps, or without
       its ``shift`` session at FF
     - ``FAIL  func  fast hold  into_tile``, ``is missing``

``make correlate-faults`` runs the correlation scripts on small good and bad
inputs in ``tests/cases/correlate``: a global route 20.1 ps above sign-off
against a 15 ps margin, a missing stage report, a set-up without the
global-route margin, two nets estimated 25% high, a long net without
extraction, a table without its extracted column, and a technology set-up
without its fit file or with one that lacks M4. Each of these fails.

The correlation scripts are proven by their own bad inputs: a stage report cut
off in its first line and a missing report (``slack_table.py``), and a SPEF
that annotates one net (``correlate_parasitics.tcl``). The whole floorplan
check is proven by ``tests/check_floorplan_faults.py``, one fault for each of
its 16 items. A sign-off folder without the tile netlist stops flat timing
with ``final.v is missing``, which ``checks-faults`` shows as well, since that
entry would need a whole flat session on a clean copy. ``checks-faults`` also
gives the clock offset check a report whose offset does not add up, one with
a line cut short, and a missing report, and the cluster's clock slew check a
copy of the tile's constraints without the FF clock pin budget, and each of
them fails.

Results
~~~~~~~

On the outputs of run release-2, inside its ``make signoff`` (the cluster's
clock slew check at abb0f34, run on its own on the same layout, since the
check at 2477c47 could not read the tile clock budget and failed).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - starting utilization
     - 52.3% at the tile floorplan
   * - channels
     - widest 11.958 um
   * - notch
     - empty, routed and placed
   * - SLVT share, routed
     - tile 24.5% (8,896 of 36,255), cluster 4.6% (1,541 of 33,183)
   * - IR drop split
     - tile 0.362%, cluster 0.694%, together 1.056%
   * - tile clock offset
     - port registers -4.0 to +2.4 ps from their spine registers at SS,
       -5.4 to +5.6 ps at FF
   * - clock slew
     - tile 71.1 ps at SS; cluster 59.5 ps at SS, tile clock pins 26.5 ps at
       SS and 14.6 ps at FF
   * - scan chain length
     - tile chains 1,531 and 1,532, spine chains 1,413 and 1,414
   * - scan shift
     - 4 of 4 tile chains and 38 of 38 cluster chains
   * - flat timing
     - passes, see below
   * - correlation
     - fails on both levels' capacitance tables (open, ``signoff/pending``);
       every stage within its margin

Flat timing by mode, corner and path class, worst slack in ps ("none": no
path within 200 ps). Classes are paths inside one tile, from the spine into a
tile, from a tile to the spine, and inside the spine. Port paths are printed
but judged by the cluster's sign-off. Shift mode gives the same hold figures,
and no setup path within 200 ps.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - tile
     - into tile
     - from tile
     - spine
   * - ``func`` SS setup
     - none
     - none
     - none
     - +15.0
   * - ``func`` SS hold
     - +18.9
     - +88.3
     - +24.9
     - +24.5
   * - ``func`` FF hold
     - +4.0
     - +28.7
     - +12.5
     - +6.0

In closure-1 hold from the tiles read -0.1 ps at FF. The tiles' views then
gave their clock-to-output 2.5 to 3.2% late, and the FF view was written at a
40 ps clock edge (views-1); with both fixed and the flow's hold allowance on
the tiles' views at 0.87, the paths from the tiles have 12.5 ps.

No path runs from one tile to another.

Open items
----------

Passes under pixel back-pressure at the tile. The interface now states that
credits hold back only backprojection, and the cluster bench checks it
through the first beat after a stall. The tile bench does not check it yet;
``in_free`` after a credit stall in ``test=credits`` would show it.

Angle sets at the cluster. The cluster bench can check pixels only under the
six sets of the cases, because it has no arithmetic of its own. Angle bits
that are 0 in all of those sets are exercised only by the tile bench's drawn
sets.
