Interface specification
=======================

Dumbleyung-DG turns the 1080p60 RGB stream from the scaler into one 10-bit depth
map per frame in the frame buffer. This note gives everything that is seen at
its ports and registers, in enough detail to build a bit-exact model and a
testbench from it. The frame-level reference model (``model/``) follows it line
by line. Sizes and register offsets also stand in ``rtl/dg_pkg.sv``.

All arithmetic below is on integers. ``>>`` on a signed value is an arithmetic
shift (it rounds towards minus infinity), ``clamp(v, lo, hi)`` limits ``v`` to
``[lo, hi]``, and ``//`` is integer division rounding down.

Ports
-----

.. list-table:: Top level ``dg_top``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - core clock (115 MHz) and its reset, asserted low, asynchronous
   * - ``vid_data``
     - in
     - 48
     - clk
     - two pixels, pixel 0 in [23:0] and pixel 1 in [47:24], each R [23:16], G [15:8], B [7:0]
   * - ``vid_valid``, ``vid_sof``, ``vid_eol``
     - in
     - 1
     - clk
     - pair valid, first pair of a frame, last pair of a line (both qualified by ``vid_valid``)
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - clk
     - AXI4 master, 128-bit data, 32-bit address, 2-bit ID (see `Frame-buffer master`_)
   * - ``pass_in``, ``pass_out``
     - in, out
     - 272
     - clk
     - display read-return bus, delayed by exactly two ``clk`` cycles, no reset
   * - ``hclk``, ``hresetn``
     - in
     - 1
     -
     - AHB fabric clock (50 MHz) and its reset, asserted low, released in step with ``hclk``
   * - ``ahb_*``
     - 
     - 
     - hclk
     - AHB-Lite slave, 32-bit data, 12-bit address (a 4 KB region selected by ``ahb_hsel``)
   * - ``irq``
     - out
     - 1
     - hclk
     - interrupt, active high level
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, both low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     -
     - scan chains 0 to 11 run through the partitions, 12 to 30 are core-clock chains, 31 is the fabric-clock chain

The AXI4 port drives ``axi_awid``, ``axi_awaddr``, ``axi_awlen``,
``axi_awsize``, ``axi_awburst``, ``axi_awvalid``, ``axi_wdata``, ``axi_wstrb``,
``axi_wlast``, ``axi_wvalid``, ``axi_bready``, ``axi_arid``, ``axi_araddr``,
``axi_arlen``, ``axi_arsize``, ``axi_arburst``, ``axi_arvalid`` and
``axi_rready``. Lock, cache, protection, QoS and region signals are not driven,
and the fabric ties them to normal, non-bufferable, unprivileged, secure data
accesses. The AHB port reads ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,
``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata`` and ``ahb_hready``, and drives
``ahb_hreadyout``, ``ahb_hrdata`` and ``ahb_hresp`` (one bit, 1 = ERROR).
``ahb_hburst`` and ``ahb_hprot`` are accepted and ignored, since every access is
treated alike.

.. list-table:: Partition ``dg_diffuse``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, and the chip reset, which the partition releases through its own synchronizer
   * - ``tin_data``, ``tin_valid``, ``tin_ready``
     - in, in, out
     - 64, 1, 1
     - tile-in link
   * - ``tout_data``, ``tout_valid``, ``tout_ready``
     - out, out, in
     - 40, 1, 1
     - tile-out link
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 3, 3
     - scan

Video input
-----------

A frame is ``LINES`` lines of ``PAIRS`` pairs (register ``GEOMETRY``). A pair
is taken in every cycle with ``vid_valid`` high, and ``vid_valid`` may be high
in every cycle, with no backpressure. ``vid_sof`` marks the first pair of a
frame and ``vid_eol`` the last pair of each line. Gaps of any length may occur
between pairs.

A frame is accepted at its ``vid_sof`` only when all of these hold:
``CTRL.RUN`` is 1, and the frame-end work of the last frame has finished (the
histogram clear after a reset or a dropped frame, or for a kept one the scene
analysis, the prior build and the wait for its luma write responses, which ends
with the start of its tile phase). Pairs before the first accepted ``vid_sof`` after a
reset are ignored. A ``vid_sof`` that arrives during frame-end work drops the
new frame, which writes nothing, and sets ``STATUS.DROP_OVERRUN``. A
``vid_sof`` while ``CTRL.RUN`` is 0 is ignored, except that it ends an
unfinished frame (below). It sets no bit and counts no drop, also during
frame-end work.

With prompt luma write responses the frame-end work has a fixed length. The
table gives the earliest cycle in which a ``vid_sof`` at the port is accepted,
counted from the cycle in which the event that starts the work is at the port.

.. list-table::
   :header-rows: 1

   * - Frame-end work
     - Counted from
     - Earliest accepted ``vid_sof``
   * - scene analysis and prior build of a kept frame
     - its last pair
     - 4,153 cycles later
   * - scene analysis of a kept frame under ``TEMPLATE_LOCK``, no prior build
     - its last pair
     - 569 cycles later
   * - histogram clear after a complete frame that is dropped
     - its last pair
     - 293 cycles later
   * - histogram clear after a geometry error
     - the pair or ``vid_sof`` that breaks the geometry
     - 261 cycles later
   * - histogram clear after a core reset
     - the cycle in which the core leaves reset
     - 257 cycles later

A frame is dropped, and ``STATUS.DROP_GEOMETRY`` set, when a line ends with a
pair count other than ``PAIRS``, when a line runs past ``PAIRS`` pairs, or when
``vid_sof`` arrives before ``LINES`` lines have ended. The video input then
ignores pairs until the next ``vid_sof``. The ``vid_sof`` that ends an
unfinished frame starts no frame and counts no drop of its own. A frame whose
``LINES`` lines have ended correctly is complete, and pairs after that are
ignored until the next ``vid_sof``.

A complete frame is also dropped if the tile phase of an earlier frame is
still running when it completes, or if the luma writer overflowed during it
(see `Luma plane`_). An accepted frame that is dropped sets one drop bit:
``DROP_GEOMETRY`` for a geometry error, else ``DROP_LUMA`` for a luma
overflow, else ``DROP_OVERRUN``. ``DROP_LUMA`` and ``DROP_OVERRUN`` are set
when its last line ends. Such a frame changes nothing but the luma plane that
it was being written into, the status bits and the histograms, which are
cleared. A ``vid_sof`` dropped during frame-end work is a drop of its own and
sets ``DROP_OVERRUN``.

Luma and downscaling
--------------------

Each pixel's luma is ``Y = (77 R + 150 G + 29 B + 128) >> 8``. The downscaled
image has ``W = PAIRS`` columns and ``H = LINES / 2`` rows:

``L[y][x] = (Y(2x, 2y) + Y(2x+1, 2y) + Y(2x, 2y+1) + Y(2x+1, 2y+1) + 2) >> 2``

where ``Y(c, r)`` is the luma of pixel column ``c`` (pair ``c // 2``, pixel
``c % 2``) of input line ``r``.

Histograms
----------

Both histograms hold 16 x 16 bins of 32 bits: 16 row bands by 16 classes. A
downscaled row ``y`` lies in band ``(y * 121) >> 12``, which puts 33 or 34 rows in
each band and 32 rows in band 15 at 540 rows.

The colour histogram counts pair ``i`` of input line ``r`` for even ``i`` and
even ``r``. The pair's average colour is ``R = (R0 + R1) >> 1`` (likewise G and
B), its luma ``Ya`` follows the formula above, and its class is ``hue * 4 +
(Ya >> 6)`` with:

- hue 0 (neutral) when ``max(R, G, B) - min(R, G, B) < 32``
- else hue 1 when B is the largest (B >= G and B >= R)
- else hue 2 when G is the largest (G >= R)
- else hue 3

The band is that of downscaled row ``r / 2``.

The edge histogram counts the 3 x 3 Sobel magnitude of the downscaled image at
every sample ``(x, y)`` with even ``x``, ``2 <= x <= W - 2`` and ``1 <= y <= H -
2``:

- ``gx = (L[y-1][x+1] + 2 L[y][x+1] + L[y+1][x+1]) - (L[y-1][x-1] + 2 L[y][x-1] + L[y+1][x-1])``
- ``gy = (L[y+1][x-1] + 2 L[y+1][x] + L[y+1][x+1]) - (L[y-1][x-1] + 2 L[y-1][x] + L[y-1][x+1])``
- class ``min(15, (|gx| + |gy|) >> 4)``, band of row ``y``

Every count is exact. The single-port histogram memories are read on even
cycles of a free-running two-cycle phase and written on odd ones. A counted
sample that arrives in an odd cycle is held for one cycle, and an update of a
bin that is still in flight is forwarded, so that gaps in ``vid_valid`` never
lose or double a count. Both histograms are cleared (256 cycles) after every
core reset and at the end of every frame, kept or dropped. A ``vid_sof``
dropped as an overrun starts no clear.

Scene analysis
--------------

At the end of every complete, kept frame the scene analyser reads both
histograms, clearing each bin as it reads it. With ``C[b][k]`` the colour and
``E[b][k]`` the edge count of band ``b`` and class ``k``:

- ``sky = sum(C[b][6] + C[b][7], b = 0..5) + sum(E[b][0], b = 0..5)``
- ``ground = sum(E[b][k], b = 10..15, k = 2..15)``
- ``wall = sum(E[b][k], b = 0..9, k = 2..15) + sum(C[b][k], b = 6..9, k = 0..3)``
- ``total = sky + ground + wall + 3``
- ``ws = ((sky + 1) * 256) // total``, ``wg = ((ground + 1) * 256) // total``, ``ww = 256 - ws - wg``

The frame's colour signature is ``s[k] = sum(C[b][k], b = 0..15)`` for each
class. The scene-change flag is set for the first kept frame after a core reset
and when ``sum(|s[k] - p[k]|, k = 0..15) > SCENE_THRESHOLD``, where ``p`` is the
signature of the last kept frame. The signature is then stored as ``p``.

The weights appear in register ``WEIGHTS`` and the flag in
``STATUS.SCENE_CHANGE``.

Templates and the prior
-----------------------

The template store holds a 16 x 16 grid of points ``P[j][i]``, point ``j * 16 +
i`` lying at downscaled column ``64 i`` and row ``36 j``. Each point has four
u10.6 fields: sky, ground and wall depth, written by the host, and the blended
prior, written by the prior builder.

After the scene analysis the prior builder sets the prior of every point to
``(ws * sky + wg * ground + ww * wall + 128) >> 8``. While ``CTRL.TEMPLATE_LOCK``
is 1 it leaves the priors as they are, except for the first kept frame after a
core reset, which always builds them.

The prior at downscaled sample ``(x, y)`` is interpolated from the four points
around it, with ``i = x >> 6``, ``fx = x & 63``, ``j = y // 36``, ``fy = ((y %
36) * 455) >> 8``:

- ``top = prior[j][i] * (64 - fx) + prior[j][i+1] * fx``
- ``bottom = prior[j+1][i] * (64 - fx) + prior[j+1][i+1] * fx``
- ``prior(x, y) = (top * (64 - fy) + bottom * fy + 2^17) >> 18``

which gives an integer depth from 0 to 1024. It reaches 1024 only when a prior
field is 65,504 or more, and the clamp of the initial depth below limits it. ``i + 1`` and ``j + 1`` never pass
15 inside a 960 x 540 frame.

Initial depth and local cues
----------------------------

The first sweep starts from, for every downscaled sample,

``d0(x, y) = clamp(prior(x, y) + ((GAIN_LUMA * (L[y][x] - 128)) >> 6) + ((GAIN_CONTRAST * min(255, M(x, y))) >> 6), 0, 1023)``

where ``M(x, y) = |gx| + |gy|`` is the Sobel magnitude of the edge histogram,
computed with row and column indices clamped to the frame, and the gains are
signed 8-bit register fields. The guide of a sample is ``g = L[y][x] >> 2``.

Diffusion
---------

One pass updates every sample ``p`` of the frame from its eight neighbours
``q`` that lie inside the frame:

- ``w(q) = LUT[|g(q) - g(p)| >> 2]``, a 4-bit weight, halved (``>> 1``) for the four diagonal neighbours
- ``S = sum(w(q) * (d(q) - d(p)))``, 18 bits signed
- ``d'(p) = clamp(d(p) + ((LAMBDA * S + 1024) >> 11), 0, 1023)``

All samples are updated from the values of the previous pass. A frame's depth
map takes 18 passes, run as three sweeps of six: sweep 0 starts from ``d0`` and
writes plane W0, sweep 1 reads W0 and writes W1, sweep 2 reads W1, and its
result ``x`` goes through the temporal blend into plane D.

Temporal blend
--------------

The filter state ``y`` is u10.6 (16 bits) and the coefficient ``ALPHA`` an
unsigned 8-bit fraction of 256. For each sample of sweep 2's result ``x``:

- ``diff = (x << 6) - y_prev``, 17 bits signed (one guard bit)
- ``product = ALPHA * diff``, 25 bits signed, 14 fraction bits
- ``b = y_prev + ((product + 128) >> 8)``
- ``y = min(max(b, 64 MIN), 64 MAX + 63)``

For a frame with the scene-change flag, ``b = x << 6``, and D[prev] is not
read. MIN and MAX come from ``DEPTH_LIMITS``. The limit applies to every sample
that sweep 2 writes to plane D, in the scene-change frame as in any other.
Sweeps 0 and 1 and planes W0 and W1 are not limited.

``b`` never leaves ``[0, 65535]`` and never passes ``x << 6``. The limit then
places ``y`` in ``[64 MIN, 64 MAX + 63]``, so the display engine, which reads
the upper 10 bits of ``y``, sees a depth from MIN to MAX in every frame. This
includes the first frame after a change of the limits. ``y`` can therefore lie
beyond ``x << 6`` on the side of the limit that moved it.

A sample is raised to ``64 MIN`` first and lowered to ``64 MAX + 63`` second.
With MIN above MAX every ``y`` of the frame is therefore ``64 MAX + 63``. At
the reset value (MIN 0, MAX 1023) the limit leaves every ``y`` as the blend
gives it.

``y`` is written to plane D as it is, and D[prev] is read back as written, so
the next frame's blend starts from the limited state. A change of ``GEOMETRY``
does not reset the filter. The next frame's blend reads D[prev] at its own
coordinates, also where the last map wrote nothing.

Frame buffer layout
-------------------

.. list-table::
   :header-rows: 1

   * - Plane
     - Written by
     - Sample
     - Row pitch
     - Address of sample (x, y)
   * - L[k], k = 0, 1
     - luma writer
     - 8 bits, ``L[y][x]``
     - 1,024 bytes
     - ``LUMA_BASEk + 1024 y + x``
   * - W0, W1
     - tile writer, sweeps 0 and 1
     - 16 bits, depth in [9:0], [15:10] zero
     - 2,048 bytes
     - ``WORK_BASEk + 2048 y + 2 x``
   * - D[k], k = 0, 1
     - tile writer, sweep 2
     - 16 bits, u10.6 state ``y``
     - 2,048 bytes
     - ``DEPTH_BASEk + 2048 y + 2 x``

Samples are little-endian in memory. Bases are 4 KB aligned. Only rows ``0`` to
``H - 1`` and columns ``0`` to ``W - 1`` are ever written, and reads stay
within rows ``0`` to ``H - 1`` of their plane.

The luma plane index starts at 0 after a core reset. A frame's luma is written
into ``L[index]``, and the index toggles when that frame's tile phase starts,
so the next frame is written into the other plane while this one is read. The
depth plane index also starts at 0. The tile phase writes ``D[index]``, reads
D[prev] from the base at which the last completed depth map was written, and
toggles the index when it completes. ``DEPTH_INDEX`` tells the host which plane
holds the last complete map. ``DEPTH_BASE0`` may equal ``DEPTH_BASE1``. The
blend then works in place.

Tile phase
----------

The tile phase of a kept frame starts once its scene analysis and, where one is
made, its prior build are done and every luma burst sent so far, that
frame's and any dropped frame's, has its write response, since a read may pass
a write that has not been answered. No other
tile phase can be running then, because a frame that completes during a tile
phase is dropped. With ``TX = W / 32`` and ``TY = ceil(H / 32)``, tile ``(tx, ty)`` has its
32 x 32 core at downscaled column ``32 tx`` and row ``32 ty``, and spans 44 x 44
samples from ``(32 tx - 6, 32 ty - 6)``. Each sweep visits every tile in raster
order and gives each to the lowest-numbered idle partition. Sweep ``s + 1``
starts only after every write response of sweep ``s`` has arrived. When every
tile of sweep 2 is drained and its write responses are in, the frame is done:
``STATUS.FRAME_DONE`` is set and ``FRAMES.DONE`` counts up.

The tile phase ends, and ``TILE_BUSY`` falls, 3 cycles after the handshake of
the last write response of sweep 2 or 5 cycles after the last tile-out beat of
sweep 2 (see `Partition links`_), whichever is later. ``FRAME_DONE`` is set in
the next cycle. The tile-out beat can be the later one only where the last tile
row reaches below ``H``, since its rows at or below ``H`` are drained without
writes. A frame completes in the third cycle after its last pair is at the port,
and it is dropped as an overrun if ``TILE_BUSY`` is still 1 in that cycle.

The loader fills a tile from the frame buffer with coordinates clamped to the
frame, so samples outside the frame repeat the nearest edge sample. Sweep 0
loads ``d0`` and the guide, computed from a 46 x 46 luma window, and sweeps 1
and 2 load the previous sweep's depth with the guide. The writer writes rows of
the 32 x 32 core and drops rows at or below ``H``.

Partition links
---------------

The tile-in sequence to a partition is 486 beats of 64 bits:

.. list-table::
   :header-rows: 1

   * - Beat
     - Contents
   * - 0
     - range LUT, entry ``k`` in bits [4k+3:4k]
   * - 1
     - LAMBDA [3:0], x_first [13:8], x_last [21:16], y_first [29:24], y_last [37:32], sweep [41:40], tile column [52:48], tile row [60:56]
   * - 2 to 485
     - samples row by row, 11 words a row, word ``w`` holding columns ``4w`` to ``4w + 3``, sample ``k`` in bits [16k+15:16k] as guide [15:10] and depth [9:0]

``x_first`` to ``x_last`` and ``y_first`` to ``y_last`` bound, in tile
coordinates, the samples that lie inside the frame. The partition runs six
passes of the diffusion above with zero weight for any neighbour outside that
window or outside the tile, and leaves samples outside the window unchanged.
Because the halo is six samples wide, the core then equals six passes over the
whole frame.

The tile-out sequence is 256 beats of 40 bits: the core's rows 6 to 37 and
columns 6 to 37 of the tile in raster order, four depths a beat, the ``j``-th in
bits [10j+9:10j].

Every link signal is driven by a flip-flop and captured by a flip-flop at the
other end, ready included. A sender launches a beat only while the ready that it
has captured is high. A beat counts when the receiver captures ``valid`` high.
A receiver holds ready high only while it has room for at least four more
beats, and has a four-entry skid buffer. A partition accepts a new tile only
after the last tile-out beat of the one before.

Seen at the partition's ports, ``valid`` can therefore be high in a cycle only
if ready was high two cycles before. The partition also holds these rules:

.. list-table::
   :header-rows: 1

   * - Signal
     - Behaviour
   * - ``tin_ready``, ``tout_valid``
     - low while ``rst_n`` is low
   * - ``tin_ready``
     - after ``rst_n`` rises, low until the third rising ``clk`` edge and high from that edge on
   * - ``tin_ready``
     - low from the second cycle after the last tile-in beat of a tile until its last tile-out
       beat, and high in the cycle after that beat
   * - ``tout_valid``
     - low until the partition has received a whole tile
   * - ``tout_data``
     - meaningful only with ``tout_valid``. It may change between the beats of a tile, settles in
       the cycle after the last tile-out beat, and then holds until the last tile-in beat of the
       next tile. It also holds from the rise of ``rst_n`` until the first tile is in

Frame-buffer master
-------------------

Every burst is INCR with 16-byte beats (``AxSIZE = 4``, all strobes set), at
most 16 beats, and never crosses a 4 KB boundary.

.. list-table::
   :header-rows: 1

   * - Requester
     - Channel, ID
     - Bursts
   * - luma writer
     - write, ID 0
     - 4 beats, 64 bytes of one luma row
   * - tile loader
     - read, ID 0
     - one row of a tile: 4 luma beats, and in sweeps 1 and 2 also 6 depth beats
   * - tile writer
     - write, ID 1
     - 4 beats, one core row
   * - tile writer
     - read, ID 1
     - 4 beats, one core row of D[prev], in sweep 2 of a frame without a scene change

The loader keeps up to 16 read bursts outstanding. It issues them against the
guaranteed drain of the tile that it is loading, since a loading partition never
stops accepting for long, and ``axi_rready`` is low while its row buffer is
full, for at most 77 cycles. The longest pauses come in sweep 0 of every tile of
the top tile row, while the loader sends the six tile rows above the frame again
from its row store and the next fetched row waits. The tile writer issues a
D[prev] read only when it has room for all of its beats, and a write burst only
when all of its data is held, so it never stalls a channel. Read data of the two
IDs may return in any order relative to each other. The luma writer has priority
on the write address channel.

A write response or read response other than OKAY sets ``STATUS.BUS_ERROR``;
processing goes on.

Luma plane
----------

The luma writer packs downscaled luma into 64-byte bursts of one row, and holds
up to eight beats. On a full 1080p line the downscaler produces one sample a
cycle, so a beat is complete every 16 cycles. The frame-buffer fabric must
therefore take a luma burst, address and all four beats, within 48 cycles from
the last rise of ``axi_awvalid`` before its address handshake to its last W
handshake. ``axi_awvalid`` stays high while write addresses queue, so tile
write addresses that wait ahead of a luma burst count in its 48 cycles. A
longer stall overflows the buffer: the rest of the frame's luma is discarded
and the frame is dropped (see `Video input`_).

Luma write responses may come at any latency. While 255 luma bursts wait for
their responses the luma writer sends no further burst, which overflows its
buffer in the same way.

Registers
---------

The register block is on ``clk``; the AHB slave on ``hclk`` passes each access
across with a four-phase handshake and inserts wait states until it is done.
Only 32-bit accesses are supported. An access with another ``ahb_hsize``, and
every access while the core is in reset, gets a two-cycle ERROR response and has
no effect. Addresses that are not listed read as zero and ignore writes. Bits
outside the listed fields read as zero and ignore writes. Writes to read-only
fields are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44470101
     -
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - RUN [0], TEMPLATE_LOCK [1]
   * - 0x008
     - ``STATUS``
     - see fields
     - 0
     - FRAME_DONE [0], DROP_GEOMETRY [1], DROP_OVERRUN [2], DROP_LUMA [3], BUS_ERROR [4] (each write 1 to clear); SCENE_CHANGE [8], TILE_BUSY [9], FRAME_ACTIVE [10] (read-only). TILE_BUSY is 1 from the start of a tile phase until its end, a cycle before its FRAME_DONE is set. FRAME_ACTIVE is 1 from an accepted ``vid_sof`` until that frame is complete or has a geometry error
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable per bit of STATUS [4:0]
   * - 0x010
     - ``GEOMETRY``
     - RW
     - 0x043803C0
     - PAIRS [10:0], LINES [26:16]
   * - 0x014
     - ``LAMBDA``
     - RW
     - 8
     - LAMBDA [3:0]
   * - 0x018
     - ``RANGE_LO``
     - RW
     - 0x13579BDF
     - LUT entries 0 to 7, entry ``k`` in [4k+3:4k]
   * - 0x01C
     - ``RANGE_HI``
     - RW
     - 0
     - LUT entries 8 to 15, entry ``k`` in [4(k-8)+3:4(k-8)]
   * - 0x020
     - ``ALPHA``
     - RW
     - 64
     - ALPHA [7:0]
   * - 0x024
     - ``CUES``
     - RW
     - 0
     - GAIN_LUMA [7:0], GAIN_CONTRAST [15:8], both signed
   * - 0x028
     - ``SCENE_THRESHOLD``
     - RW
     - 0x8000
     - threshold [19:0]
   * - 0x030, 0x034
     - ``LUMA_BASE0``, ``LUMA_BASE1``
     - RW
     - 0
     - base [31:12]
   * - 0x038, 0x03C
     - ``WORK_BASE0``, ``WORK_BASE1``
     - RW
     - 0
     - base [31:12]
   * - 0x040, 0x044
     - ``DEPTH_BASE0``, ``DEPTH_BASE1``
     - RW
     - 0
     - base [31:12]
   * - 0x048
     - ``DEPTH_LIMITS``
     - RW
     - 0x03FF0000
     - MIN [9:0], MAX [25:16]
   * - 0x050
     - ``WEIGHTS``
     - RO
     - 0
     - ws [8:0], wg [18:10], ww [28:20] of the last analysed frame
   * - 0x054
     - ``FRAMES``
     - RO
     - 0
     - DONE [15:0] depth maps completed, DROPPED [31:16] frames dropped, both wrapping
   * - 0x058
     - ``DEPTH_INDEX``
     - RO
     - 0
     - plane of the last complete depth map [0], one complete map exists [1]
   * - 0x05C
     - ``TILE_CYCLES``
     - RO
     - 0
     - longest residency since reset [15:0], in cycles from a partition's first tile-in beat to its last tile-out beat
   * - 0x800 + 8 n
     - template point n, low
     - RW
     - undefined
     - sky [15:0], ground [31:16]
   * - 0x804 + 8 n
     - template point n, high
     - RW
     - undefined
     - wall [15:0] (RW), prior [31:16] (RO)

``GEOMETRY`` takes PAIRS as a multiple of 64 from 64 to 960 and LINES as an
even number from 8 to 1,080. The reset value is 960 pairs by 1,080 lines.

``DEPTH_LIMITS`` bounds the depth of plane D (see `Temporal blend`_). Every
pair of values is accepted, MIN above MAX included.

The table gives, for each bit of ``STATUS [4:0]``, the cycles from its cause at
the ports to the first cycle in which the register holds the bit.

.. list-table::
   :header-rows: 1

   * - Bit
     - Cause
     - Cycles
   * - FRAME_DONE
     - handshake of the last write response of sweep 2 (see `Tile phase`_)
     - 4
   * - DROP_GEOMETRY
     - the pair or ``vid_sof`` that breaks the geometry
     - 5
   * - DROP_OVERRUN
     - a ``vid_sof`` dropped during frame-end work
     - 5, or 6 when the drop of a frame is decided in the same cycle
   * - DROP_OVERRUN, DROP_LUMA
     - the last pair of a complete frame that is dropped
     - 37
   * - BUS_ERROR
     - handshake of a write or read response other than OKAY
     - 3

A frame's drop is decided 32 cycles after it completes, because its last
edge-histogram update and luma beat land about 20 cycles after that. ``WEIGHTS``
and ``STATUS.SCENE_CHANGE`` take a frame's values at the start of its tile
phase, in the first cycle in which ``TILE_BUSY`` reads 1.

``irq`` is high while any bit of ``STATUS [4:0]`` is set together with its
enable. It is synchronized into ``hclk`` and registered, so it follows a status
change by two to three ``hclk`` cycles.

Writing the low word of a template point only stores it in a holding register.
Writing the high word then writes sky, ground and wall of that point together;
the prior field is left as it is. There is one holding register for all points,
so a high-word write takes the last low word written, whichever point it was
for. Reads return the stored fields directly. The template store is shared by
the host, the prior builder and the loader: a host access waits, with wait
states on AHB, until the memory has a free cycle, and is never refused. A host
write during a tile phase changes the templates for the next frame's prior, not
the prior in use.

Settings that shape a frame's processing are copied when the frame is accepted
at its ``vid_sof``: GEOMETRY, LAMBDA, RANGE_LO, RANGE_HI, ALPHA, CUES,
SCENE_THRESHOLD, DEPTH_LIMITS and the six bases. That copy is used by the video
input, the luma writer and the scene analysis of that frame, and is copied
again when that frame's tile phase starts, for the loader and the writer. A
host write therefore never changes a frame in flight, and changes the first
frame accepted after it.

A write takes part in a frame's copy only if it reaches the register block
before the ``clk`` cycle in which that frame is accepted, which is the second
``clk`` cycle after the one in which its ``vid_sof`` is at the port. A write whose AHB
transfer has completed before ``vid_sof`` therefore always applies to that
frame, and one still in wait states at ``vid_sof`` may apply to that frame or
to the next. A frame's tile phase always takes that frame's copy, since the
next frame can be accepted only from the cycle in which the tile phase starts.
A written DEPTH_LIMITS thus shows first in the map of the next accepted frame,
which is at the latest the third map that completes after the write
(FRAMES.DONE). A tightened limit acts in that map. A relaxed one lets the
filter move towards ``x << 6`` at the blend's own rate, unless the frame is a
scene change. MIN and MAX should be written together, in one access, since a
frame accepted between two writes takes the window in between.

CTRL.RUN is sampled at each ``vid_sof``: clearing it lets the frame in flight
and its tile phase finish, and accepts no new frame. With RUN at 0 after a reset
the block issues no AXI access.

Resets
------

``rst_n`` resets the core: every register in ``dg_regs`` returns to its reset
value, RUN included, the video input waits for the next ``vid_sof``, the tile
phase ends and the AXI master drops all traffic. The frame-buffer fabric is
reset by the same signal, since ``rst_n`` is also ARESETn of this port. The
core leaves reset two ``clk`` cycles after ``rst_n`` rises, and the first cycle
in which a port of the core can take a transfer (a pair on the video input)
counts from there. The histograms are then cleared for 256 cycles before the
first frame can be accepted. While the core is in reset, the AHB slave answers
every access with ERROR; it sees the core reset through a synchronizer, and
answers ERROR until the crossing is ready again, three ``hclk`` cycles at most
after the core leaves reset. The pass-through stages have no reset.

``hresetn`` resets the AHB slave alone. The slave's address-phase logic takes it
directly, so it can accept a transfer in the first ``hclk`` cycle after
``hresetn`` rises, and inserts wait states until the crossing is ready. If the
core is in reset, such an access gets up to two wait states before its two-cycle
ERROR. The core sees ``hresetn`` through a synchronizer: a request that was
pending on the core side is dropped before it reaches a register, and the core
side returns to idle. Core registers and frame processing are kept. ``hresetn``
does not reset ``irq``, which keeps following ``STATUS`` and ``IRQ_ENABLE``.

Each reset must be held low for at least 4 ``hclk`` cycles (80 ns) and at least
8 ``clk`` cycles, which covers the two-stage synchronizers and the handshake in
both directions. Both may be asserted in any cycle and in any order.

Order where requests meet
-------------------------

- Template store: the prior builder, the loader and the host share its one
  port. The prior builder runs only outside a tile phase and the loader only
  inside one, and the host takes any free cycle, so no access is lost. A host
  read of a prior during a prior build returns either the old or the new value.
- Histograms: the video statistics and the scene analyser never overlap; an
  update in flight for a bin is forwarded to the next update of the same bin.
- AXI reads: read data of ID 0 and ID 1 may interleave in any order. Within an
  ID, data returns in order.
- AXI writes: the order between luma and tile bursts is free. Each write's data
  follows its address order.
- Host writes during a tile phase take effect at the next accepted frame (see
  `Registers`_). A write to ``STATUS`` clears the bits written as 1; a status
  event in the same cycle wins, and the bit stays set.
