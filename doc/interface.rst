Interface of bp_cluster and bp_tile
===================================

This page gives everything that can be seen at the ports and registers of the
cluster and of one tile. The testbenches and the reference model in ``model/``
are written from it. Times are in cycles of ``clk`` unless a port belongs to
``reg_clk``. All buses are little-endian (bit 0 is the least significant).

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - notes
   * - sinogram sample
     - 16-bit two's complement
     - full scale -32768 to +32767
   * - pixel
     - 16-bit two's complement
     - mean of the 32 views' backprojection, see "Pixel values"
   * - ``ANGLE_START``
     - 16-bit unsigned fraction of a turn
     - 0x10000 would be 360 degrees; 0x4000 is 90 degrees
   * - ``ANGLE_STEP``
     - 16-bit two's complement fraction of a turn
     - -180 to just under +180 degrees; 0xFC00 is -5.625 degrees
   * - level-view phase
     - 17-bit unsigned fraction of a turn
     - internal to the angle unit
   * - cos, sin
     - 16-bit two's complement, 14 fraction bits (Q2.14)
     - 1.0 is 16384
   * - bin position
     - parent bin index plus an 8-bit fraction
     - fraction truncated toward minus infinity

Sinogram layout
---------------

A subimage is 32x32 pixels. Its sinogram has 32 views of 48 bins. Bin ``b`` of a
view at angle ``theta`` is the line integral along ``t = b - 23.5`` (in pixels),
where ``t = X cos(theta) + Y sin(theta)`` and ``(X, Y) = (x - 15.5, y - 15.5)``
for pixel column ``x`` and row ``y``. The same convention holds at every level:
a subimage of width ``W`` has ``3W/2`` bins, and bin ``b`` lies at
``t = b - 3W/4 + 0.5`` from the subimage's centre.

A view travels as six beats of 128 bits. Beat ``k`` of view ``v`` carries bins
``8k`` to ``8k+7``, bin ``8k+i`` in bits ``[16i+15:16i]``. A subimage is 192
beats, view 0 first, and within a view beat 0 first.

Level-view angles
-----------------

The cluster holds 60 angles, one for each view of each level. Level ``l`` (0 to
3) has ``32 >> l`` views. Table entry ``e = base(l) + i`` with
``base = 0, 32, 48, 56`` belongs to view ``i`` of level ``l``. Its phase, in
units of 2^-17 turn, is::

    phase(l, i) = (2*START + (2^l - 1)*STEP + i * 2^(l+1) * STEP) mod 2^17

where ``STEP`` is taken as signed (0xFC00 is -1024), so that a level-``l`` view lies midway between the two level-``l-1`` views that
it merges. The angle unit turns each phase into cos and sin with a 16-step
rotation CORDIC:

1. ``q = phase[16:15]`` and ``r = phase[14:0]``.
2. ``x = 159188`` (the CORDIC gain 0.607253 with 18 fraction bits), ``y = 0``,
   ``z = r << 3`` (units of 2^-20 turn).
3. For ``k = 0`` to ``15``: with ``d = +1`` if ``z >= 0`` else ``-1``, update
   ``x, y, z = x - d*(y >>> k), y + d*(x >>> k), z - d*A[k]`` in one step,
   where ``A[k] = round(atan(2^-k) / (2 pi) * 2^20)``. All arithmetic is
   two's complement on 21 bits, and ``>>>`` is an arithmetic shift.
4. ``c = (x + 8) >>> 4`` and ``s = (y + 8) >>> 4``, each taken as 16 bits.
5. By quadrant ``q`` = 0, 1, 2, 3: ``(cos, sin)`` = ``(c, s)``, ``(-s, c)``,
   ``(-c, -s)``, ``(s, -c)``.

``A[k]`` for k = 0 to 15 is 131072, 77376, 40884, 20753, 10417, 5213, 2607,
1304, 652, 326, 163, 81, 41, 20, 10, 5.

Pixel values
------------

Each tile computes its pixels in four steps, exactly as below. ``>>>`` is an
arithmetic shift, so every drop of low bits rounds toward minus infinity.

Linear interpolation of view samples ``s[]`` at a position whose integer part
is ``i`` and whose 8-bit fraction is ``f``::

    interp(s, i, f) = s[i] + (((s[i+1] - s[i]) * f) >>> 8)

The result lies between ``s[i]`` and ``s[i+1]``, so it fits in 16 bits.

**Decimation passes.** Pass ``n`` (1 to 3) takes every subimage of width
``W = 64 >> n`` (32, 16, 8) at level ``l = n - 1`` and makes four children of
width ``W/2`` at level ``n``. Child quadrant ``q`` (0 to 3) has ``qx = q & 1``
and ``qy = q >> 1``, with signs ``sx = 2qx - 1`` and ``sy = 2qy - 1``; the
child of parent ``c`` has index ``4c + q``. Child view ``j`` merges parent
views ``2j`` and ``2j+1``. For child bin ``b`` (0 to ``3W/4 - 1``) and parent
view ``v`` with table entry ``(cos_v, sin_v)``::

    D_v = sx*cos_v + sy*sin_v
    P_v = (b + 3W/8) * 2^14 + D_v * (W/4)
    i_v = P_v >>> 14
    f_v = (P_v >>> 6) & 255
    child[b] = (interp(s_2j, i_2j, f_2j) + interp(s_2j+1, i_2j+1, f_2j+1)) >>> 1

The position ``P_v`` is exact until the final truncation, because ``W/4`` is a
power of two.

**Backprojection.** After pass 3 there are 64 subimages of 4x4 pixels, each
with four views of six bins. Subimage ``c3 = 16*q1 + 4*q2 + q3``, where ``qn``
is the quadrant taken in pass ``n``, covers columns ``X0`` to ``X0+3`` and rows
``Y0`` to ``Y0+3`` of the tile's subimage with::

    X0 = 16*qx1 + 8*qx2 + 4*qx3
    Y0 = 16*qy1 + 8*qy2 + 4*qy3

For pixel column ``k`` and row ``r`` (0 to 3) of that subimage and level-3 view
``h`` (table entry ``56 + h``)::

    T_h = (2k - 3)*cos_h + (2r - 3)*sin_h
    P_h = T_h + 5 * 2^14
    i_h = P_h >>> 15
    f_h = (P_h >>> 7) & 255
    pixel = (interp(s_0, i_0, f_0) + interp(s_1, i_1, f_1)
             + interp(s_2, i_2, f_2) + interp(s_3, i_3, f_3)) >>> 2

Each pass halves the sum of two views and the last step quarters four, so a
pixel is the mean of the 32 views' contributions and cannot wrap: a sinogram
held at +32767 gives pixels of +32767, and one at -32768 gives -32768.

Position bounds. For every angle and quadrant, ``i_v`` and ``i_v + 1`` lie
inside the parent's bins (the tightest case is pass 3 at 45 degrees, with 0.17
bin to spare), and ``i_h`` lies in 0 to 4. No clamping is needed or done.

The model ``model/hbp.py`` implements these steps and writes the expected
outputs of every test case.

bp_cluster ports
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 38
     - ``clk``, ``reg_clk``
     - scan chains; see "Scan"
   * - ``sino_valid``, ``sino_ready``
     - in, out
     - 1, 1
     - ``clk``
     - sinogram handshake
   * - ``sino_data``
     - in
     - 128
     - ``clk``
     - eight samples
   * - ``sino_tile``, ``sino_view``, ``sino_beat``
     - in
     - 3, 5, 3
     - ``clk``
     - tags: target tile, view 0 to 31, beat 0 to 5
   * - ``pix_valid``, ``pix_ready``
     - out, in
     - 1, 1
     - ``clk``
     - pixel handshake
   * - ``pix_data``
     - out
     - 64
     - ``clk``
     - four pixels, column ``pix_x + i`` in bits ``[16i+15:16i]``
   * - ``pix_tile``, ``pix_y``, ``pix_x``
     - out
     - 3, 5, 5
     - ``clk``
     - source tile, row, first column (a multiple of 4)
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 5 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - ``reg_clk``
     - register request and acknowledge
   * - ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 12, 32
     - ``reg_clk``
     - write enable, byte address, write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high

Sinogram input
~~~~~~~~~~~~~~

A beat is transferred at a rising edge of ``clk`` where ``sino_valid`` and
``sino_ready`` are both high. The front-end must hold a beat and its tags
until it is transferred. ``sino_ready`` comes straight from a register and
depends only on the room in a two-entry buffer at the port, never on the tags.

The front-end sends a subimage as 192 consecutive beats for one tile, in the
order of "Sinogram layout". Beats of different subimages must not interleave.
Any order of tiles is allowed; the throughput figures assume the rotation 0,
1, ..., 7, 0, ... with one subimage per tile per batch.

The cluster forwards the first beat of a subimage only when its tile has
buffer A free, its ``TILE_ENABLE`` bit is 1 and no angle commit is pending
(see "Angle commit"). A first beat for a busy tile therefore waits at the head
of the port buffer, and ``sino_ready`` falls once the buffer is full. A first
beat for a disabled tile waits there in the same way, until the bit is set
again. The other 191 beats follow without a further check.

Order errors. The port expects ``(view, beat)`` to count 0,0 to 31,5 and the
tile tag to stay the same through a subimage. A beat that breaks this order is
discarded and sets ``ERROR.ORDER``. The order is checked at the head of the
port buffer, so beats ahead of a bad beat are handled as usual, and
``ERROR.ORDER`` is set one cycle after the bad beat reaches the head. Once
that bit is set, the port discards
every beat until ``rst_n``, because the tiles' buffers can no longer be
trusted. The beat is still accepted (``sino_ready`` behaves as usual), so the
front-end never hangs on a bad stream.

Pixel output
~~~~~~~~~~~~

A beat is transferred at a rising edge where ``pix_valid`` and ``pix_ready``
are both high. Once ``pix_valid`` is high the beat and its tags hold until it
is transferred. ``pix_ready`` may fall at any time for any number of cycles.

Each tile delivers its 256 beats of a subimage in the order ``c3`` ascending,
then row ``r`` ascending, so ``pix_y`` and ``pix_x`` follow the subimage
layout of "Pixel values". Beats of different tiles interleave. The order
between tiles is chosen by the merge: among the tiles with a beat waiting,
the one whose current subimage started its output first is served, and any
free cycle goes to the next oldest. Every pixel leaves exactly once.

Back-pressure holds only backprojection. While ``pix_ready`` is low, every
tile keeps taking sinograms and running passes, and a tile whose last rows
wait at the port starts the passes of its next subimage as soon as the last
row of the current one is issued. When the stall ends, the first beat of such
a subimage is therefore not delayed by its passes. With ``pix_ready`` high from
the end of a stall and no other tile sending, the first beat of a subimage
whose passes ended during the stall is transferred at most 26 cycles after
the first beat that leaves after the stall. Up to 16 beats of the earlier
subimage leave first (two in the port's buffer, six in the spine's buffer for
the tile and eight in the tile's FIFO). The 26 cycles count the credit loop
and one row's way through the tile and the spine, in edges after the first
transfer:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 1
     - the spine moves the tile's next buffered beat toward the port and
       registers ``px_credit``
   * - 2, 3
     - the tile registers the credit and counts a free row
   * - 4
     - the first row of the waiting backprojection is issued
   * - 20
     - the row is complete: its second view pair is issued one cycle after
       the first and reaches pack 15 edges after its issue
   * - 21, 22
     - the row enters the tile's FIFO, and the tile sends it on ``px_``
   * - 23, 24
     - the spine's port register and the tile's buffer in the spine
   * - 25
     - the merge moves the beat into the ``pix_`` port register
   * - 26
     - the beat is transferred

Register port
~~~~~~~~~~~~~

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
and holds all four until it sees ``reg_ack`` high at a rising edge of
``reg_clk``; that edge completes the transfer. ``reg_ack`` is high for exactly
one cycle, and for a read ``reg_rdata`` is valid in that cycle. ``reg_req``
may stay high into the next cycle for a new request. The access itself is
made in the core clock domain. A transfer completes within eight ``reg_clk``
cycles of the cycle in which ``reg_req`` is presented, while the core is out
of reset. Byte addresses must be multiples of 4; bits ``[1:0]`` are ignored.
``reg_clk`` may stop while no transfer is in progress.

A request is carried to the core domain only while both domains are out of
reset. While ``rst_n`` is asserted a request waits; it is completed after the
core leaves reset, and then acts on the reset register values. A request
whose access the core made before ``rst_n`` took effect completes with that
access, even while ``rst_n`` is still asserted, and a read then returns the
value from before the reset.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x48420100
     - identification and version
   * - 0x004
     - ``ANGLE_START``
     - RW
     - 0
     - [15:0] angle of level-0 view 0
   * - 0x008
     - ``ANGLE_STEP``
     - RW
     - 0x0400
     - [15:0] angle between level-0 views, signed
   * - 0x00C
     - ``COMMIT``
     - RW
     - 0
     - write: any value requests a commit; read: [0] commit pending, [1]
       broadcast in progress
   * - 0x010
     - ``TILE_ENABLE``
     - RW
     - 0xFF
     - [7:0] a tile whose bit is 0 takes no new subimage
   * - 0x014
     - ``STATUS``
     - RO
     - 0
     - [7:0] tile ``t`` holds a subimage (as its ``st_busy``). A first
       beat waiting at the port and pixels in the spine's buffers do not
       count. ``SUBIMAGES`` confirms that a subimage has left.
   * - 0x018
     - ``ERROR``
     - RO
     - 0
     - [0] ``ORDER``; [15:8] tile load order error; [23:16] angle write to a
       busy tile. All bits hold until ``rst_n``.
   * - 0x01C
     - ``SUBIMAGES``
     - RO
     - 0
     - [31:0] subimages whose last pixel beat has left the cluster, wrapping
       from 0xFFFFFFFF to 0

Bits outside a register's fields read 0, and writes to them are ignored.
Reads of an unlisted address return 0, writes to it are ignored, and both are
acknowledged. Writes to RO registers are ignored. The reset value of
``ANGLE_STEP`` (0x0400, 5.625 degrees) spreads the 32 views over a half turn,
as 512 views a half turn leave after the front-end's four levels.

``SUBIMAGES`` is read once at the end of an acquisition to confirm that every
subimage left the cluster. At 64 subimages per slice it wraps after 67,108,864
slices. The core copies all 32 bits in one cycle, so a read made while the
count advances returns either the whole old count or the whole new one, never
a mix. In release 1.1 the register had 16 bits and wrapped after 1,024 slices;
it was widened by a functional ECO on the routed cluster (:doc:`eco`).

Angle commit
~~~~~~~~~~~~

The tiles use the angles of the last commit. After ``rst_n`` the cluster
commits the reset values by itself. A write to ``COMMIT`` starts a commit:

1. The input port holds the next first beat of a subimage, even for a tile
   that has buffer A free. Beats of a subimage already started still flow.
2. When no beat is in the distribution pipeline and every tile is idle
   (``STATUS`` reads 0), the angle unit copies ``ANGLE_START`` and
   ``ANGLE_STEP`` and broadcasts all 60 entries to the tiles. The broadcast
   takes about 970 cycles, 960 of them in the CORDIC.
3. The port then releases first beats again.

So every subimage is computed with the angles in force when its first beat
left the port. Writes to ``ANGLE_START`` and ``ANGLE_STEP`` act only at the
next commit; a write during a broadcast does not disturb it. A ``COMMIT``
write while a commit is pending is merged into it. A ``COMMIT`` write during a
broadcast starts a further commit after it, with the values then in the
registers.

Resets
------

Each reset is asserted and released synchronously to its own clock, through a
two-stage synchronizer and a third flop that is copied: one copy for the
logic and one beside the pins of each of ``sino_ready``, ``pix_valid`` and
``reg_ack``. All copies sample the synchronizer's second stage, so they are
equal in every cycle, and the logic behind a port and the port's ready, valid
or acknowledge output change at the same clock edge. The reset therefore
takes effect three edges after the raw reset changes, in both directions.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - every control flop of the core domain, in the spine and in all
       tiles, returns to its reset value, apart from the register port's
       acknowledge (see "Register port"); ``sino_ready`` and ``pix_valid``
       fall (see below). Beats inside the cluster are lost. The registers
       return to their reset values and a commit of the reset angles
       follows, during which the port takes beats into its buffer but holds
       first beats.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - the register port returns to idle and ``reg_ack`` falls just after
       the third ``reg_clk`` edge after the reset falls. The core clears its
       acknowledge of the register port, and the rest of the core domain
       and the registers are untouched. A request in flight is abandoned; if
       it had reached the core, a write has been made.
   * - both
     - 4 cycles of each clock, overlapping
     - as both rows above

Because assertion is synchronous, ``sino_ready`` and ``reg_ack`` fall just
after the third rising edge of their clock after the raw reset falls. Each
is the AND of its register and the port's own copy of the third reset flop.
A transfer can
complete at that edge or earlier, and is then lost with the rest of the
domain's contents (a register write may have been made), since the logic
behind the port is reset at the next edge. No transfer completes after it
until the reset has ended. ``pix_valid`` falls with ``sino_ready``.

After power-up and after scan shift, both resets must be asserted, each for
at least its minimum length with its clock running, before either port is
used. The register port's request flops are not defined until ``reg_rst_n``
has been asserted, and after a shift every flop holds shifted data.

After release, ``sino_ready`` rises at the third ``clk`` edge, so a beat
presented in the first cycle after release is taken at the fourth edge. First
beats then wait at the port until the reset angles have been broadcast (see
"Angle commit"). A request presented in the first ``reg_clk`` cycle after
``reg_rst_n`` is released is served. The core domain takes no register request
while ``reg_rst_n`` is asserted, which it sees through a synchronizer of its
own, so a request captured while the register side leaves reset is never
acted on half-formed.

The spine drives each tile's ``rst_n`` from a register next to the tile, one
cycle behind the spine's own reset, and the tile registers it once more at
its pin.

Scan
----

``scan_en`` is 0 in functional mode. In shift mode it is 1, both clocks run at
10 ns, and ``rst_n`` and ``reg_rst_n`` are held high. Scan chains are inside
one clock domain each.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - contents
   * - ``4t`` to ``4t+3``
     - ``clk``
     - the four chains of tile ``t``
   * - 32 to 36
     - ``clk``
     - spine flops, one stripe of the spine each, from the left
   * - 37
     - ``reg_clk``
     - register port flops

Until the chains are stitched, ``scan_out`` is tied to 0.

bp_tile ports
-------------

All tile ports sit on the bottom edge of the tile's abstract. Every input is
registered inside the tile next to its pin and every output comes from a
register next to its pin.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock; synchronous reset, active low, from a spine register
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``in_valid``, ``in_data``, ``in_view``, ``in_beat``
     - in
     - 1, 128, 5, 3
     - one load beat
   * - ``in_free``
     - out
     - 1
     - one-cycle pulse: buffer A may be loaded with one subimage
   * - ``ang_valid``, ``ang_index``, ``ang_cos``, ``ang_sin``
     - in
     - 1, 6, 16, 16
     - angle table write
   * - ``cfg_enable``
     - in
     - 1
     - quasi-static; 0 stops new ``in_free`` pulses
   * - ``px_valid``, ``px_data``, ``px_y``, ``px_x``, ``px_last``
     - out
     - 1, 64, 5, 5, 1
     - one pixel beat; ``px_last`` marks the 256th of a subimage
   * - ``px_credit``
     - in
     - 1
     - one-cycle pulse: one more beat may be sent
   * - ``st_busy``
     - out
     - 1
     - high while a subimage is loading, loaded, in a pass, in
       backprojection, or has pixels not yet sent
   * - ``st_done``
     - out
     - 1
     - one-cycle pulse with the last pixel beat of a subimage
   * - ``st_error``
     - out
     - 2
     - [0] a load beat out of order; [1] an angle write while busy; both hold
       until reset

Reset. ``rst_n`` of a tile is synchronous and must be low for at least one
rising edge of ``clk``; the spine gives it at least four. Like every tile
input it is registered at the pin, so the tile acts on it one edge later: at
the edge after the first edge that samples ``rst_n`` low, every control flop
of the tile returns to its reset value, and it is held there through the edge
after the last edge that samples it low. Then: buffers count as empty,
the pass engine and its clock gate stop (the gate is held open during reset),
the pixel FIFO empties, credits return to six and ``st_error`` clears. The
angle table and the SRAM contents are not cleared.

Load. After reset, and again once pass 3 has read buffer A for the last time,
the tile pulses ``in_free`` (only while ``cfg_enable`` is 1; a pulse withheld
is sent when ``cfg_enable`` returns to 1). The spine then sends the 192 beats
of one subimage with ``in_valid`` high, in order, at any rate. A beat whose
``(view, beat)`` is not the next expected sets ``st_error[0]`` and is written
where its tags point. A beat that arrives while no load is open (no
``in_free`` pulse outstanding) is discarded and sets ``st_error[0]``, because
buffer A may then be in use by a pass.

Angles. A write with ``ang_valid`` high stores ``{cos, sin}`` in entry
``ang_index`` (0 to 59; 60 to 63 are ignored). The spine writes only while the
tile is idle; a write while ``st_busy`` is high is made anyway and sets
``st_error[1]``.

Pixels. After reset the tile holds six credits. It sends a beat only while it
holds a credit, and each ``px_credit`` pulse returns one. The spine's buffer
for each tile has six entries and returns a credit for each beat that leaves
it. Credits hold back only backprojection. Loads, passes and ``in_free`` never
wait for a credit, so a tile with no credit left runs the passes of its next
loaded subimage and holds only that subimage's first row.

Between beats, ``px_data``, ``px_y``, ``px_x`` and ``px_last`` hold the last
beat sent (their value before the first beat after reset is not defined).

Timing bounds. A tile's status follows its cause within four cycles:
``st_busy`` rises within four cycles of the first load beat, and falls
within four cycles of the last pixel beat of an idle tile; ``st_error`` rises within four cycles of its
cause. ``in_free`` comes within eight cycles of pass 3's last read of buffer A
(or of the end of reset, or of ``cfg_enable`` rising with a pulse withheld).
Once a subimage's backprojection has started, a tile that holds a credit
sends its next pixel beat within 24 cycles. For a tile that waits with no
credit, these 24 cycles run from the ``px_credit`` pulse that returns one.

Throughput. At four lanes a tile takes 1,819 cycles between the
starts of consecutive subimages when pixels leave without waiting, against
the specification's 8,700/LANES + 200 = 2,375 (see the specification).
