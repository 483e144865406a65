# Antakya-STE

Antakya-STE is the synthesis-transform engine of a phone processor's learned-image decoder. It runs
one decoder layer at a time: a 3x3, stride-2 transposed convolution from 64 to 64 channels on a
16x16 input tile, followed by inverse divisive normalization with a square-root normalizer, all in
INT8 with INT32 accumulation and round-half-even saturation. Sixteen identical tiles (four output
channels each) sit in two rows on either side of a central band that holds eleven 256x256 SRAMs,
the sequencer, the broadcast and gather roots, the APB block and the two 128-bit AXI4-Stream ports.
It is built on ASAP7 at 1.0 GHz in two levels, the hardened tile (`ste_tile`) and the engine
(`ste_engine`).

![Engine after detailed placement (Engine R1): tiles in blue, SRAMs in orange, the top's cells in green, ports in red](doc/images/engine_placed.png)

![Routed tile (Tile R8), signal metals M2 to M6](doc/images/tile_routed.png)

![Routed engine (Engine R7): the top's own metals M2 to M7 with the supply straps, tiles and SRAMs as outlines](doc/images/engine_routed.png)

`make engine-images` draws the placed engine, `make tile-image-routed` the routed tile and
`make tile-images` the placed tile (`doc/images/tile_placed.png`) and `make engine-image-routed`
the routed engine.

The specification, the interface, the integration notes and the design review are in `doc/`.

## Status

Both levels are laid out at full size and routed to GDS. The tile is signed off (SIGNOFF PASS:
Tile R5, Tile R6 on the current RTL, Tile R7, and Tile R8, the tile under the current engine
layout). Its own clock tree now passes (Tile R8: 117.2 to 171.9 ps from the clock pin, skew
54.8 ps). The engine's latest run, Engine R7, passes setup and hold at every corner in both modes
and has no pin over the slew limit in the final report. Every own check passes on it, the flat clock across the hierarchy
too (589.0 ps, 92.2 ps at SS). The engine is signed off: its full sign-off run on Engine R7,
alone with `--record` (`signoff run signoff/engine.toml -j 8 --record`, 58 minutes), reads
SIGNOFF PASS with 29 checks, DRC and LVS among them, and wrote the engine's rows of
`runs/signoff.csv`. Setup +20.8 ps at SS, hold +14.0 ps at FF, no pin over the slew limit, power
383.0 mW, IR drop 1.23% VDD and 1.26% VSS. The first attempt, inside `make signoff`, had been
killed by the kernel's OOM handler (see below).

One `make signoff` from an empty build folder, in a fresh clone of 98121d7, rebuilt both levels
from their sources in one command (5 h 30 min, record `runs/engine-r7-release.rst`). Its layouts
equal Engine R7 and Tile R8 (the same final netlists and DEF files). The tile's sign-off read
SIGNOFF PASS (27 checks) and every own check passed with Engine R7's figures. The engine's read
SIGNOFF FAIL with 28 checks passing and two failing, levels and record, both from the order of the
steps: the two sign-offs ran side by side, so the engine's power check ran before the tile's run had
ended and counted the tiles at their Liberty's power (102.6 mW against 383.0 mW). Commit 6610831
puts the tile's sign-off beside the engine's build and the engine's sign-off after it. With that
order, one `make signoff` in a fresh clone of 21bc214, on the build folder that the from-empty run
had written (every stamp matched, so no stage was rebuilt), ended with every step passed in 1 h 39
min (record `runs/engine-r7-make-signoff.rst`): SIGNOFF PASS at the tile (27 checks) and at the
engine (30 checks, DRC, LVS, levels and record among them), and every own check passes.
A second `make signoff` from an empty build folder, in another fresh clone of 21bc214, ran with
the new order from 19:07 to 01:16 (6 h 9 min, record `runs/engine-r7-release2.rst`) as one command:
both levels from their sources to GDS, with the same final netlists and DEF files as the first,
then SIGNOFF PASS at the tile (27 checks) and at the engine (30 checks), and every own check
passing with the same figures; it ended with every step passed.
Each figure below names the run that made it, and `runs/index.rst` gives that run's commit.
The figures of Engine R7 and Tile R8 come from the build folder written by commits af09de5 (the
engine's stages) and 6a442ce (the tile's clock tree stage on), from `make signoff` in a fresh
clone of commit 873247b, and from the engine's full sign-off run with `--record` at 98121d7; the
`make signoff` from an empty build folder (98121d7), the `make signoff` at 21bc214 and the second
from-empty `make signoff` (21bc214) gave the same figures.

Engine R7 (record `runs/engine-r7.rst`) is the layout of the current RTL (see RTL freeze below)
with Tile R8 (record `runs/tile-r8-route.rst`). Tile R8 is Tile R7's placement taken from the
clock tree stage on with the delay-buffer trimming of commit 57427bd, which matches the buffers'
leaf names; in Tile R7 it had matched none, and the routed tree spanned 219.1 ps. Engine R7 was
rebuilt from synthesis by `make engine-final` in the project's checkout, on 12 pinned threads.
Its ECO stage (commit af09de5) no longer counts a threshold swap as a change to a net: a swapped
cell keeps its footprint and pins, so its nets keep the first route's guides. In Engine R6 every
net of a swapped cell had taken a new route, among them the 153-load net that ended 24 pins over
the slew limit at FF. On Engine R6's first route the same stage changed 1,239 nets instead of
1,447 and left 2 slew pins instead of 26, at equal setup. In Engine R7 the global route read
+1.6 ps after its repair and the detailed route converged in seven passes; the ECO stage read
-55.3 ps on the first route's extraction (Engine R6: -143.6 ps), repaired it to +40.7 ps on its
estimate, and after its second route read -1.9 ps on one endpoint, hold +14.0 ps, 3 slew pins.
The final stage's threshold swaps (72 cells, `flow/scripts/engine_vt_swap.tcl`) took setup to
+20.8 ps and the slew pins to none.

Engine R6 (record `runs/engine-r6.rst`) was the reference before Engine R7: setup +8.9 ps at
sign-off after 161 threshold swaps, 24 pins over the slew limit at FF on one 152-load net, SIGNOFF
OPEN with 28 checks passing. It introduced the final stage's threshold swaps, after the ECO
stage's second route had again taken back most of what its repairs gained (-143.6 ps before the
repairs, +41.0 ps on their estimate, -33.0 ps after the second route): the repairs judge the nets
they touch by a placement estimate, which on Engine R6 gave nets of 30 to 79 pins about half their
extracted wire delay and nets of 80 pins and more about a quarter of it.

Earlier engine runs: Engine R5 (record `runs/engine-r5.rst`) was the reference before Engine R6
(setup -43.3 ps on 3 endpoints after the ECO stage, 10 pins over the slew limit, SIGNOFF FAIL
with 25 checks passing and two failed for bookkeeping that passed when run again alone); it started
from Engine R4's clock tree and added the resistance-aware global route (commit c77dec9).
Engine R4 (record `runs/engine-r4.rst`) was the reference before Engine R5
(setup -36.6 ps on 57 endpoints, 22 pins over the slew limit and clock slew at TT of 129.7 ps on
17 registers, SIGNOFF OPEN with 26 checks passing); its global route had put long nets on M2.
Engine R3 (record `runs/engine-r3.rst`, RTL of fb8f46c) was the reference before Engine R4
(setup -93.7 ps, hold -17.0 ps on its extracted layout, SIGNOFF OPEN with 24 checks passing). Engine R3e and R3f (record `runs/engine-r3e.rst`) took its route through earlier
versions of the ECO stage: R3e sized repeaters without parasitics and from excluded cells (setup
-365.4 ps after its second route), R3f gave every net a fresh global route (-235.4 ps); both
causes are mended in the stage of Engine R4. Engine R2 was the first `make signoff` from a fresh
clone (record `runs/engine-r2-release.rst`). Engine R4 and R5 were run stage by stage in the
project's checkout; their sign-off steps are those of `make signoff` (the engine's sign-off and
the own checks; the tile's sign-off ran as Tile R6), not a `make signoff` from a clean checkout.
Engine R6 came from an empty build folder through `make engine-final` and `make signoff`, over
two sessions and four invocations (one stopped by the fault in its ORFS steps' order, one stopped
by hand to take the second version of the threshold swaps), not as one uninterrupted command.

RTL freeze: the RTL was frozen at commit fb8f46c, and any later change needs a reason from a report,
a review or a failing test. Two changes have come since, both for sign-off checks that failed on
Engine R3. The sequencer's `pend_size` and `wt_next_size` now have a reset, because at N = 6 they
only ever load sizes with bit 2 set and synthesis made that bit a constant, which left sign-off's
RTL comparison without a partner for it (on the new synthesized netlist the comparison proves all
7,109 registers and 7,161 SRAM inputs, where Engine R3 left 217 and 4). The tile's simulation
assertions arm only after six reset cycles in a row, because from random start states the six
reset registers above a tile can give it a shorter false reset (with it, the synthesized netlists
of Engine R3 and of the new RTL pass sign-off's gate-level runs from every start). The tile's
change is simulation code only: Tile R6, built from it, has the same final netlist and DEF as
Tile R5. The engine's change is in Engine R4 and R5, whose sign-off runs pass both checks. The outlines are
unchanged:

| Level | Die (um) | Core (um) |
|---|---|---|
| Tile (`ste_tile`) | 0 0 85.104 118.26 | 1.08 1.08 84.024 117.18 |
| Engine (`ste_engine`) | 0 0 768.96 384.48 | 1.08 1.08 767.88 383.4 |

| Target | Specification | Measured | Run |
|---|---|---|---|
| Layer-tile cycles at N = 6 | at most 240,000 / N = 40,000 | 36,791 (FIGURE cycles) | Tile R5 sign-off (bench) |
| Bench | every run passes | all 9 runs pass (12 of 12 items) | Tile R5 sign-off (bench) |
| Coverage | 90% of lines and branches | tile 98.8% and 97.5%, engine 98.8% and 98.0%; passes again on the RTL of d633932 | sign-off coverage check (`make coverage`) on the RTL of fb8f46c and d633932 |
| Mutants | 85% of 30, 70% of 20 in control | tile 29 of 30 (1 proved equivalent), 19 of 20; engine 28 of 30 (2 proved equivalent), 20 of 20; the same survivors on the RTL of d633932 | Tile R5 and Engine R3 sign-off; Engine R4 and R5 sign-off pass again with the same two engine survivors |
| CIN_PER_TILE | 6 to 8, nearest 26,000 cells a tile | 6 | Tile S1 |
| Tile cells after synthesis | about 26,000 planned | 41,122 (+58%), neither padded nor cut | Tile S1 |
| Top's own cells after synthesis | about 14,000 planned | 39,631 (36,805 logic) at Engine P1; 40,354 (37,434 logic) on the RTL of d633932 | Engine P1, Engine R4 |
| Tile setup at SS, routed | no violation | +28.2 ps, TNS 0 (Tile R8); +10.9 ps in Tile R7, +22.6 ps in Tile R5 and R6 | Tile R8 sign-off |
| Tile hold, routed | no violation | +7.3 ps at FF (Tile R8); +1.3 ps in Tile R7, +5.8 ps in Tile R5 and R6 | Tile R8 sign-off |
| Tile clock insertion, skew at SS | 200 ps, 80 ps | 117.2 to 171.9 ps, 54.8 ps, both pass (Tile R8; at FF 75.4 to 122.8 ps, 47.4 ps); Tile R7 missed both (219.1 ps, 101.7 ps) | Tile R8 (`make tile-clock`) |
| Tile clock slew at the flops, TT | 60 ps | 50.5 ps | Tile R5 sign-off |
| Tile utilization at the floorplan | 58% | 58.00% | Tile P1, `make check` in CI |
| Sliced flops outside their column | 0 on the routed tile | 0 of 2,952 | Tile R8, `make checks` in `make signoff` |
| Tile IR drop | 0.5% | 0.37% VDD, 0.43% VSS (Tile R8); 0.43% in Tile R7 | Tile R8 sign-off |
| Tile power, workload at TT | reported | 17.53 mW (Tile R8); 17.63 mW in Tile R7, 17.52 mW in Tile R5 | Tile R8 sign-off |
| Tile DRC, LVS | clean | clean | Tile R5 sign-off |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | Tile R5 |
| Tile sign-off in the later runs | SIGNOFF PASS | SIGNOFF PASS, 26 checks (Engine R2) and 27 checks (Engine R3); Tile R6 on the RTL of d633932: 27 checks, and again in Engine R5's build folder; Tile R7: 27 checks, twice in Engine R6's build folder (the second inside `make signoff`); Tile R8: 27 checks (`make signoff-tile`'s command in the checkout), and again inside `make signoff` in fresh clones of 873247b, 98121d7 (from an empty build folder) and 21bc214 (twice, once from an empty build folder) | Engine R2 and R3 (`make signoff-tile`), Tile R6, Tile R7, Tile R8 |
| SLVT share | at most 32% | 1.61% of 753,377 cells flat (engine and 16 tiles), with the final stage's 72 swaps; Engine R6 1.47% | Engine R7, `make checks` in `make signoff` |
| Engine outline | 2:1 | 768.96 x 384.48 um | Engine P1 |
| Channels between tiles | at most 12 um | 9.94 to 10.37 um | Engine R7, `make checks` |
| Engine setup at SS | no violation | +20.8 ps at SS in functional mode (shift +361.9 ps), +160.8 ps at TT, +226.0 ps at FF, after the final stage's 72 threshold swaps; -1.9 ps (1 endpoint) after the ECO stage's second route, -55.3 ps before its repairs. Engine R6: +8.9 ps | Engine R7 sign-off (slack, 36 of 36 items) |
| Engine hold | no violation | passes at every corner in both modes, least +14.0 ps at FF | Engine R7 sign-off |
| Engine slew, capacitance | Liberty limits | both pass at every corner (electrical, 13 of 13). Engine R6: 24 pins over the slew limit at FF | Engine R7 sign-off |
| Flat timing across the hierarchy | no violation | passes: setup at SS +16.8 ps in functional mode and +361.9 ps in shift mode, hold at FF +7.3 ps in both; every one of 96,282 flop clock pins sees a clock edge. Engine R6: +5.9 ps, +5.2 ps | Engine R7 with Tile R8, `make checks` in `make signoff` |
| Flat clock insertion, skew at SS | 600 ps, 100 ps across the hierarchy, 80 ps in a tile | 589.0 ps, 92.2 ps and 54.9 ps in a tile, all pass (latest flop in tile 5, earliest in the top at 496.8 ps); at FF 447.1 ps, 74.7 ps, 47.5 ps, all pass. Engine R6 with Tile R7: 633.7, 144.1 and 101.6 ps, all missed | Engine R7 with Tile R8, `make checks` in `make signoff` |
| SRAM clock pins ahead of the registers | about 50 ps | 83.0 ps ahead of the mean flop at SS, extracted (463.0 to 487.4 ps; Engine R6 89.3 ps); 42 to 76 ps ahead of their regions' registers after the tree (Engine R3) | Engine R7 `make checks`, Engine R3 |
| Engine clock slew at TT, port skew | 60 ps, 50 ps | both pass (clocks, 16 of 16 items) | Engine R7 sign-off |
| Engine IR drop at the bumps | 2.5% | 1.23% VDD, 1.26% VSS (with each tile at its own run's power). Engine R6: 1.22%, 1.25% | Engine R7 sign-off |
| Engine detailed routing | no violation | 0 violations after 7 passes, and again after the ECO stage's second route (8 passes) | Engine R7 |
| Engine DRC, LVS | clean | both pass: DRC 0 violations in 258 rules on the 601 of 3,003 windows that sign-off samples (58 minutes), LVS 0 shorts and 0 of 61,714 nets open | Engine R7 sign-off |
| Scan flush, final netlists | no bit lost | all 4 tile chains and 17 engine chains | Engine R7 and Tile R8 (`make scan-tile`, `make scan-engine` in `make signoff`) |
| Four-state run, final netlists | no unknown control output | both pass: engine 363 samples, tile 155 samples | Engine R7 and Tile R8, in `make signoff` |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, run alone with `--record`; power 383.0 mW. Inside `make signoff` at 21bc214: SIGNOFF PASS, 30 checks (record among them), on the cached build folder and again from an empty one. Inside `make signoff` at 873247b it had been killed by the OOM handler, and at 98121d7 it failed levels and record from the step order. Engine R6: SIGNOFF OPEN, 28 pass, electrical and record open | Engine R7 sign-off (commit 98121d7's checkout, build folder of af09de5); `make signoff` at 21bc214 |

Closed: the RTL of every unit, the reference model with its vectors, the sign-off bench, coverage
and mutants (again on the RTL of d633932), the tile's constraints in both modes, and the tile:
placed, routed to GDS and signed off (Tile R8, also inside `make signoff`), with its views for
the engine and its own clock tree within 200 ps and 80 ps. On Engine R7 with Tile R8 every own
check passes: flat timing across the hierarchy, the flat clock's insertion and skew at SS and FF,
the scan flush and the four-state runs of both levels, the SLVT share, the channels, the sliced
flops and the tile's floorplan. The engine is signed off (Engine R7, SIGNOFF PASS): sign-off
passes lock, size, design, structure, placement, crossings, equivalence, bench, coverage, grid,
parasitics, RTL comparison, electrical, slack, corners, gate-level runs, macros, power,
exceptions, clocks, constrained, sdc, LVS, mutants, IR, routing rule check, DRC, levels and goals
(29 checks). The ECO stage repairs the routed layout by
script and routes it again without losing the unchanged nets' routes, and the final stage swaps
thresholds where that changes no wire. `make views` wrote both levels' hand-off views from Engine
R7 and Tile R8.

Open: nothing that sign-off or an own check judges. The plan figures that are not met are written
below and in the targets table: the SRAM clock pins come 83.0 ps ahead of the mean flop where the
plan asks for about 50, and the H-tree is at minimum width, mostly on M6.
`signoff/pending` is empty. Sign-off accepts only one list of open
items, so the bench's items would stand in `signoff/pending` too, and `tb/pending` is not kept.

The plan asks for the H-tree on double-width M7. The kit's M4 to M7 width tables allow the minimum
width or five times it and nothing between. Up to Engine R5 the trunk and H-tree used the fivefold
widths, which the router kept mostly on M4 (Engine R5: 1,436 um on M4, 297 um on M5, 337 um on M6,
129 um on M2), and which extraction credits with no lower resistance. Holding every clock net that
drives no register to M5 to M7, or to M6 and M7, failed global routing (Engine E1, record
`runs/engine-e1-clock-layers.rst`). Since commit bdc180c they are routed at minimum width with
wider spacing, and the resistance-aware global route puts them on M6 and M7: in Engine R6 they run
1,888 um on M6 and 300 um on M7, with 24 um on M2 to M5 at their pins (from the final DEF), and the
top reaches the tile pins about 50 ps earlier than in Engine R5. The plan's double width is not
met, and most of the H-tree runs on M6 rather than M7.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with
OpenROAD-flow-scripts (in `$FLOW_HOME`) and its ASAP7 platform, OpenROAD and OpenSTA, Yosys with
`read_slang`, Verilator 5, Icarus Verilog 13, KLayout, and Python 3 with NumPy and pytest. Only
SIGNOFF PASS from `signoff` counts as signed off.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | The CI test (`.ci/run` calls it): the model's tests, the unit benches, the four-state reset run, sign-off's lock, design, bench, coverage and mutant checks at both levels, the tile flow through detailed placement, the floorplan and placed-database checks, and `signoff --early` on the placed tile and the engine's synthesized netlist. It took 32 minutes on a clean clone of commit 3cf078b, before the coverage check (about 2 minutes more) joined it. |
| `make signoff` | Both levels to GDS from the sources, then the sign-off command and the own checks. The tile's sign-off runs beside the engine's build, then the engine's sign-off alone (its power and levels checks read the tile's own sign-off run, so that run has to end first), then the own checks (three jobs): the scan shift and four-state runs on both final netlists, the tile's clock tree and routed-floorplan checks, and `make checks`. Every step runs, and the target fails at the end if any of them failed. The tile's stages run on six pinned threads and the engine's on twelve. From an empty build folder with this order (fresh clone of 21bc214, record `runs/engine-r7-release2.rst`) it took 6 h 9 min: the tile 71 minutes to its views, the engine 3 h 21 min from synthesis to GDS (24 minutes of global route, 54 of detailed route, 92 of ECO stage), the engine's sign-off 1 h 14 min and the own checks 23 minutes. The first from-empty run (98121d7, record `runs/engine-r7-release.rst`) took 5 h 30 min in the old order. Run it alone on this machine: the engine's sign-off holds up to 17 GB, and the OOM handler killed it beside other large jobs twice (Engine R6 beside the own checks and `make views`, Engine R7 beside the tile's sign-off and three flat timing runs). |
| `make views` | The hand-off views of both levels in `build/views`: GDS, LEF, SS, TT and FF Liberty (each written in a session of its own corner), netlist, SPEF and SDC |
| `make checks` | Flat timing across the hierarchy (setup at SS and hold at FF, functional and shift modes), flat clock insertion and skew, SLVT share, channel widths, tile utilization at the floorplan and sliced flops on the routed tile; `make checks-tests` runs each on a bad input |
| `make tile-final`, `make engine-final` | Each level to GDS; a stage reruns only when the content of its inputs changed |
| `make tile-views` | The tile's abstract and timing views for the engine, one corner a session |
| `make scan-tile`, `make scan-engine` | The scan shift simulation of the latest stitched netlist (Verilator) |
| `make fourstate-rtl`, `make fourstate-tile-netlist`, `make fourstate-engine-netlist` | The four-state reset run (Icarus) on the RTL or a netlist |
| `make model`, `make cases`, `make unit`, `make param` | The reference model's tests, the bench vectors, the unit benches, the engine at N = 6, 7 and 8 |
| `make tile-image-routed`, `make engine-image-routed` | The layout pictures in `doc/images` are drawn by these |

`build/` holds every output and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The sign-off testbench and simulation models of the kit's SRAM and clock gate |
| `model/` | The bit-exact reference model and the vector generator |
| `tests/` | Vectors, unit benches, the parameter runs, the four-state and scan simulations |
| `flow/` | ORFS configurations, SDC and Tcl hooks of both levels |
| `designs/`, `signoff/` | The sign-off configuration of both levels and the locked limits |
| `scripts/` | The project's own checks |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | The run table and the records of runs that decided something |
