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

![Routed tile (Tile R5), signal metals M2 to M6](doc/images/tile_routed.png)

![Routed engine (Engine R2): the top's own metals M2 to M7 with the supply straps, tiles and SRAMs as outlines](doc/images/engine_routed.png)

`make engine-images` draws the placed engine, `make tile-image-routed` the routed tile and
`make tile-images` the placed tile (`doc/images/tile_placed.png`) and `make engine-image-routed`
the routed engine.

The specification, the interface, the integration notes and the design review are in `doc/`.

## Status

Both levels are laid out at full size and routed to GDS. The tile is signed off (SIGNOFF PASS,
Tile R5, and again in the release run below). The engine is not: its sign-off run fails on slack,
slew, clock slew, supply pins, one gate-level run, DRC, its routing rule check and four missing
wires (Engine R2). Each figure
below names the run that made it, and `runs/index.rst` gives that run's commit.

Engine R2 is the first `make signoff` from a fresh clone, with the tile's build reused through its
content stamps. It stopped twice on the way, and each stop was mended by a commit before the run
went on from the changed stage (the record is `runs/engine-r2-release.rst`). The figures of Engine
R2 come from commits c1954a6 (synthesis to placement), 4967b7e (clock tree to detailed routing) and
a5b6dbc (ECO stage, final stage, views and all checks). A later commit connects the trunk buffers'
supplies in the clock tree stage, which has not been run yet.

RTL freeze: the RTL is frozen as of commit fb8f46c (the files in `rtl/` have not changed since).
Any later change needs a reason from a report, a review or a failing test. The outlines at the
freeze are:

| Level | Die (um) | Core (um) |
|---|---|---|
| Tile (`ste_tile`) | 0 0 85.104 118.26 | 1.08 1.08 84.024 117.18 |
| Engine (`ste_engine`) | 0 0 768.96 384.48 | 1.08 1.08 767.88 383.4 |

| Target | Specification | Measured | Run |
|---|---|---|---|
| Layer-tile cycles at N = 6 | at most 240,000 / N = 40,000 | 36,791 (FIGURE cycles) | Tile R5 sign-off (bench) |
| Bench | every run passes | all 9 runs pass (12 of 12 items) | Tile R5 sign-off (bench) |
| Coverage | 90% of lines and branches | tile 98.8% and 97.5%, engine 98.8% and 98.0% | sign-off coverage check (`make coverage`) on the RTL of fb8f46c |
| Mutants | 85% of 30, 70% of 20 in control | tile 29 of 30 (1 proved equivalent), 19 of 20 | Tile R5 sign-off |
| CIN_PER_TILE | 6 to 8, nearest 26,000 cells a tile | 6 | Tile S1 |
| Tile cells after synthesis | about 26,000 planned | 41,122 (+58%), neither padded nor cut | Tile S1 |
| Top's own cells after synthesis | about 14,000 planned | 39,631 (36,805 logic) | Engine P1 |
| Tile setup at SS, routed | no violation | +22.6 ps, TNS 0 | Tile R5 sign-off |
| Tile hold, routed | no violation | +5.8 ps | Tile R5 sign-off |
| Tile clock insertion, skew at SS | 200 ps, 80 ps | 117.5 to 170.3 ps, 52.8 ps | Tile R5 (`make tile-clock`) |
| Tile clock slew at the flops, TT | 60 ps | 50.5 ps | Tile R5 sign-off |
| Tile utilization at the floorplan | 58% | 58.00% | Tile P1, `make check` in CI |
| Sliced flops outside their column | 0 on the routed tile | 0 of 2,952 | Tile R5 |
| Tile IR drop | 0.5% | 0.43% VDD, 0.38% VSS | Tile R5 sign-off |
| Tile power, workload at TT | reported | 17.52 mW | Tile R5 sign-off |
| Tile DRC, LVS | clean | clean | Tile R5 sign-off |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | Tile R5 |
| Tile sign-off in the release run | SIGNOFF PASS | SIGNOFF PASS, 26 checks | Engine R2 (`make signoff`, tile stage) |
| SLVT share | at most 32% | 1.67% of 753,176 cells flat (engine and 16 tiles) | Engine R2, `make checks-slvt` |
| Engine outline | 2:1 | 768.96 x 384.48 um | Engine P1 |
| Channels between tiles | at most 12 um | 9.94 to 10.37 um | Engine R2, `make checks-floorplan-engine` |
| Engine setup at SS | no violation | -7.1 ps (8 endpoints) at global routing; -83.8 ps (120 endpoints) extracted, missed | Engine R2 sign-off |
| Engine hold | no violation | +20 ps at global routing; -21.2 ps at FF (45 endpoints) extracted, missed | Engine R2 sign-off |
| Engine slew, capacitance | Liberty limits | 99 pins over the slew limit at SS (worst 0.425 ns against 0.32), missed | Engine R2 sign-off |
| Flat timing across the hierarchy | no violation | setup -85.6 ps at SS, hold -22.2 ps at FF in both modes, missed; shift setup passes | Engine R2, `make checks-flat-timing` |
| Flat clock insertion, skew at SS | 600 ps, 100 ps across the hierarchy, 80 ps in a tile | 680.3 ps and 152.8 ps (both missed), 52.9 ps in a tile; at FF 538.7 ps, 120.8 ps, 44.2 ps | Engine R2, `make checks-clock` |
| SRAM clock pins ahead of the registers | about 50 ps | 43 to 78 ps ahead of their regions' registers after the tree; 75.7 ps ahead of the mean flop, extracted | Engine R2 |
| Engine clock slew at TT, port skew | 60 ps, 50 ps | 141.6 ps at 59 pins, 79 ps at one port register, missed | Engine R2 sign-off |
| Engine IR drop at the bumps | 2.5% | 1.18% VDD, 1.21% VSS (Engine R1); not judged on Engine R2, whose trunk buffers have no supply | Engine R1 and R2 sign-off |
| Engine detailed routing | no violation | 0 violations from the router; sign-off's rule check finds 4,769 corner-spacing and 12 end-of-line misses on M2 to M7, not explained | Engine R2 |
| Engine DRC, LVS | clean | DRC: 41,826 V1 enclosure and 3,139 M2/M3 corner-spacing misses and a few more, not explained (Engine R1: one trunk spot); LVS misses 4 M2 wires in the GDS | Engine R2 sign-off |
| Scan flush, final netlists | no bit lost | all 4 tile chains and 17 engine chains | Engine R2 (`make scan-tile`, `make scan-engine`) |
| Four-state run, final netlists | no unknown control output | engine passes (363 samples); tile fails 1 of 155 samples | Engine R2 |
| Engine sign-off | SIGNOFF PASS | SIGNOFF FAIL | Engine R2 (and Engine R1) |

Closed: the RTL of every unit (frozen), the reference model with its vectors, the sign-off bench,
coverage and mutants, the tile's constraints in both modes, and the tile: placed, clock tree within
its budget, routed to GDS and signed off, with its views for the engine. At the engine, the
structure, crossings, placement, macros, power, equivalence with the synthesized netlist
(the tiles' scan inputs held at 0, which a tile ignores in functional mode), bench, coverage and
mutants pass, and Engine R1's IR drop at the bump points passed. `make views` writes both levels' hand-off views (Engine R2).

Open, all listed in `signoff/pending` with figure and cause: the engine's slack, slew, clock slew
and port skew on the extracted layout; the flat clock, whose insertion (680 ps) and skew across the
hierarchy (153 ps) miss at SS; the ECO stage, whose second route crashed the detailed router and
whose repairs are therefore off; DRC and the rule check of the routed layout, which find tens of
thousands of via-enclosure and corner-spacing misses that the router did not report; the trunk
buffers' supply pins (and with them the drop analysis), which the committed clock tree
stage now connects but which no run has rebuilt; one gate-level run from a random start; four M2
wires missing from the GDS; 4,769 corner-spacing misses that the router did not report; the
comparison with the RTL, which needs a synthesis that keeps flop names and does not merge the two
core reset synchronizers; the tile's four-state run on its final netlist; and the engine's row in
`runs/signoff.csv`. The release run was made in a clone outside the project's parent folder, so
sign-off's lock check had no locked copy to compare with there and reported not applicable; the
lock check passes in the project's own checkout. Sign-off accepts only one list of open items, so
the bench's items stand in `signoff/pending` too and `tb/pending` is not kept.

The plan asks for the H-tree on double-width M7. The kit's M4 to M7 width tables allow the minimum
width or five times it and nothing between, so the trunk and H-tree use the fivefold widths
(0.12 um on M4 and M5, 0.16 um on M6 and M7).

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with
OpenROAD-flow-scripts (in `$FLOW_HOME`) and its ASAP7 platform, OpenROAD and OpenSTA, Yosys with
`read_slang`, Verilator 5, Icarus Verilog 13, KLayout, and Python 3 with NumPy and pytest. Only
SIGNOFF PASS from `signoff` counts as signed off.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | The CI test (`.ci/run` calls it): the model's tests, the unit benches, the four-state reset run, sign-off's lock, design, bench, coverage and mutant checks at both levels, the tile flow through detailed placement, the floorplan and placed-database checks, and `signoff --early` on the placed tile and the engine's synthesized netlist. It took 32 minutes on a clean clone of commit 3cf078b, before the coverage check (about 2 minutes more) joined it. |
| `make signoff` | Both levels to GDS from the sources (the engine waits for the tile's routed views), `signoff run` at both levels, and the own checks: the scan shift and four-state runs on both final netlists, the tile's clock tree and routed-floorplan checks, and `make checks`. Every step runs, and the target fails at the end if any of them failed. From a fresh clone with the tile's build reused, the engine took about 2.6 hours to GDS and the sign-off steps about an hour more (Engine R2). |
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
