Londrina-NSR interface
======================

The block has three 128-bit valid/ready streams: the ingress and the
history fill on the north edge, and the output on the south edge. A beat is
transferred in any cycle in which its ``valid`` and ``ready`` are both high
at the rising edge of ``clk``. A source must hold a beat and its ``valid``
until the beat is transferred. Every port is synchronous to ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north, center
     - clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - north, center
     - synchronous reset, active low
   * - ``in_valid``
     - in
     - 1
     - north, center
     - ingress beat valid
   * - ``in_data``
     - in
     - 128
     - north, center
     - ingress beat: packet header or payload
   * - ``in_ready``
     - out
     - 1
     - north, center
     - ingress input buffer has space
   * - ``hist_valid``
     - in
     - 1
     - north, above the history banks
     - history beat valid
   * - ``hist_data``
     - in
     - 128
     - north, above the history banks
     - four consecutive pixels of one history row
   * - ``hist_ready``
     - out
     - 1
     - north, above the history banks
     - history input buffer has space
   * - ``out_valid``
     - out
     - 1
     - south, center
     - output beat valid
   * - ``out_data``
     - out
     - 128
     - south, center
     - the 2x2 output block of one input pixel
   * - ``out_ready``
     - in
     - 1
     - south, center
     - the compositor takes the beat
   * - ``scan_en``
     - in
     - 1
     - north, center
     - scan shift enable; 0 in operation
   * - ``scan_in``
     - in
     - 8
     - north, one above each slice
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south, one below each slice
     - scan chain outputs

``out_ready`` must not depend on ``out_valid``. The block stalls as a whole
while the registered ``out_ready`` is low, input buffers' read sides
included, so a compositor that waits for ``out_valid`` before it raises
``out_ready`` hangs the block whenever the output is empty, after reset
among other times.

Packets
-------

Each ingress packet starts with a header beat, followed by ``length``
payload beats.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 127:120
     - kind: 1 configuration, 2 tile start, 3 sample row; any other kind
       is consumed with its payload and ignored
   * - 119:112
     - destination (configuration only)
   * - 111:96
     - length, in payload beats
   * - 10:0
     - frame height ``H`` in input rows, 1 to 2047 (tile start only)

A tile start has no payload, and the parser skips any payload beats that
its length gives. A sample row has 33 payload beats, which hold
columns -1 to 64 of the next row in order, two pixels a beat:

.. list-table:: Sample-row payload beat ``k`` (0 to 32)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - color of column ``2k - 1``
   * - 63:32
     - motion vector of column ``2k - 1``
   * - 95:64
     - color of column ``2k``
   * - 127:96
     - motion vector of column ``2k``

A sample row received while no tile is open is consumed and ignored. The
rows of a tile are counted from its tile start; a tile closes after ``H``
sample rows. The parser always follows the ``length`` field: payload
beats of a sample row beyond the 33rd are consumed without pixels, a
shorter row still counts as a row, and a row of length 0 is not counted.
The columns that a shorter row does not carry are taken as color 0 and
motion 0.
A tile start with ``H`` = 0 is consumed and ignored. Bits that no table
lists are ignored, and so are the destination and ``H`` fields in packets
of the other kinds.

A configuration packet's payload beats are register writes:

.. list-table:: Configuration payload beat
   :header-rows: 1

   * - Bits
     - Field
   * - 127:112
     - register address
   * - 63:0
     - data

History beats have no header. Each tile's history is the previous output
frame over output columns -8 to 135 and rows 0 to ``2H - 1``, row by row,
36 beats a row, and within a beat the pixel of the lowest column in bits
31:0.

.. list-table:: Output beat
   :header-rows: 1

   * - Bits
     - Output pixel
   * - 31:0
     - ``(2x, 2r)``
   * - 63:32
     - ``(2x + 1, 2r)``
   * - 95:64
     - ``(2x, 2r + 1)``
   * - 127:96
     - ``(2x + 1, 2r + 1)``

Configuration addresses
-----------------------

Each configurable unit has its own destination address, and a group of
similar units shares a broadcast address, as in "NeuFlow: A Runtime
Reconfigurable Dataflow for Vision", section 2.2. A write to a group
address is applied in every unit of the group at once.

.. list-table::
   :header-rows: 1

   * - Destination
     - Units
   * - 0x01
     - convolution array
   * - 0x02
     - blend sigmoid
   * - 0x03
     - kernel sigmoid
   * - 0x80
     - group: both sigmoids
   * - 0xFF
     - group: every configurable unit

Any other destination is consumed and ignored, and so is a write to a
register address that the unit does not have.

.. list-table:: Convolution array registers
   :header-rows: 1

   * - Address
     - Register
     - Data bits
   * - 0x000 to 0x051
     - weight memory word (layout in the specification, "Weights")
     - 63:0
   * - 0x100 to 0x107
     - ``bias1[0]`` to ``bias1[7]``
     - 23:0
   * - 0x110 to 0x119
     - ``bias2[0]`` to ``bias2[9]``
     - 23:0
   * - 0x120
     - ``s1``
     - 4:0 (0 to 23)
   * - 0x121
     - ``s2``
     - 4:0 (0 to 23)

.. list-table:: Sigmoid registers (blend and kernel alike)
   :header-rows: 1

   * - Address
     - Register
     - Data bits
   * - 0x000 to 0x007
     - segment ``i``: ``start[i]``, ``base[i]``, ``m[i]``, ``n[i]``
     - 7:0, 15:8, 18:16, 22:20

A shift value above 23 behaves as 23. Configuration registers and the
weight memory have no reset, so they keep their contents through a reset
and must be written after power-up.

Reset
-----

``rst_n`` is sampled at every rising edge. Counting the first edge at
which it is sampled low as edge 1, every unit is in reset from edge 2
until the second edge at which ``rst_n`` is sampled high.

.. list-table::
   :header-rows: 1

   * - Port
     - In reset
     - First cycle after reset
   * - ``in_ready``
     - low
     - high; a beat is accepted in that cycle
   * - ``hist_ready``
     - low
     - high; a beat is accepted in that cycle
   * - ``out_valid``
     - low
     - low until the first beat of a new tile is ready
   * - ``out_data``
     - unspecified
     - unspecified while ``out_valid`` is low
   * - ``scan_out``
     - low in operation
     - low in operation

Beats transferred at edges 1 and 2 are discarded, also when ``rst_n`` is
sampled high again at edge 2. A reset keeps an in-order prefix of the
configuration writes transferred before edge 1, which may end inside a
packet, so send the whole configuration again after a reset that may have
cut one. After a reset the sources start
again with a tile-start packet, and the history with row 0 of the frame.
``out_ready`` may be low throughout a reset: the reset reaches every
register behind a closed clock gate regardless.

Conflicts
---------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A configuration packet inside an open tile
     - consumed and dropped whole; the previous configuration stays
   * - A tile-start packet inside an open tile
     - consumed and dropped; the open tile goes on
   * - A configuration or tile-start packet after the last row of a tile
     - held in the ingress until every output beat of the tile has left,
       then applied; packets behind it wait
   * - Configuration writes to one register in one packet
     - applied in order; the last one stays
   * - History fill against warp reads of one bank
     - blend warps first, then feature warps, then the fill; a fill row
       never replaces a row that a pending warp can still read (flow
       control rule 2 of the specification)
   * - A warp against history rows not yet received
     - the feature assembly of a row waits until every history row that
       its warps and later blend warps can reach has been written
   * - Feature writes against window loads and resolve reads of one bank
     - window loads first, then resolve reads, then feature writes; a row
       is rewritten only after resolve has finished the row below it
   * - The stall against an SRAM access in flight
     - the SRAM's clock is gated with the stall, so its read data holds
       until the consumer captures it at the edge that ends the stall
   * - ``out_ready`` low during a reset
     - the reset completes; the pipeline stays empty
