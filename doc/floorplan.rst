Engine floorplan
================

The engine is a 768.96 x 384.48 um rectangle. Sixteen hardened tiles stand in two rows of eight,
one along the north edge and one along the south edge, and the band between the rows holds the
eleven SRAMs and all of the top's own logic. Every tile pin faces the band, so the broadcast,
weight and gather wires leave the band straight into the tiles and the channels between the
tiles carry only supply.

The floorplan is built by ``flow/scripts/engine_floorplan.tcl``, which finds the tiles, the SRAMs
and the ports by name and computes every position from the die and the two masters' sizes. If
the tile outline changes, only the die in ``flow/engine/config.mk`` has to follow, and the script
stops with an error when the tiles no longer fit.

Outline
-------

The tile's abstract is 85.104 x 118.26 um. The width of the engine is set by
the tile rows, and the 2:1 outline then fixes the height and so the band.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Tile row
     - 750.83 um
     - 8 tiles x 85.104 um + 7 channels x 10 um
   * - Die width
     - 768.96 um
     - tile row + 2 x 9 um margin, rounded up to twice a row height
   * - Die height
     - 384.48 um
     - half the width (1424 rows of 0.27 um)
   * - Core
     - 1.08 um inside the die
     - four rows, so the edge pins have room
   * - Tile rows
     - 8.91 um and 257.04 um (lower edges)
     - 9.06 um margin, snapped down to the row grid
   * - Band
     - 127.17 to 257.04 um, 129.9 um high
     - height minus two tiles and two margins
   * - SRAM row
     - 149.04 to 233.04 um
     - 84 um macros centred in the band on the 2.16 um grid (M4 track and row)
   * - Logic strips
     - 21.9 um south and 24.0 um north of the SRAM row
     - band minus the SRAM row

The channels between tiles are 10 um against the limit of 12 um. Tile origins are snapped to
0.432 um, the common multiple of the site width and the M5 pitch, so that the tile's M5 pins land
on the top's tracks, and the channels come out between 9.936 and 10.368 um (Engine R7). The 9 um
margins hold the clock trunk up the west side and the edge ports. Every size above scales from the
built tile, and the plan's smaller estimates are compared with it at the end of this document.

Tiles
-----

Tile t sits in column t / 2 (rounded down), counted from the west. Even tiles are in the north
row in R0, with their pins on the south edge. Odd tiles are in the south row in MX, which turns
the pin edge north. The tiles of a norm group are consecutive, so they share a column or sit in
neighbouring ones, and the four tiles of an output beat share a column pair. For example, tiles 6 and 7 are in column 3 at x = 294.2 um,
tile 6 at the top and tile 7 at the bottom.

SRAM row
--------

All eleven fakeram7_256x256 macros stand upright (33.25 um wide, 84 um high) with their pins on
one long edge. A macro in R0 has its pins on the west edge, and MY turns them east. The macros
are placed in facing pairs, so that each pin edge looks into a 30 um logic channel and two back
edges meet across a 4 um gap. That gap is exactly the two 2 um row halos, so it holds no rows.
W4 and I0 face the 60 um centre cluster (sequencer, activation and weight roots, gather root and
squarers), and I5 faces the output stream at the east end.

.. list-table::
   :header-rows: 1

   * - Slot
     - Instance
     - Orientation
     - x (um)
     - Pins face
   * - W0
     - u_sram_w0
     - MY
     - 120.2
     - channel W0/W1
   * - W1
     - u_sram_w1
     - R0
     - 183.4
     - channel W0/W1
   * - W2
     - u_sram_w2
     - MY
     - 220.7
     - channel W2/W3
   * - W3
     - u_sram_w3
     - R0
     - 283.9
     - channel W2/W3
   * - W4
     - u_sram_w4
     - MY
     - 321.2
     - centre cluster
   * - I0
     - u_sram_a0
     - R0
     - 414.5
     - centre cluster
   * - I1
     - u_sram_a1
     - MY
     - 451.7
     - channel I1/I2
   * - I2
     - u_sram_a2
     - R0
     - 514.9
     - channel I1/I2
   * - I3
     - u_sram_b0
     - MY
     - 552.2
     - channel I3/I4
   * - I4
     - u_sram_b1
     - R0
     - 615.4
     - channel I3/I4
   * - I5
     - u_sram_b2
     - MY
     - 652.7
     - output stream

The weight macros lie west of the centre and the input macros east of it, bank A (I0 to I2)
nearer the centre than bank B. The band west of W0 (120 um) holds the APB block, the crossings,
the input stream and the dequantizer, and the 83 um east of I5 holds the output stream. The
quarter registers go into the logic strips next to the tile pins of their column pair, where the
placer pulls them.

Ports
-----

Every port is on M4 at the west or east edge, with the bits of a bus in ascending order from
south to north.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
     - Pitch
   * - clk, rst_n, pclk, presetn, apb\_
     - west
     - from y = 1 um upwards, clk at the lower-left corner
     - 0.48 um
   * - s_axis\_
     - west
     - centred in the band
     - 0.576 um
   * - m_axis\_
     - east
     - centred in the band
     - 0.576 um
   * - scan_en, test_mode, scan_in, scan_out
     - west
     - from 4 um above the band
     - 1.92 um

The flow's own pin placer is skipped, because the floorplan script places every port and fails
if one is left out.

Power grid
----------

The grid is built by ``flow/scripts/engine_pdn.tcl`` on both rails (VDD and VSS). Engine signals
use M2 to M7, and M8 and M9 carry only supply.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Where and why
   * - M1, M2
     - 0.018
     - 0.54
     - rails on every standard cell row of the band, channels and margins
   * - M5
     - 0.12
     - 5.4
     - straps over the rows, cut at the tiles
   * - M5 (SRAM grid)
     - 0.12
     - 2.7
     - over each SRAM, down to its horizontal M4 supply pins
   * - M6
     - 0.288
     - 5.4
     - straps over the rows and the SRAMs, cut at the tiles
   * - M7
     - 0.544
     - 10.8
     - over the whole die, down to the tiles' M6 supply pins
   * - M8, M9
     - 1.6
     - 10.0
     - mesh fed by the bump pads

The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um, because the
default via arrays break the V6 and V8 spacing rules. The platform gives M8 and M9 no resistance,
so the final report stage sets them to the extraction rules' values first
(``flow/scripts/engine_layer_rc.tcl``), or the drop analysis stops with PSM-0021. The same hook
then runs the threshold swaps of ``flow/scripts/engine_vt_swap.tcl`` on the routed layout.

Bumps
-----

The package feeds each rail through 16 um bump pads on a 50 um grid, centred on the die. VDD has
16 x 8 pads and VSS 15 x 7, offset by half a pitch in both directions, so the two rails form a
checkerboard. A single feed point per pad reads too much drop on the thin M9, so each pad feeds
the grid at five points 4 um apart along every M9 strap of its rail under it. The power grid script
offsets the 10 um M9 pitch from the same pad grid, so a pad lies over two straps of its rail (for
example, the VDD pad at x = 59.48 um over the straps at 54.48 and 64.48 um). The west column of
VDD pads (x = 9.48 um) is the exception. The first M9 strap is a VSS strap at 9.48 um, so those
eight pads have only the VDD strap at 14.48 um under them. VDD therefore has 1,240 feed points and
VSS 1,050 (Engine R7 sign-off). ``flow/scripts/engine_bumps.tcl`` writes these points from the
floorplan database, and they stand as the ``[power]`` sources in ``signoff/engine.toml``.

The static drop limit of 3% is shared as 0.5% in the tile and 2.5% in the engine. Each SRAM
counts 4 mW, which sign-off adds to the power that the macro's typical-only Liberty gives on the
workload. Engine R7's sign-off reads 1.23% on VDD and 1.26% on VSS, worst at ``clk_north_2_sram``
beside the SRAM row. The figure rests on that SRAM power and is an estimate.

East reset synchronizer
-----------------------

The output stream takes the core reset from a synchronizer of its own, so that its reset path
stays short. Left to itself, the placer put both stages next to the ``rst_n`` pin at the west
corner, 600 um from the output stream, and the path from there to the stream's clock gates missed
setup by 290 ps. Before global placement, ``flow/scripts/engine_global_place.tcl`` therefore fixes
both stages, and ``block_taken``, the one other register on that reset, in the middle of the
output stream's logic channel between I3 and I4. The raw ``rst_n`` wire to the first stage is
bounded by the constraints' 1 ns maximum delay instead.

Two other ways failed. A placement region for the flops stopped the global placer from converging
(overflow still 0.95 after 2,970 iterations). Moving them after global placement kept the buffer
tree that the placer had built for the west corner, and the reset then reached the stream's clock
gates 880 ps late.

Clock tree
----------

The core clock enters at the lower-left corner. Our own trunk and H-tree, built by
``flow/scripts/engine_pre_cts.tcl`` ahead of the tree builder, carry it to sixteen regions, one
for each tile, and the tree builder grows only the leaf trees inside the regions.

The trunk runs up the west margin to the middle of the band and east along the band's axis to
the centre, with a buffer at the corner, one at the band's axis, one in the logic channel between
the first pair of SRAMs and one at the centre. The SRAM row fills the middle of the band, so the
H-tree runs in the two logic strips above and below it. From the centre a root in each strip
drives two halves, each half two quarters, and each quarter the two tile columns on either side
of it. Every quarter node is therefore four buffers and the same wire length from the centre.
All of these are BUFx24 in SLVT.

The trunk and the H-tree down to the halves keep two to three times the minimum spacing (0.072 um
on M4 and M5, 0.064 um on M6 and M7) at minimum width. The double width of the plan is not a legal
width on these layers, whose width tables go from the minimum straight to five times it, and up
to Engine R5 these nets were routed at the fivefold width. That did not pay. The kit's extraction
rules know one width a layer, so the wide wire was extracted with the resistance of a narrow one,
and the wide nets stayed on M4 and M5, where the detailed router took them down to M2 under the
M5 straps' via stacks. In Engine R4 the tile pins' clock came at 461 to 503 ps at SS on the
extraction, against 340 to 356 ps on the global router's estimate. At minimum width the
resistance-aware global route puts every trunk and H-tree net on M6 and M7. On Engine R5's
placement that brought the tile pins 72 to 74 ps earlier on the global route's estimate and the
latest flop from 698 ps to 625 ps, with no overflow and no added wire. The built engine (Engine
R7) has these ten nets on M6 (1,894 um) and M7 (302 um), with 19 um on M2 to M5 at their pins, read
from its final DEF (Engine R6: 1,888 um, 300 um and 24 um). Most of the tree therefore runs on M6,
not on the M7 of the plan. The quarter nets stay narrow, because a wide wire leaves no free track
at the tile's M5 clock pin and the global router then overflows there.

The router may use any of M4 to M7 for a clock net that drives no register. In Engine R3, with
the wide rule, it used M4 to M6 and no M7, and it took the south root's east branch partly over
minimum-width M2, so the east half of the tree came up to 36 ps after the west half at the half
nodes. Restricting those clock nets to M5 to M7 or to M6 and M7 made the global router fail
(Engine E1), and OpenROAD has no layer range for single nets, so the layers are left to the
router.

A region is a tile and the top's sinks nearest to it: the column by x and the strip by y. Each
quarter node drives a BUFx16 at each of its two tiles' clock pins, so that the pin sees a short net
(driven straight over the narrow quarter net, the pins had 67 to 96 ps of slew at TT in Engine R2,
against 60). The top's sinks of a region hang on a
register node behind a short delay chain, and the register node drives the region's clock
gates, its SRAMs through one buffer, and a tap buffer for the ungated registers. A clock gate
whose registers lie in several regions is copied into each of them with the same enables, so that
every gated tree stays local. The tree builder then builds the tap nets, the trees behind the
gates, and pclk. Where one of its leaves spreads its registers over more than 40 um (half
perimeter), the leaf's buffer is copied, fed from the same net, for each further group of at most
30 um, so that no register sits at the end of a long leaf wire.

The tile's flops see the clock one tile insertion after its pin, the mean of the clock tree path
arcs in the tile's slow timing view (134.4 ps for Tile R8). Balancing to the tile pins instead
would leave the top's registers about 150 ps ahead of the tile flops that they feed, as the
design review found. After the tree is built,
``flow/scripts/engine_post_cts.tcl`` compares, in each region, the mean arrival at the top's
registers with the tile pin's arrival plus that insertion, and removes delay stages from the
register side or adds them in front of the tile pin until the two agree within one stage. The
SRAM clock pins then arrive ahead of the registers that drive them by the tap buffer and the leaf
tree, which saves most of the hold buffers at their inputs. In Engine R7 the offset is 40.9 to
77.0 ps against their own regions' registers on the tree stage's estimate. Last, the registers of
the stream ports are compared with their mean arrival (sign-off allows 50 ps): one that is more
than 30 ps early gets delay buffers at its clock pin. With its repairs on, the ECO stage repeats
this on the extracted layout, where Engine R2's m_axis_tlast register was 79 ps early although the
estimate had shown nothing. Engine R7's sign-off reads 19.5 ps of port skew at SS. The ECO stage
then sets a floor for the top's registers of clk (``flow/scripts/engine_clock_floor.tcl``): the
latest tile clock pin plus the tile's own insertion to its latest flop (169.8 ps at SS for Tile R8),
less 85 ps, so that the skew across the hierarchy keeps 15 ps under its 100 ps. A register ahead of
the floor gets delay buffers at its clock pin. In Engine R9 that delayed 25 of the top's 6,939
registers.

Status
------

The built floorplan is Engine R7 with Tile R8 for release 1.0, and Engine R9 with Tile R8 for the
current sources, each routed and signed off at both levels (SIGNOFF PASS). The figures below are
Engine R7's; Engine R9's own checks read the same channels and 82.7 ps of skew across the
hierarchy at SS (record ``runs/rtl-fixes-shift-mode.rst``).
Its own floorplan checks pass: channels of 9.936 to 10.368 um, none of the 2,952 sliced flops
outside its column on the routed tile, and the tile at 58.00% at its floorplan.

The flat clock check reads every flop of the engine with the tiles' own trees in place, at SS and
FF without the 5% derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
     - Limit (ps)
   * - Insertion, latest flop
     - 589.0
     - 447.1
     - 600
   * - Skew across the hierarchy
     - 92.2
     - 74.7
     - 100
   * - Skew inside a tile
     - 54.9
     - 47.5
     - 80
   * - SRAM clock pins ahead of the mean flop (reported only)
     - 83.0
     - 59.8
     -

At SS the tiles' flops come at 512.8 to 589.0 ps and the top's own at 496.8 to 566.0 ps. The
earliest flops of the odd-numbered tiles, in the south row, come 0.4 to 16.5 ps after those of
their even neighbours, and the latest flop is in tile 5. The SRAM clock pins come at 463.0 to
487.4 ps. The SRAM's Liberty is typical only and sign-off derates it by 10%, so every slack
through an SRAM is an estimate.

Plan and build
--------------

The plan sized the floorplan before the first synthesis. Where the build differs, the table gives
both figures, the run that measured the built one and the reason.

.. list-table::
   :header-rows: 1
   :widths: 14 20 26 14 26

   * - Item
     - Plan
     - As built
     - Run
     - Reason
   * - Tile outline
     - about 74 x 103 um
     - 85.104 x 118.26 um
     - Tile P1
     - The first synthesis at six input channels gave 5,585 um2 at the floorplan against about
       4,400 um2.
   * - Engine outline
     - about 680 x 340 um
     - 768.96 x 384.48 um
     - Engine P1
     - The row of wider tiles sets the width, and the 2:1 outline the height.
   * - Band
     - about 118 um, logic strips of 16 um
     - 129.9 um, logic strips of 21.9 um and 24.0 um
     - Engine P1
     - The taller die leaves more room between the tile rows.
   * - Channels between tiles
     - 10 um
     - 9.936 to 10.368 um
     - Engine R7 own checks
     - Tile origins are snapped to 0.432 um.
   * - Trunk and H-tree
     - double-width M7
     - minimum width with two to three times the spacing, 1,894 um on M6 and 302 um on M7
     - Engine R7 (final DEF)
     - The width tables allow only the minimum or five times it, and the fivefold wire was
       extracted as a narrow one and routed low (Clock tree above).
   * - SRAM clock pins
     - about 50 ps ahead of their registers
     - 83.0 ps ahead of the mean flop at SS, 59.8 ps at FF
     - Engine R7 own checks (flat clock)
     - The offset is what the tap buffer and the leaf tree add, and nothing trims it. Against their
       own regions' registers it is 40.9 to 77.0 ps on the tree stage's estimate.
   * - Engine drop, feed along the M9 straps
     - about 1.3%
     - 1.23% VDD, 1.26% VSS (estimate)
     - Engine R7 sign-off
     - Rests on the SRAMs' typical-only Liberty and the 4 mW a macro.
