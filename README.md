# Antakya-STE

Antakya-STE is the synthesis-transform engine of a phone processor's learned-image decoder. It runs
one decoder layer at a time: a 3x3, stride-2 transposed convolution from 64 to 64 channels on a
16x16 input tile, followed by inverse divisive normalization with a square-root normalizer, all in
INT8 with INT32 accumulation and round-half-even saturation. Sixteen identical tiles (four output
channels each) sit in two rows on either side of a central band that holds eleven 256x256 SRAMs,
the sequencer, the broadcast and gather roots, the APB block and the two 128-bit AXI4-Stream ports.
It is built on ASAP7 at 1.0 GHz in two levels, the hardened tile (`ste_tile`) and the engine
(`ste_engine`).

![Engine after detailed placement (Engine P2): tiles in blue, SRAMs in orange, the top's cells in green, ports in red](doc/images/engine_placed.png)

The picture is drawn by `make engine-images`; `make tile-images` draws the placed tile
(`doc/images/tile_placed.png`), and `make tile-image-routed` the routed tile of Tile R2 (`doc/images/tile_routed.png`).

The specification, the interface, the integration notes and the design review are in `doc/`.

## Status

Full RTL, testbench, reference model and constraints, with both levels placed at full size and the
tile routed to GDS. Nothing is signed off yet. Each figure below comes from the run named in its
row, and the run table in `runs/` gives that run's commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Layer-tile cycles at N = 6 | at most 240,000 / N = 40,000 | 36,791 (FIGURE cycles) | sign-off bench `workload`, commit 8a0648d |
| Bench | every run passes | 9 of 9 runs pass, 31 s together | sign-off bench, commit 8a0648d |
| Mutants | 85% of 30, 70% of 20 in control | engine 28 of 30 (2 proved equivalent), 20 of 20; tile 29 of 30 (1 proved equivalent), 19 of 20 | sign-off mutants, commit 8a0648d |
| CIN_PER_TILE | 6 to 8, nearest 26,000 cells a tile | 6 | Tile S1 |
| Tile cells after synthesis | about 26,000 planned | 41,122 (+58%), neither padded nor cut | Tile S1 |
| Top's own cells after synthesis | about 14,000 planned | 39,631 (36,805 logic) | Engine P1 |
| Tile setup at SS, placed | WNS no worse than about -50 ps | +18.9 ps, TNS 0 | Tile P1 |
| Engine setup at SS, placed | WNS no worse than about -50 ps | +4.8 ps, TNS 0, hold +1.8 ps | Engine P2 |
| Tile setup at SS, routed | no violation | +13.5 ps, TNS 0 | Tile R3 (sign-off) |
| Tile hold at FF, routed | no violation | +4.2 ps | Tile R3 (sign-off) |
| Tile utilization at the floorplan | 58% | 58.00% | Tile P1 |
| Sliced flops outside their column | 0 on the routed tile | 0 of 2,952 | Tile R3 |
| Tile clock insertion, skew | 200 ps, 80 ps | 258 ps (missed), 53 ps | Tile R3 |
| Tile IR drop | 0.5% | 0.46% | Tile R3 (sign-off) |
| Tile DRC, LVS | clean | clean (DRC on 36 of 108 windows) | Tile R3 (sign-off) |
| SLVT share | at most 32% | 0.3% in the routed tile, 9% in the engine's synthesis | Tile R3, Engine P1 |
| Engine outline | 2:1 | 768.96 x 384.48 um | Engine P1 |
| Channels between tiles | at most 12 um | 9.94 to 10.37 um | Engine P1 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF FAIL (gatesim, fixed in RTL since, not rerun) | Tile R3 |
| Engine sign-off | SIGNOFF PASS | not run (no clock tree or routing yet) | |

Closed: the RTL of every unit, the reference model with its vectors, the sign-off bench and mutants
at N = 6, the own runs at N = 6, 7 and 8, the constraints of both levels in both modes, placement of
both levels within the timing target, and the tile's layout to GDS with 25 sign-off checks passing.

Open: the tile's gatesim (its fix in the RTL's simulation-only assertions is not yet rerun), the
tile's clock insertion delay (258 ps against 200 ps), the engine's clock tree, routing, GDS and every
sign-off check that needs its layout, the engine's scan stitching, the flat timing, insertion and
skew scripts across the hierarchy, coverage, and RTL freeze. The engine's stock clock tree (Engine
C1) missed setup by 319 ps, which confirms that the planned trunk and H-tree are needed.
`signoff/pending` lists each open item with its figure and reason. Sign-off accepts only one list of
open items, so the bench's items stand there too and `tb/pending` is not kept.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with
OpenROAD-flow-scripts (in `$FLOW_HOME`) and its ASAP7 platform, OpenROAD and OpenSTA, Yosys with
`read_slang`, Verilator 5, Icarus Verilog 13, KLayout, and Python 3 with NumPy and pytest. Only
SIGNOFF PASS from `signoff` counts as signed off.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | The CI test (`.ci/run` calls it): the model's tests, the unit benches, the four-state reset run, sign-off's lock, design, bench and mutant checks at both levels, the tile flow through detailed placement, the floorplan and placed-database checks, and `signoff --early` on the placed tile and the engine's synthesized netlist. It took 32 minutes on a clean clone of commit 3cf078b, more than the 20 minutes aimed at, mostly in the mutant runs and the tile flow. |
| `make model` | The reference model's tests |
| `make cases` | Writes the bench vectors in `tests/cases` from the model |
| `make unit` | The unit benches of the RTL |
| `make param` | The engine at N = 6, 7 and 8 outside the sign-off bench |
| `make tile-place`, `make engine-place` | Each level through detailed placement, outputs in `build/` |
| `make fourstate-rtl`, `make scan-tile` | The four-state reset run and the scan flush |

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
