# Antakya-STE

Antakya-STE is the synthesis-transform engine of a phone processor's learned-image decoder. It runs
one decoder layer at a time: a 3x3, stride-2 transposed convolution from 64 to 64 channels on a
16x16 input tile, followed by inverse divisive normalization with a square-root normalizer, all in
INT8 with INT32 accumulation and round-half-even saturation, bit-exact against the reference model
in `model/`. Sixteen identical tiles (four output channels each) sit in two rows on either side of a
central band that holds eleven 256x256 SRAMs, the sequencer, the broadcast and gather roots, the APB
block and the two 128-bit AXI4-Stream ports. It is built on ASAP7 at 1.0 GHz in two levels, the
hardened tile (`ste_tile`, 85.104 x 118.26 um) and the engine (`ste_engine`, 768.96 x 384.48 um),
with 753,377 placed cells when the tiles are counted flat.

<img src="doc/images/engine_routed.png" width="640" alt="Routed engine (Engine R7): the top's metals M2 to M7 with the supply straps, tiles and SRAMs as outlines">

The specification, the interface, the floorplan, the tile budgets, the integration notes and the
design review are in `doc/`. Chip integration starts from the integration notes.

## Release

Release 1.0 is commit 855ffff, Engine R7 with Tile R8. Its release run, `make signoff` and then
`make views` in a fresh clone with an empty build folder, run alone, ended with SIGNOFF PASS at both
levels under `--release` (the tile with 28 checks, the engine with 30), every own check passing, the
views and their manifest written, and the view check failing at both levels (record
`runs/release-1.0.rst`). The release is signed off at sign-off's bars and not at the view check's,
which stays open (below). Every figure of both sign-off reports and every own check equals that of
the earlier from-empty build of 21bc214, the RTL simulation time aside.

The run took 6 h 32 min, against the aim of 5 h 30 min: the machine ran 20 to 35% slower per core
than in the runs that set the expected times (the same work, with the same router counts, took 20
to 24% more CPU time).

### Sources after release 1.0

The sources have changed since the release, and the current commit is not signed off. Commit
1b0ffbd mends two RTL bugs, each with a bench run that failed before the mend and passes after it
(`bank_wait`, and the BUSY sweep in `resets_handshake`). A FEATURES or LATENTS packet that ended
while both banks were full held the input stream until a bank release, and STATUS.BUSY could read
0 in the first access after `presetn` while a layer ran. Commit b3d6074 makes shift mode time the
flops behind clock gates at both levels, which the release's constraints left untimed (shift mode
held `test_mode` at 1, and OpenSTA then passes no usable clock edge through the kit's ICG). Record
`runs/rtl-fixes-shift-mode.rst`.

- Tile: its RTL is unchanged and the layout from an empty build folder at 1b0ffbd is Tile R8 again
  (same final netlist). Its sign-off with b3d6074's constraints reads SIGNOFF PASS under
  `--release` with 28 checks, inside the `make signoff` of 26fde75, with shift hold +7.3 ps at FF
  and shift setup +9,028 ps at SS now that the gated flops are timed.
- Engine: laid out once with the new RTL (Engine R8, `make signoff` at 26fde75 resumed from the
  detailed route), and not signed off. Its sign-off under `--release` passed 27 checks and failed
  three: `slack` in shift mode (-1,915.9 ps at SS: `test_mode` had an input delay against clk and
  reaches the APB block's clock gates on pclk, so its path there fell under the crossing bound),
  `electrical` (18 load pins of one net, `net23478`, at up to 347.5 ps against 320 ps at SS), and
  `record`. Its functional setup is +24.2 ps at SS and hold +16.2 ps at FF. The own flat clock
  check failed at SS with 123.5 ps of skew across the hierarchy (limit 100 ps), because the top's
  earliest flops (the broadcast registers of quarter 3) came 461.6 ps after the port. The layout
  picture is `doc/images/engine_r8_routed.png`.
- The engine's constraints after Engine R8 bound `test_mode` as an asynchronous input in shift and
  flow mode (1 ns, no hold check, as for the resets), so that the flow repairs its wire. On Engine
  R8, where the flow had cut it, that form misses by 48.2 ps on two paths of one wire (to
  `g_tile[15]` and `g_tile[13]`; the own flat timing check reads -124.3 ps to the gates inside
  tile 15), and its constrained, exceptions, sdc and clocks checks pass. A
  form that kept the input delay against both clocks failed `constrained`, since a crossing needs
  a bound. The engine has not been laid out with these constraints.

The engine figures below are therefore still those of the release's RTL and layout, whose
sign-off shift figures leave out the gated flops.

## Targets and results

Slack is at SS (0.63 V, 100 C) in the functional mode with 5% OCV and 30 ps of setup uncertainty,
hold at FF with 8 ps. Figures marked *estimate* rest on the SRAM's typical-only Liberty, which
sign-off derates by 10%, or on the 4 mW a macro that the power check adds to it (record
`runs/engine-r7-sram-paths.rst`).

| Target | Specification | Result | Run |
|---|---|---|---|
| Layer-tile cycles | at most 240,000 / N = 40,000 at N = 6 | 36,791 (ratio 0.920) | Engine R7 sign-off (bench, goals) |
| Bit-exact against the model | every bench run passes | 13 of 13 items; 14 of 14 on the RTL of 1b0ffbd | Engine R7 sign-off; `make bench-engine` at 1b0ffbd |
| Engine setup at SS | no violation | +20.8 ps, *estimate* (worst path from `u_sram_w4`); +25.0 ps off the SRAMs; shift +361.9 ps | Engine R7 sign-off; `runs/engine-r7-sram-paths.rst` |
| Engine hold at FF | no violation | +14.0 ps; +21.0 ps into the SRAMs, *estimate* | Engine R7 sign-off |
| Tile setup at SS, hold at FF | no violation | +28.2 ps, +7.3 ps | Tile R8 sign-off |
| Flat timing across the hierarchy | no violation | setup +16.8 ps (shift +361.9 ps), hold +7.3 ps | Engine R7, `make checks` |
| Port budgets | 450 ps in, 400 ps out on the streams, 4.0 ns on APB | met in every mode and corner | Engine R7 sign-off (slack, sdc) |
| Clock insertion at SS | at most 600 ps, corner to any flop | 589.0 ps (447.1 ps at FF) | Engine R7, `make checks` |
| Skew at SS | 100 ps across the hierarchy, 80 ps in a tile | 92.2 ps, 54.9 ps (tile alone 54.8 ps) | Engine R7, Tile R8, `make checks` |
| SLVT share | at most 32% | 1.61% of 753,377 cells | Engine R7, `make checks` |
| Outline | 2:1, goals 295,650 and 10,065 um2 | 768.96 x 384.48 um, 295,649.7 um2; tile 10,064.4 um2 | `runs/engine-r7-outline-goals.rst` |
| Tile utilization at the floorplan | 58% | 58.00% | Tile R8, `make checks` |
| Channels between tiles | at most 12 um | 9.936 to 10.368 um | Engine R7, `make checks` |
| Sliced flops outside their column | 0 on the routed tile | 0 of 2,952 | Tile R8, `make checks` |
| Static IR drop | 3% a rail over both levels | tile 0.37% VDD, 0.43% VSS; engine 1.23%, 1.26%, *estimate* | Tile R8, Engine R7 sign-off |
| Power on the workload at TT | reported | 383.0 mW, *estimate* (tiles 280.4, SRAMs 75.8, top 26.8); tile 17.53 mW | Engine R7, Tile R8 sign-off |
| Scan | full scan, shift at 100 MHz | 17 engine chains (up to 6,010 flops), 4 a tile; every flush passes | Engine R7, `make scan-engine` |
| Four-state reset | no unknown control output | passes on both final netlists | Engine R7, Tile R8 |
| DRC, LVS | clean | 0 violations, 0 shorts, 0 of 61,714 nets open | Engine R7 sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | engine 98.8% and 98.1%; 28 of 30 and 20 of 20 | Engine R7 sign-off |

Every figure above comes from the release run of commit 855ffff (record `runs/release-1.0.rst`), and equals that of the from-empty build of commit 21bc214; they are figures of the release's sources, not of the current commit (see Sources after release 1.0). The analyses
(`runs/engine-r7-sram-paths.rst`, `runs/engine-r7-hold-buffers.rst`) and the outline goals were run
on that build with the scripts of the commit that added their records.

## Signed off and open

Signed off: both levels, SIGNOFF PASS, the tile with 27 checks and the engine with 30 (DRC, LVS,
levels and record among them), inside `make signoff` from an empty build folder at 21bc214, and
again with `--release` and the outline goals, the tile with 28 checks and the engine with 30, inside
the phased `make signoff` of 03c68fc on the same layouts (record
`runs/engine-r7-make-signoff-phases.rst`). The tile's layout is also signed off on the current
sources (SIGNOFF PASS under `--release`, 28 checks, in the `make signoff` of 26fde75). Every own check passes in both runs: flat timing and the flat clock, scan flush and four-state runs of both levels,
the SLVT share, the channels, the sliced flops, the tile's floorplan and clock tree.

Open, or met with a weakness that the release keeps:
- The current sources are not signed off at the engine level, and the engine has not been laid out
  with the current constraints. Engine R8 (the new RTL, the constraints of b3d6074) failed its
  sign-off on shift slack, slew and record, and the flat clock skew at SS (record
  `runs/rtl-fixes-shift-mode.rst`). The release's engine sign-off timed shift mode without the
  flops behind clock gates; the flat timing check, which timed them, passed in shift mode
  (+361.9 ps).
- `make bench-engine` at 1b0ffbd noted that the bench's runs took 43 s in all, over the 40 s that
  sign-off asks for, measured with the tile's flow running beside it; Engine R8's sign-off read
  61.9 s beside the own checks, and its bench check passed.
- The release run took 6 h 32 min, not the 5 h 30 min aimed at, on a machine 20 to 35% slower per
  core than when the expected times (5 h 7 min to 5 h 27 min) were measured.
- The view check fails at both levels, every corner and both modes (record
  `runs/engine-r7-view-check.rst`, row `view-check` in `signoff/pending`). The Liberty views leave
  the 5% derates out of their setup and hold arcs and have one late clock-to-output arc, so they are
  optimistic: at SS up to 18 ps at the tile's ports and 38 ps at the engine's inputs, 55 ps for hold
  at its outputs, and the insertion delay (542 ps) on `rst_n`. The engine's sign-off times the
  tiles through these views; the flat timing check, which does not, passes (setup +16.8 ps where
  sign-off reads +20.8 ps, hold +7.3 ps where it reads +14.0 ps). The integration notes give the
  margins that the chip must add. Trial views written from derated library and SPEF copies agree
  within 5 ps at the tile and on 391 of 392 engine ports at SS (record
  `runs/engine-r7-view-derate-trial.rst`); they are not taken yet.
- The mode SDCs of the views count their port budgets from the reference register at SS (late) and
  FF (early), so they are exact for setup at SS and hold at FF only.
- The SRAM has only a typical Liberty. The engine's worst setup path at SS, the hold into the SRAMs,
  the SRAM and engine power and the engine's IR drop are estimates. The power check adds the locked
  4 mW a macro to the Liberty's 2.8 mW, so the SRAMs count about 6.9 mW each.
- The SRAM clock pins come 83.0 ps ahead of the mean flop at SS (59.8 ps at FF), where the plan asks
  for about 50 ps.
- The trunk and H-tree are at minimum width and mostly on M6. The plan's double-width M7 is not met,
  because the kit's width table allows only the minimum width or five times it.
- The odd-numbered tiles' earliest flops come up to 16.5 ps after their even neighbours'.
- The placement estimate misses the wire delay of high-fanout nets, which costs the ECO stage's
  second route about 43 ps.
- Hold buffers are 8.7% of the cells flat (65,205, of which 88.5% sit on scan links), for 1.8% of
  the power (record `runs/engine-r7-hold-buffers.rst`). This is left for a later area and power job.
- DRC samples 601 of the engine's 3,003 windows, and 399,151 markers in 18 rules that stock blocks
  break too are not judged. The DRC time varies (3,304 s and 4,418 s on the same layout).
- Two engine mutants survive, 6 in `ste_clock_gate` and 24 in `ste_act_root`; both are proved
  equivalent.
- The west column of VDD bumps lies over a single VDD strap each, where the PDN script's comment
  says two (the IR figure counts the feed points as built).

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | The CI test, called by `.ci/run`: the model's tests, the unit benches, the four-state RTL run, sign-off's lock, design, bench, coverage and mutant checks at both levels, the tile's flow to detailed placement with its floorplan and placement checks, and `signoff --early` on the placed tile and the engine's netlist. The steps run four at a time, each with its own log in `build/ci/logs`, and the log of every failed step is printed at the end. `.ci/run` on a clean clone of commit 3508a7a with an empty HOME took 12 min 32 s on this machine with one two-thread job beside it (the tile's flow through placement 702 s, the engine's mutants 687 s), and 18 min 16 s on a clean clone of the same settings (d76e546) while other jobs kept the load average at 15 to 35 |
| `make signoff` | Both levels from the sources to GDS, both sign-offs with `--release` (`SIGNOFF_FLAGS=` for a working run), every own check, the hand-off views, the view check and the integration figures, in three phases that each wait only for what they read. Each step's time and peak memory go to `build/signoff/steps.log`, and the target fails at the end if any step failed. From an empty build folder it is expected to take 5 h 7 min to 5 h 27 min: the tile 67 to 71 minutes, the engine's flow 3 h 4 min to 3 h 20 min, its sign-off with the own checks and views beside it 55 minutes (record `runs/engine-r7-make-signoff-phases.rst`, which ran the last phase on a finished build in 1 h 45 min). The release run (record `runs/release-1.0.rst`), on a machine 20 to 35% slower per core, took 6 h 32 min: the tile to its views 87.0 minutes, the engine's flow 4 h 10 min, the last phase 55 minutes. The machine held 41.2 GB at the peak, so nothing else may run beside it |
| `make views` | The hand-off views in `build/views/ste_tile` and `build/views/ste_engine`, with `manifest.txt` and the verdicts of their checks in `checks.txt`. After `make signoff` it only prints those verdicts |
| `make checks` | Flat timing and clock across the hierarchy, SLVT share, channels, tile utilization and sliced flops; `make checks-tests` runs each on a bad input |
| `make integration` | The measured tables of the integration notes |
| `make analysis-sram-paths`, `make analysis-hold-buffers` | The SRAM path and hold-buffer analyses |
| `make tile-final`, `make engine-final` | Each level to GDS; a stage reruns only when the content of its inputs changed |
| `make scan-tile`, `make scan-engine`, `make fourstate-tile-netlist`, `make fourstate-engine-netlist` | Scan flush and four-state runs on the final netlists |
| `make model`, `make unit`, `make param` | The reference model's tests, the unit benches, the engine at N = 6, 7 and 8 |

`build/` holds every output and is never committed. Run `make signoff` alone on a machine of 15
cores and 47 GB: the engine's sign-off holds up to 32 GB with its processes at 12 jobs.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only SIGNOFF PASS counts
as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, and Python 3 with NumPy
and pytest.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The sign-off testbench and simulation models of the kit's SRAM and clock gate |
| `model/` | The bit-exact reference model and the vector generator |
| `tests/` | Vectors, unit benches, parameter runs, four-state and scan simulations, tests of the own checks |
| `flow/` | ORFS configurations, SDC and Tcl hooks of both levels, the own checks and the views |
| `designs/`, `signoff/` | The sign-off configuration of both levels and the locked limits |
| `scripts/` | Stamps, step logging and the floorplan checks |
| `doc/` | Specification, interface, floorplan, tile budgets, integration notes, design review |
| `runs/` | The run table (`runs/index.rst`) and the records of the runs that decided something |
