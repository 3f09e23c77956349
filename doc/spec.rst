Londrina-NSR specification
==========================

Londrina-NSR reconstructs one tile of a quarter-resolution frame at twice
the resolution in each axis. A tile is 64 input pixels wide and as tall as
the frame. Every input pixel becomes a 2x2 block of output pixels. The block
takes the current samples and their motion vectors on one stream, the
previous output frame on a second stream, and sends the reconstructed
pixels on a third. A small two-layer convolutional network computes, for
each input pixel, a blend weight and a 3x3 filter kernel. The kernel
filters the current samples, and the result is blended with the previous
frame warped along the motion vector.

The design is one flat level, ``londrina_nsr``, with one clock ``clk`` and
one synchronous active-low reset ``rst_n``. Eight blocks in a display
engine turn 1920 x 1080 inputs into 3840 x 2160 at 120 Hz, so one block
must sustain 31.1 M input pixels per second. Ports, packets and
configuration registers are listed in the interface specification
(``doc/interface.rst``). This document gives the function, the schedule,
the memories, the stall and reset behaviour, and the floorplan.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Color
     - RGB 10:10:10 in a 32-bit word: red in bits 29:20, green in 19:10,
       blue in 9:0. Bits 31:30 are ignored at the inputs and zero at the
       output.
   * - Motion vector
     - Two 16-bit two's complement components in a 32-bit word, x in
       bits 15:0 and y in 31:16, in 1/16 output pixel. The block clamps
       each component to -112..112 (7 output pixels) before any use.
   * - Feature, weight, layer result
     - INT8, two's complement
   * - Bias
     - 24-bit two's complement
   * - Accumulator
     - 24-bit two's complement
   * - Blend weight and kernel taps
     - UQ0.8, 0 to 255 meaning 0 to 255/256

Coordinates
~~~~~~~~~~~

Input pixel ``(x, r)`` is column ``x`` of tile row ``r``. Columns 0 to 63
are the tile. Columns -1 and 64 are halo columns: they are received and
used as neighbours, but produce no output. Rows run from 0 to ``H - 1``,
where ``H`` is the frame height in input rows, given by the tile-start
packet. Output pixel ``(u, v)`` covers input pixel ``(u >> 1, v >> 1)``.
The history window holds output columns -8 to 135 and output rows 0 to
``2H - 1`` of the previous frame.

``clampm(m)`` limits a motion component to -112..112. ``rowc(r)`` limits a
row to 0..``H - 1``.

Function
--------

The reference model (``model/nsr_model.py``) implements this section
exactly. Every shift below is arithmetic on two's complement values, and
``>>`` rounds towards minus infinity.

History warp
~~~~~~~~~~~~

A warp samples the previous frame at output position ``(u, v)`` with motion
``(mx, my)`` (already clamped). The sample position in 1/16 output pixel is
``px = 16u + mx`` and ``py = 16v + my``. It is clamped to the window:
``px`` to -128..2159 and ``py`` to 0..``32H - 17``. Then
``x0 = px >> 4``, ``fx = px & 15``, ``y0 = py >> 4``, ``fy = py & 15``, and
the footprint is ``p00 = (x0, y0)``, ``p10 = (x0 + 1, y0)``,
``p01 = (x0, y0 + 1)``, ``p11 = (x0 + 1, y0 + 1)``. Because the clamp
acts on the position and not on each pixel, the footprint always lies
inside the window and always holds one pixel of each history bank. The
cost is at the window's last column and the frame's last row, which a
sample reaches with a weight of 15/16 at most.

Each color channel is filtered separately::

    top = p00 * (16 - fx) + p10 * fx
    bot = p01 * (16 - fx) + p11 * fx
    h   = (top * (16 - fy) + bot * fy + 128) >> 8

The result fits in 10 bits without saturation.

Features
~~~~~~~~

Input pixel ``(x, r)`` with color ``c`` and clamped motion ``(mx, my)``
has eight INT8 features. The feature warp samples history at the pixel's
top-left output pixel, ``(2x, 2r)``, giving color ``h``.

.. list-table::
   :header-rows: 1

   * - Feature
     - Value
   * - f0, f1, f2
     - ``c.red >> 3``, ``c.green >> 3``, ``c.blue >> 3`` (0 to 127)
   * - f3, f4, f5
     - ``h.red >> 3``, ``h.green >> 3``, ``h.blue >> 3``
   * - f6, f7
     - ``mx``, ``my``

Features are computed for all 66 columns of a row, halos included.

Layer one
~~~~~~~~~

Layer one is a 3x3 convolution from eight feature channels to eight
channels, followed by requantization with shift ``s1`` and ReLU. For output
channel ``co`` of pixel ``(x, r)``, with ``x`` from 0 to 63::

    acc = bias1[co] + sum over ky, kx in 0..2 and ci in 0..7 of
          w1[co][ky][kx][ci] * f[ci](x + kx - 1, rowc(r + ky - 1))
    a1[co] = max(0, requant(acc, s1))

Rows above the first and below the last repeat the edge row. Columns never
need a clamp, since the halo columns are part of the row.

Layer two
~~~~~~~~~

Layer two is a 1x1 convolution from the eight layer-one channels to ten
channels, requantized with shift ``s2`` and without ReLU::

    acc = bias2[co] + sum over ci in 0..7 of w2[co][ci] * a1[ci]
    a2[co] = requant(acc, s2)

Requantization
~~~~~~~~~~~~~~

``requant(acc, s)`` shifts right by ``s`` (0 to 23; a register value above
23 acts as 23) with rounding half up, and saturates to INT8::

    t = acc                        if s = 0
    t = (acc + 2^(s - 1)) >> s     if s > 0
    requant = min(127, max(-128, t))

The sum ``acc + 2^(s - 1)`` is formed with one extra bit, so it never
wraps. The accumulator itself is 24 bits wide. The products of one pass
cannot overflow it: 72 products of at most 2^14 and a bias of at most
2^23 in magnitude may exceed the range only with a bias near its limit,
and the accumulator then wraps modulo 2^24, in the model as in the RTL.

Activation
~~~~~~~~~~

Resolve maps the ten layer-two results through an eight-segment
piecewise-linear sigmoid of the form given in "NeuFlow: A Runtime
Reconfigurable Dataflow for Vision", section 2.3 (equations 2 and 3),
where each slope is ``2^-m + 2^-n``. There are two such units: the blend
sigmoid maps ``a2[0]`` to the blend weight, and the kernel sigmoid maps
``a2[1]`` to ``a2[9]`` to the kernel taps ``k[0]`` to ``k[8]``, where tap
``3 * ky + kx`` weighs the sample at ``(x + kx - 1, rowc(r + ky - 1))``.

Each unit has eight segments ``i``, each with a start ``start[i]`` (INT8),
a base ``base[i]`` (UQ0.8) and two shifts ``m[i]`` and ``n[i]`` (0 to 7;
the activation form uses 0 to 5). For input ``a``::

    i = the largest i in 1..7 with a >= start[i], else 0
    d = a - start[i]                   (9-bit signed)
    y = base[i] + (d >> m[i]) + (d >> n[i])
    sigmoid(a) = min(255, max(0, y))

Segment 0 extends to the left of its own start, where ``d`` is negative.

Kernel normalization
~~~~~~~~~~~~~~~~~~~~

The kernel sum is ``S = k[0] + ... + k[8]`` (0 to 2295). For each color
channel, with ``c[j]`` the channel of the sample under tap ``j``::

    W = k[0] * c[0] + ... + k[8] * c[8]        (at most 22 bits)

If ``S = 0``, the filtered value ``f`` is the center sample ``c[4]``.
Otherwise ``S`` is normalized through a fixed 32-entry reciprocal table.
With ``e`` the position of the leading one of ``S`` (0 to 11) and ``q``
the five bits below it (``q = ((S << 5) >> e) & 31``)::

    RECIP[q] = floor(2^22 / (2q + 65))
    f = min(1023, (W * RECIP[q] + 2^(e + 15)) >> (e + 16))

The table spans 33026 to 64527 and takes 16 bits. ``RECIP[q]`` stands for
``2^(22 - e + 6) / S`` with ``S`` taken at the middle of its interval, so
``f`` is within about 1.6% of the exact weighted mean. A full kernel sum
(every tap 255) gives a value that can exceed 1023 by rounding, hence the
saturation.

Blend
~~~~~

Each of the four output pixels ``(2x + i, 2r + j)`` of input pixel
``(x, r)`` has its own blend warp, at that output pixel with the pixel's
clamped motion, giving history color ``g``. With blend weight ``b``::

    out = (b * g + (256 - b) * f + 128) >> 8

for each channel. The result fits in 10 bits.

Output order
~~~~~~~~~~~~

Output beats leave in raster order of input pixels: row 0 columns 0 to 63,
then row 1, and so on. Each beat carries the 2x2 block of one input pixel.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Ingress
     - ``nsr_ingress``
     - input buffer, packet parser, configuration bus
   * - History fill
     - ``nsr_hist_fill``
     - input buffer, pairs beats into even and odd pixel words, bank writes
   * - Warp
     - ``nsr_warp``
     - the four history banks, their arbiter, footprint addressing,
       bilinear filter
   * - Feature assembly
     - ``nsr_feature``
     - motion clamp, feature warp requests, features, line-buffer writes
   * - Line buffer
     - ``nsr_linebuf``
     - the two line-buffer banks, color pairing, access arbitration
   * - Sequencer
     - ``nsr_sequencer``
     - tile, row and segment counters, row release, history flow control
   * - Convolution array
     - ``nsr_conv_array``, ``nsr_conv_lane``
     - weight memory, activation window, lanes, requantization
   * - Resolve
     - ``nsr_resolve``
     - sigmoids, reciprocal table, 3x3 filter, blend warps, output beats
   * - Egress
     - ``nsr_egress``
     - ready register (stall root), skid buffer, output register

The ingress parses packets, sends configuration writes to the units and
passes each sample row, pixel by pixel, to feature assembly; it sends
all 66 columns of every counted row, as color 0 and motion 0 where a row
shorter than 33 beats carries none. Feature
assembly clamps the motion, asks the warp for the feature warp, computes
the eight features and writes them, with the color, into the line buffer.
The history fill writes the previous frame into the warp's banks. The
convolution array loads a window of features for each segment of
``LANES`` pixels, runs both layers, and hands the ten results of each
pixel to resolve. Resolve reads the current colors and the motion from the
line buffer, asks the warp for four blend warps per pixel, and sends the
output beats to the egress.

Size
~~~~

The requirements estimate about 50,000 standard cells. The frozen RTL
synthesizes flat to 56,351 cells with ``LANES`` = 12 (run 006), 13% over
the estimate with the lane count at the bottom of its range of 12 to 20.
With 16 lanes the RTL before run 001 gave 76,340 cells (the synthesis that
set run 001's outline), which is why ``LANES`` is 12. The planned size is
therefore 56,351 cells. The convolution array takes over half of it, and
each lane adds about 2,050 cells to it (table below).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 12 lanes
     - Flip-flops, 12 lanes
     - Share, 12 lanes
     - Cells, 16 lanes
   * - Ingress
     - 2,224
     - 656
     - 3.7%
     - 2,224
   * - History fill
     - 1,736
     - 556
     - 2.9%
     - 1,736
   * - Warp
     - 5,863
     - 432
     - 9.8%
     - 5,942
   * - Feature assembly
     - 1,522
     - 387
     - 2.5%
     - 1,522
   * - Line buffer
     - 831
     - 183
     - 1.4%
     - 831
   * - Sequencer
     - 581
     - 75
     - 1.0%
     - 544
   * - Convolution array
     - 32,569
     - 7,887
     - 54.2%
     - 40,768
   * - Resolve
     - 13,305
     - 2,924
     - 22.2%
     - 13,627
   * - Egress
     - 1,393
     - 521
     - 2.3%
     - 1,393
   * - Top level
     - 12
     - 1
     - 0.0%
     - 12
   * - Sum
     - 60,036
     - 13,622
     - 100%
     - 68,599

The table comes from a synthesis of the frozen RTL with each unit kept as
its own module (``make -f flow/flow.mk flow-units``), once as it stands
and once with ``LANES`` = 16 in ``rtl/nsr_pkg.sv``. SRAMs are not
counted. Kept apart, the units cannot pass constants or drop unused bits
across their ports, so at 12 lanes they add up to 6.5% more cells than
the flat netlist. The shares carry over to the flat netlist, the sums do
not.

Segment schedule
----------------

The array works on segments of ``LANES`` consecutive pixels in raster
order over the tile (pixel ``g = 64r + x``). Segment ``s`` holds pixels
``LANES * s`` to ``LANES * s + LANES - 1``, so a segment can cross one row
end. A tile has ``ceil(64H / LANES)`` segments. Lanes of the last segment
that lie beyond the tile compute values that are never output.

Each segment takes 328 cycles in the array:

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - Work
   * - Layer one
     - 4 x 72
     - one pass for each pair of output channels (2p, 2p + 1); cycle
       ``t = (3ky + kx) * 8 + ci`` of a pass applies one weight per channel
   * - Layer two
     - 5 x 8
     - one pass for each pair (2q, 2q + 1); cycle ``t = ci``
   * - Window load
     - (LANES + 4) x 3 / 2, during layer two
     - the next segment's activation window

In every cycle one weight for each of the two channels is broadcast to all
lanes, and each lane applies one activation to both channels. The bias
loads each accumulator at the start of its pass and requantization ends
it. Layer-one results stay in the lane for layer two. At the end of a
segment the ten layer-two results of every lane are copied into resolve's
buffer, since the next segment's layer two overwrites them.

The window holds ``LANES + 4`` columns. A segment that starts at column
``x0`` of row ``r0`` and ends in the same row uses columns ``x0 - 1`` to
``x0 + LANES``. A segment that crosses the row end uses columns ``x0 - 1``
to 64 of row ``r0`` and -1 to ``n1`` of row ``r0 + 1``, where ``n1`` is
one past its last pixel there. Each window column carries its own row
select and three feature words, one from each of rows ``rowc(row - 1)``,
``row`` and ``rowc(row + 1)``. Lane ``l`` takes window column ``l + 1`` as
its center while it is in row ``r0``, and ``l + 3`` after the crossing.

With 16 lanes a row is exactly four segments. Two halo columns per row add
41 cycles of front-end work, so the planned rate is 1.0e9 x 64 / 1353 =
47.3 M pixels per second, a margin of 1.5 over the display's need.
The sustained workload, one tile of 16 rows with ``out_ready`` high,
measures ``row_cycles``, the mean number of cycles between the last output
beats of rows 4 and 12, and the specification's throughput goal is
``row_cycles * LANES / 66`` at most 334.56.

Memories
--------

Every macro is single-port with registered read data: the word addressed
at one clock edge with ``ce_in`` high appears on ``rd_out`` after that
edge. An edge with ``ce_in`` low makes ``rd_out`` unknown. A write
replaces the whole word; the macros have no write mask.

History banks
~~~~~~~~~~~~~

Four ``fakeram_256x128``. Output pixel ``(u, v)`` of the window lies in
bank ``2 * (v & 1) + (u & 1)``. With ``cu = u + 8`` (0 to 143), its word
address is ``18 * ((v mod 24) >> 1) + (cu >> 3)`` and its 32-bit lane in
the word is ``(cu >> 1) & 3``, lane 0 in bits 31:0. Rows are kept modulo
24, so 216 of the 256 words are used.

History rows arrive in order from row 0 of the frame, 36 beats a row,
each beat four consecutive pixels. The fill writes a tile's rows only after
its tile start has been applied and stops after ``2H`` rows, so the next
tile's history may be sent at any time and waits in the input buffer. Two consecutive beats of a row, beats
``2k`` and ``2k + 1``, hold output columns ``8k - 8`` to ``8k - 1``: their
even pixels form one word of bank ``2 * (v & 1)`` and their odd pixels
one word of bank ``2 * (v & 1) + 1``, both at word ``18 * ((v mod 24) >> 1)
+ k``, and both are written in one cycle.

Line buffers
~~~~~~~~~~~~

Two ``fakeram_256x64`` hold four rows of 66 columns. Column ``x`` (-1 to
64) lies in bank ``(x + 1) & 1`` at index ``j = (x + 1) >> 1`` (0 to 32).
Row ``r`` uses slot ``r mod 4``.

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - ``33 * slot + j`` (0 to 131)
     - the eight features of the pixel, f0 in bits 7:0 up to f7 in 63:56
   * - ``132 + 17 * slot + (j >> 1)`` (132 to 199)
     - colors of indices ``j`` with ``j & 1`` = 0 in bits 31:0 and 1 in
       bits 63:32

Colors are written in pairs through a holding register for each bank.
Index 32 has no partner and is written alone with bits 63:32 zero, so a
row's colors are complete as soon as its last pixel is written. The plan
counted 66 color words; pairing within a row takes 68.

Weights
~~~~~~~

One ``fakeram7_128x64`` holds the weights in broadcast order. A word holds
four cycles of weights for both channels: cycle ``t & 3`` of the word uses
byte ``2 (t & 3)`` for the even channel and byte ``2 (t & 3) + 1`` for the
odd channel, byte ``b`` in bits ``8b + 7`` to ``8b``.

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - ``18p + (t >> 2)``, p in 0..3 (0 to 71)
     - layer one, pass p, cycle t: ``w1[2p][ky][kx][ci]`` and
       ``w1[2p + 1][ky][kx][ci]`` with ``t = (3ky + kx) * 8 + ci``
   * - ``72 + 2q + (t >> 2)``, q in 0..4 (72 to 81)
     - layer two, pass q, cycle t: ``w2[2q][t]`` and ``w2[2q + 1][t]``

Flow control between units
--------------------------

The sequencer counts the feature rows written, the history rows written
and the rows that resolve has finished (``rows_done``). Three rules keep
every read on data that has arrived and has not been replaced:

#. Feature assembly may start row ``r`` when ``r <= rows_done + 2``,
   because row ``r`` reuses the slot of row ``r - 4``, which the window
   loads and resolve's reads of rows up to ``r - 3`` still need. It must
   also wait until the history rows up to ``min(2r + 9, 2H - 1)`` are
   written, which covers both the row's feature warps (rows up to
   ``2r + 8``) and its later blend warps (rows up to ``2r + 9``).
#. The history fill may write row ``v`` only when ``v <= 2 * rows_done +
   16``. Resolve's blend warps for row ``rows_done`` reach down to row
   ``2 * rows_done - 7``, and row ``v`` replaces row ``v - 24``.
#. The array starts the window load of a segment whose last pixel lies in
   row ``r1`` only when feature rows up to ``rowc(r1 + 1)`` are written.

Rule 1 keeps feature assembly at most three rows ahead of resolve, so the
history rows it waits for, up to ``2 * rows_done + 15``, are always within
the fill's limit of rule 2, and the rules cannot lock each other. The row
clamp of a warp is defined by the frame (``py`` against ``32H - 17``), not
by which rows have arrived, so the result never depends on stream timing.

Each unit arbitrates its own memories. Resolve's blend warps have priority
over feature warps, which have priority over history writes. Window loads
have priority in the line buffer, then resolve's reads, then feature
writes. A request that loses waits.

Configuration and tiles
-----------------------

A tile is open from its tile-start packet until its last sample row has
been received. A tile-start packet, like a configuration packet, waits
until the previous tile has drained, because the sequencer's counters
restart with it. A configuration packet that arrives while no tile is open
waits until the pipeline has drained (every output beat of the previous
tile has left the output register) and is then applied. A configuration
packet that arrives inside an open tile is consumed and dropped whole, and
the previous configuration stays, because holding it would block the rows
that the open tile still needs. Configuration registers and the weight
memory have no reset: they keep their contents through a reset and must be
written after power-up before the first tile.

Stall, reset and clock
----------------------

Stall
~~~~~

The ``out_ready`` port is captured by a register beside its pin. The
register's inverted output is the stall. In the same cycle it reaches
every clock-gate enable, SRAM clock gate and register enable, so the whole
pipeline holds at the next edge. The path is a single-cycle path with no
exception. Ready falls at the port in cycle ``t``, the register shows it in
cycle ``t + 1``, and the pipeline holds from the edge that ends ``t + 1``:
two cycles against the specification's limit of three.

The skid buffer and the output register use the port's own ``out_ready``,
since a beat is transferred in any cycle in which ``out_valid`` and
``out_ready`` are both high. Only the pipeline behind them uses the
registered copy. The pipeline can write one beat in a cycle whose
registered ready is high; the output side reads one in a cycle whose port
ready is high. Occupancy therefore grows only in a cycle that follows a
high port ready and is itself low, by one beat, and the next cycle with
ready high reads it again. The skid buffer holds three beats, the
specification's bound, which leaves margin over the one beat that this
argument allows.

Each SRAM's clock passes through its own clock gate, enabled by the reset
or the absence of the stall. A stalled SRAM therefore gets no edge, and its
read data stays valid until the consumer captures it at the edge that ends
the stall. Holding the pins alone would not do: the first stalled cycle
already shows the next access on the pins, and an edge would replace the
read data that the consumer has not captured yet.

The input buffers of the ingress and the history fill are written
regardless of the stall, so their ready depends only on their own space.
Their read sides stall.

``out_ready`` must not wait for ``out_valid``. Every operation of the
block, configuration included, needs ``out_ready`` high at least some of
the time, because the stall holds the whole pipeline, both input buffers'
read sides too. A compositor that raises ``out_ready`` only after it sees
``out_valid`` hangs the block after reset, when the output is empty.

Reset
~~~~~

``rst_n`` is synchronous. It is captured by a register beside its pin and
passes through one more register in each unit. Counting the first edge
at which ``rst_n`` is sampled low as edge 1, a unit is in reset from edge
2 until the second edge at which ``rst_n`` is sampled high. Reset clears control state only; datapath and
configuration registers have no reset. Every clock-gate and register
enable is ``reset or (active and not stalled)``, so reset reaches registers
behind closed gates even while ``out_ready`` is low, and every SRAM enable
is low during reset. There is no asynchronous reset, since ASAP7's scan
flip-flops have none.

While a unit is in reset, its port's ready or valid output is low:
``in_ready``, ``hist_ready`` and ``out_valid`` are low after edge 2.
``in_ready`` and ``hist_ready`` are high in the first cycle after the
unit's reset ends, and a beat offered in that cycle is accepted. Beats
transferred at edges 1 and 2 are discarded, also when ``rst_n`` is sampled
high again at edge 2. After a reset the sources
restart with a tile-start packet and the history rows from row 0.

Clock
~~~~~

``clk`` enters at the middle of the north edge. There are no generated
clocks and no crossings. Clock gates are ``ICGx1_ASAP7_75t_R`` behind
``nsr_clock_gate``, with the enable on ``ENA`` and ``scan_en`` on ``SE``.
This section describes the clock structure of release 1.1. Releases 1.0
and 1.0.1 use the tree builder's own tree with split leaves, described in
the record of run 011, which misses both targets below by far.

Sinks
^^^^^

Nearly every register is gated. The placement of run 011 has 13,501
flip-flops, 279 clock gates and seven SRAM clock pins, counted by
``scripts/clock_survey.tcl`` in the strip's four columns:

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - Gated registers
     - Ungated registers
     - Gates
     - SRAM clock pins
   * - History banks
     - 0 to 119.8
     - 710
     - 6
     - 8
     - 4, each behind its own gate
   * - West lanes
     - 119.8 to 215.7
     - 4,878
     - 181
     - 107
     - 0
   * - Line buffers and weights
     - 215.7 to 262.1
     - 1,343
     - 0
     - 27
     - 3, each behind its own gate
   * - East lanes
     - 262.1 to 360.2
     - 6,383
     - 0
     - 137
     - 0

A gate drives from 4 to 270 registers: 108 gates drive 16, 70 drive 80
to 148, and the three largest drive 172 to 270. The registers of 21
gates spread over more than 60 um, and those of ``u_resolve`` and
``u_conv_array``'s control gates over 159 and 138 um. Each SRAM gate drives
one clock pin of 25 fF. The present RTL has 188 ungated registers, one
more than run 011's placement, since the ingress's parser state has a
third bit. They are control state of the ingress (62), the feature
assembly (48), the history fill (44), the warp (20) and the egress (9),
the units' reset registers and the reset pin's register.

Structure
^^^^^^^^^

Every sink sees the same sequence of stages, and each level is sized
toward an equal arrival at its loads, so the skew comes only from the
spread that is left within each level. The delays below are those of the
latest register of the trial of run 013 (version B on run 011's
placement, SS with the 5% late derate, placement parasitics with clock
wires on M5), each with the wire to its loads:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells and placement
     - Drives
     - Delay at SS (ps)
   * - Port and pin buffer
     - the constraints' driving cell, then an SLVT ``BUFx12`` beside the
       pin
     - 46 um down to the strip's centre
     - 37
   * - Trunk, centre
     - an SLVT ``BUFx24`` at the strip's centre
     - two branches of 89 um, east and west
     - 46
   * - Trunk, halves
     - an SLVT ``BUFx24`` at the centre of each half, on the centre line
     - the four column buffers of its half, 22 and 67 um away
     - 46
   * - Columns
     - eight buffers at the centres of the 44.5 um columns
     - the column's taps, up to 16
     - 44
   * - Taps
     - one buffer for each group of at most 12 gates within 30 um, at the
       group's centre
     - gate clock pins
     - 36
   * - Gates
     - each gate at the centre of its drivers, ``ICGx1`` to ``ICGx4``
     - one driver, or one for each group of leaves within 60 um
     - 30
   * - Drivers
     - one buffer for each group of leaves within 60 um
     - leaf buffers
     - 35
   * - Leaves
     - one buffer for each group of at most 16 sinks within 40 um
     - registers, or one SRAM clock pin
     - 33

The trunk is an H-tree along the centre line. The columns follow the
floorplan's 44.5 um pitch, not its units, because a unit's gates lie in
more than one column. Groups are formed by splitting at the median along
the longer side until they are small enough. The ungated registers are
grouped the same way behind buffers that stand in for a gate, so they have
the gate level too. An SRAM's clock pin sits behind its gate, a driver and
a leaf like a register, so it is no longer 80 to 100 ps early.

Behind its driver every gate sees one light load, so the gates are sized
within ``ICGx1`` to ``ICGx4`` (2.0 fF at the clock pin each) and their
delays lie close together. Without drivers (version A) a gate drove from
one to 22 leaves, and the gates' delays spread over 44 ps. A gate whose
leaves spread over more than 60 um gets a driver for each group of them:
the two unit control gates spread over 130 to 154 um, and one driver's
wire to its far leaves was the latest branch of the tree. The gates stay
single, because the sign-off proves each register's clock against the
synthesized netlist, and a cloned gate would give registers a clock from
a gate that the synthesized netlist does not have.

``flow/clock_structure.tcl`` builds the structure before the tree
builder's step, which then finds no sink on ``clk`` and adds nothing
(CTS-0041), and joins its root to ``clk`` after that step. It finds the
clock port, the gates, the SRAMs and the sinks by query and places every
cell at its computed point for the detailed placer to legalize. It then
sizes the levels at SS on placement parasitics: drivers, gates, taps,
columns, gates, taps and drivers again, each toward the latest of its
cells' earliest arrivals (cells more than 25 ps behind the median left
out), and finally each leaf more than 6 ps from the median arrival toward
it. A swap drops the parasitics of the net above the cell, so that net is
estimated again after each swap. After the port-register step, every
buffer and net of the structure is marked so that repair leaves it alone.
The gates stay unmarked, since a mark on a gate stops repair from
buffering the data net into its enable.

The targets are an insertion delay of at most 350 ps and a skew of at most
50 ps at SS over every register and SRAM clock pin, which the project's
own clock-tree check holds the layout to. At global route on run 011's
placement the structure gave 40.0 ps of skew and 352.6 ps of insertion
(run 013), against 185.9 ps and 505.1 ps for release 1.0's tree by the
same check. Routed and extracted, it gives 55.9 ps and 361.4 ps (run
015), against 184.5 ps and 484.5 ps for release 1.0's tree, so it misses
both targets. ``make signoff`` builds it by default
(``NSR_CLOCK_STRUCTURE`` in ``flow/backend.mk``); 0 builds release 1.0's
tree.

The structure splits the strip by position, at the centre line and at
the columns, and some unit interfaces cross those boundaries
(``u_resolve`` into ``u_egress`` at the centre, the conv array's lanes
into ``u_resolve`` across columns). Registers on both sides of such a
boundary share less of their clock path than on release 1.0's tree, so
hold repair after the tree meets 19% more endpoints under its margin
(run 014, Hold buffers), and the layout has 25% more hold buffers than
release 1.0's (run 015).

Stall and enables
^^^^^^^^^^^^^^^^^

A gate captures its enable at its own clock pin, which the clock reaches
one gate, one driver and one leaf earlier than the gate's registers, about
100 ps sooner. The stall register is a leaf register, so the path from it
to every gate enable has about 1,000 ps less that skew (up to 121 ps with
the early and late derates, as the review measured on version A), 30 ps
of uncertainty and the gate's setup time of up to 54 ps. Run 011's tree
gave that path up to 270 ps of skew.

Ports
^^^^^

The port budgets count from the mean clock arrival at the registers. With
the skew within 50 ps, every port register lies within 50 ps of the mean.
After the tree the flow still brings every flip-flop on a port path to
within 20 ps of that mean at the slow corner: an early one gets a clock
buffer of its own, a late one moves up past its leaf buffer
(``flow/port_clocks.tcl``). The routed ECO measures them again on the
extracted parasitics and swaps the threshold flavour of the clock buffers
above any that lies more than 35 ps from the mean (``flow/route_eco.tcl``).

Scan shift
^^^^^^^^^^

In shift mode ``scan_en`` opens every gate, so the structure is the same
and the chains cross leaves and gates. A link between two leaves sees the
skew between them, which the hold repair covers.


Scan
~~~~

``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` stand in the RTL with
``scan_out`` tied low. The flow swaps every flip-flop for a scan flip-flop
after the floorplan and stitches eight chains by location after global
placement: the strip is cut into eight slices of equal flip-flop count,
and each chain walks its slice from its north pin to its south pin in
bands of 16 rows, taking the nearest free flip-flop and preferring one on
the same clock net (a link to another clock net counts 3 um more). Links
inside one clock net need almost no hold buffers once the tree is built;
links across clock nets, between branches of different insertion delay,
often do (run 004).

Floorplan
---------

The outline is a 4:1 strip with its long edges north and south: the
frame-fetch block lies to the north and the display compositor to the
south, and there are no pins on the short edges. Both input streams enter
on the north edge and the output stream leaves on the south edge.

The core area follows from the synthesized netlist with scan flip-flops.
Utilization at the floorplan counts standard cells (scan flip-flops, clock
gates and taps included) and macros, and starts at 53%:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells with scan (56,351 cells)
     - 9,303 um2
   * - Taps (estimate)
     - 88 um2
   * - SRAMs (4 x 16.72 x 84.0, 2 x 16.72 x 42.0, 16.72 x 21.6)
     - 7,384 um2
   * - Core at 53%
     - 31,650 um2
   * - Core height, 4:1
     - 88.95 um, rounded up to 330 rows of 0.27 um (89.10 um)
   * - Core width
     - 355.86 um
   * - Die, with a 2.16 um margin on each side
     - 360.18 x 93.42 um

The history banks are 84 um tall and stand upright against the south core
edge with a 2 um halo on their north side, so the core needs at least 326
rows (88.02 um). The 53% rectangle gives 330 rows, which is enough, so the
starting utilization is met (52.90%). The figures come from the synthesis
of the frozen RTL (run 006: 56,351 cells, 13,501 flip-flops), computed by
``scripts/flow_outline.py`` (``make -f flow/flow.mk flow-outline``); the
outline is fixed from there on (see RTL freeze). Run 005 was laid out on
the outline of the RTL before the freeze, 356.94 x 89.37 um.

From west to east the strip holds the history group, half of the lanes,
the line-buffer group and the other half of the lanes. The history group
is bank 0 (MY) and bank 1 (R0) facing each other across a 12.96 um pin
channel, a 24.84 um gap for the warp, and banks 2 (MY) and 3 (R0) across a
second 12.96 um channel. The fakeram pins all lie on one short side of the
macro, so the mirrored bank of each pair turns its pins into the shared
channel. Line buffer 0 (MY) and line buffer 1 (R0) face each other across
a 12.96 um channel against the north edge, starting at x = 215.73 um,
and the weight SRAM lies under line buffer 1 with its pins in the
same channel. The weight and window broadcasts therefore start from the
middle of the lanes. Each macro has a 2 um halo.

Signals route on M2 to M7. The supply uses the cells' M1 and M2 rails and
vertical straps on M9, joined by stacked vias to the rails and to the
SRAMs' M4 supply pins. The rails and the SRAM pins all run east to west, so
only M9 can feed them. The grid finds the SRAMs and
the gaps between them by query: each SRAM gets three VDD and VSS pairs of
2.0 um M9 straps across its width (2.0 um is the widest M9 that the rules
allow), each channel between macros narrower than 21.6 um a pair at its
centre, and each wider gap pairs at most 21.6 um apart. The M9 straps are
the block's supply pins, and the display engine's grid meets them at the
north and south edges, so an SRAM in the middle of the strip draws its
current through the straps over it from both ends: with one pair of 1.6 um
straps the weight SRAM dropped 7.7% (VDD) and 9.8% (VSS) in run 005,
against the 3% limit. The grid has no M8 straps. The sign-off's drop
analysis joins an M9 strap across an M8 strap only through the M8-M9 cuts,
so with horizontal M8 straps at a 21.6 um pitch the weight SRAM drew its
whole current north and dropped 3.54% (VSS, run 009). Taken off the same
layout, the M8 straps left 1.97% (VSS) and 1.96% (VDD), with the current
of that SRAM going mostly south.

Unit interfaces
---------------

Every unit has ``clk``, ``rst_in`` (the reset from the pin register,
active high, registered once more inside the unit), ``stall`` (active
high, from the egress) and ``scan_en`` (for its clock gates). An internal
transfer on a ``valid``/``ready`` pair happens in a cycle in which both are
high and ``stall`` is low. A response marked ``rvalid`` is a single-cycle
pulse in an unstalled cycle that the requester must take. Row numbers are
11 bits (``H`` from 1 to 2047) and output rows 12 bits. Column fields
named ``col`` carry ``x + 1`` (0 to 65).

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Meaning
   * - ingress
     - sequencer, fill, feature, warp, array, resolve
     - ``tile_start``, ``tile_rows[10:0]``
     - a tile-start packet has been applied (one cycle); frame height
   * - ingress
     - sequencer
     - ``tile_open``
     - between a tile start and the receipt of its last sample row
   * - sequencer
     - ingress
     - ``drained``
     - no tile in progress, every beat has left the output register
   * - ingress
     - feature
     - ``pix_valid``, ``pix_ready``, ``pix_row[10:0]``, ``pix_col[6:0]``,
       ``pix_color[31:0]``, ``pix_motion[31:0]``
     - one input pixel, rows counted from the tile start
   * - ingress
     - array, resolve
     - ``cfg_valid``, ``cfg_sel[2:0]``, ``cfg_addr[15:0]``,
       ``cfg_data[63:0]``
     - one register write; ``cfg_sel`` bit 0 the array, bit 1 the blend
       sigmoid, bit 2 the kernel sigmoid
   * - fill
     - warp
     - ``fill_valid``, ``fill_ready``, ``fill_bank_y``, ``fill_addr[7:0]``,
       ``fill_even[127:0]``, ``fill_odd[127:0]``
     - one write of banks ``2 * fill_bank_y`` and ``2 * fill_bank_y + 1``
   * - fill
     - sequencer, feature
     - ``hist_rows_written[11:0]``
     - history rows complete in the banks since the tile start
   * - sequencer
     - fill
     - ``hist_row_limit[12:0]``
     - highest history row that may be written (``2 * rows_done + 16``)
   * - feature, resolve
     - warp
     - ``fw_valid``, ``fw_ready``, ``fw_u[8:0]``, ``fw_v[11:0]``,
       ``fw_mx[7:0]``, ``fw_my[7:0]`` and the same with ``bw_``
     - a warp at output pixel ``(u, v)`` (``u`` signed) with clamped motion
   * - warp
     - feature, resolve
     - ``fw_rvalid``, ``fw_color[29:0]``, ``bw_rvalid``, ``bw_color[29:0]``
     - the warped color, in request order
   * - feature
     - line buffer
     - ``lbw_valid``, ``lbw_ready``, ``lbw_slot[1:0]``, ``lbw_col[6:0]``,
       ``lbw_feat[63:0]``, ``lbw_color[31:0]``
     - one pixel's features and color
   * - feature
     - sequencer
     - ``feat_rows_written[10:0]``
     - rows whose 66 pixels are all written
   * - sequencer
     - feature, array, resolve
     - ``rows_done[10:0]``
     - rows whose 64 beats resolve has handed to the egress
   * - sequencer
     - array
     - ``seg_valid``, ``seg_ready``, ``seg_row[10:0]``, ``seg_x[5:0]``,
       ``seg_last``
     - the next segment, its first pixel, whether it is the tile's last;
       valid only when rule 3 of the flow control holds
   * - array
     - line buffer
     - ``win_en[1:0]``, ``win_addr0[7:0]``, ``win_addr1[7:0]``
     - window reads, one per bank, never refused
   * - line buffer
     - array
     - ``win_data0[63:0]``, ``win_data1[63:0]``
     - read data, in the unstalled cycle after the read
   * - resolve
     - line buffer
     - ``rr_valid``, ``rr_ready``, ``rr_bank``, ``rr_addr[7:0]``
     - one word read
   * - line buffer
     - resolve
     - ``rr_rvalid``, ``rr_data[63:0]``
     - its data
   * - array
     - resolve
     - ``l2_valid``, ``l2_ready``, ``l2_row[10:0]``, ``l2_x[5:0]``,
       ``l2_data[80 * LANES - 1:0]``
     - a segment's layer-two results, lane ``l`` channel ``c`` in bits
       ``80l + 8c + 7`` to ``80l + 8c``
   * - resolve
     - sequencer
     - ``res_row_done``
     - the last beat of a row has gone to the egress (one cycle)
   * - resolve
     - egress
     - ``beat_valid``, ``beat_ready``, ``beat_data[127:0]``
     - one output beat
   * - egress
     - all
     - ``stall``, ``egress_empty``
     - the inverted ready register; skid buffer and output register empty

RTL freeze
----------

The RTL is frozen at commit ``47500e7``: the files under ``rtl/`` and the
file list of ``design.json`` as they stand there. The sign-off command's
rtl check passes on its synthesis (run 006, 7 of 7 items). The last changes before
the freeze came from the sign-off command's rtl check on run 005's
netlist: each unit keeps its own reset register (synthesis had merged
them), and no register stores a bit that is always constant (synthesis
had removed them, so the proof found no partner). The synthesis of the
frozen RTL fixes the outline of the floorplan section. Since the freeze,
``rtl/nsr_ingress.sv`` sends the columns that a sample row shorter than 33
beats does not carry, for the failing ``edges`` run; the outline stands.
After the freeze,
a change to the RTL needs a reason from a report, a review finding or a
failing test, named in its commit message and, for a review finding, in
``doc/design_review.rst``.
