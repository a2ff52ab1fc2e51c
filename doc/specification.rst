bp_cluster specification
========================

The cluster reconstructs 32x32-pixel subimages by hierarchical backprojection.
Four clusters share a 512x512 slice of 512 views. A front-end block performs
the first four decomposition levels and hands each cluster sinograms of 32
views by 48 bins, one for each subimage. Eight identical tiles each take one
subimage, run three decimation passes that quarter the subimage and halve its
views, and then backproject the 64 remaining 4x4 subimages straight to pixels.
A shared top, the spine, receives the sinograms, generates the view angles,
distributes both to the tiles and merges the pixels onto one output port.

The ports, registers, number formats and the exact arithmetic are in
:doc:`interface`. This page covers how the design is built and why its sizes
are what they are.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - kind
     - instances
     - first estimate
     - synthesized cells
   * - ``bp_tile``
     - hardened partition
     - ``u_tile_0`` to ``u_tile_7``
     - 24,000
     - 33,857
   * - ``bp_cluster``
     - top, tiles as macros
     - 1
     - 14,000 of its own
     - 28,951 of its own

The synthesized counts are from the netlists of runs tile-route-3 and
cluster-route-1 and replace the first estimates. The sign-off setting
``cells`` is twice each estimate (48,000 and 28,000), because synthesis
settings alone move the count by half, and sign-off allows 1.5 times the
setting, so both levels stay under their ceilings of 72,000 and 42,000.
The units below explain the sizes.

Tile units:

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - sequencer
     - ``tile_ctrl``
     - phase order, buffer turnaround, ``in_free``, status
   * - load
     - ``tile_load``
     - port registers for ``in_`` and the load write into buffer A
   * - banks
     - ``tile_banks``
     - eight ``sram_128x64`` wrappers, address and write muxes, read registers
   * - pass engine
     - ``tile_agen``
     - parent addresses, alignment offsets, fractions, child write
       addresses, pixel tags; behind the ``clock_gate`` wrapper
   * - alignment
     - ``tile_align``
     - for each lane, a bin pair from each view's two-word window
   * - lanes
     - ``tile_lane`` (x ``LANES``)
     - two interpolations, view sum, LSB drop, backprojection accumulate
   * - pack
     - ``tile_pack``
     - child words to the write port, pixels to 64-bit beats
   * - angles
     - ``tile_angles``
     - table of cos and sin for all 60 level-views
   * - pixel out
     - ``tile_out``
     - pixel FIFO and credits toward the spine

Top units:

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - input
     - ``top_input``
     - ``sino_`` port buffer, order check, per-tile credits, two pipelined arms
   * - angles
     - ``top_angle``
     - iterative CORDIC for the 60 level-views, commit, broadcast on ``ang_``
   * - output
     - ``top_output``
     - per-tile credit buffers, oldest-first merge, ``pix_`` port registers
   * - registers
     - ``top_regs``
     - ``reg_`` port in ``reg_clk``, handshake to the core register file
   * - resets
     - ``top_reset``
     - ``rst_n`` and ``reg_rst_n`` synchronizers, registered tile resets

Cell counts
~~~~~~~~~~~

The tile's synthesized netlist is hierarchical, so its count splits by unit
(run tile-route-3, ``reports/synth_cells.txt``). Flops are included in the
cells.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``tile_angles``
     - 9,838
     - 1,959
   * - ``tile_align``
     - 4,617
     - 744
   * - ``tile_agen``
     - 3,346
     - 727
   * - ``tile_out``
     - 3,149
     - 613
   * - ``tile_banks``
     - 2,670
     - 904
   * - ``tile_lane``, four
     - 8,464
     - 760
   * - ``tile_pack``
     - 1,325
     - 256
   * - ``tile_load``, ``tile_ctrl`` and the top
     - 448
     - 163
   * - ``bp_tile``
     - 33,857
     - 6,126

The angle table is the largest unit. It holds 60 entries of 32 bits in flops
(1,920 of its flops) and is read twice a cycle, for the even and the odd
parent view, so it has two 60-way read multiplexers of 32 bits. ASAP7 has no
flop with an enable, so every held register also costs a multiplexer at its
input. Together that is about 9,800 cells where the first estimate counted
the table as storage only. The alignment network selects a bin pair from each
view's eight-bin window for every lane, which is four lanes by two views by
two 16-bit bins of 8-way selection, and registers them. The pixel FIFO in
``tile_out`` is eight entries of 64 bits in flops with its read multiplexer.
The banks hold the address, write and read registers of all eight SRAMs. Each
lane has two 17 by 8 bit interpolation products in carry-save form and its
adders.

The top is synthesized flat (28,951 cells in run cluster-route-1). To split
it by unit we synthesized the RTL of commit fdccc54, which has the 38 scan
chains, once more with ``SYNTH_HIERARCHICAL=1`` and counted it with
``flow/common/cell_count.py``. That netlist has 29,166 cells, because the
hierarchy stops some optimization across the unit boundaries.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``top_output``
     - 20,224
     - 4,406
   * - ``top_input``
     - 4,215
     - 1,696
   * - ``top_angle``
     - 3,735
     - 782
   * - ``top_regs``
     - 948
     - 225
   * - ``top_reset`` and the top
     - 44
     - 14
   * - ``bp_cluster``, own cells
     - 29,166
     - 7,123

The output unit is two thirds of the top: eight six-entry pixel buffers of
75 bits (64 data bits and the tags), 3,600 flops, each with a six-way read
multiplexer and an input multiplexer on every held register, and the
oldest-first merge across the eight buffers into the port buffer. Six
entries are what the credit round trip needs, so the buffers stand at their
size. The input unit is the two-entry port buffer of the 128-bit input and the
pipeline registers of both arms, and the angle unit is the CORDIC with its
broadcast registers.

SRAMs, clock gates and synchronizers sit behind wrappers: ``sram_128x64``
(``fakeram7_128x64``), ``clock_gate`` (``ICGx1_ASAP7_75t_R``), ``sync_bit``
(two flops) and ``reset_sync``.

Tile
----

Buffers and addressing
~~~~~~~~~~~~~~~~~~~~~~

Buffers A and B each hold four banks of 128 words of 64 bits, four 16-bit
samples a word. Bank ``u_bank_<buffer><v><w>`` holds the views of parity ``v``
and the words of parity ``w``; word ``w`` of a view holds bins ``4w`` to
``4w+3``. A view at level ``l`` has ``3W/2`` bins for subimage width
``W = 32 >> l``, that is 12, 6, 3 and 2 words (level 3 is padded from six bins
to eight). Each view gets ``S = 6, 3, 2, 1`` slots in each of its two banks, so
word ``w`` of view ``v`` of subimage ``c`` lies at::

    address = (c * V/2 + (v >> 1)) * S + (w >> 1)      bank (v & 1, w & 1)

with ``V = 32 >> l`` views. Every level fits: 96, 96, 128 and 128 words a
bank. Pass 3's output fills buffer B exactly.

The window for parent position ``p`` starts at word ``w = p >> 2``. The bank of
``w``'s parity is read at slot ``w >> 1`` and the other word bank at slot
``(w + 1) >> 1``, which gives eight consecutive bins ``4w`` to ``4w+7``.
Reading both view parities in the same cycle gives views ``2j`` and ``2j+1``
together, so every cycle reads all four banks of one buffer once and writes at
most one bank of the other.

Phases
~~~~~~

.. list-table::
   :header-rows: 1

   * - phase
     - reads
     - writes
     - issue cycles at 4 lanes
   * - load
     -
     - A, two words a beat
     - 192 beats, during backprojection of the previous subimage
   * - pass 1
     - A
     - B
     - 4 children x 16 views x 6 groups = 384
   * - pass 2
     - B
     - A
     - 16 x 8 x 3 = 384
   * - pass 3
     - A
     - B
     - 64 x 4 x 2 = 512 (six bins padded to eight)
   * - backprojection
     - B
     - pixel FIFO
     - 64 subimages x 4 rows x 2 view pairs = 512

In a pass, each issue cycle makes one child word: child bins ``4g`` to
``4g+3`` of one child view, one bin in each lane. Lane ``k`` reads bins
``i_v + k`` and ``i_v + k + 1`` of each parent view, with the fraction shared
by all lanes. In pass 3 the lanes for child bins 6 and 7 write zeros. In
backprojection, each issue cycle serves one pixel row: lane ``k`` interpolates
column ``k`` in two views, and the next cycle adds the other two views and
drops two LSBs, so a row of four pixels leaves every second cycle.

Between phases the engine waits for its pipeline to drain (nine cycles) before
the next phase reads what the last one wrote. A new subimage's pass 1 starts
when buffer A is full and backprojection of the previous subimage has issued
its last read of B. ``in_free`` pulses when pass 3 has issued its last read of
A. The period between subimages is therefore::

    384 + 8 + 384 + 8 + 512 + 8 + 512 + 3  =  1,819 cycles

(three passes and backprojection, three eight-cycle turnarounds and three
cycles to restart), with the load of the next subimage hidden under
backprojection. The tile bench's ``workload`` run measures exactly this.

against the specification's 8,700/LANES + 200 = 2,375 at four lanes. While the
spine withholds pixel credits, backprojection stalls at its issue stage, never
inside the pipeline: a row is issued only while the eight-entry pixel FIFO and
the credits held leave room for every row already issued.

Lane pipeline
~~~~~~~~~~~~~

The path from bank address to child write takes nine edges, counted from the
edge that loads the address register at the SRAM pins:

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 0
     - address register at the SRAM pins
   * - 1
     - the SRAM latches the address
   * - 2
     - read register at the SRAM pins, nothing but the 218 ps access before it
   * - 3
     - alignment: each lane's bin pair from each view's window
   * - 4
     - difference of the two bins
   * - 5
     - product with the fraction, added to the first bin times 256 in
       carry-save form
   * - 6
     - interpolated sample
   * - 7
     - view sum, LSB drop and pack into a child word (backprojection:
       two-view sum, first pair held)
   * - 8
     - write register at the SRAM pins (backprojection: four-view sum into the
       pixel row register)
   * - 9
     - the SRAM writes the child word (backprojection: the pixel FIFO writes)

The product of a 17-bit difference and an 8-bit fraction does not fit in one
cycle together with the subtraction at the slow corner, so the interpolation
takes three registers and the view sum shares its cycle with the pack.

The read register takes each bank's 64 bits straight from the SRAM, because
alignment then fans every bit out to several lanes. The pass engine computes
addresses, offsets and fractions in six stages of its own ahead of edge 0,
from the angle table, each with at most one adder, so those stages are
outside the nine.

Angle table
~~~~~~~~~~~

``tile_angles`` holds 60 entries of 32 bits in flops, written from ``ang_`` and
read twice a cycle (the even and odd parent view). A tile needs all 60, since
each pass reads its own level.

Clock gating
~~~~~~~~~~~~

Only the pass engine's clock is gated, through one ``clock_gate`` whose enable
is high while a pass or backprojection runs or drains, and while the tile is in
reset. Holding it open in reset lets a synchronous reset clear the engine from
any state, including after scan shift. The gate's test enable is ``scan_en``.

Sizing parameter
~~~~~~~~~~~~~~~~

``LANES`` in ``bp_pkg`` is 4. Four is the largest count that one two-word window
serves at every alignment offset (four lanes need five consecutive bins, and
the offset inside a word runs 0 to 3). Fewer lanes would also miss the
cluster's batch goal: at two lanes a tile needs about 3,500 cycles a subimage,
against 2,400 for the batch. So the RTL is written for four lanes only, and
the tile's cell count is reported as it comes.

Top
---

Input and credits
~~~~~~~~~~~~~~~~~

Every beat first enters a two-entry buffer at the port. ``sino_ready`` is a
register that depends only on that buffer's room. The head beat leaves for the
distribution pipeline when it continues a subimage already started, or when it
is a first beat, its tile holds a credit and no commit is pending. A credit is
set by the tile's ``in_free`` pulse and spent by the first beat. A beat for a
busy tile therefore holds the port, and the pipeline behind the head never
stalls.

From the hub under the notch, the input arm runs left to six tiles (0, 1, 2, 5,
6, 7) and right to two (3, 4). Each arm is a chain of pipeline registers; the
last register for each tile sits in the spine next to that tile. No ready
signal crosses the spine.

Angles
~~~~~~

``top_angle`` runs the CORDIC of :doc:`interface` one iteration a cycle and
broadcasts each entry to all tiles as soon as it is done. The broadcast
follows the same arms as the sinogram, with one register for each tile next
to it. The sequence of a commit is given in :doc:`interface`. After reset the
input port holds first beats until the reset angles are broadcast.

Output and merge
~~~~~~~~~~~~~~~~

Each tile has a six-entry buffer in the spine. The tile sends a beat only while
it holds a credit, and the spine returns a credit when a beat leaves the
buffer. The buffer's oldest beat sits in a head register in front of five
entries. A beat goes straight into the head register when the buffer holds
nothing else, and the head takes the next entry in the cycle its beat
leaves, so the merge reads flops without adding a cycle. Six entries cover the round trip: tile output register, spine
register, buffer write, merge, credit register, tile input register, tile
credit count, and back to the tile output register.

The merge serves the oldest subimage first. An 8x8 age matrix records the order
in which each tile's current subimage delivered its first beat to the spine.
Each cycle the merge picks, among the buffers with a beat, the one with no
older buffer that also has a beat. A tile leaves the order with its
``px_last`` beat. After a long ``pix_ready`` stall, when all tiles have reached
backprojection together, oldest-first lets one tile finish and start its next
passes while the others still drain, so the tiles fall out of lockstep again.
A round-robin merge would keep them in step, with every tile finishing
together and the port idle during their passes.

The ``pix_`` port has a two-entry output buffer, so that ``pix_ready`` feeds
only its pop and the merge sees registered room.

Registers and crossing
~~~~~~~~~~~~~~~~~~~~~~

The register file sits in the core domain. ``top_regs`` captures a request in
``reg_clk``, raises a request level that crosses to the core through a
``sync_bit``, and the core makes the access, stores read data in a hold
register and raises an acknowledge level that crosses back. The register side
then samples the hold register (stable for two synchronizer cycles before),
pulses ``reg_ack`` and lowers the request; the core lowers its acknowledge in
turn. This four-phase handshake recovers from a reset of either domain alone,
because each side waits for the other's level to return to 0. The hold
register has no reset, and the acknowledge level is cleared only by the
register port's reset as the core sees it, not by ``rst_n``. An access that
the core has made therefore completes even when a core reset follows it, and
no second access can write the hold register until the request level has
fallen, so the hold register is stable while the register side samples it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty setup / hold
     - domain
   * - ``clk``
     - 943 ps (1.06 GHz) at SS 0.63 V 100 C
     - 30 ps / 8 ps
     - core, all tiles
   * - ``reg_clk``
     - 5.0 ns
     - 150 ps / 8 ps
     - register port only

Mode ``func`` runs both clocks at these periods. Mode ``shift`` runs both at
10 ns with ``scan_en`` at 1 and both resets held high. Hold closes at SS and
FF.

Each reset enters its domain through ``reset_sync``: two plain flops that
sample the raw reset, so the reset is both asserted and released on a clock
edge. In the core and register-port domains a third flop follows, built as
parallel copies that all sample the second stage: one for the logic, and one
for each port output that is the AND of a register and the reset
(``sino_ready``, ``pix_valid`` and ``reg_ack``). The port's ready or
acknowledge output therefore falls at the same edge at which the logic behind
it is reset. The placer draws each copy to its port's pins through its only
load, so the reset reaches the output gate over a short wire and not across
the die. The copies hang behind the second stage because a synchronizer's
first stage must feed exactly one flop. They equal each other in every cycle,
which an assertion in ``reset_sync`` checks in simulation. The third flop adds
one cycle to the reset's latency in both directions, and none to its minimum
length. We first planned an asynchronous assertion, but that
drops ``sino_ready`` and ``reg_ack`` at an arbitrary time into neighbours that
keep running, and their flops can then disagree about a transfer. With
synchronous assertion every flop in the design is a plain scan flop, the
synchronizer flops included. The tiles receive ``rst_n`` from a register in
the spine next to each tile.

Scan is full: every flop is on a chain, chains are stitched by location after
global placement, each within one clock domain, and the tile's chains come out
on tile ports that the top connects to cluster ports. The reset synchronizers
are on the chains like every other flop, and a synchronizer's second stage
always follows its first, so that no SI pin taps the first stage.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each
   * - tile, 0 to 3
     - ``clk``
     - 1,531, 1,532, 1,531, 1,532
   * - cluster 0 to 31, the tiles' chains
     - ``clk``
     - as in the tile
   * - cluster 32 to 36, the spine
     - ``clk``
     - 1,436, 1,413, 1,413, 1,413, 1,414
   * - cluster 37, the register port
     - ``reg_clk``
     - 67

The shift time is set by the longest chain. In run cluster-route-1 the spine
had a single chain of 7,065 flops, 4.6 times as long as a tile chain (1,532),
so a shift took 7,065 cycles at 10 ns instead of 1,532. The spine's flops are
therefore spread over five chains of their own, each no longer than a tile
chain, and a shift takes 1,532 cycles (15.3 us). The register port keeps its
own chain, because it is the only ``reg_clk`` domain. The counts of chains 32
to 37 are those of the cluster as handed over, after its functional ECO, in
run integration-3: the ECO put its 23 new core-clock flops into chain 32 and
its 7 new register-port flops into chain 37 (:doc:`eco`).

The spine is a band about 36 um high between the tile rows, and every scan pin is on
its left edge. The stitch cuts the spine's 7,066 core-clock flops into five
stripes of equal flop count, counted from the left, one stripe for each of
chains 32 to 36. A chain runs out along the lower half of its stripe and back
along the upper half, so both ends sit at the stripe's left side. The leads
from the pins to the far stripes are long wires, left to the flow's repair
like any other net. The order of the scan pins on the edge does not matter, because
every stripe spans the full height of the spine.

After the clock tree is built, and before hold repair, every chain of both
levels is ordered again so that consecutive flops hang on the same leaf
buffer of the tree. The flops of a chain are grouped by the cell that drives
their clock pin, the groups keep the order that the stitch gave them, and
within a group the chain steps to the nearest flop each time. Each chain keeps
its flops, its first and last flop and its synchronizer pairs, so the lengths
above do not change. A hop inside one group sees almost no clock skew and
needs no hold buffer. In cluster-cts-1 this cut the leaf changes along chains
32 to 36 from 3,660 to 672, and hold repair put 52 buffers on scan paths,
against 520 when the same placement was repaired without the new order.

``scan_en`` reaches its sinks through a buffer tree at each level. The sinks
are found on the database: the SE pin of every scan flop, the test enable (SE)
of every clock gate and, at the cluster, the ``scan_en`` pin of each tile.
After global placement and before the first repair,
``flow/common/scan_enable_tree.tcl`` takes out the buffers that the placer's
repair had put on the net, groups the sinks by recursive bisection of their
locations and places a buffer at the centroid of each group, level by level up
to a single root. Every buffer drives at most F pins (``SCAN_ENABLE_FANOUT``),
each level has the fewest buffers that F allows, and the root drives what is
left. For N sinks the depth is therefore ceil(log_F N). The clock gates hang
on the root. A gate's clock pin comes 236 ps before the registers' mean
arrival, from which the tile's port budget counts, and from a leaf the tile's
gate missed setup in the flow's own mode by 61 ps after CTS. The tree's cells
and nets are ``dont_touch``, so later repair neither buffers nor resizes them,
while detailed placement still moves the buffers to legal sites. The long
nets' move to M5 to M7 at the cluster (Long wires) rebuilds the tree's longer
nets and keeps the mark on them. In release 1.1 the placer's repair had left
the net as chains of buffers, 6 deep in the tile and 61 at the cluster, and
the tile's SE arrivals spread over 276 ps at SS.

Every net of the tree must stay under the 320 ps slew limit at SS (the kit's
``max_transition``, since the SDC sets none on data pins), less the 20% that
the flow's repairs keep, which gives 256 ps. A ``BUFx8`` (LVT) reaches 256 ps
into 163 fF with a 100 ps input edge. We allow each net half of that as
lumped load and leave the other half to the wire resistance that a lumped
figure does not show.

* In the tile the widest nets are the second level's, 32 buffer inputs
  (26 fF) and 34 fF of wire after CTS, and the leaves carry 32 SE pins
  (34 fF) and 5 fF of wire. The limit of 82 fF is reached at a fan-out of
  about 40, so F is 32, which gives 3 levels for 6,127 sinks (192, 6 and 1
  buffers). A depth of 2 would need 78 children on the root, about 200 fF
  across the whole tile.
* The cluster's sinks lie along the spine, 490 um long and 36 um high, so its
  nets are bound by reach rather than load. A ``BUFx6f`` drives 166 um of M5
  within 250 ps (Long wires), and a ``BUFx8`` a little more. With F = 16 the
  cluster has 4 levels for 7,134 sinks (446, 28, 2 and 1 buffers), and the
  root drives two buffers about 122 um either side of the spine's centre.
  With F = 32 the root would drive seven, the outermost about 210 um away.
  The port lies 246 um from the root, so a ``BUFx12f`` 3 um inside the pin
  drives the root, as for the other long port nets.

``make scan-enable-tree`` reports each routed tree in shift mode at SS and FF
with the sign-off constraints and the extracted parasitics, into
``reports/scan_enable_tree.rpt`` of each level. Shift mode holds ``scan_en``
at 1, so the report lifts that case analysis on the port alone and counts
arrivals from a clock edge there. It fails when the tree is deeper than
ceil(log_F N), when a sink is not on the tree, or when a pin of the tree is
over its slew limit.

The routed trees of run scan-enable-1 in shift mode, with the release 1.1
databases read by the same report (its cluster with the new tile views):

.. list-table::
   :header-rows: 1

   * - level
     - buffers
     - depth
     - worst slew, SS / FF
     - SE arrivals at SS
     - spread, SS / FF
   * - tile, release 1.1
     - 186
     - 6
     - 259.1 / 276.0 ps
     - 77.7 to 353.8 ps
     - 276.1 / 222.2 ps
   * - tile
     - 199
     - 3
     - 137.2 / 92.9 ps
     - 190.5 to 281.1 ps
     - 90.6 / 75.2 ps
   * - cluster, release 1.1
     - 252
     - 61
     - 226.0 / 138.7 ps
     - 58.9 to 7,210 ps
     - 7,151 / 3,952 ps
   * - cluster
     - 477 and the port buffer
     - 4
     - 298.8 / 283.8 ps
     - 379.7 to 506.6 ps
     - 126.9 / 116.1 ps

The cluster's worst pin is the root's input, at the end of the 246 um trunk
from the port buffer. It is under the limit but over the 256 ps aim, so the
trunk is the first thing to shorten if the spine grows.

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - outside the block
     - inside the block
   * - ``sino_`` in and ``sino_ready``
     - 380 ps
     - 563 ps less uncertainty, straight into or out of a register
   * - ``pix_`` out and ``pix_ready``
     - 470 ps
     - 473 ps
   * - ``reg_`` port
     - 2.2 ns
     - 2.8 ns
   * - tile inputs and outputs
     - 450 ps
     - 493 ps, a register next to each pin

Every tile port faces a spine register next to the tile, with no logic on
either side, so the tile's 450 ps leaves the spine's clock-to-output and the
wire across the channel well inside. The real limit on those paths is hold,
covered by the tile clock trunk below, which brings each tile's port
registers to the clock of the spine registers that face them.

Clock distribution
~~~~~~~~~~~~~~~~~~

The cluster's clock has two parts that meet only at the ``clk`` port. The
tree builder (CTS) makes the register tree for the spine's 7,123 registers.
The eight tile clock pins get a trunk of their own, built after CTS by
``flow/bp_cluster/tile_clock.tcl``, which finds the pins as the register clock
pins that sit on blocks and takes them off the tree that CTS built for them.

**Tile clock pin.** Each tile pin is driven by one buffer (``BUFx8`` or
``BUFx12``, LVT) placed in the spine about 2 um from the pin, and the tile is
timed with its ``clk`` transition at a budget that such a buffer meets. The
pin loads the buffer with 10.9 fF at SS and 11.2 fF at FF (the pin
capacitance of the tile views), and with the short wire about 12 to 13 fF.
The kit's tables give these output transitions into 13 fF:

.. list-table::
   :header-rows: 1

   * - buffer, input transition
     - SS
     - FF
   * - ``BUFx8``, 60 ps
     - 26.4 ps
     - 15.2 ps
   * - ``BUFx8``, 80 ps (the clock slew limit)
     - 27.7 ps
     - 16.1 ps
   * - ``BUFx12``, 80 ps
     - 24.5 ps
     - 14.7 ps

We take the worst of these and add about half again for the pin wire and
for a buffer that legalization places a few microns further off, which
gives a budget of **40 ps at SS and 25 ps at FF**. ``constraints/bp_tile.sdc``
sets it as ``set_input_transition`` on ``clk`` when a timing view is written,
in place of the driving cell that the data inputs keep, and each view is
written at its own corner's figure (TT at that of SS). The model writer reads
only the larger of a ``-max`` and a ``-min`` transition, so the earlier form
(``-max 40``, ``-min 25``) wrote the FF view at 40 ps too, and its
clock-to-output came 1.7 ps later than at 25 ps (closure-1's tile,
``px_valid``). ``BUFx4`` is not used at
the pin because it gives 37 to 39 ps at SS, too close to the budget.

**Register tree feed.** The ``clk`` port drives only two ``BUFx12``
beside it: the trunk's root below, and the feed of the register tree, which
drives the wire along the spine to the root that CTS built. Driven by the
port itself, that wire gave 88.0 ps of slew at SS at its first repeater,
132 um from the port, against the 80 ps clock slew limit (cluster-route-5).

**Trunk.** A ``BUFx12`` root sits 2 um inside the ``clk`` port. From it the
trunk runs along the centre line of the spine, with a ``BUFx12`` node at
each column of tile pins (x = 58.3, 164.8, 271.3, 377.8 and 484.3 um, one
tile below and, for the first three, one above). The columns are 106.5 um
apart, so the hop limit ``CLUSTER_TILE_CLOCK_REPEAT`` of 120 um gives one
hop per column. Each node drives the next node and the pin buffers of its
column. Every trunk net carries the non-default rule ``tile_clock``, twice
the default spacing at the default width on M5 to M7, and every clock net is
routed on M5 to M7 (``MIN_CLK_ROUTING_LAYER``). A wider trunk is not legal
here: M5 takes only rectangles at its vias, and M6 and M7 may not be an even
multiple of their minimum width (cluster-route-2, cluster-route-3). The trunk's buffers and nets are
``dont_touch``, so that later repair leaves them alone.

**Balance.** A tile's port registers should be clocked together with the
spine registers that exchange data with them (review item R5). For each tile
the script finds those spine registers through the timing graph (79 for
every tile) and sets the tile pin's target to their mean clock arrival less
the tile's mean insertion delay to its 262 port registers. That delay comes
with the views (``bp_tile_<corner>_port_clock.txt``): 241.8 ps at SS and
148.0 ps at FF, against 187 to 267 ps and 113 to 161 ps over all of the
tile's registers. The far column sets the delay of the trunk, and the
register tree that CTS balanced against its own tree to the tile pins is
faster: at the clock-tree stage of cluster-route-5 ``u_tile_4`` came out
68 ps late (52.4 ps at SS once routed). So ``BUFx12`` delay buffers go in
behind the register tree's feed, one at a time, until the latest tile is
within 8 ps of its target (two in cluster-clock-2). The near columns are
then padded, one ``BUFx12`` at a time between the trunk node and the pin
buffers, until their mean offset over SS and FF is within 10 ps of the
target. A pin that is then still late by more than 4 ps gets a ``BUFx12``,
and one that is early by more than 4 ps a ``BUFx8``.

The balance works on placement parasitics, and these do not quite hold once
routed. In release-1 the clock-tree stage put every tile within -6.9 to
+6.7 ps, while the routed trunk reached the far columns about 30 ps sooner
at SS (``u_tile_4`` -29.9 ps, ``u_tile_3`` -13.8 ps; at FF all within -5.3
to +6.4 ps). Two things now close that gap. First, the script estimates the
clock wires on M6 while it balances, since 72% of the routed trunk lies on
M6. Re-estimated so, release-1's clock-tree database gave offsets within
14.6 ps of the routed ones, and the far tiles' within 3.8 ps, against
18.2 ps on M5. Second, the ECO stage balances the tiles again on the
extracted wires (``flow/bp_cluster/clock_balance.tcl``). Every buffer that
the project put in the clock (trunk, pads, pin buffers, the register tree's
feed and its delay buffers) keeps its footprint and pin shapes in the kit's
LVT, RVT and SLVT flavours, so a swap between them moves a tile, or the whole
spine, by a few ps without a new wire. The script measures what each swap
does to the sixteen offsets (eight tiles at SS and FF), picks swaps greedily
on those sums while the worst offset falls, makes them and measures again.
The pin buffers take only LVT or SLVT, so that the pins keep their slew
budget. On release-1's routed database it took the worst offset from 29.9
to 5.5 ps with 16 swaps in 39 s (run clock-balance-1), while setup in
func moved from -29.4 to -28.6 ps and hold stayed at +3.1 ps. In the flow it
took closure-1's routed cluster from 17.3 to 8.6 ps with 10 swaps, and the
extracted offsets after the ECO lie within -7.9 to +7.2 ps.

**Latency.** The stage report ``4_cts_clock_latency.rpt`` splits the clock
latency along the path to the latest cluster register and to each tile's
port registers. At the clock-tree stage of run cluster-clock-1, at SS:

.. list-table::
   :header-rows: 1

   * - segment
     - latest register (ps)
     - ``u_tile_4`` port registers (ps)
     - ``u_tile_0`` port registers (ps)
   * - port to the register tree's root, two repair buffers
     - 84.5
     -
     -
   * - delay buffers that CTS put at the root (5)
     - 142.7
     -
     -
   * - register tree, 9 levels
     - 352.4
     -
     -
   * - tile trunk, root and nodes (and pads)
     -
     - 339.5 (6)
     - 286.2 (10)
   * - tile pin buffer and wire
     -
     - 33.4
     - 37.3
   * - inside the tile, to its port registers
     -
     - 241.8
     - 241.8
   * - total
     - 579.6
     - 614.7
     - 565.3

The far tile sets the floor. ``u_tile_4`` is 484 um from the port, and the
trunk covers that at about 0.7 ps/um at SS with the clock wires estimated on
M5, so its port registers are clocked at about 615 ps whatever the register
tree does. The five delay buffers that CTS put at the register tree's root
(143 ps) are what keep the spine level with the tiles. Without them the
register tree would be about 440 ps long and every tile about 140 ps late
against the spine, which is the hold problem of review item R5 again. The
clock port is already on the left edge at the height of the spine, as the
requirements place it, so the floorplan offers no shorter way to the far
tile. The tree builder's own settings (buffer distance, sink clustering)
were left as they are, because the latency is set by the trunk and not by
the register tree.

**Clock slew.** Both levels limit every clock pin to **80 ps** at SS and FF
(``set_max_transition -clock_path 80``). The routed trees already reach this
apart from the tile pins: 64.6 ps at SS in tile-route-3 (at the input of the
tile's root buffer) and 74.4 ps at the cluster's root buffer in
cluster-route-1, where the tile pins saw 75 to 321 ps from a shared leaf.
The tile pins are held to their own budget above. ``tests/check_clock_slew.tcl``
reads the slew at every pin of the clock tree on a level's routed database
and SPEF (buffers, gates and register and tile clock pins, from each clock
source down) at SS and FF in func and shift, and fails on a pin over the
limit, a missing input or a missing slew (``make bp_tile-clock-slew``,
``make bp_cluster-clock-slew``; ``make bp_tile-clock-slew-fault`` shows it
failing with its limit halved and on a missing database).

Floorplan
---------

The outline is an L: a bounding box of 1.5:1 with a notch at the upper right,
0.40 of the width by 0.45 of the height, which holds the front-end's buffers.
The lower band (full width, 0.55 of the height) holds five tiles in a row with
a horizontal spine of top logic above them. The upper band (0.60 of the width)
holds three tiles directly on the spine. Tiles ``u_tile_0`` to ``u_tile_4`` in
the lower row are mirrored about the x axis (MX), so their pins face up to the
spine, and ``u_tile_5`` to ``u_tile_7`` above are unmirrored, pins facing down.
Channels between tiles are at most 12 um.

The data flow runs on one vertical line at 0.6 of the width. The sinogram pins
sit at the foot of the notch's vertical edge, beside ``u_tile_7``, and enter
the hub in the spine below. Pixels return along the spine to the hub and leave
through the channel between ``u_tile_2`` and ``u_tile_3`` to pins on the bottom
edge. The register block and the clock entry sit at the left end of the spine.

Sizes from the first placement of both levels (runs ``tile-place-1`` and
``cluster-place-3``), which replace the plan's first estimate of an 86 x 143 um
tile in a 490 x 327 um box:

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - tile die
     - 94.55 x 157.41 um
     - 4,771 um2 of cells (flops at their scan size) and 8 x 361 um2 of SRAM
       at 52% of the core, the core 5/3 as high as wide, 0.27 um margins
   * - SRAM column
     - 16.7 x 86.5 um
     - four 21.6 um banks stacked 48 nm apart
   * - channels
     - 11.96 um
     - the widest whole number of placement sites under 12 um
   * - bounding box
     - 539.46 x 359.64 um, exactly 1.5:1
     - five tiles and four channels across with 9.4 um side margins; two
       tile rows and the spine up
   * - spine
     - 36.2 um between the tile rows
     - what the 1.5:1 box leaves between the rows; the top's cells fill
       12% of the area outside the tiles and the notch
   * - notch
     - 215.8 x 161.8 um
     - 0.40 W by 0.45 H

Inside a tile, two columns of four SRAMs stand against the left and right
core edges, the left column flipped so that all pins face the centre. Each
SRAM sits up to one track pitch down and in from the core corner, so that its
pins lie on the M4 tracks and halfway between M5 tracks. With a pin on an M5
track the router finds no access to it. Stacked SRAMs stand one M4 pitch
apart, because an abutted SRAM's lowest pin is closer to the obstruction below
it than M4's wide-metal spacing allows. The even-view banks form one column and the odd-view banks the other. Lanes and
alignment sit between the columns; load, pixel FIFO and port registers sit
near the pin edge.

Power and layers
----------------

Tiles route signals on M1 to M6. The tile grid has M1/M2 rails and M5/M6
straps, with its supply pins on M6, and the M5 straps cross the SRAMs' M4
supply pins. The top routes signals up to M7; its grid joins the tiles' M6
with M7 straps and carries power on an M8/M9 mesh. The 2% static drop is
shared out as 0.6% inside the tile and 1.4% from the cluster's pins to the
tile pins, with 1.5 mW for each SRAM.

Top power grid
~~~~~~~~~~~~~~

Sign-off judges the drop at the typical corner (TT, 0.7 V), since the
configuration names no other, with the workload's power at TT. In
run cluster-route-1 that is 520.4 mW, of which 497.6 mW is in the eight tiles
(62.2 mW each, the tile's own sign-off figure) and 22.8 mW in the spine. Each
rail therefore carries 743 mA, 88.9 mA into every tile and 33 mA into the
spine, and the cluster's 1.4% is 9.8 mV. Nearly all the current passes
through the tiles' M6 pins, so the grid is sized over a tile: 94.55 x 157.41 um
with a VDD and a VSS strap every 2.7 um on M6, 58 of each.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of each net
     - joins
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um, on the rows
     - the spine's cells
   * - M5
     - vertical
     - 0.12 um
     - 2.16 um
     - the rails, in the spine and channels
   * - M6
     - horizontal
     - 0.288 um
     - 4.32 um
     - the M5 straps
   * - M7
     - vertical
     - 0.544 um
     - 5.4 um
     - every tile M6 pin and spine M6 strap it crosses
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - every M7 strap
   * - M9
     - vertical
     - 1.6 um
     - 10.8 um
     - every M8 strap, and the supply pins

Every crossing of two layers of one net has a full via array: 4 x 7 V6 cuts
(0.29 ohm at 8.2 ohm a cut), 21 x 7 V7 cuts and 14 x 14 V8 cuts. The V6 and
V8 arrays are spread to a 78 nm and a 114 nm cut pitch, which the DRC deck
accepts where the default arrays fail.

A tile takes its current through 17.5 M7 straps of each net, 5.1 mA each,
drawn evenly along 157 um (32 uA per um). Each strap is fed from M8 every
10.8 um. With a uniform load w between two feeds L apart, the drop at the
middle is w r L\ :sup:`2`/8, and M7 has r = 0.74 ohm per um at 0.544 um:

.. list-table::
   :header-rows: 1

   * - part of the path
     - M7 10.8 um, M8/M9 21.6 um (cluster-route-1)
     - M7 5.4 um, M8/M9 10.8 um
   * - M7 between M8 straps
     - 2.8 mV
     - 0.35 mV
   * - M8 between M9 straps (0.25 ohm per um)
     - 1.9 mV
     - 0.24 mV
   * - V6, V7 and V8 arrays
     - 0.2 mV
     - 0.07 mV
   * - sum
     - 4.9 mV
     - 0.66 mV

The hand figures only rank the layers. OpenROAD's solver gives 2 to 6 times
their sum, and we have not traced the difference, so the grid is chosen on the
solver's figures. On the layout of cluster-route-1, with the workload's power
for every cell, halving the M7 pitch alone brought the worst tile from 9.6 to
5.9 mV, halving the M8/M9 pitch alone to 7.0 mV, and both to 4.0 mV. M8 may
be at most 2 um wide, and M8 and M9 carry no signals, so their pitch is the
cheaper lever. Doubling
the M7 width as well would give 3.2 mV, which we leave as the reserve, since
M7 is the top's only vertical signal layer above M5.

The M7 straps block about a quarter of the M7 tracks (two 0.544 um straps
in 5.4 um). The top routes almost nothing on M7 (600 um in cluster-route-1),
and global routing of run cluster-pdn-1 ends with no overflow.

The spine's rows stop 1 um short of each tile. With the tiles' power-grid
halo at 1 um on all four sides, the spine's M5 straps began above the first
row's VDD rail, and that row drew its current along its 18 nm rail from the
channels. This was the worst point of cluster-route-1 (15.5 mV at a clock
buffer above ``u_tile_3``). The halo is now kept on the channel sides only,
so the straps reach the first row above and below every tile.

.. list-table::
   :header-rows: 1

   * - static drop, worst point
     - VDD
     - VSS
     - run
   * - sign-off, grid of cluster-route-1
     - 2.22% (15.5 mV), spine
     - 1.74% (12.2 mV), ``u_tile_3``
     - cluster-route-1
   * - estimate, placed, grid of cluster-route-1
     - 1.37% (9.6 mV), ``u_tile_7``
     - 1.36% (9.5 mV), ``u_tile_3``
     - cluster-pdn-1
   * - estimate, placed, this grid
     - 0.57% (4.0 mV), ``u_tile_4``
     - 0.58% (4.1 mV), ``u_tile_1``
     - cluster-pdn-1
   * - sign-off, this grid on the routing of cluster-route-1
     - 0.70% (4.9 mV), ``u_tile_1``
     - 0.65% (4.6 mV), ``u_tile_1``
     - cluster-pdn-1

The estimates come from ``make bp_cluster-ir-estimate``, which loads every
tile at 62.2 mW and the spine's cells at the timer's power with its default
activity. On the layout of cluster-route-1 with the workload's power for
every cell it gave 26.8 mV on VDD and 9.5 mV on VSS against sign-off's 15.5
and 12.2 mV, so it read the tiles about a quarter low and the first spine
row high. With this grid it reads 4.0 and 4.1 mV against sign-off's 4.9 and
4.6 mV. The last row is sign-off's ``ir`` check alone on the database of
cluster-route-1 with its grid rebuilt by this script and its signal routing
unchanged. A routed run with this grid has not been made.

Long wires
----------

The spine carries the sinogram and angle arms, the pixel return and the
credits along the die, and the placement's repair spaces buffers on those runs
from an average wire estimate. Global routing then leaves most of them on M2
to M4, whose resistance is two to four times that of M6 and M7. In run
cluster-route-1, every one of the 36 pins over the 320 ps slew limit at SS was
at the end of such a run: 160 to 175 um of M3 from a BUFx2, or a 54-load net
spread over 165 um of M2 and M3.

We estimate the slew at the far end of a wire of length L on one layer, driven
by a buffer and loaded by the next one, as::

    S = S_buf(c L + C_in) + ln 9 * r L (c L / 2 + C_in)

``S_buf`` is the buffer's rise transition at SS for an 80 ps input slew, r and
c are the layer's values from the technology set-up, and ``C_in`` is 0.95 fF
(a BUFx4f input). The capacitance is raised by 1.38, because the extraction
of cluster-route-1 gives 0.213 fF/um on those M3 nets against 0.154 fF/um in
the estimate. For a BUFx2 on 165 um of M3 the formula gives 494 ps, against
463 to 562 ps in that run's extracted timing.

The longest wire that keeps the far end at 250 ps, leaving 70 ps of the limit
for detours and extraction:

.. list-table::
   :header-rows: 1

   * - driver
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - BUFx2
     - 82 um
     - 100 um
     - 98 um
     - 107 um
     - 115 um
     - 132 um
   * - BUFx4f
     - 103 um
     - 126 um
     - 136 um
     - 148 um
     - 169 um
     - 188 um
   * - BUFx6f
     - 111 um
     - 137 um
     - 153 um
     - 166 um
     - 195 um
     - 215 um

From this table come three rules, applied after global routing by
``flow/bp_cluster/long_nets.tcl``:

* A net is long when its farthest load lies more than 100 um (Manhattan) from
  its driver. That is what the smallest buffer drives on M3 within 250 ps,
  and on M2 it stays under the 320 ps limit up to 99 um, so a shorter net is
  safe on any layer.
* Repeaters stand at most 150 um apart, about what a BUFx4f drives on M5,
  the weakest of the upper layers, within 250 ps (148 um).
* The repair that places them aims at 256 ps (a slew margin of 20%).

Long nets are then routed again with the signal layers narrowed to M5 to M7.
The global router offers a layer range for clock nets only, and its
incremental mode reroutes only nets whose pins moved or that have no route,
so the script rebuilds each long net under its own name inside one
incremental route. Their pins on M1 and on the tiles' M4 are reached by via
stacks. Where the narrowed range has no room, the router puts an edge on the
nearest layer below it, which is why about a third of the long wiring stays
on M4.

At global route the script takes the long wiring on M2 and M3 from 22.8% to
4.7% and the worst slew at SS from 314 to 254 ps (run cluster-grt-1). Neither
figure was over the limit there, because the misses of cluster-route-1
appeared only after detailed routing and extraction, so the rules above are
proven only by the next routed run.

Two further rules follow from release-1, where 11 pins at SS and 17 at FF
still ended 0.1 to 7.6 ps over the 320 ps limit once extracted, on
fan-outs of the pixel buffers' read pointer that the global-route estimate
had under it, and where ``pix_ready`` drove 142 um of low-metal wire to its
first buffer itself (77 ps at SS, setup -29.5 ps into ``pix_data``):

* Every ``repair_design`` of the cluster keeps 20% of the slew limit
  (``SLEW_MARGIN``), so it aims at 256 ps, and the flow's own mode caps
  fan-out at 32. With 10% and no cap, cluster-route-6 still left one net of
  82 loads (the pixel buffers' entry selects, on a ``BUFx24``) at 323 ps at
  SS and 352 ps at FF. The kit's FF inputs load up to 1.8 times as much as
  at SS, so a wide net's far loads see more slew at FF.
* A port whose net reaches further than 100 um gets a ``BUFx12f`` 3 um inside
  its pin after the clock tree (``flow/bp_cluster/port_buffers.tcl``). The
  long part of the wire is then the buffer's, without a port, and the rules
  above move it to M5 to M7. Clock ports keep their trees. The flow then
  repairs timing once more on the new global route, since the stock repair
  of that stage runs before the long nets move.

Parasitic estimates
-------------------

Before extraction the flow estimates wire parasitics with the per-layer R and
C of the technology set-up (:doc:`tech_setup`), fitted to sign-off's
extraction of tile-route-3 and cluster-route-1. The specification asks that,
on the final routed tile and top, the estimate of each net of more than 20 um
lies within 5% of extraction in the median and within 15% for 90% of the
nets, taken by each net's main layer (the layer with the most routed wire),
and that each stage's worst setup slack lie no further above sign-off's than
that stage's margin. ``make bp_tile-correlate`` and ``make
bp_cluster-correlate`` check both and fail on a miss.

Both estimates, recomputed with the fitted values on the routed databases of
those two runs against sign-off's SPEF, give the median error and the share of
nets within 15%:

.. list-table::
   :header-rows: 1

   * - level, main layer
     - nets
     - global route, median
     - global route, within 15%
     - placement, median
     - placement, within 15%
   * - tile M2
     - 86
     - -2.5%
     - 75.6%
     - +0.6%
     - 87.2%
   * - tile M3
     - 1,643
     - -0.7%
     - 73.8%
     - -0.1%
     - 72.6%
   * - tile M4
     - 239
     - +5.4%
     - 66.9%
     - +3.9%
     - 72.8%
   * - tile M5
     - 644
     - -5.8%
     - 46.0%
     - -5.0%
     - 43.3%
   * - tile M6
     - 3
     - +29.5%
     - 33.3%
     - +24.2%
     - 33.3%
   * - top M2
     - 976
     - +2.4%
     - 77.9%
     - +0.1%
     - 81.4%
   * - top M3
     - 914
     - +0.7%
     - 70.5%
     - +0.7%
     - 80.6%
   * - top M4
     - 1,505
     - -5.1%
     - 70.2%
     - -4.4%
     - 71.0%
   * - top M5
     - 98
     - +6.0%
     - 52.0%
     - +10.8%
     - 40.8%
   * - top M6
     - 521
     - +0.0%
     - 64.5%
     - -6.5%
     - 59.1%
   * - top M7
     - 8
     - +2.5%
     - 62.5%
     - -14.7%
     - 37.5%

No layer meets the 90% within 15%, so the capacitance target is open at both
levels. The fit can only move each layer's median. The spread comes from
extraction itself, where the coupling to neighbours changes from net to net.
For example, in the tile two M5 nets of 25 and 30 um extract at 2.5 and 7.9
fF. Where the two levels pull a layer in opposite directions (M4 and M5), no
single value brings both medians within 5%. The fit places those layers
midway, about 5.5% off at each level.

Each stage's slack against sign-off, in func mode at SS. The stage figures
come from the stage reports of tile-route-3 and cluster-route-1, which ran
with the platform's layer RC. The top's placement figure is its flow-mode
table:

.. list-table::
   :header-rows: 1

   * - stage
     - margin
     - tile
     - top
   * - placement
     - 40 ps
     - +30.5 ps
     - -48.5 ps
   * - clock tree
     - 45 ps
     - +12.7 ps
     - -24.2 ps
   * - global route
     - 50 ps
     - -4.1 ps
     - +21.7 ps

Every stage is within its margin. The technology set-up derives the margins.
Under the fitted RC the same databases read up to 31.6, 39.7 and 46.0 ps
above sign-off, so the stage figures of the next routed runs will sit higher
than these.

**Release run.** The final routed tile and top of run release-2, with the
fitted RC, from ``make bp_tile-correlate`` and ``make bp_cluster-correlate``
inside its ``make signoff`` (the full tables, with the placement estimate,
are in the run's record). Global-route estimate against extraction, nets over
20 um of routed wire:

.. list-table::
   :header-rows: 1

   * - level
     - main layer (nets)
     - median error
     - 90th percentile of the error
     - nets within 15%
   * - tile
     - M2 (76), M3 (1,743), M4 (224), M5 (713), M6 (5)
     - -2.2, -1.9, +5.3, -7.9, +6.1%
     - 15.5, 23.0, 37.1, 32.5, 40.3%
     - 89.5, 72.7, 66.1, 50.1, 60.0%
   * - top
     - M2 (1,190), M3 (1,037), M4 (1,347), M5 (64), M6 (808), M7 (8)
     - +5.8, +10.9, -3.3, +0.2, -1.1, +1.0%
     - 26.4, 76.3, 22.5, 52.5, 26.4, 21.0%
     - 72.0, 51.7, 74.0, 59.4, 67.8, 50.0%

Six of eleven groups have their median within 5%, and none has 90% of its
nets within 15%: the target stays missed (open). A refit on closure-1's
routed levels, judged on the same nets, would bring seven of ten groups'
medians within 5% and none to 90% within 15% (correlate-2): M3 reads 1.9%
low in the tile and 9.7% high in the top under one value, so no single
value serves both. Each stage's worst setup slack above sign-off's, in ps,
against the margin:

.. list-table::
   :header-rows: 1

   * - stage
     - margin
     - tile
     - top
   * - placement
     - 40 ps
     - +28.2
     - -21.5 (flow mode)
   * - clock tree
     - 45 ps
     - -0.8
     - +34.0
   * - global route
     - 50 ps
     - +0.3
     - +40.1

Every stage is within its margin at both levels. In release-1 the top's
clock-tree stage was 76.8 ps above sign-off, because the tile clock trunk's
estimate to the far tiles was slower than its routed delay; the ECO's clock
balance on the extracted wires has corrected that since closure-1.

RTL freeze
----------

The RTL was frozen at commit 8d98d8f. A later RTL change needs a reason from
a report, a review or a failing test. Both benches cover 100% of lines and
branches, and CI fails below 90%. The first routed pass of both levels (runs
tile-route-3 and cluster-route-1) left two setup misses at SS in ``func``
after extraction, both in the spine. Their fixes and one later change that
sign-off's RTL comparison called for are the only changes to the RTL since
the freeze. The tile's RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - change
     - reason, from the run named
   * - ``sino_ready``, ``pix_valid`` and ``reg_ack`` each take the reset from
       a copy of its own of a third reset flop behind the synchronizer
       (``reset_sync``, ``top_reset``, ``top_input``, ``top_output``,
       ``top_regs``); the reset takes effect one edge later
     - -14.0 ps from ``u_reset.u_core_sync.sync_rst_n`` to ``pix_valid``.
       The one last stage sat about 250 um from the pixel pins, and
       ``pix_valid`` is the AND of its register and that reset, so the path
       crossed the die inside the output budget.
   * - each tile's pixel buffer in the spine holds its oldest beat in a head
       register (``top_output``)
     - -5.0 ps from ``u_output.read_pointer[12]`` to
       ``u_output.pix_data[57]``. A binary read pointer decoded a 6:1 read
       mux for 75 bits in each tile before the merge and the port's skid
       mux: eight cells and four buffers after the pointer, among them a
       BUFx2 that drove 17 loads in 157 ps (cluster-route-1).
   * - the five entries of each tile's pixel buffer are packed registers,
       written and read by comparing the pointer with each entry's number
       (``top_output``); a pointer outside the entries reads 0
     - sign-off's comparison of the netlist with the RTL (``rtl``) found no
       partner for 2,254 of the buffer's registers in cluster-route-3 and
       cluster-route-5. With the pointer read of the head register change,
       synthesis inferred a memory and merged its ports into two words of
       1,280 bits, while sign-off maps it as 40 words of 64 bits. As
       registers the entries keep their names: the synthesized netlist then
       passes the comparison (run cluster-rtl-4), with 28,886 cells against
       28,189 and the same area.

No change adds a cycle or changes what is seen at the ports, so the
interface, the minimum reset lengths and the throughput figures stay as they
were. At placement (run cluster-rtl-3, against the placed database of
cluster-route-1) the slack to ``pix_valid`` went from -62.6 to +127.4 ps and
the read side into ``pix_data`` from +100.8 to +395.8 ps. Neither miss has
been routed and extracted since.

The first routed pass gives the cluster this L-shaped outline:

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - bounding box
     - 539.46 x 359.64 um (194,011 um2)
   * - notch at the upper right
     - 215.78 x 161.84 um (34,922 um2)
   * - die area of the L
     - 159,089 um2
   * - tile die
     - 94.554 x 157.410 um, core 94.014 x 156.870 um at 52.3%
