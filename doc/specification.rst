Antakya-STE specification
=========================

Antakya-STE is the synthesis-transform engine of the phone processor's learned-image decoder. It
computes one decoder layer at a time on a 16x16 input tile: a 3x3, stride-2 transposed convolution
from 64 to 64 channels, followed by inverse divisive normalization (IGDN). Sixteen identical tiles
each own four output channels and hold the multipliers, accumulators, requantizers and normalizers.
The top level keeps the input tile and the layer's weights in eleven SRAMs, broadcasts activations
to the tiles, gathers their results for the norm sums and streams the output. The engine runs at
1.0 GHz on ASAP7 and is built at two levels, the tile (module ``ste_tile``, hardened once and placed
sixteen times) and the engine (module ``ste_engine``).

Ports, registers, packet formats and the output beat layout are given in the Antakya-STE interface
document. This document covers what the engine computes and how the work is laid out in time and on
the die.

``N`` is CIN_PER_TILE, the number of input channels that a lane multiplies per cycle. It may be 6,
7 or 8, and the built design uses 6 (the plan's 8 is compared with the build at the end of this
document). Channels are cut into ``G = ceil(64 / N)`` groups of ``N`` contiguous channels, and the
last group is short when ``N`` does not divide 64.

Layer computation
-----------------

The input tile is 17x17 pixels of 64 channels: the 16x16 tile itself and a one-pixel halo taken
from the neighbouring tiles below and to the right (row 16 and column 16). At the image's bottom or
right edge the halo is not sent and reads as zero. The output is 32x32 pixels of 64 channels.

The convolution has padding 1 and output padding 1, so input pixel ``(i, j)`` and tap ``(ky, kx)``
contribute to output pixel

.. math::

   y = 2i - 1 + ky, \qquad x = 2j - 1 + kx

and every output row reads only input rows ``i`` and ``i + 1``. We split the output into four phases
by the parity ``(py, px)`` of ``(y, x)``. Each phase needs a fixed subset of the nine taps:

.. list-table::
   :header-rows: 1

   * - Output parity
     - Taps and input pixel for output ``(2m + py, 2n + px)``
   * - ``py = 0``
     - ``ky = 1`` with row ``i = m``
   * - ``py = 1``
     - ``ky = 0`` with ``i = m + 1``, then ``ky = 2`` with ``i = m``
   * - ``px = 0``
     - ``kx = 1`` with column ``j = n``
   * - ``px = 1``
     - ``kx = 0`` with ``j = n + 1``, then ``kx = 2`` with ``j = n``

Phase (0,0) therefore uses one tap, phases (0,1) and (1,0) use two, and phase (1,1) uses four. As an
example, output pixel (7, 4) has ``m = 3``, ``py = 1``, ``n = 2`` and ``px = 0``, and it sums taps
(0, 1) on input pixel (4, 2) and (2, 1) on input pixel (3, 2).

After the convolution and requantization to ``x``, IGDN computes for every output channel ``co``
and pixel

.. math::

   y_{co} = x_{co} \cdot \sqrt{\beta_{co} + \sum_{c=0}^{63} \gamma_{co,c}\, s_c}, \qquad
   s_c \approx x_c^2 / 2^7

with a per-channel output shift. The exact integer form is in the next section.

Arithmetic
----------

Every narrowing step rounds half to even and then saturates. The reference model and the RTL are
bit-exact. The rounding shift is written ``rne(v, s)``: with ``q = floor(v / 2^s)`` and
``r = v - q 2^s``, the result is ``q + 1`` if ``r > 2^(s-1)``, ``q + (q mod 2)`` if
``r = 2^(s-1)``, and ``q`` otherwise. For ``s = 0`` it returns ``v``. ``sat8(v)`` clamps to -128
to 127.

.. list-table::
   :header-rows: 1
   :widths: 20 45 15 20

   * - Step
     - Formula
     - Unit
     - Parameters
   * - Dequantizer
     - ``a = sat8(rne(l * q, sh))``
     - top
     - ``l`` INT16 latent, ``q`` UINT8, ``sh`` 0 to 31, per channel
   * - Convolution
     - ``acc = sum of a * w`` over the block's taps and the 64 channels
     - tile lane
     - ``a`` and ``w`` INT8, INT32 accumulator
   * - Requantizer
     - ``x = sat8(rne(acc * m1, s1))``
     - tile
     - ``m1`` UINT8, ``s1`` 0 to 31, per channel
   * - Squarer
     - ``s = min(127, rne(x * x, 7))``
     - top, after the gather
     - none
   * - Norm sum
     - ``n = beta + sum over c of gamma[co][c] * s[c]``
     - tile lane
     - ``beta`` UINT16, ``gamma`` INT8 byte, INT32 accumulator
   * - Square root
     - ``r = M * 2^(e - 8)``, see below
     - tile normalizer
     - none
   * - Normalizer output
     - ``y = sat8(rne(x * M * 2^e, s2 + 8))``, or 0 when the zero flag is set
     - tile normalizer
     - ``s2`` 0 to 31, per channel

The largest convolution sum is four taps of 64 products of at most 2^14, so its magnitude is at
most 2^22 and the INT32 accumulator never wraps. The squarer only clamps at ``x = -128``, where
``rne(16384, 7) = 128``. Gamma is 0 to 127 in normal use. Since a gamma byte is at most 127, ``n`` is
at most 65,535 + 64 x 127 x 127 = 1,097,791, below 2^21. A negative gamma byte is not an error and
simply multiplies as signed, so ``n`` can be negative.

Square root
~~~~~~~~~~~

The normalizer takes the root of ``n`` in a small floating-point format with a 9-bit significand.
If ``n <= 0`` the zero flag is set and ``y = 0``. Otherwise:

1. ``e = floor(floor(log2 n) / 2)``, which is 0 to 10, from the position of the highest set bit of ``n``.
2. ``Q = isqrt(n * 4^(10 - e))``, an 11-bit integer from 1024 to 2047.
3. ``M = Q >> 2``, guard = bit 1 of ``Q``, sticky = bit 0 of ``Q``, or'ed with
   ``Q * Q != n * 4^(10 - e)``.
4. ``M = M + 1`` if guard and (sticky or ``M`` odd).
5. If ``M = 512``, then ``M = 256`` and ``e = e + 1``.

The result is ``r = M * 2^(e - 8)`` with ``M`` in 256 to 511 and ``e`` in 0 to 10 (the carry
cannot occur at ``e = 10`` because ``n`` is below 2^21). The sticky term
from the square comparison is needed because ``isqrt`` truncates, and without it a root just above a
midpoint would round as an exact tie.

Worked examples
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Result
   * - ``rne(-54, 2)``, ``rne(-50, 2)``, ``rne(-46, 2)``
     - -14, -12, -12 (the quotients -13.5, -12.5 and -11.5 are all ties and go to the even
       neighbour)
   * - Dequantizer, ``l = -1500``, ``q = 200``, ``sh = 12``
     - -300,000 / 4096 = -73.24, so ``a = -73``
   * - Requantizer, ``acc = 1,234,567``, ``m1 = 200``, ``s1 = 21``
     - 117.74, so ``x = 118``
   * - Squarer, ``x`` = 100, 24, 8, -128
     - 78 (78.125), 4 (a tie at 4.5), 0 (a tie at 0.5), 127 (128 clamped)
   * - Square root, ``n = 30,000``
     - ``e = 7``, ``Q = isqrt(1,920,000) = 1385``, ``M = 346``, guard 0, so ``r = 173`` (exact root
       173.205)
   * - Normalizer output, ``x = 57``, ``n = 30,000``, ``s2 = 8``
     - ``57 * 346 * 2^7 / 2^16 = 38.52``, so ``y = 39``
   * - Square root with carry, ``n = 4090``
     - ``e = 5``, ``Q = 2046``, ``M = 511`` with guard 1 rounds to 512, so ``M = 256``, ``e = 6``
       and ``r = 64`` (exact root 63.95)
   * - Square root at an exact tie, ``n = 263,169 = 513^2``
     - ``e = 9``, ``Q = 1026`` exactly, guard 1 and sticky 0, and ``M = 256`` is even and stays, so
       ``r = 512``
   * - Zero flag, ``beta = 0`` and every ``x`` of the pixel within 8 of zero
     - every ``s`` is 0, so ``n = 0`` and ``y = 0``

Dataflow
--------

A tile has four lanes, one per output channel (lane ``l`` of tile ``t`` computes channel
``4t + l``). A lane has ``N`` Booth multipliers, one carry-save tree for their products, a
carry-propagate adder and an accumulator ring of sixteen INT32 entries. Every cycle the top
broadcasts one ``N``-channel vector of one pixel, each lane multiplies it by its resident weights,
and the ring's head entry plus the tree result is written to the ring's tail. This 32-bit add is the
whole accumulate loop and takes one cycle.

Work is cut into blocks and passes. A block is sixteen output pixels of one row of one phase, so
block ``b`` covers row ``2m + py`` with ``m = b / 4`` and ``(py, px) = b mod 4``. A pass is sixteen
cycles that stream the sixteen input pixels needed by one tap and one channel group, one pixel a
cycle, so beat ``n`` of every pass meets ring entry ``n``. A block with ``T`` taps takes ``T * G``
passes, taps in the order of the table above and groups inside each tap. The first pass adds to zero.
During the last pass the finished sums leave the ring through the requantizer into one of the
tile's two x buffers (16 pixels x 4 channels x 8 bits each).

The weights of one tap and group (4 lanes x ``N`` channels x 8 bits) stay in the active weight
register for the whole pass, while the shadow register takes the next pass's record. Tile ``t``
loads its shadow in cycle ``t`` of the pass, so the weight reads run a fixed number of cycles behind
the activation reads. That offset is derived from the broadcast depth in one RTL parameter, and an
assertion in the tile checks that exactly one shadow load falls between two swaps.

The norm sums use the same multipliers and rings. In the norm pass for group ``g``, the tiles that
own channels ``gN`` to ``gN + N - 1`` send their ``x`` values over the gather links, the top squares
them and broadcasts ``s`` in place of activations, and each lane holds its gamma record for group
``g``. The first norm pass starts from beta instead of zero. After ``G`` norm passes the ring drains
through the normalizer, which writes ``y`` over ``x`` in the same buffer. The output unit then reads
``y`` out of the tiles, sixteen channels a beat, while the next convolution block runs.

The x buffers are flops with two read ports (gather and normalizer) and one write port. In the last
norm pass of a block the gather reads one pixel, the normalizer reads a second and writes ``y`` for a
third, all in one cycle, so a single read port would not do.

Schedule and cycle count
------------------------

The sequencer interleaves the blocks as conv(0), conv(1), norm(0), conv(2), norm(1) and so on up to
conv(63), norm(62), norm(63). The gather round trip of a block is then hidden behind the next block's
convolution, ``y`` drains during convolution blocks, and ``x`` is gathered during norm blocks. Block
``b`` uses x buffer ``b mod 2``.

Nothing below the sequencer stalls. The sequencer throttles only where it starts a pass, in two
places. A block's last pass waits for a free x buffer (``y`` of block ``b - 2`` drained), and a
pass waits for its input bank. A norm block does not wait for the previous drain, so norm(63)
follows norm(62) at once and both drain afterwards. Every pipeline beneath it
has a fixed latency. The output stream has an 8-entry FIFO that covers the gather round trip, and the output unit
reads a beat out of the tiles only against a free entry, so backpressure on ``m_axis_tready`` loses
nothing and only delays the next pass.

Per layer-tile there are 64 blocks with 16 x (1 + 2 + 2 + 4) = 144 block-taps, each taking ``G``
conv passes, and 64 norm blocks of ``G`` passes. That is ``(144 + 64) * 16 = 3,328`` cycles per group.
The tail covers the pipeline fill and the last two norm blocks, whose drains have no convolution to
hide behind. The plan estimated it at about 230 cycles. The engine testbench measures 183 cycles at
``N`` = 6 and 7 and 378 at ``N = 8``, where the drains are throttled by the output credits, because
the round trip from a read to the freed FIFO entry is about nine cycles against eight entries. The
table gives the plan's count beside the measured one.

.. list-table::
   :header-rows: 1

   * - N
     - Groups
     - Conv passes
     - Norm passes
     - Plan (3,328 G + 230)
     - Measured
     - Bound (240,000 / N)
     - Measured margin
   * - 8
     - 8
     - 1,152
     - 512
     - 26,854
     - 27,002
     - 30,000
     - 10.0%
   * - 7
     - 10
     - 1,440
     - 640
     - 33,510
     - 33,463
     - 34,286
     - 2.4%
   * - 6
     - 11
     - 1,584
     - 704
     - 36,838
     - 36,791
     - 40,000
     - 8.0%

The measured counts are the testbench's ``FIGURE cycles`` on the ``n6``, ``n7`` and ``n8`` cases,
each built at its own ``N`` (``make param``). At ``N = 6`` the sign-off bench reads the same
36,791 cycles on the workload (Tile R8 and Engine R7 sign-off).

The built design uses ``N = 6``, the value whose tile came nearest the planned 26,000 cells at the
first synthesis (run record "Tile S1: first synthesis and the choice of CIN_PER_TILE"). Note that
``N = 7`` has the smallest margin (about 820 cycles measured, 776 in the plan), because its tenth
group holds a single channel and still costs full passes. The cycle count of a layer-tile is
measured from the cycle in which its first pass starts, with weights and input resident, to its last
output beat taken. It is reported in CYCLES and as the testbench's ``FIGURE cycles``.

Memory maps
-----------

All eleven SRAMs are ``fakeram7_256x256`` macros (256 words of 256 bits, 33.25 x 84 um, every pin on
one edge on M4), each behind the ``ste_sram`` wrapper. Its Liberty is typical only, so SRAM timing
and power are estimates and carry a 10% derate.

Input banks
~~~~~~~~~~~

Each input bank is three macros (bank A is input macros 0 to 2, bank B is 3 to 5). Pixel ``(i, j)``
has index ``p = 17i + j``, and its two words are ``w = 2p + h`` with ``h = 0`` for channels 0 to 31
and ``h = 1`` for channels 32 to 63 (channel ``32h + k`` in byte ``k``). Word ``w`` lies in macro
``w mod 3`` at address ``w div 3``.

The 17 x 17 pixels take 578 of the bank's 768 words (193, 193 and 192 words in macros 0, 1 and 2, at
addresses 0 to 192). Because ``2p`` and ``2p + 1`` differ by one, the two words of a pixel are always
in different macros. A group that straddles them (channels 28 to 34 at ``N = 7``, 30 to 35 at
``N = 6``) is therefore read from both macros in one cycle, and no pass needs more than sixteen
cycles. For example pixel (1, 2) has ``p = 19`` and words 38 and 39, which sit in macro 2 at address
12 and macro 0 at address 13.

The halo zero fill is done at read, in the activation root. Each bank carries the bottom and right
edge flags of the packet that filled it, and row 16 or column 16 then reads as zero. Pixels that were
not sent are never read unless a flag zeroes them.

Weight memory map
~~~~~~~~~~~~~~~~~

The five weight macros form one space of 1,280 words (word ``a`` is in macro ``a[10:8]`` at address
``a[7:0]``). Tap ``3ky + kx`` owns words ``128 * tap`` to ``128 * tap + 127``, and the gamma
weights own words 1,152 to 1,279. Inside its tap, group ``g`` with ``n_g`` channels takes
``2 n_g`` words from word ``128 * tap + 2gN`` (gamma group ``g`` from ``1152 + 2gN``).

Those ``2 n_g`` words are concatenated little-endian (the first word at bits 255:0) and hold one
record of ``32 n_g`` bits for each tile, tile ``t`` at bits ``[32 n_g t +: 32 n_g]``. In a record,
channel ``k`` of lane ``l`` is byte ``4k + l``. It holds ``w[4t + l][gN + k][ky][kx]`` for a conv
pass or ``gamma[4t + l][gN + k]`` for a gamma group. Because a record has 32 bits for each real
channel, a short last group takes a short record and the five macros hold the 64 x 64 x 9 conv
weights and 64 x 64 gamma weights exactly for every ``N``. A gearbox at the weight root cuts the
packed words into records and pads a short record with zeros at the top of the ``32N``-bit weight
bus. At ``N = 8`` the gearbox passes words straight through.

.. list-table::
   :header-rows: 1

   * - N
     - Groups
     - Words per full group
     - Last group
     - Words per tap
     - Record bits
     - Words used
   * - 8
     - 8
     - 16 (words ``128 tap + 16g``)
     - channels 56 to 63, 16 words
     - 128
     - 256
     - 1,280 of 1,280
   * - 7
     - 10
     - 14 (words ``128 tap + 14g``)
     - channel 63, 2 words at ``128 tap + 126``
     - 128
     - 224, last 32
     - 1,280 of 1,280
   * - 6
     - 11
     - 12 (words ``128 tap + 12g``)
     - channels 60 to 63, 8 words at ``128 tap + 120``
     - 128
     - 192, last 128
     - 1,280 of 1,280

Padding the short group to ``N`` channels instead would need 1,400 words at ``N = 7`` and 1,320 at
``N = 6``, which is why records are packed. As an example at ``N = 8``, the pass of tap 4 (the
centre tap) and group 2 reads words 544 to 559, and tile 5's record is bits 1,535 to 1,280 of their
concatenation, which is word 549.

Per-tile parameters (beta, m1, s1 and s2 for four channels) go from the PARAMS packet straight into
tile registers over the weight bus, and the dequantizer's scales into top registers. Weight, gamma
and parameter packets are taken only while no layer runs, because the weight SRAMs and the weight
bus are busy in every cycle of a layer.

Pipelines across the die
------------------------

The broadcast, the weight bus and the gather all span the die from the central band, so each is a
fixed register pipeline. The edges below are counted from the sequencer's address or request
register, and every hop between the band centre and a quarter register is a register-to-register
wire with no logic.

.. list-table::
   :header-rows: 1

   * - Edge
     - Activation broadcast
     - Weight bus
     - Gather
   * - 1
     - SRAM read
     - SRAM read
     - quarter register
   * - 2
     - root register at the band centre (data, group select, halo zero)
     - weight root register (gearbox, one-hot tile load)
     - tile port register, x buffer read
   * - 3
     - quarter register, one per tile-column pair
     - quarter register
     - tile ``ga_`` register
   * - 4
     - tile port register
     - tile shadow register, on ``wt_load``
     - quarter register
   * - 5
     - tile operand register, multipliers start
     -
     - root capture register
   * - 6
     -
     -
     - squarer register, in place of the activation root

The gather needs a capture register at the root because the OR of the four quarters and the byte
rotate to the group's channels cannot follow the long hop from a quarter in the same cycle. A norm
pass therefore sends its gather requests five cycles before the slot of its beats at the activation
root.

SRAM read to multipliers takes four cycles against the limit of five (edges 1 to 5). If the layout
needs the spare stage, it must be added to every tile's path, because all tiles must see the same
latency, and the weight read offset follows from the same parameter. The built engine does without
it. Engine R7 meets setup at every corner, although its worst path starts at an SRAM and is
therefore an estimate (see Clocking).

Floorplan
---------

The tiles stand in two rows of eight on either side of a central band that holds the SRAMs and the
top's logic. Tile ``t`` sits in column ``t / 2`` (rounded down, west to east), in the north row for
even ``t`` and the south row for odd ``t``. The two tiles of a norm group at ``N = 8`` then share a
column, and the four tiles of an output beat share a column pair, which is one quarter of the band.
At the built ``N = 6`` a norm group's channels lie in two consecutive tiles, in one column or in two
neighbouring ones. The south row is mirrored (MX) so that every tile's pins face the band.

::

    +-----------------------------------------------------------------------+
    | T0    T2    T4    T6    T8    T10   T12   T14      (R0, pins south)    |
    | strip: quarter registers Q0     Q1          Q2          Q3             |
    | APB CDC  [W0|W1] [W2|W3] W4 centre I0 [I1|I2] [I3|I4] I5    output     |
    | in, deq  strip                                                         |
    | T1    T3    T5    T7    T9    T11   T13   T15      (MX, pins north)    |
    +clk--------------------------------------------------------------------+

The eleven SRAMs stand upright in one row at the middle of the band, in facing pairs around logic
channels, so that every pin edge faces logic. The five weight SRAMs lie west of the centre and the
six input SRAMs east of it, with the centre cluster (sequencer, both roots, gather root and squarers)
between them. The APB block, the crossings, the input stream, the dequantizer and the halo unit sit
at the band's west end, and the output stream at its east end. Quarter registers sit in the strips
at the middle of their column pairs, next to the tile pins.

Sizes
~~~~~

The sizes follow from the built tile at ``N = 6``, and the engine floorplan document derives every
position from it. The plan's estimates, made before the first synthesis, are compared with these at
the end of this document.

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - Size
     - As built
     - Run
   * - Tile netlist
     - 41,122 cells after synthesis, 40,462 and taps (5,585 um2 with scan flops) at the floorplan,
       43,427 cells without taps and fill and 5,929.8 um2 routed (62.0% of the core)
     - Tile S1, Tile P1, Tile R8 sign-off
   * - Tile core
     - 5,585 / 0.58 = 9,630 um2, 82.944 x 116.10 um (32 slice columns of 48 sites, 430 rows)
     - Tile P1
   * - Tile die
     - 85.104 x 118.26 um, 10,064 um2 (1.08 um margin)
     - Tile P1
   * - Top's own cells
     - 40,354 after synthesis, 58,545 routed
     - Engine R7 sign-off
   * - Engine, tiles flat
     - 753,377 cells
     - Engine R7 (SLVT share check)
   * - Engine width
     - 8 x 85.104 + 7 x 10 + 2 x 9, rounded up to 768.96 um
     - Engine P1
   * - Engine height
     - 384.48 um (2:1)
     - Engine P1
   * - Band
     - 127.17 to 257.04 um, 129.9 um high
     - Engine P1
   * - Band contents
     - 84 um SRAM row + logic strips of 21.9 um (south) and 24.0 um (north)
     - Engine P1
   * - Channels between tiles
     - 9.936 to 10.368 um against the limit of 12 um
     - Engine R7 own checks

The band is the tightest dimension, so a tile that grows in synthesis is widened before it is made
taller.

Clocking
--------

The core clock ``clk`` runs at 1.0 GHz in functional mode and 100 MHz in scan shift. The APB clock
``pclk`` runs at 100 MHz, asynchronous to ``clk``. ``clk`` enters at the lower-left corner of the
west edge, because the SoC's clock controller sits beside the CPU cluster, and ``pclk`` enters with
the APB ports just above it.

The clock trunk runs from the corner up the west margin and along the band to its centre. From there
an H-tree in the band (centre, quarters, column pairs) reaches every tile clock pin, so the trunk adds
insertion delay but no skew. The trunk and the H-tree are routed at minimum width with two to three
times the minimum spacing, and the router puts them mostly on M6 (Engine R7: 1,894 um on M6, 302 um
on M7 and 19 um on M2 to M5 at their pins, read from the final DEF). The top's flops are balanced to
the tiles' flops and not to the tile clock pins, so the tree reaches each tile pin earlier than the
top's registers by the tile's own insertion delay, which is read from the tile's timing view.
Balancing to the pins instead would put a quarter register about 150 ps ahead of the tile port
register that it feeds, against the skew limit of 100 ps.

The limits are 600 ps of insertion from the corner to any flop, 100 ps of skew across the hierarchy
and 80 ps inside a tile. They are shared between the levels as below. The built figures are read at
SS without the 5% derates by the flat clock check (Engine R7 with Tile R8) and the tile's own clock
check (Tile R8).

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Budget
     - Share
     - Built, at SS
   * - Corner to the tile pins
     - 380 ps
     - about 396 to 417 ps (the tiles' earliest flops, 512.8 to 534.1 ps, less the tile's own
       117.2 ps)
   * - Tile pin to tile flops
     - 200 ps
     - 117.2 to 171.9 ps
   * - Total insertion
     - 600 ps
     - 589.0 ps (447.1 ps at FF)
   * - Skew
     - 100 ps across the hierarchy, 80 ps inside a tile
     - 92.2 ps and 54.9 ps (74.7 ps and 47.5 ps at FF)

The top's part is over its share. The die is wider than the plan's, and the trunk runs on
minimum-width M6 rather than double-width M7 (see the end of this document). Which of the two costs
more was not traced. The tile's own tree comes in under its share, and the sum stays within
600 ps.

The SRAM clock pins are taken off the tree during its build and hung ahead of the registers that
drive them. Each region's register node drives its SRAMs through one buffer, while its registers sit
behind the tap buffer and the leaf tree. In Engine R7 the eleven SRAM clock pins come at 463.0 to
487.4 ps at SS, 83.0 ps ahead of the mean flop, and 59.8 ps ahead at FF (flat clock check). That
offset gives the macro inputs hold margin. Only 477 of the engine's 12,709 hold buffers fix paths
at an SRAM pin, 463 of them on the write data from the pack registers (record
``engine-r7-hold-buffers.rst``), and the least hold slack at a macro input is +21.0 ps at FF. The
paths into the macros are one register to the pin and can give up the setup (least slack +31.2 ps
at SS), and the read data leaves the macro earlier, which helps the read path into the root
registers. That path is the engine's worst at SS (+20.8 ps, from ``u_sram_w4`` to
``u_weight_root.wt_data[41]``). These slacks come from Engine R7 (record
``engine-r7-sram-paths.rst``) and rest on the SRAM's typical-only Liberty with its 10% derate, so
they are estimates.

Power grid
----------

The tile grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The engine adds
rails and M5 and M6 straps in the band and margins, macro grids for the SRAMs' M4 supply pins, M7
straps down to the tiles' M6 pins and an M8 and M9 mesh. The mesh is fed along the M9 straps under
16 um bump pads on a 50 um grid for each rail. Tile signals use M2 to M6 and engine signals M2 to M7,
and M8 and M9 carry only supply.

The static IR drop limit of 3% per rail is split between the levels, because the tile's own drop
adds to the engine's at the tile pins. We give 0.5% to the tile and 2.5% to the engine, and each
SRAM is taken at 4 mW, which sign-off adds to what the macro's typical Liberty gives on the
workload. A single feed point per bump was expected to read about 2.7% at the engine (an estimate
with each SRAM at 4 mW), above its share, so the mesh is fed along the M9 straps under each pad.

.. list-table::
   :header-rows: 1
   :widths: 12 44 26 18

   * - Level
     - Power on the workload at TT
     - Static drop (share)
     - Run
   * - Tile
     - 17.53 mW in 9,630 um2 of core, about 1.8 W/mm2
     - 0.37% VDD, 0.43% VSS (0.5%)
     - Tile R8 sign-off
   * - Engine
     - 383.0 mW, estimate: 280.4 mW in the sixteen tiles, 75.8 mW in the SRAMs, 26.8 mW in the top's
       own cells
     - 1.23% VDD, 1.26% VSS (2.5%), estimate
     - Engine R7 sign-off

The engine's figures are estimates, because the SRAMs count with their typical-only Liberty's power
on the workload plus the 4 mW a macro (about 6.9 mW each), and the worst drop lies at the SRAM row
(at ``clk_north_2_sram``). The two levels' drops add up to at most 1.69% against 3%.

LVT is the first threshold voltage, and SLVT is used only where timing needs it, at most 32% of
cells. The built engine has 1.61% SLVT cells with the tiles flat (Engine R7).

Reference model and vectors
---------------------------

The reference model (``model/ste_model.py``) computes a layer-tile with plain Python integers from
the formulas above. It computes the convolution and the norm sums twice, once from their definitions
and once by walking the schedule of blocks, taps, groups and passes through both memory maps, and
fails if the two differ. It also gives the weight map for ``N`` = 6, 7 and 8, the input bank map and
the cycle counts of the table above. ``model/test_model.py`` checks the rounding and the square root
against exact rational arithmetic, the two convolution paths against each other, the memory maps and
the generated vectors.

``model/gen_cases.py`` writes the testbench's vectors into ``tests/cases/``. Each case is a complete
input stream with its expected output stream.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Case
     - Contents
   * - ``workload``
     - Two interior FEATURES tiles run back to back with TILES = 2, the second filling the other
       bank while the first runs. This is the throughput run.
   * - ``latent_edge``
     - One LATENTS tile through the dequantizer at the bottom and right image edges.
   * - ``corners``
     - One FEATURES tile whose data and parameters reach both saturation limits and exact ties at
       every narrowing step, ``x = -128``, ``n = 0`` from beta = 0 with small ``x``, zero and
       negative gamma rows, the square root's carry to ``M = 512``, norm sums of 2 to 63 and 128 to
       191 in every lane, and a requantizer quotient of 127 that rounds up. The generator counts each
       corner in the model and fails if one does not occur.
   * - ``n6``, ``n7``, ``n8``
     - One FEATURES tile at the right edge with the WEIGHTS packet laid out for that ``N``. The
       three cases carry the same tensors and expect the same output.

Ordinary data are chosen so that about 1% of ``x`` and 3% to 4% of ``y`` saturate, with both spread
over the INT8 range (rms about 40 and 50). The gains m1 run from 16 to 255, and every bit of m1 is 0
in some tile and 1 in another in each lane.

Plan and build
--------------

The plan sized the engine before the first synthesis. Where the built design (Engine R7 with
Tile R8) differs from it, the table gives both figures, the run that measured the built one and the
reason. The cycle counts are compared in the schedule section and the clock budget in the clocking
section.

.. list-table::
   :header-rows: 1
   :widths: 14 20 24 14 28

   * - Item
     - Plan
     - As built
     - Run
     - Reason
   * - CIN_PER_TILE
     - 8
     - 6
     - Tile S1
     - The value nearest 26,000 cells a tile. Every allowed value is far above it (45,597 cells at
       8), and the design was neither padded nor cut.
   * - Tile cells
     - 26,000, about 4,400 um2 after scan
     - 41,122 after synthesis, 43,427 and 5,929.8 um2 routed
     - Tile S1, Tile R8 sign-off
     - The requantizers, square roots, normalizer outputs and x buffers, which do not scale with N,
       are larger than assumed. The clock tree and 3,281 hold buffers come on top after placement.
   * - Tile core, die
     - 7,600 um2, about 74 x 103 um
     - 9,630 um2, die 85.104 x 118.26 um
     - Tile P1
     - 58% of the built netlist, on 32 slice columns of 48 sites.
   * - Top's own cells
     - 14,000
     - 40,354 after synthesis, 58,545 routed
     - Engine P1, Engine R7 sign-off
     - The synthesis count is not broken down in the run records. The routed count adds 8,842 hold
       buffers and the clock tree.
   * - Engine, tiles flat
     - about 430,000
     - 753,377
     - Engine R7
     - Follows from the two rows above.
   * - Engine outline
     - about 680 x 340 um
     - 768.96 x 384.48 um
     - Engine P1
     - Eight wider tiles set the width, and the 2:1 outline the height.
   * - Band
     - about 118 um, logic strips of 16 um
     - 129.9 um, logic strips of 21.9 um and 24.0 um
     - Engine P1
     - The taller die leaves more room between the tile rows.
   * - Channels between tiles
     - 10 um
     - 9.936 to 10.368 um
     - Engine R7 own checks
     - Tile origins are snapped to 0.432 um, the common multiple of the site width and the M5
       pitch.
   * - Trunk and H-tree
     - double-width M7, for about 860 um of wire to the farthest tile pin (about 350 ps at SS on
       default-width M7)
     - minimum width with wider spacing, 1,894 um on M6 and 302 um on M7
     - Engine R7 (final DEF)
     - The kit's width tables on M4 to M7 allow the minimum width or five times it. At five
       times (up to Engine R5) extraction gave the wide wire a narrow wire's resistance and the
       router kept the nets on M4 and M5. At minimum width the resistance-aware global route
       takes them to M6 and M7. Holding them to M6 and M7 failed global routing (Engine E1).
   * - SRAM clock pins
     - about 50 ps ahead of their registers
     - 83.0 ps ahead of the mean flop at SS, 59.8 ps at FF
     - Engine R7 own checks (flat clock)
     - The offset is what the tap buffer and the leaf tree add behind the register node, and nothing
       trims it to 50 ps. The flat check compares with the mean flop of the whole engine. Against
       their own regions' registers the offset is 40.9 to 77.0 ps on the clock tree stage's estimate
       (Engine R7's tree log).
   * - Tile power
     - about 12 mW, about 1.6 W/mm2
     - 17.53 mW, about 1.8 W/mm2
     - Tile R8 sign-off
     - Measured on the workload at TT on the larger built tile.
   * - SRAM power
     - 11 x 4 mW = 44 mW, about 1.43 W/mm2 (estimate)
     - 75.8 mW, about 6.9 mW a macro (estimate)
     - Engine R7 sign-off
     - Sign-off adds the 4 mW to the typical-only Liberty's power on the workload.
   * - Engine drop, feed along the M9 straps
     - about 1.3% (estimate)
     - 1.23% VDD, 1.26% VSS (estimate)
     - Engine R7 sign-off
     - Rests on the SRAM power above.
