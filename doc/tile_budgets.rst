Tile budgets
============

The tile (``ste_tile``) is hardened once and placed sixteen times, in two rows either side of
the band. Its outline follows from the first synthesis at 58% utilization, its datapath
registers stand in bit-ordered slice columns, and every pin sits on the band-facing edge
(south in R0) under the column that its bit belongs to. The pin budgets come from the top's
pipeline, in which every tile input is launched by a quarter register and every tile output
is captured by one.

Outline
-------

We size the core from the netlist that reaches the floorplan, scan flops and taps included.
Synthesis keeps the lanes, the output units, the x buffers and the weight and parameter
registers as modules, and dissolves the Booth multipliers, the compressor tree and the clock
gate wrappers into their parents. The first synthesis kept every module, and there the
compressor tree added the constant zeros of the Booth rows in full adders, which cost 14% of
the area and 2,372 tie cells.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Cell area (um2)
   * - First synthesis, N = 8, every module kept
     - 50,993
     - 6,054
     - 6,518
   * - N = 8, multipliers and tree dissolved
     - 44,925
     - 6,046
     - 5,697
   * - N = 6 (CIN_PER_TILE as now set), as flowed
     - 41,122
     - 5,882
     - 5,237
   * - N = 6 at the floorplan, after dead logic removal, scan swap, ties and taps
     - 40,462 and taps
     - 5,576
     - 5,585
   * - N = 6 routed, with the clock tree and 3,281 hold buffers (Tile R8 sign-off)
     - 43,427 without taps and fill
     - 5,576
     - 5,929.8

The floorplan's dead logic removal takes out 660 cells, among them the tag and valid copies of
lanes 1 to 3 and one tag bit (306 flops), whose outputs the tile never reads. The scan swap
costs 0.073 um2 a flop, because SDFHx1 is 1.350 um wide against 1.080 um for DFFHQNx1
(406 um2 for 5,576 flops). At 58% the core needs 5,585 / 0.58 = 9,629 um2.

The width is set by the slice grid of 32 columns. With 48 sites of 0.054 um a column, the core
is 32 x 2.592 = 82.944 um wide, and 430 rows of 0.27 um give 116.10 um, for a core of
9,630 um2 (58.0%) and an aspect of 1.40. A margin of 1.08 um (20 sites, four rows) all round
gives a die of 85.104 x 118.26 um. The supply straps stop at the core edge, so the pins at the
die edge never meet them.

The outline has to be derived again whenever the netlist moves by more than about 1% of its
area, and the floorplan check fails until it is. Eight tiles with seven 10 um channels take
8 x 85.104 + 70 = 751 um of the engine's width. After routing the cells fill 62.0% of the core
(Tile R8 sign-off), the 58% of the floorplan plus the clock tree and the hold buffers. The plan's
smaller tile is compared with the build at the end of this document.

Slice columns
-------------

The accumulate path keeps its bit significance on a grid of 32 columns across the core
(2.592 um each, LSB at the west), so bit b of the tree registers, of the resolved dot product and of all
sixteen ring entries lies in column b, and the 32-bit adder runs west to east under them.
Byte-wide registers cannot use that grid, because 320 byte-lane pins do not fit under eight
narrow columns. They spread their eight bits over the whole width instead, one column of four
grid columns (10.368 um) per bit. In both cases every lane's bit b shares the column.

.. list-table::
   :header-rows: 1

   * - Registers
     - Instances
     - Column of bit b
   * - Ring entries (16 x 32 bits a lane)
     - ``g_lane[l].u_lane/ring[..][..]``
     - grid column b mod 32
   * - Tree sum and carry, dot product (19 bits)
     - ``g_lane[l].u_lane/tree_sum``, ``tree_carry``, ``dot_product``
     - grid column b
   * - Ring start value (beta or zero)
     - ``g_lane[l].u_lane/tree_init``, ``dot_init``
     - grid column b
   * - Weight shadow, in record order
     - ``u_weight_regs/weight_shadow``
     - byte column b mod 8
   * - Weight active, per lane
     - ``u_weight_regs/g_lane[l].weight_active``
     - byte column b mod 8
   * - Operand
     - ``act_operand``
     - byte column b mod 8

For example, ``weight_shadow[8 * (4k + l) + 3]`` (bit 3 of channel k, lane l) stands between
31.104 um and 41.472 um from the core's west edge, and ``ring[..][5]`` of every lane between
12.96 um and 15.552 um. The placement script moves each of these flops after global placement
to the free site nearest its placed position inside its column, fixes it there and places the
rest of the logic again around it. The multipliers and trees are left
to the placer.

Pins
----

All 299 signal pins (at N = 6) are on M5 at the south edge, two or more tracks apart and
clear of the M5 straps. Each byte column holds, from west to east, bit b of every byte of ``bc_data``, of
``wt_data`` and of ``ga_data``, so ``wt_data[8 * j + b]`` follows ``wt_data[8 * (j - 1) + b]``
and lies above all bit b - 1 pins. The clock sits in the middle of the edge with the other
controls either side of it, and ``scan_in[i]`` and ``scan_out[i]`` sit at the west and east
ends of the chain's quarter. VDD and VSS are the M6 straps.

Power grid
----------

M1 and M2 rails follow every row (0.54 um pitch). M5 straps (0.12 um, VDD and VSS 0.072 um
apart) stand in pairs on every second grid column boundary, 5.184 um apart, so the pins and the
column flops meet them at the same place in every tile. M6 straps (0.288 um) run every 5.4 um
and are the tile's supply pins, where the engine's M7 straps land. The tile's share of the
static drop is 0.5%. On the routed tile, at 17.53 mW on the workload at TT, it reads 0.37% on VDD
(2.56 mV) and 0.43% on VSS (3.03 mV) (Tile R8 sign-off).

Port timing
-----------

Every tile input is launched by a quarter register in the band strip and crosses up to 300 um
of channel, and every output crosses the same back to one. Port budgets count from the mean
clock arrival at the tile's registers, which the top lines up with its own registers. The
figures below were read from the kit's LVT Liberty at SS (and FF for the minimum), for a
DFFHQNx1 launching three BUFx4 repeaters 100 um apart on M5 (19 ohm and 0.17 fF a um, so
16 ps of wire delay a segment).

.. list-table::
   :header-rows: 1

   * - Item
     - Input (ps)
     - Output (ps)
   * - Quarter register clock to QN, short net
     - 47
     -
   * - Three repeater stages of 61 ps with 100 um of wire each
     - 231
     - 231
   * - Setup of the quarter register
     -
     - 8
   * - Quarter register clocked up to 30 ps from the tile's mean
     - 30
     - 30
   * - Sum
     - 308
     - 269
   * - Budget outside the tile (maximum delay)
     - 350
     - 300

This leaves 620 ps of the 1,000 ps period (after 30 ps of uncertainty) between an input pin
and its first flop, and 670 ps from a tile flop to an output pin. Every input goes straight
into a port register or the weight and parameter registers, and every output comes straight
from a flop, so the tile needs only a fraction of that. The budgets hold in the built engine. Its
flat timing across the hierarchy, with every tile's own parasitics, passes with +16.8 ps of setup
at SS and +7.3 ps of hold at FF (Engine R7 with Tile R8).

The minimum input delay is 5 ps. The earliest arrival is 24 ps of clock to QN and 15 ps for
one repeater at FF, less the 30 ps clock offset, or 9 ps, and we round it down. The minimum output delay is 0 ps. Each input is driven by a
BUFx4_ASAP7_75t_L, and each output sees 10 fF (a repeater pin and up to 50 um of wire before
it). The same budgets hold in shift mode, where the period is 10,000 ps.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - clk period (ps)
     - scan_en, test_mode
     - Use
   * - func
     - 1,000
     - 0, 0 by case analysis
     - sign-off
   * - shift
     - 10,000
     - scan_en 1 by case analysis, test_mode free and timed as an input
     - sign-off
   * - flow
     - 1,000
     - free
     - placement and repair, so that shift paths see hold repair too

All modes use 30 ps of setup and 8 ps of hold uncertainty, and 5% early and late derates on
cells and nets. In shift mode test_mode is left free and timed as an input against the tile's
clock, like every other input, rather than held at 1, because with the kit's clock gate held open
by its test enable OpenSTA passes no usable clock edge through it and every flop behind a gate
would go untimed. test_mode reaches only the gates' test enables.

Clock tree
----------

The tile's share of the clock budget is 200 ps of insertion delay from the ``clk`` pin to any
flop at SS, and 80 ps of skew between its flops. The engine's tree takes the rest of the 600 ps
limit from the die corner to the tile pin.

The tree drives 5,576 flops. Of these, 3,746 sit behind the 41 clock gates (the four ring gates
of 512 or 518 flops, the 32 x buffer word gates of 32, and the weight, parameter, operand and
normalizer gates) and 1,830 are clocked directly. The tree builder makes one tree from the pin
to the gates and the ungated flops, a tree under each gate, and then delays the shorter
branches to the longest one. It hangs the ring gates three buffers below the root and builds
three more levels under each, and with LVT gates and no trimming after the tree the latest flops
came 258 ps after the pin at SS (Tile R2).

The stock settings (BUFx24 everywhere, clusters of 20 flops, and the platform's estimate of
51 ohm/um for clock wire) gave a tree that was seven to nine stages deep and 525 buffers large.
We use instead:

- BUFx12f and BUFx16f in SLVT, which are faster than BUFx24 at the light loads of this tree, and
  SLVT clock gates of the same footprint,
- leaf clusters of up to 40 flops within 50 um, and gate clusters of up to 10 within 80 um,
- no extra buffers at branch points closer than 200 um, which is every branch in this tile,
- the M5 wire model for clock nets, because the platform routes them on M4 to M6
  (MIN_CLK_ROUTING_LAYER).

After the tree is built, ``flow/scripts/tile_post_cts.tcl`` moves the clock pins of the nine
large gates (the ring gates and the parameter, weight, operand and normalizer gates) to the root
buffer's net, about 45 ps earlier. It then removes the delay buffer nearest the latest flop while
that flop is more than 180 ps after the pin and still lies behind one. The delay buffers are
matched by their leaf name, because the tree builder prefixes them with a module's path. In Tile
R7 the match found none, and its routed tree spanned 117.4 to 219.1 ps. Leaf clusters of 60 flops
shortened the tree further but put 41 flop pins over the 60 ps clock slew limit at TT (Tile R4).

The settings are in ``flow/tile/config.mk`` (CTS_ARGS), ``flow/scripts/tile_pre_cts.tcl`` and
``flow/scripts/tile_post_cts.tcl``. ``make tile-clock`` reads insertion and skew on the routed
tile at SS and FF, without the 5% derates, from the arrival at the first buffer after the pin.
It fails above 200 ps or 80 ps. The built tile passes at both corners:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Mean (ps)
     - Skew (ps)
   * - SS
     - 117.2 to 171.9
     - 152.5
     - 54.8
   * - FF
     - 75.4 to 122.8
     - 104.1
     - 47.4

These are Tile R8's figures, where the trimming removed 11 delay buffers. The clock slew at the
flops is 53.0 ps at TT against 60 ps (Tile R8 sign-off). The engine takes the tile's insertion
from the routed views, whose clock tree path arcs average 134.4 ps at SS.

Hold repair follows the tree (``flow/scripts/tile_post_cts.tcl``). Most hold misses are scan
links, where a QN drives the next SI directly, so we allow the HB delay cells there. One
HB4xp67 replaces two or three BUFx2 on such a link.

Floorplan check
---------------

A check script holds the placed tile and the flow's settings to these targets, and fails on
any miss:

- MIN_ROUTING_LAYER and MAX_ROUTING_LAYER are M2 and M6, and no supply shape lies above M6,
- the die and core equal DIE_AREA and CORE_AREA,
- cells and taps fill 58% of the core at the floorplan, within one point,
- no cell lies between the core and the die edge,
- every signal pin is on M4 or M5 on the south edge, and the supply pins are on M6,
- every pin of ``bc_data``, ``wt_data`` and ``ga_data`` lies in its byte column, in bit order,
- every flop is a scan flop, and after placement and after routing every sliced flop lies
  inside its column (``make tile-check`` and ``make tile-check-routed``),
- each of the four chains runs from ``scan_in[i]`` to ``scan_out[i]``, and together they hold
  every scan flop.

The built tile (Tile R8) passes every item: 58.00% at the floorplan, 299 of 299 signal pins on
the south edge, 5,576 scan flops on the four chains, and none of the 2,952 sliced flops outside
its column after routing.

Timing views
------------

``make tile-views`` writes the engine's views of the tile into the tile's results folder from
the routed tile (``6_final``): ``ste_tile.lef`` and ``ste_tile_slow.lib``,
``ste_tile_typical.lib`` and ``ste_tile_fast.lib``. ``make tile-views-placed`` writes the same
views from the placed tile (``3_place``) for early engine runs. Each Liberty view is written in
an OpenROAD session of its own with only its corner loaded, because with several corners loaded
every view gets the slow clock-to-output.

The views use the flow mode, so the Liberty holds the scan arcs (``scan_in``, ``scan_en``)
as well as the functional ones. The SDC is read with STE_VIEW set, which leaves out the port
drivers. Otherwise write_timing_model adds the BUFx4 driver of the clock pin to every arc and
hides hold at the top. From the routed tile the clock is propagated and the parasitics come
from the extracted SPEF, so the arcs contain the tile's own insertion delay. Views from the
placed tile have an ideal clock and placement parasitics, and serve only as a first estimate.

The LEF obstructs M1 to M6 over the whole core. The signal pins are on M5 at the south edge
and the supply pins are the M6 straps.

Plan and build
--------------

The plan sized the tile before its first synthesis. Where the built tile (Tile R8) differs, the
table gives both figures, the run that measured the built one and the reason.

.. list-table::
   :header-rows: 1
   :widths: 14 20 26 14 26

   * - Item
     - Plan
     - As built
     - Run
     - Reason
   * - Cells
     - 26,000
     - 41,122 after synthesis, 43,427 routed
     - Tile S1, Tile R8 sign-off
     - The requantizers (about 2,250 cells each), square roots (about 1,200), normalizer outputs
       (about 1,100) and x buffers (4,635), which do not scale with N, are larger than assumed.
       The clock tree and 3,281 hold buffers come after placement.
   * - Cell area
     - about 4,400 um2 after scan
     - 5,585 um2 at the floorplan, 5,929.8 um2 routed
     - Tile P1, Tile R8 sign-off
     - As above.
   * - Core
     - 4,400 / 0.58 = 7,600 um2
     - 5,585 / 0.58 = 9,630 um2
     - Tile P1
     - 58% of the built netlist.
   * - Outline
     - about 74 x 103 um (aspect 1.39)
     - die 85.104 x 118.26 um, core 82.944 x 116.10 um (aspect 1.40)
     - Tile P1
     - 32 slice columns of 48 sites and 430 rows give the core.
   * - Tile row of the engine
     - 8 x 74 + 70 = 662 um
     - 8 x 85.104 + 70 = 751 um
     - Engine P1
     - Follows from the outline.
   * - Power
     - about 12 mW, about 1.6 W/mm2
     - 17.53 mW on the workload at TT, about 1.8 W/mm2 of core
     - Tile R8 sign-off
     - The plan's figure came before synthesis, for the smaller tile.
   * - Clock insertion split
     - 380 ps in the engine and 200 ps in the tile, 580 ps in all
     - about 417 ps and 171.9 ps, 589.0 ps in the flat clock at SS
     - Engine R7 own checks, Tile R8
     - The engine's part is over its share, on the wider die and with the trunk on
       minimum-width M6 (the split between the two causes was not traced). The tile's own tree is
       under its share.
