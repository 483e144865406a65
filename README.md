# Antakya-STE

Antakya-STE is the synthesis-transform engine of a phone processor's learned-image decoder. It runs
one decoder layer at a time: a 3x3, stride-2 transposed convolution from 64 to 64 channels on a
16x16 input tile, followed by inverse divisive normalization with a square-root normalizer, all in
INT8 with INT32 accumulation and round-half-even saturation, bit-exact against the reference model
in `model/`. Sixteen identical tiles (four output channels each) sit in two rows on either side of a
central band that holds eleven 256x256 SRAMs, the sequencer, the broadcast and gather roots, the APB
block and the two 128-bit AXI4-Stream ports. It is built on ASAP7 at 1.0 GHz in two levels, the
hardened tile (`ste_tile`, 85.104 x 118.26 um) and the engine (`ste_engine`, 768.96 x 384.48 um),
with 753,685 placed cells when the tiles are counted flat.

<img src="doc/images/engine_r9_routed.png" width="640" alt="Routed engine (Engine R9): the top's metals M2 to M7 with the supply straps, tiles and SRAMs as outlines">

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

The sources have changed since the release. Commit
1b0ffbd mends two RTL bugs, each with a bench run that failed before the mend and passes after it
(`bank_wait`, and the BUSY sweep in `resets_handshake`). A FEATURES or LATENTS packet that ended
while both banks were full held the input stream until a bank release, and STATUS.BUSY could read
0 in the first access after `presetn` while a layer ran. Commit b3d6074 makes shift mode time the
flops behind clock gates at both levels, which the release's constraints left untimed (shift mode
held `test_mode` at 1, and OpenSTA then passes no usable clock edge through the kit's ICG). Record
`runs/rtl-fixes-shift-mode.rst`.

Both levels are signed off on the current sources (commit 686802e for the flow's scripts; the RTL
and constraints have not changed since d207590):

- Tile: its RTL is unchanged and the layout from an empty build folder at 1b0ffbd is Tile R8 again
  (same final netlist). Its sign-off on the current constraints reads SIGNOFF PASS under
  `--release` with 28 checks (run at f568f1c, the tile's inputs being those of b3d6074), with
  shift hold +7.3 ps at FF and shift setup +9,028 ps at SS now that the gated flops are timed.
- Engine: Engine R9, laid out from synthesis with the constraints of d207590, which bound
  `test_mode` as an asynchronous input (1 ns, no hold check) in shift and flow mode so that the flow
  repairs its wire. Its sign-off under `--release` reads SIGNOFF PASS with 30 checks, `record`
  among them, after a run of its own with `--only slack,exceptions,constrained,clocks --record`
  renewed the timing figures of `runs/signoff.csv`. Every own check passes on it, the view check
  aside (below). The layout picture is `doc/images/engine_r9_routed.png`.
- Engine R9's flow delays the top's early registers to a clock floor in the ECO stage, moves the
  LVT drivers of pins over the slew limit to SLVT in a slew stage after it, and keeps 35 ps of
  setup margin in the final stage's threshold swaps. An earlier layout of these sources, Engine R8,
  did not sign off (record `runs/rtl-fixes-shift-mode.rst`).

| Target | Specification | Engine R9 with Tile R8 | Run |
|---|---|---|---|
| Layer-tile cycles, bit-exact | 40,000 at N = 6; every bench run passes | 36,791; 14 of 14 runs | Engine R9 sign-off |
| Engine setup at SS | no violation | +37.0 ps (`u_act_root.read_macro_hi[0]` to `bc_data[13]`); shift +270.2 ps | Engine R9 sign-off |
| Engine hold at FF | no violation | +12.2 ps (shift +12.2 ps) | Engine R9 sign-off |
| Tile setup at SS, hold at FF | no violation | +28.2 ps, +7.3 ps | Tile R8 sign-off at f568f1c |
| Flat timing across the hierarchy | no violation | setup +31.5 ps (shift +237.7 ps), hold +7.3 ps (shift +7.3 ps) | Engine R9, own checks |
| Port budgets, port skew | met in every mode and corner | met; port skew 24.4 ps | Engine R9 sign-off (slack, sdc, clocks) |
| Clock insertion at SS | at most 600 ps | 581.2 ps (440.5 ps at FF) | Engine R9, own checks |
| Skew at SS | 100 ps across the hierarchy, 80 ps in a tile | 82.7 ps, 54.9 ps (at FF 71.0 ps, 47.5 ps) | Engine R9, own checks |
| SLVT share | at most 32% | 1.67% of 753,685 cells | Engine R9, own checks |
| Channels between tiles | at most 12 um | 9.936 to 10.368 um | Engine R9, own checks |
| Static IR drop | 3% a rail over both levels | engine 1.22% VDD, 1.25% VSS, *estimate*; with the tile 1.59% and 1.69% | Engine R9 sign-off, integration figures |
| Power on the workload at TT | reported | 383.1 mW, *estimate* (tiles 280.4, SRAMs 75.8, top 26.8) | Engine R9 sign-off |
| Scan, four-state reset | full scan; no unknown control output | all 96,251 scan flops on the chains, every flush passes; four-state run passes on the final netlist | Engine R9, own checks |
| DRC, LVS | clean | 0 violations; LVS 7 of 7 items | Engine R9 sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.1% and 98.5%; 28 of 30 and 20 of 20 | Engine R9 sign-off |

Engine R9's run: synthesis to global route at d207590, detailed route (72 min, 0 violations), the
ECO stage at f568f1c (before its repairs -46.2 ps, after its second route -2.5 ps and 3 pins over
the slew limit), the slew stage at 12e57f6 (the 3 pins' LVT drivers to SLVT, no wire changed) and
the final stage at 686802e (309 cells to SLVT, +37.0 ps). It was built stage by stage in one
build folder, not by one `make signoff` from an empty folder; record
`runs/rtl-fixes-shift-mode.rst`.

## Targets and results of release 1.0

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

Signed off on the current sources: Tile R8 (SIGNOFF PASS under `--release`, 28 checks) and Engine
R9 (SIGNOFF PASS under `--release`, 30 checks, DRC, LVS, levels and record among them), with every
own check passing on Engine R9 with Tile R8: flat timing in both modes at both corners, the flat
clock at both corners, the scan flush and four-state runs on the final netlist, the SLVT share, the
channels and the engine's floorplan, and on the tile the sliced flops, its floorplan and its clock
tree (record `runs/rtl-fixes-shift-mode.rst`).

Release 1.0 (Engine R7 with Tile R8) was signed off at both levels inside `make signoff` from an
empty build folder at 21bc214, and again with `--release` and the outline goals inside the phased
`make signoff` of 03c68fc on the same layouts (record `runs/engine-r7-make-signoff-phases.rst`).

Open, or met with a weakness:
- Engine R9 was built stage by stage in one build folder, with two stages' scripts changed between
  its stages, and its final stage run again in a copy of that folder; `make signoff` from an empty
  folder has not run on the current commit.
- The slew stage's routing branch (repair, then a new detailed route) has not run on Engine R9 and
  is untried to the end: on Engine R8's database the router assigned tracks for every net and had
  591 violations left in its second pass when the trial was stopped.
- The clock floor of the ECO stage takes the tile's insertion to its latest flop as a constant
  (169.8 ps at SS, Tile R8). A new tile layout needs that figure measured again.
- The bench's runs took 68 s in all in Engine R9's sign-off (75 s in a run beside the own checks),
  over the 40 s that sign-off asks for, and the bench check passed. The time was measured with the
  own checks running beside it, not on an idle machine.
- The release run took 6 h 32 min, not the 5 h 30 min aimed at, on a machine 20 to 35% slower per
  core than when the expected times (5 h 7 min to 5 h 27 min) were measured.
- The view check fails at both levels, every corner and both modes (record
  `runs/engine-r7-view-check.rst`, row `view-check` in `signoff/pending`). The Liberty views leave
  the 5% derates out of their setup and hold arcs and have one late clock-to-output arc, so they are
  optimistic: at SS in Engine R9 with Tile R8 up to 18 ps at the tile's ports, 44 ps at the
  engine's inputs and 90 ps for hold at `s_axis_tready`, and about the insertion delay (544 ps) on
  `rst_n`. The engine's sign-off times the tiles through these views. The flat timing check, which
  does not, passes (Engine R9: setup +31.5 ps where sign-off reads +37.0 ps, hold +7.3 ps where it
  reads +12.2 ps; Engine R7: +16.8 ps against +20.8 ps, +7.3 ps against +14.0 ps). The integration
  notes give the margins that the chip must add. Trial views written from derated library and SPEF copies agree
  within 5 ps at the tile and on 391 of 392 engine ports at SS (record
  `runs/engine-r7-view-derate-trial.rst`); they are not taken yet.
- The mode SDCs of the views count their port budgets from the reference register at SS (late) and
  FF (early), so they are exact for setup at SS and hold at FF only.
- The SRAM has only a typical Liberty. The hold into the SRAMs, the SRAM and engine power and the
  engine's IR drop are estimates, and so was Engine R7's worst setup path at SS (Engine R9's worst
  path does not touch an SRAM). The power check adds the locked
  4 mW a macro to the Liberty's 2.8 mW, so the SRAMs count about 6.9 mW each.
- The SRAM clock pins come 80.2 ps ahead of the mean flop at SS in Engine R9 (58.1 ps at FF; 83.0 ps
  at SS in Engine R7), where the plan asks for about 50 ps.
- The trunk and H-tree are at minimum width and mostly on M6. The plan's double-width M7 is not met,
  because the kit's width table allows only the minimum width or five times it.
- The odd-numbered tiles' earliest flops come up to 16.5 ps after their even neighbours'.
- The placement estimate misses the wire delay of high-fanout nets, which costs the ECO stage's
  second route about 43 ps.
- Hold buffers are 8.7% of the cells flat (65,205, of which 88.5% sit on scan links), for 1.8% of
  the power (record `runs/engine-r7-hold-buffers.rst`). This is left for a later area and power job.
- DRC samples 601 of the engine's 3,003 windows, and the markers in 18 rules that stock blocks
  break too are not judged (399,151 in Engine R7, 398,603 in Engine R9). The DRC time varies
  (3,304 s and 4,418 s on Engine R7's layout, 3,436 s on Engine R9's).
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
