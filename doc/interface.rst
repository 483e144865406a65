Antakya-STE interface
=====================

The engine has two clocks, two resets, an APB register block, a 128-bit AXI4-Stream input for
packets and a 128-bit AXI4-Stream output for feature maps. Software loads weights, parameters and
scales as packets, streams input tiles into two ping-ponged banks, writes START over APB, and reads
the results from the output stream. This document gives everything that is visible at the ports and
registers. The arithmetic and the schedule are in the Antakya-STE specification.

``N`` below is CIN_PER_TILE, the number of input channels that a tile multiplies per cycle (6 in the
built design, 7 or 8 allowed).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, synchronized to ``clk`` on assertion and release
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, synchronized to ``pclk`` on assertion and release
   * - ``apb_paddr``
     - in
     - 12
     - Byte address; bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_pstrb``
     - in
     - 4
     - Byte strobes of a write
   * - ``apb_prdata``
     - out
     - 32
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - 1 (no wait states), except 0 while the APB block is in reset
   * - ``apb_pslverr``
     - out
     - 1
     - 1 in the access phase of an access to an unmapped address
   * - ``apb_irq``
     - out
     - 1
     - Level interrupt, ``pclk`` domain
   * - ``s_axis_tdata``
     - in
     - 128
     - Packet beat
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1
     - AXI4-Stream valid and end of packet
   * - ``s_axis_tuser``
     - in
     - 4
     - Bit 0 marks a header beat; bits 3:1 are ignored
   * - ``s_axis_tready``
     - out
     - 1
     - Ready, low while the core is in reset
   * - ``m_axis_tdata``
     - out
     - 128
     - Sixteen INT8 channels of one output pixel
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - Valid, and the last beat of a block
   * - ``m_axis_tuser``
     - out
     - 2
     - Phase of the block: bit 1 is the row parity ``py``, bit 0 the column parity ``px``
   * - ``m_axis_tready``
     - in
     - 1
     - Ready from the downstream
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan enable and test mode, both 0 in functional mode and 1 in scan shift
   * - ``scan_in``
     - in
     - 17
     - Chain inputs; chains 0 to 15 are on ``clk``, chain 16 on ``pclk``
   * - ``scan_out``
     - out
     - 17
     - Chain outputs

Every output is driven from a flip-flop. ``s_axis_tready`` is the AND of two flip-flops, the input
unit's ready and the synchronized core reset.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

The stream and APB budgets are measured from the mean clock arrival at the engine's port registers,
not from the ``clk`` pin. The engine's clock tree places its port registers about 520 ps after the
``clk`` pin at SS (the trunk from the lower-left corner plus the balanced tree), so a neighbour that
is timed against the ``clk`` pin sees the engine's outputs that much later. The integration notes
state the requirement on the neighbours' clocks that follows from this.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay (max)
     - Output delay (max)
     - Reference
   * - ``s_axis_``
     - 450 ps
     - 450 ps
     - ``clk`` at the port registers
   * - ``m_axis_``
     - 400 ps
     - 400 ps
     - ``clk`` at the port registers
   * - ``apb_``
     - 4.0 ns
     - 4.0 ns
     - ``pclk`` at the port registers
   * - every port in scan shift
     - 2.0 ns
     - 2.0 ns
     - the shift clock

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous. Each reset is synchronized by two flip-flops in its own
domain, for assertion as well as release, so both clocks must run while a reset is asserted. Every
register has a synchronous reset, and every clock gate is held open while its domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 40 ns (four ``pclk`` periods)
     - The core, the tiles, the input and output streams and the clock side of both crossings return
       to their reset state. ``s_axis_tready`` is low from the second ``clk`` edge after ``rst_n``
       falls until the second edge after it rises. A layer in progress is abandoned and its output
       is not completed. ``m_axis_tvalid`` is low from the third ``clk`` edge after ``rst_n``
       falls (a beat can still be taken at that edge), and the beats up to it are beats of the
       abandoned layer. The weight SRAMs, the tile parameters and the dequantizer scales keep their
       contents, but the weights-valid flag is cleared, so a START needs a new complete WEIGHTS,
       PARAMS or SCALES packet first (see Weights-valid flag for a packet that the reset cut). Both
       input banks are empty. The APB side sees the reset through its synchronized copy, withdraws
       a start in flight and forgets the done it expected. It sets STATUS.CORE_RESET when ``rst_n``
       is asserted while the APB block is out of reset, and a core reset that is already asserted
       when ``presetn`` is released sets nothing.
   * - ``presetn``
     - 40 ns (four ``pclk`` periods)
     - The APB registers return to their reset values, and ``apb_irq`` falls. The core sees the
       reset through its synchronized copy and returns its side of both handshakes to idle. Error
       bits that arise before the core sees ``presetn`` released are lost, and later ones are
       reported. A layer in progress continues. The core's busy state is cleared only by
       ``rst_n``, so STATUS.BUSY follows it from the first access after the release and START is
       refused while that layer runs. Its completion is not reported as DONE, because the APB
       block did not send its start.

The minimum length covers the two-flop synchronizer of the reset in its own domain and the round
trip through the other domain's synchronizer, so that a reset of one side alone never repeats a
start and never delivers a half-cleared status. Both resets may be asserted together, in any order
and at any time.

Register map
------------

All registers are in the ``pclk`` domain. Bits that the table does not name read 0 and ignore
writes. An access to an unmapped offset returns 0 and asserts ``apb_pslverr``. Writes honour
``apb_pstrb``. Writes to read-only fields are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 68

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - [31:16] 0x5354, [15:8] 0x01 (revision), [7:0] CIN_PER_TILE
   * - 0x004
     - CTRL
     - WO
     - [0] START: writing 1 with ``apb_pstrb[0]`` set starts a run. Reads return 0.
   * - 0x008
     - TILES
     - RW
     - [7:0] layer-tiles to run for each START, reset value 1. A START with TILES = 0 is refused.
   * - 0x00C
     - STATUS
     - RO, W1C
     - [0] BUSY, [1] DONE, [7] CORE_RESET, [8] ERR_KIND, [9] ERR_LEN, [10] ERR_SHORT,
       [11] ERR_LONG, [12] ERR_NOHDR, [13] ERR_BUSY, [14] ERR_START. Bits 1 and 7 to 14 are
       cleared by writing 1. Reset value 0.
   * - 0x010
     - IRQ_EN
     - RW
     - [1] and [14:7], as in STATUS. Reset value 0.
   * - 0x014
     - CYCLES
     - RO
     - ``clk`` cycles of the worst layer-tile of the last run whose DONE was reported. Reset
       value 0.

``apb_irq`` is the registered OR of ``STATUS[14:1] & IRQ_EN[14:1]``. It rises one ``pclk`` cycle
after the status bit is set and falls one cycle after the bit or its enable is cleared.

STATUS.BUSY is 1 from an accepted START until its DONE, while a start request is in flight, and
whenever the synchronized core busy state is 1.

Starting a run
~~~~~~~~~~~~~~

A write of START is checked on the APB side first. If BUSY is 1, the start is refused there and
ERR_START is set. Otherwise TILES is copied into a shadow register, BUSY rises, and a request crosses
to ``clk`` by a four-phase handshake. The core checks it again when it takes it. If the
weights-valid flag is clear or TILES is 0, the core refuses it, the answer returns on the handshake's
acknowledge, and the APB side sets ERR_START and clears BUSY. Otherwise the core runs TILES
layer-tiles and returns DONE with CYCLES at the end.

The request rises at the ``pclk`` edge after the one that completes the write. We count ``clk``
edges from the first at which the core's synchronizer samples it high, which is the first ``clk``
edge after it rises or, if that flop resolves late, the next one. At the third edge the core locks
out configuration packets, so a WEIGHTS, PARAMS or SCALES header that crosses the port at that edge
or later is dropped with ERR_BUSY. At the fourth edge the core takes the start and checks the
weights-valid flag and TILES. A WEIGHTS, PARAMS or SCALES packet whose header crossed by the second
edge has set the flag in time only if its ``s_axis_tlast`` beat also crossed by the second edge, and
otherwise the START is refused with ERR_START. If the core refuses the start, the lock ends at the
fourth edge. With ``pclk`` at 100 MHz and ``clk`` at 1.0 GHz the second edge comes 11 to 13 ns after
the write and the take 13 to 15 ns after it, so a packet that ends 11 ns after the write is in
before the take and one that ends 15 ns after it is not.

Each write of START gives at most one run. A core reset during the handshake withdraws the request,
and the run either has not started or is abandoned by that reset. An APB reset during the handshake
returns the APB side to idle, and the core runs the start only if it had already taken it.

Status transfers
~~~~~~~~~~~~~~~~

The core sends DONE with CYCLES, and any error bits set since the last transfer, by a four-phase
handshake. Error bits that arise during a transfer go with the next one. The payload registers keep
their value through a core reset and are loaded only while the APB side of the handshake is idle, so
a transfer cut by a core reset delivers either the whole payload or nothing. The ``pclk`` side needs
about three ``pclk`` cycles to take a transfer, and DONE then rises.

Input stream
------------

The input stream carries packets. Each packet starts with a header beat, which has
``s_axis_tuser[0] = 1``, and ends with ``s_axis_tlast``. The header's length gives the number of
data beats that follow.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits of ``s_axis_tdata``
     - Field
   * - [7:0]
     - Kind
   * - [8]
     - Bottom edge: the tile is at the image's bottom edge (FEATURES and LATENTS only)
   * - [9]
     - Right edge: the tile is at the image's right edge (FEATURES and LATENTS only)
   * - [31:16]
     - Length in data beats
   * - other bits
     - Ignored, write 0

.. list-table:: Packet kinds
   :header-rows: 1
   :widths: 6 12 14 68

   * - Kind
     - Name
     - Data beats
     - Content
   * - 1
     - WEIGHTS
     - 2,560
     - Weight SRAM words 0 to 1,279. Word ``a`` is beats ``2a`` (bits 127:0) and ``2a + 1``
       (bits 255:128). The word layout is in the specification (weight memory map).
   * - 2
     - PARAMS
     - 32
     - Tile ``t`` gets beats ``2t`` and ``2t + 1`` as one 256-bit record. Bits ``[36l +: 36]`` of
       the record hold lane ``l`` (output channel ``4t + l``): beta [15:0] (UINT16), m1 [23:16]
       (UINT8), s1 [28:24], s2 [33:29]. Bits 255:144 are ignored.
   * - 3
     - SCALES
     - 8
     - Beat ``q`` holds channels ``8q`` to ``8q + 7``, 16 bits each at ``[16k +: 16]``: the scale
       [7:0] (UINT8) and the shift [12:8]
   * - 4
     - FEATURES
     - 4 R C
     - INT8 pixels of rows ``i < R`` and columns ``j < C`` in row-major order, with ``R = 16`` if
       the bottom edge flag is set and 17 otherwise, and ``C`` likewise with the right edge flag.
       Beat ``q`` of a pixel holds channels ``16q`` to ``16q + 15``, channel ``16q + k`` in byte
       ``k``.
   * - 5
     - LATENTS
     - 8 R C
     - INT16 latents in the same pixel order. Beat ``q`` of a pixel holds channels ``8q`` to
       ``8q + 7`` at ``[16k +: 16]``. They pass the dequantizer on the way in.

Row 16 and column 16 are the halo from the neighbouring tiles below and to the right. At an image
edge they are not sent and read as zero.

Banks and backpressure
~~~~~~~~~~~~~~~~~~~~~~

FEATURES and LATENTS packets fill the two input banks in turn, bank A first after a core reset. A
packet that ends correctly marks its bank full two ``clk`` edges after its last beat crosses the
port, or six after a LATENTS packet, whose last words leave the dequantizer first. A bank is released
when the layer-tile that reads it has issued its last activation read. While the next bank to fill
is still full, the input stream takes the header of the next FEATURES or LATENTS packet and at most
one data beat, then holds ``s_axis_tready`` low until the bank is released. If that data beat carries
``s_axis_tlast``, the packet is dropped there with ERR_SHORT, nothing is written, and
``s_axis_tready`` stays high, so the next packet goes in at full rate. Weights, parameters and scales
never wait for a bank.

The input stream takes a beat in every cycle, within a packet and across packet boundaries.
``s_axis_tready`` falls only while a packet waits for a bank, while the dequantizer empties after a
LATENTS packet, and during a core reset. After the last beat of a correct LATENTS packet one more
beat can cross at the next edge, and ``s_axis_tready`` is then low for four ``clk`` cycles. After a
malformed LATENTS packet it is low for four cycles at most. Gaps in ``s_axis_tvalid`` are allowed
anywhere.

Malformed packets
~~~~~~~~~~~~~~~~~

Each case below sets its STATUS bit (through the next status transfer) and drops every beat up to
and including the next ``s_axis_tlast``. Beats are taken at full rate while dropped. A packet sets
one error: ERR_KIND, else ERR_LEN, else ERR_BUSY, else ERR_SHORT or ERR_LONG.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Case
     - Error
     - Outcome
   * - Kind not in 1 to 5
     - ERR_KIND
     - Nothing is written.
   * - Length field differs from the kind's
     - ERR_LEN
     - Nothing is written.
   * - ``s_axis_tlast`` before the last data beat, or on the header
     - ERR_SHORT
     - Each 256-bit word, or SCALES beat, that is complete with the beat carrying
       ``s_axis_tlast`` is written, that beat included, and a partly filled word is not. A FEATURES
       or LATENTS bank is not marked full. A WEIGHTS, PARAMS or SCALES packet leaves the
       weights-valid flag clear.
   * - No ``s_axis_tlast`` on the last data beat
     - ERR_LONG
     - Every data beat is written, and the extra beats are dropped. The bank and the weights-valid
       flag are left as for a short packet.
   * - First beat after a ``s_axis_tlast`` or a reset is not a header
     - ERR_NOHDR
     - This is the tail of a packet cut by a core reset, or a framing fault upstream.
   * - WEIGHTS, PARAMS or SCALES while a run is active
     - ERR_BUSY
     - Nothing is written. The running layer is not disturbed.

For ERR_BUSY a run is active from the core's lock of its START (see Starting a run) until the third
``clk`` edge after its last output beat is taken. A START that the core refuses counts as a run from
its lock to its take. A header that crosses the port at the first edge of that span is dropped, and
one that crosses at the last edge is taken. A header is checked in the ``clk`` cycle after it
crosses, or when it leaves the port register if it was held there while a LATENTS packet drained.

A core reset cuts a packet at the beat where it lands. The tail of that packet then arrives with no
header and is dropped with ERR_NOHDR. ``s_axis_tuser[0]`` on a beat inside a packet is ignored.

Weights-valid flag
~~~~~~~~~~~~~~~~~~

The core keeps a flag that is cleared by a core reset and by every WEIGHTS, PARAMS or SCALES header
that is not dropped with ERR_KIND, ERR_LEN or ERR_BUSY, and set when such a packet ends correctly. A
START that arrives while the flag is clear is refused with ERR_START. A START written while a weight
packet is still being received is therefore never run on a half-written weight set. The three kinds
share one flag, so a packet that was cut must be sent again whole before START. After one of them has
ended with ERR_SHORT or ERR_LONG or been cut by a core reset, a complete packet of another kind sets
the flag, and a START then runs on the data that the cut packet left.

Output stream
-------------

A layer-tile produces 64 blocks. Block ``b`` covers output row ``y = 2m + py`` and columns
``x = 2n + px`` for ``n = 0`` to 15, with ``m = b / 4`` and ``{py, px} = b mod 4``. Blocks leave in
order 0 to 63. A block is 64 beats: for each pixel ``n`` from 0 to 15, four beats ``q = 0`` to 3 with
channels ``16q`` to ``16q + 15`` (channel ``16q + k`` in byte ``k``). ``m_axis_tuser`` gives
``{py, px}`` on every beat, and ``m_axis_tlast`` marks the 64th beat of each block.

The engine buffers eight beats and reads a beat out of the tiles only against a free entry, so
``m_axis_tready`` may be held low for any time without losing data. A long stall stops the layer at
its next pass boundary. ``m_axis_tvalid``, once high, stays high until the beat is taken.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - APB write to STATUS (W1C) in the same ``pclk`` cycle as a status transfer sets a bit
     - The bit set by the transfer wins, so an event is never lost.
   * - APB write to TILES while a run is active
     - Allowed. It takes effect at the next START.
   * - START while BUSY
     - Refused with ERR_START; the run in progress continues.
   * - START while a WEIGHTS, PARAMS or SCALES packet is open
     - Refused by the core with ERR_START (weights-valid flag clear).
   * - WEIGHTS, PARAMS or SCALES packet during a run
     - Dropped with ERR_BUSY.
   * - FEATURES or LATENTS packet during a run
     - Written to the free bank, or held at its header until a bank is free.
   * - Core reset in any beat of a packet
     - The packet is cut there, the tail is dropped with ERR_NOHDR, and no beat is taken while the
       core is in reset.
   * - APB access while the core is in reset
     - Served normally (``apb_pready`` is low only while the APB block itself is in reset). BUSY
       reads 0. While the APB block sees the core in reset through its synchronized copy, it refuses
       a START at once with ERR_START. A START written before that is withdrawn if the core has not
       yet taken it.
   * - Core reset or APB reset during a start or status transfer
     - As in the reset table: at most one run per START, and a status is delivered whole or not at
       all.
   * - ``m_axis_tready`` low for any time
     - Nothing is lost; the schedule pauses at a pass boundary.
   * - ``s_axis_tvalid`` gaps
     - Allowed at any beat.
