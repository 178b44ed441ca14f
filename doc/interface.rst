Pompeion-RAS interface
======================

Pompeion-RAS takes a stream of smooth points from the geometry block, splats each point into the pixels of a 64x32-pixel group, and sends the resolved pixels of each group to the output block. This document gives what is seen at the ports and registers, in enough detail to predict every output word. The internal ports between the top and its four slices are specified at the end, because the slice is hardened on its own.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - port
     - dir
     - clock
     - use
   * - ``clk``
     - in
     -
     - core clock, 1.1 GHz (0.909 ns)
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``pclk``
     - in
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``pt_valid``
     - in
     - ``clk``
     - point word valid
   * - ``pt_ready``
     - out
     - ``clk``
     - point word accepted when high together with ``pt_valid``
   * - ``pt_data[127:0]``
     - in
     - ``clk``
     - point word
   * - ``px_valid``
     - out
     - ``clk``
     - pixel word valid
   * - ``px_ready``
     - in
     - ``clk``
     - pixel word taken when high together with ``px_valid``
   * - ``px_data[63:0]``
     - out
     - ``clk``
     - two RGBA8 pixels
   * - ``px_last``
     - out
     - ``clk``
     - last word of a group
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - ``pclk``
     - APB control
   * - ``apb_paddr[11:0]``
     - in
     - ``pclk``
     - byte address
   * - ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - ``pclk``
     - read data
   * - ``apb_pready``
     - out
     - ``pclk``
     - transfer complete
   * - ``apb_pslverr``
     - out
     - ``pclk``
     - transfer error
   * - ``scan_en``, ``test_mode``
     - in
     -
     - scan shift enable and test mode, 0 in functional operation
   * - ``scan_in[12:0]``, ``scan_out[12:0]``
     - in, out
     -
     - scan chains 0 to 7 run through the slices (chain 2s+j is chain j of slice s), 8 and 10 to 12 through the top's ``clk`` flops, 9 through its ``pclk`` flops

Both stream interfaces use the usual valid and ready rules. A word is transferred on a rising edge of ``clk`` at which valid and ready are both high. Once valid is high, the sender holds the word and valid until the transfer. ``pt_ready`` and ``px_valid`` never depend combinationally on ``pt_valid`` or ``px_ready``.

Point words
-----------

Bits 127:126 of a point word give its kind. Fields not listed are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - kind
     - name
     - fields
   * - 0
     - point
     - ``x`` [15:0] and ``y`` [31:16], screen position in 12.4 fixed point (unsigned pixels); ``z`` [47:32], eye depth in 8.8; ``rw`` [63:48], world radius in 8.8; ``R`` [71:64], ``G`` [79:72], ``B`` [87:80], ``A`` [95:88]
   * - 1
     - group start
     - ``gx`` [5:0] and ``gy`` [14:8], the group origin at pixel (64 ``gx``, 32 ``gy``)
   * - 2
     - group end
     - none
   * - 3
     - reserved
     - none, the word is discarded

A group is the words from a group start to the next group end. The unit discards every point or group end that arrives outside a group, every group start that arrives inside a group, and every reserved word. After a core reset the unit is outside a group, so it discards words until the first group start. A group with no points is a valid group and produces a group of zero pixels.

The settings of a group are those of the core's staging copy (``SHAPE`` and ``SCALE``, see the registers) on the edge at which its group start word is accepted. They hold for every point of the group, whatever is written over APB later.

Splatting
---------

All quantities below are integers. Division rounds toward minus infinity, and ``>>`` is an arithmetic shift. Within a group, pixel (i, j) is column i (0 to 63) and row j (0 to 31) counted from the group origin. Its sample position is the pixel center.

Screen radius. With ``S`` the group's viewport scale, ``num = rw * S`` and ``den = 4 * z``:

- ``r6 = 2048`` if ``z = 0`` or ``num >= 2048 * den``,
- otherwise ``r6 = max(32, num / den)``.

``r6`` is the screen radius in 1/64 pixel, clamped to 0.5 and 32 pixels. The radius in 1/16 pixel is ``r16 = r6 >> 2``.

Inverse square. ``r2 = r6 * r6``, ``L = floor(log2(r2))`` (10 to 22), ``n = r2 >> (L - 7)`` (128 to 255), ``m = 32767 / n`` (128 to 255) and ``sh = L - 2``. The pair (``m``, ``sh``) stands for 1024 / ``r2``.

Bounding box. With the point relative to the group origin, ``cx = x - 1024 * gx`` and ``cy = y - 512 * gy`` (1/16 pixel, signed), the pixel box is ``x0 = (cx - r16) / 16``, ``x1 = (cx + r16) / 16``, ``y0 = (cy - r16) / 16`` and ``y1 = (cy + r16) / 16``. The point is dropped if ``x1 < 0``, ``x0 > 63``, ``y1 < 0`` or ``y0 > 31``. Otherwise the box is clipped to the group and widened to whole 2x2 quads: columns ``2 * (max(x0, 0) >> 1)`` to ``2 * (min(x1, 63) >> 1) + 1`` and rows ``2 * (max(y0, 0) >> 1)`` to ``2 * (min(y1, 31) >> 1) + 1``. Every pixel of that box is a sample of the point.

Sample weight. For a sample at pixel (i, j):

- ``dx = 16 * i + 8 - cx`` and ``dy = 16 * j + 8 - cy`` (the box bounds both to at most 536 in magnitude),
- ``d2 = dx * dx + dy * dy``,
- ``t = (d2 * m) >> sh``, which is 64 times the squared distance over the squared radius,
- coverage ``c = 0`` if ``t >= 64``, else ``c = 255`` when ``SHAPE`` is box and ``c = G[t]`` when it is Gaussian,
- weight ``w = (c * A) >> 8``,
- weighted color ``wr = (w * R) >> 8``, ``wg = (w * G) >> 8`` and ``wb = (w * B) >> 8``.

The Gaussian table ``G[t]`` is ``round(255 * exp(-t / 16))``, as listed below (row k holds ``t`` = 8k to 8k+7).

.. code-block:: text

   255 240 225 211 199 187 175 165
   155 145 136 128 120 113 106 100
    94  88  83  78  73  69  64  61
    57  53  50  47  44  42  39  37
    35  32  30  29  27  25  24  22
    21  20  18  17  16  15  14  14
    13  12  11  11  10   9   9   8
     8   7   7   6   6   6   5   5

Accumulation. Each pixel of a group holds four 16-bit sums (``Rs``, ``Gs``, ``Bs``, ``Ws``) that start at zero. Every sample adds to its pixel ``Rs = min(65535, Rs + wr)``, and likewise ``Gs`` with ``wg``, ``Bs`` with ``wb`` and ``Ws`` with ``w``. The four sums saturate independently. Because every term is non-negative, the result does not depend on the order of the samples, so the order in which samples of one group meet on a pixel is free.

Resolve. A pixel with ``Ws = 0`` is (0, 0, 0, 0). Otherwise each color channel is ``255`` if its sum is at least ``Ws`` (possible only after saturation), else ``(256 * Rs) / Ws`` for red, and likewise for green and blue. Alpha is ``min(Ws, 255)``.

Pixel words
-----------

Each group produces exactly 1,024 words on ``px_*``, in the order in which the groups' start words were accepted. Word ``k`` of a group holds row ``k / 32`` and the pixel pair at columns ``2 * (k % 32)`` and ``2 * (k % 32) + 1``, so a group comes out in raster order. ``px_last`` is high on word 1,023 only.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``px_data[7:0]``, ``[15:8]``, ``[23:16]``, ``[31:24]``
     - R, G, B, A of the even column
   * - ``px_data[39:32]``, ``[47:40]``, ``[55:48]``, ``[63:56]``
     - R, G, B, A of the odd column

A group's words can start only after its group end has been accepted. ``px_ready`` may stay low for any time. No word is lost or repeated, and points keep being accepted until the unit's queues are full.

Throughput
----------

Every slice walks one 2x2 quad per cycle with its four lanes, so the unit handles 16 samples a cycle while each slice has points to walk. A slice adds no cycle between consecutive points and none for group markers while its point FIFO holds the next point. Samples that hit the same pixel in consecutive cycles never stall the stream. Resolve sends one word (two pixels) per cycle, so a group takes at least 1,024 cycles at the output. Two stalls are possible: a slice waits at a group start while its other buffer is still being read out, and the input stops while the output is held back by ``px_ready``.

APB registers
-------------

APB transfers follow the AMBA 3 APB protocol. ``apb_pready`` is high in every access phase while the APB side is out of reset, so every transfer takes two ``pclk`` cycles. The APB side is in reset, and ``apb_pready`` is low, at every ``pclk`` edge from the third after ``presetn`` falls to the fourth after it rises. ``apb_paddr[1:0]`` is ignored. Unused bits read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 50 20

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ``SHAPE``: 0 Gaussian, 1 box
     - 0
   * - 0x004
     - ``SCALE``
     - RW
     - [15:0] viewport scale in 8.8
     - 0x0000_0100
   * - 0x008
     - ``STATUS``
     - RO
     - [0] ``PENDING``, [1] ``CORE_READY``
     - 1, or 3 after ``presetn`` alone
   * - 0x00C
     - ``POINTS``
     - RO
     - point words (kind 0) accepted since the core reset, wrapping, whether or not they fall inside a group
     - 0
   * - 0x010
     - ``GROUPS``
     - RO
     - pixel words with ``px_last`` taken (``px_valid`` and ``px_ready`` high) since the core reset, wrapping
     - 0
   * - 0x014
     - ``ID``
     - RO
     - 0x5241_5331
     - 0x5241_5331

A read or write of any other address, and a write of a read-only register, completes with ``apb_pslverr`` high, changes nothing and reads zero.

``PENDING`` is high from the access phase of a write to ``CTRL`` or ``SCALE`` until the core's staging copy holds the written value, and while the settings are being sent again after either reset. A group whose start word is accepted after software has read ``PENDING`` as 0 uses the values written before that read. A group accepted while ``PENDING`` is high uses the values of one transfer, older or newer (the order is free). Writes to ``CTRL`` and ``SCALE`` in separate accesses may travel in separate transfers, so such a group can use a new ``SHAPE`` with the old ``SCALE``. Of several writes to one register while ``PENDING`` is high, the last one reaches the core, and the earlier ones may or may not be seen.

``CORE_READY`` is the core's out-of-reset flag seen through a synchronizer, so it follows the core by up to three ``pclk`` cycles.

``POINTS`` and ``GROUPS`` count in the ``clk`` domain and are copied to the APB side continuously. A read returns a copy that is at most 16 ``pclk`` cycles old at the edge that completes it. Both read as zero while ``CORE_READY`` is 0. After ``presetn`` alone both read as zero until the first copy taken after that reset, which arrives within 16 ``pclk`` cycles of the APB side leaving reset.

An access whose access phase reaches the third ``pclk`` edge after ``presetn`` falls completes once the reset ends, as an access to the registers' reset values, and whether a write completed this way takes effect is left free, so software must not rely on it.

Resets
------

The two resets are independent. Each one is asserted asynchronously at its synchronizer and released through it, and every register behind the synchronizer takes the reset at a clock edge.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - reset
     - minimum length
     - release
   * - ``rst_n``
     - low over 3 rising edges of ``clk``
     - ``pt_ready`` rises at most 260 ``clk`` cycles after the later of ``rst_n`` rising and 16 ``pclk`` cycles after ``presetn`` rising
   * - ``presetn``
     - low over 3 rising edges of ``pclk``
     - ``apb_pready`` is high from the fourth ``pclk`` edge after ``presetn`` rises

The core reset reaches the top's registers on the third ``clk`` edge after ``rst_n`` falls, and slice s two more edges and s edges later, because the slices take it through registers along the spine. It is held internally for 32 more cycles after its release, so short pulses clear every pipeline, credit loop and bank.

``rst_n`` alone returns the core (the top's ``clk`` domain and all four slices) to its reset state. The point queue, every group in progress and every pixel not yet taken are lost, and ``px_valid`` falls at the edge on which the reset takes effect. The output block must drop a partial group at a core reset, because the next ``px_last`` belongs to a new group. After the release each slice clears its banks, and the APB side sends the settings again. ``pt_ready`` stays low until every slice has returned its first credits and the core has captured a complete set of settings. The APB registers keep their values, ``PENDING`` is high until the settings have arrived, and ``POINTS`` and ``GROUPS`` restart at zero.

``presetn`` alone returns the APB registers to their reset values and the APB side of both crossings to idle, where it first waits for the core's acknowledge to fall. It then sends the reset values to the core. The core keeps running with its staging copy until that transfer arrives, so groups accepted before it keep the earlier settings. A transfer on APB that is cut by ``presetn`` has no effect.

Both resets together have both effects, and the core accepts points only after both have been released.

No port accepts a transfer while the logic behind it is in reset. ``pt_ready`` is low throughout a core reset, ``px_valid`` is low, and ``apb_pready`` is low while ``presetn`` holds the APB side.

Slice interface
---------------

The top and each slice talk over registered, credit-controlled buses on the slice's south edge. No ready signal crosses the boundary.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - use
   * - ``clk``
     - in
     - core clock, never registered at the boundary
   * - ``rst_n``
     - in
     - synchronous reset, active low, registered on both sides of the boundary, low over at least 36 rising edges of ``clk`` (the top's stretch holds it longer)
   * - ``bc_valid``, ``bc_data[90:0]``
     - in
     - broadcast word, one a cycle at most
   * - ``bc_credit``
     - out
     - one pulse per broadcast word, returned when the walker takes the token that carries it
   * - ``rs_valid``, ``rs_data[127:0]``
     - out
     - readout word, one a cycle at most
   * - ``rs_credit``
     - in
     - one credit for each cycle that it is high; a slice holds up to 15
   * - ``scan_en``, ``test_mode``
     - in
     - buffered, never registered at the boundary
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - the slice's two scan chains

Broadcast words. Coordinates are relative to the slice's own tile, whose left edge is 16 s pixels east of the group origin for slice s.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - bits
     - field
     - meaning
   * - [1:0]
     - ``kind``
     - 0 point, 1 group start, 2 group end
   * - [13:2]
     - ``cx``
     - point x relative to the tile, 1/16 pixel, signed (``cx - 256 s``)
   * - [25:14]
     - ``cy``
     - point y relative to the tile, 1/16 pixel, signed
   * - [31:26], [37:32]
     - ``qx0``, ``qx1``
     - first and last quad column relative to the tile, signed, from the quad range clipped to the group (the slice clips them to 0 to 7)
   * - [41:38], [45:42]
     - ``qy0``, ``qy1``
     - first and last quad row, 0 to 15
   * - [53:46], [58:54]
     - ``m``, ``sh``
     - inverse square of the radius
   * - [66:59], [74:67], [82:75], [90:83]
     - ``R``, ``G``, ``B``, ``A``
     - color
   * - [2]
     - ``shape``
     - in a group start word only: 0 Gaussian, 1 box

A point goes to every slice whose quad columns 0 to 7 meet ``qx0`` to ``qx1``. Group starts and group ends go to all four slices, and their fields other than ``kind`` and ``shape`` are zero. The top sends a word to a slice only while it holds a credit for it. Each slice's point FIFO has 16 entries. Group markers are folded into the token of the next point as they are written, and the slice returns one credit for every broadcast word that a token carries when the walker takes that token. After its reset and bank clear a slice returns 16 credits, one per cycle, and the top's credit counters restart at zero. The top first samples ``bc_credit`` high at the 130th ``clk`` edge after the first edge that samples the slice's ``rst_n`` high.

The slice relies on the top for a well-formed stream. Every group is a start, its points and an end, no point arrives outside a group, every point has ``qx0`` at most 7 and ``qx1`` at least 0, and the box bounds ``dx`` and ``dy`` to 536. The slice has no discard logic of its own.

Readout words. A slice sends the tiles of its groups in group order. A tile is 256 words in raster order of the tile (row 0 words 0 to 7, then row 1), and each word holds the sums of two horizontally adjacent pixels: ``rs_data[15:0]``, ``[31:16]``, ``[47:32]`` and ``[63:48]`` are ``Rs``, ``Gs``, ``Bs`` and ``Ws`` of the even column, and ``rs_data[127:64]`` the same for the odd column. A slice sends a word only while it holds an ``rs_credit``. After a core reset the slice's count of readout credits is zero, and the top sends 8 credits to a slice once it has received that slice's first broadcast credit.
