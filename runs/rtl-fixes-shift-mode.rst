Two RTL fixes and the shift-mode constraints
============================================

Commits 1b0ffbd and b3d6074 change the engine's RTL in two places and the shift mode of both
levels' constraints. The layouts of release 1.0 (855ffff) are therefore not the layouts of these
sources, and both levels have to be laid out and signed off again. This record gives what was run
for that so far.

Fixes
-----

- A FEATURES or LATENTS packet whose header found its bank full waited in ``S_WAIT`` of
  ``ste_input_stream`` with its tlast beat held in the pin register, so the packet behind it waited
  for a bank release. The state machine now takes a held beat with tlast in ``S_WAIT``, sets
  ERR_SHORT and returns to idle, and keeps ``s_axis_tready`` high for the next packet.
- ``ste_cdc_status`` cleared the core's busy level on the APB reset's ``clk`` copy, so after
  ``presetn`` the ``pclk`` reset synchronizer could release before the busy synchronizer showed
  the running layer again. Only the core reset clears it now. The other ``clk``-side state that the
  APB reset clears (pending errors, pending done, the status request in ``ste_cdc_status``, and the
  start handshake's arming, lock and acknowledge in ``ste_cdc_start``) belongs to a handshake whose
  ``pclk`` half the same reset clears, so it does not describe the core and was left as it is.
- Shift mode held ``test_mode`` at 1 by case analysis, and OpenSTA then passes no usable clock edge
  through the kit's ICG, so the flops behind clock gates had no shift timing. Shift mode now leaves
  ``test_mode`` free. The tile times it as an input against its clock. The engine, where it also
  reaches the APB block's gates on pclk, bounds it as an asynchronous input (below).

A first try cut ``test_mode`` by a false path in shift mode (1b0ffbd). The tile's sign-off on it
failed two checks, so b3d6074 times ``test_mode`` instead:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
           fail inputs: 1 inputs are cut in every mode (give an asynchronous one a set_max_delay): test_mode
   FAIL  record       15 of 16 items passed
           fail excepted_endpoints: 41, recorded as 0 (within 0.02)
   SIGNOFF FAIL tile (not signed off): 26 passed; failed: constrained, record

Tests
-----

The testbench has a new run, ``bank_wait``, and ``resets_handshake`` now reads STATUS across and
right after an APB reset released at 20 phases of ``pclk`` while a run waits for its input. Both
were built with Verilator on the RTL of 27dc8f5 and failed, then passed on the new RTL:

.. code-block:: text

   before  bank_wait         BENCH FAIL ... s_axis_tready low at a beat that must not wait (input beat 4919, tuser 1, ...)
                             BENCH FAIL ... watchdog: timed out waiting for FEATURES of one data beat with both banks full
   before  resets_handshake  BENCH FAIL ... STATUS read across an APB reset released 0.25 ns before a pclk edge: 0x00000000, expected BUSY alone
                             (and at 0.75, 1.25 and 1.75 ns, where the bench stops at four failures)
   after   bank_wait         BENCH PASS
   after   resets_handshake  BENCH PASS

The first version of the fix still held ``s_axis_tready`` low for one cycle at the next header, and
``bank_wait`` failed on it, which led to the ready term in the fix. The other nine runs passed on
the new RTL. ``make bench-engine`` at 1b0ffbd passed 14 of 14 items and noted that the runs took
43 s in all, over the 40 s that sign-off asks for, measured while the tile's flow and the engine's
synthesis ran beside it. ``make mutants-engine`` passed with the two known survivors (6 and 24).
``make unit-periphery`` passed 25 of 25, and ``make param`` passed at N = 6, 7 and 8.

With b3d6074's constraints, ``signoff --early`` passed its constrained, exceptions and sdc checks on
the engine's netlist and on the tile's placed layout (19 of 19 constrained items at each level).

Tile
----

``make tile-views`` from an empty build folder at 1b0ffbd took 75 minutes on six threads (21:53 to
23:08). The tile's RTL did not change, and the flow reads the constraints in flow mode only, so the
layout is Tile R8 again: the final netlist's SHA-256 (``b0a230a3...``) equals that of the release's
``ste_tile.v``. The rerun that b3d6074 forces (its constraints are part of the synthesis stamp) is
expected to give the same layout.

The tile's own checks at 1b0ffbd passed (scan flush, four-state netlist run, clock tree, routed
floorplan, floorplan, sliced flops), and its view check failed with the counts of release 1.0 (296,
296 and 294 of 298 ports at SS, TT and FF, in both modes). Its sign-off with the false path read
shift hold +7.3 ps at FF and shift setup +9,028 ps at SS, with the worst shift paths now between
gated ring registers (``g_lane[3].u_lane/ring[6][14]`` to ``ring[6][46]`` for hold), and the
functional figures of release 1.0 (setup +28.2 ps, hold +7.3 ps).

With b3d6074's constraints, a standalone OpenSTA session on that final tile in shift mode gave:

.. list-table::
   :header-rows: 1

   * - Paths
     - Hold at FF (ps)
     - Setup at SS (ps)
   * - From ``test_mode`` to the ICG test enables
     - +74.9
     - +9,288
   * - All
     - +7.29
     - +9,028

Engine R8
---------

The engine's flow at 1b0ffbd ran from synthesis into the global route (floorplan to the clock tree
in about 15 minutes) and was stopped there when the tile's sign-off failed, because the change to
the constraints puts the engine back to synthesis. ``make signoff`` at b3d6074 was started at
01:18 from the tile's synthesis on. The tile reached its views at 02:32 (74.2 minutes), again with
the same final netlist. The engine's flow then ran to the end of the global route (03:24, 0
overflow) and was stopped at 03:28 in the detailed route.

``make signoff`` at 26fde75 (the sources of b3d6074) then resumed from the detailed route in the
same build folder, run alone, at 03:51. This layout is Engine R8.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - detailed route
     - 74 min, 19.7 GB, twelve threads
     - 0 violations; 1,308,062 um of wire, 617,438 vias
   * - ECO stage: extraction, repairs, second route
     - 88.5 min (5,312 s)
     - before the repairs setup -58.0 ps (26 endpoints), hold +2.3 ps, 573 slew violations;
       513 cells added or resized; after the second route setup -44.7 ps (21 endpoints), hold
       +16.2 ps
   * - final stage with the threshold swaps, GDS
     - about 12 min (``engine-final`` ended at 06:46:41, 174.9 min after the resume)
     - 400 cells swapped from LVT to SLVT: setup +24.2 ps, hold +16.2 ps, TNS 0 on the stage's own
       estimate; 18 pins still over the slew limit
   * - sign-off, own checks, views (last phase)
     - 06:46 to 07:36; the engine's sign-off 49.6 min, 30.0 GB
     - engine SIGNOFF FAIL (below)

The engine's sign-off (``--release``) passed 27 checks and failed three:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 292 s
           fail slew/func/SS: 18 pins over; worst _59313_/B 0.3475 ns (at most 0.32), _63828_/B 0.3475 ns (at most 0.32)
           (the same 17 or 18 pins at TT and FF, in both modes; FF 0.3578 ns)
   FAIL  slack        33 of 36 items passed, 297 s
           fail setup/shift/SS: -1.9159 ns (at least 0), test_mode to u_apb_regs.u_gate_irq_en.u_icg/SE; 5 of 21346 endpoints miss, by 9.573 ns in all
           (TT -1.7494 ns, FF -1.6563 ns)
   FAIL  record       16 of 18 items passed, 0 s
           fail excepted_endpoints: 296, recorded as 286 (within 0.02)
           fail setup_slack_ns: -1.9159, recorded as 0.020794 (within 0.02)
   SIGNOFF FAIL engine (not signed off): 27 passed; failed: slack, electrical, record

Its other figures: functional setup +24.2 ps at SS (+167.6 ps at TT, +240.8 ps at FF), hold +16.2
ps at FF, 0 DRC violations (398,984 markers in the rules that stock blocks break too), LVS, IR
drop 1.23% (estimate), power 383.2 mW on the workload (estimate), 58,617 placed cells at the top,
exceptions 11 (the release's constraints had 12), 42,935 timed endpoints, the bench's runs 61.9 s
in all, lines 99.1%, branches 98.5%, mutants 93.3% and control mutants 100%.

- Slew: all 18 pins are loads of one net, ``net23478``, driven by ``place23479``
  (``BUFx6f_ASAP7_75t_SL``) with 52 loads. The final stage's threshold swaps can do nothing more
  for it (its driver is SLVT already). The ECO stage's list of slew violations before its repairs
  does not hold this net; it came out of the second route over the limit.
- Shift setup: ``test_mode`` had an input delay against clk (the scan budget, 2 ns) and reaches
  the APB block's clock gates, which pclk clocks, so its path there fell under the crossing bound
  of one core period. The tile has one clock and no such path.
- Record: the shift mode's new exceptions cover 10 more endpoints, and the slack is the shift miss.

The own checks of the last phase: the scan flush and the four-state run on the final netlist,
the SLVT share, the floorplan, the channels, flat hold at FF in both modes and flat setup at SS in
func mode passed. Two failed:

.. code-block:: text

   flat_timing_shift_slow: FAIL setup slack -1941.8 ps        (the same test_mode path)
   flat clock, slow corner:
   part       flops  earliest    latest      mean    skew
   top         6939     461.6     564.4     530.3   102.8
   all        96155     461.6     585.2     554.9   123.5
   earliest flop: g_quarter[3].u_quarter.tile_bc_data[16]$_DFF_P_/CLK
   latest flop: g_tile[11].u_tile/g_lane[0].u_lane/ring[5][0]$_DFF_P_/CLK
   FAIL skew across the hierarchy 123.5 ps, limit 100 ps

At the fast corner the flat clock passed (skew 92.9 ps, insertion 443.6 ps); at SS the insertion
(585.2 ps) and the skew within a tile (54.9 ps) passed. The top's earliest flops are the broadcast
registers of quarter 3, 461.6 ps after the port where the release's layout had its top flops within
the 100 ps. The views were written, their LEF and SDC checks passed, and the view check failed at
both levels as before. The integration notes' power split did not run, because it reads a passing
engine sign-off.

The layout picture of Engine R8 is ``doc/images/engine_r8_routed.png`` (``make
engine-image-routed`` on this build).

Shift constraints after Engine R8
---------------------------------

Two forms of the shift-mode constraint on ``test_mode`` were tried on Engine R8, each with
``signoff run --only slack,constrained,exceptions,sdc`` (and ``clocks`` or ``electrical``) from a
copy of the sources:

- ``test_mode`` with the scan budget against pclk as well (``-add_delay``), and false paths for a
  launch by one clock into the other's gates: slack passed 36 of 36, and constrained failed
  (``crossings/shift: clk to pclk: no bound on the paths to u_apb_regs.u_gate_cycles.u_icg/SE ...;
  pclk to clk: no bound on the paths to g_quarter[0].u_quarter.u_bc_gate.u_icg/SE ... and 86
  more``). A crossing needs a bound, not a cut.
- ``test_mode`` with no input delay, bounded as an asynchronous input like the resets (1 ns with
  ``-ignore_clock_latency``, no hold check): constrained, exceptions, sdc and clocks passed, and
  slack failed on two paths of one wire:

  .. code-block:: text

     fail setup/shift/SS: -0.048197 ns (at least 0), test_mode to g_tile[15].u_tile/test_mode; 2 of 21346 endpoints miss, by 0.05976 ns in all
     test_mode (in) -> input247 BUFx8 -> ... -> place23934 BUFx2 -> place23933 BUFx2 -> ...
       -> place23928 BUFx2 -> g_tile[15].u_tile/test_mode   arrival 0.8889 ns
     max_delay 1.0000, library setup time -0.1593 (the tile view's arc)   slack -0.0482

  The flow's constraints cut ``test_mode`` (``set_false_path`` in flow mode), so nothing repaired
  this wire: fourteen buffers, three of them BUFx2, across the die. The own flat timing check in
  shift mode at SS (``make checks-flat-timing-shift-slow``, the committed constraints, Engine R8)
  reads the same wire into the tile's gates at -124.3 ps
  (``g_tile[15].u_tile/g_lane[3].u_lane/u_ring_gate.u_icg``), 76 ps worse than sign-off through the
  tile's view, so the next layout needs that much more from the flow's repair of this wire.

The second form is committed with this record: ``flow/engine/engine.sdc`` bounds
``test_mode`` as an asynchronous input in shift mode, and in flow mode as well, so that the flow
repairs its wires against the same bound. func mode is unchanged. The engine's netlist passes
``signoff --early`` with it (constrained 19 of 19; exceptions 9 and 366 excepted endpoints there).
Since the constraints are part of the engine's synthesis stamp, the next ``make signoff`` lays the
engine out again from synthesis; Engine R8 is not a layout of these constraints.

Engine R9
---------

Engine R9 is the engine laid out from synthesis with the constraints of d207590 (``test_mode``
bounded as an asynchronous input in shift and flow mode), the RTL of 1b0ffbd and Tile R8's views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit of its scripts
     - Time
     - Result
   * - synthesis to global route (``make engine-grt``)
     - d207590
     - 45 min, twelve threads
     - synthesised netlist of Engine R8's size; 0 overflow; the global route stage's own estimate
       +0.9 ps setup after its repair, 89 hold buffers
   * - detailed route
     - d207590 (no script of this stage changed after it)
     - 72 min, 20.0 GB, twelve threads
     - 0 violations; 1,307,379 um of wire, 616,029 vias
   * - ECO stage: extraction, repairs, clock floor, second route
     - f568f1c
     - 88.4 min, 24.1 GB
     - before the repairs setup -46.2 ps (20 endpoints), hold +4.4 ps, 35 pins over the slew
       limit; the clock floor (below) delayed 25 registers with 27 buffers; 629 cells added or
       resized, 1,241 nets changed (424 new); after the second route setup -2.5 ps (2
       endpoints), hold +12.2 ps, 3 pins over the slew limit
   * - slew ECO stage
     - 12e57f6
     - 3 min
     - the 3 pins (outputs of ``place19458`` and ``place22291``, BUFx2, and ``_66594_``, INVx3,
       up to 339.0 ps) were driven by LVT cells; their SLVT twins took them under the limit, no
       wire changed and no route ran
   * - final stage with the threshold swaps (margin 20 ps), GDS
     - 12e57f6
     - 12 min
     - 153 cells to SLVT; setup +20.1 ps, hold +12.2 ps, 0 pins over the slew limit
   * - final stage again (margin 35 ps), GDS
     - 686802e
     - 14 min
     - 309 cells to SLVT; setup +37.0 ps, hold +12.2 ps, 0 pins over the slew limit

The figures of the stages are the flow's own, on its extraction, with the tiles as views.

Clock floor. The ECO stage now delays the top's registers of clk that come ahead of a floor: the
latest tile clock pin plus Tile R8's own insertion to its latest flop (169.8 ps at SS, from Engine
R8's flat clock check), less 85 ps. On Engine R8's final layout the same step (a trial session on
its database, not routed) delayed 26 registers with 29 buffers and moved the earliest,
``g_quarter[3].u_quarter.tile_bc_data[16]``, from 484.7 to 531.7 ps (derated). In Engine R9 it read
the latest tile clock pin at 432.0 ps, the floor at 521.0 ps and the earliest top register at
477.8 ps (all derated), and delayed 25 registers, the earliest
``g_quarter[1].u_quarter.tile_wt_data[1]`` by three stages.

Slew ECO stage. A stage after the ECO stage reads its last extraction, moves LVT drivers of pins
over the slew limit to their SLVT twins, and only if pins stay over the limit repairs them and
routes again. Its routing branch was tried on Engine R8's database, on three threads beside Engine
R9's detailed route: the repair inserted 2 buffers for Engine R8's 21 pins and changed 4 nets,
but the detailed router then assigned tracks for every net, its first pass took 85 minutes and left
650 violations, and its second pass read 591 at 90%. That trial was stopped there; the branch did
not run in Engine R9 and stays untried to the end.

Threshold margin. On the final stage of 12e57f6 (margin 20 ps) the engine's sign-off ran with
``--only slack,exceptions,constrained,clocks --record`` (all four passed; setup +19.3 ps, hold
+12.2 ps, exceptions 11, 470 excepted and 42,932 timed endpoints), and then with ``--release``. That
run had passed 26 checks, ``routing``, ``lvs``, ``ir``, ``power``, ``electrical`` and ``slack``
among them, when it was stopped before ``drc`` and ``levels`` ended, because the own flat timing
check at SS in func mode failed on that layout:

.. code-block:: text

   m_axis_tready (input port clocked by clk) -> u_output_stream.u_gate_head.u_icg/ENA
     clock network delay 581.1, input external delay 400.0, arrival 1331.3, required 1325.9
   FAIL setup slack -5.4 ps   (the final stage's own figure for this path: +20.1 ps)

Its flat setup in shift mode at SS passed. The final stage's threshold margin went to 35 ps
(686802e), and the final stage ran again from the same routed database in a copy of the build
folder; its results were copied into the build folder after the stamp of the final stage was
renewed. This layout is Engine R9.

Sign-off of Engine R9, on the layout of 686802e, run alone but for the own checks:

- ``signoff run signoff/engine.toml --only slack,exceptions,constrained,clocks --record``: all four
  passed; it wrote setup +37.0 ps, hold +12.2 ps, 42,932 timed endpoints, 11 exceptions and 470
  excepted endpoints to ``runs/signoff.csv``.
- ``signoff run signoff/engine.toml --release -j 12``, 21:02 to 21:59:

  .. code-block:: text

     PASS  slack        36 of 36 items passed
     PASS  electrical   13 of 13 items passed
     PASS  drc          3 of 3 items passed, 3436 s
     PASS  record       18 of 18 items passed
     figures: bench_cycles=36791 synth_cells=40211 cell_area_um2=7542.9 wire_length_um=1.3079e+06
       power_mw=383.06 setup_slack_ns=0.036998 hold_slack_ns=0.012216 timed_endpoints=42932
       exceptions=11 excepted_endpoints=470
     SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  Its other figures: setup +185.0 ps at TT and +242.5 ps at FF, shift setup +270.2 ps at SS
  (``rst_n`` into the east reset synchronizer), shift hold +12.2 ps, port skew 24.4 ps, 58,853
  placed cells at the top, 622,045 vias, 0 DRC violations (398,603 markers in the rules that stock
  blocks break too), LVS 7 of 7 items, IR drop 1.25% (estimate), the bench's runs 68.2 s in all,
  lines 99.1%, branches 98.5%, mutants 93.3% and control mutants 100%.
- The tile's sign-off at f568f1c (``--release -j 3``, inputs unchanged since b3d6074), beside Engine R9's ECO
  stage: SIGNOFF PASS with 28 checks, ``record`` among them, with the figures of Tile R8 (setup
  +28.2 ps, hold +7.3 ps, power 17.528 mW, 22,293 timed endpoints).

The own checks on Engine R9 with Tile R8, beside the sign-off (``make signoff-engine-flat`` and
``make signoff-engine-side``):

.. code-block:: text

   flat timing setup slow func:  WNS 31.5 ps      flat timing setup slow shift: WNS 237.7 ps
   flat timing hold fast func:   WNS 7.3 ps       flat timing hold fast shift:  WNS 7.3 ps
   flat clock SS: insertion 581.2 ps, skew across the hierarchy 82.7 ps, within a tile 54.9 ps
     top 6939 flops 498.5 to 556.9 ps (Engine R8: 461.6 to 564.4 ps)
   flat clock FF: insertion 440.5 ps, skew 71.0 ps, within a tile 47.5 ps
   scan engine 6_final: PASS (17 chains, all 96,251 scan flops, no loss)
   fourstate engine 6_final: PASS
   PASS SLVT share 1.67% of 753685 cells, limit 32%
   PASS 14 channels between tiles, 9.936 to 10.368 um, limit 12 um

The views were written and their LEF and SDC checks passed; the view check failed at both levels
as before (``view-check`` in ``signoff/pending``). The integration figures (``integration-layout``
and ``integration-power``) ran: 383.06 mW (tiles 280.44, SRAMs 75.79, top 26.83) and IR drop over
both levels 1.59% VDD and 1.69% VSS. The layout picture is ``doc/images/engine_r9_routed.png``
(``make engine-image-routed``).

A ``make signoff`` with ``SIGNOFF_FLAGS="--release --record"`` at f568f1c started the ECO stage.
Sign-off refuses that pair of flags (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), so its tile sign-off ended at once; it was stopped in the
slew ECO stage, and the stages after it ran by ``make engine-final`` and the commands above.

Tile sign-off
-------------

The tile's sign-off at b3d6074 (``--release``) passed 27 checks and failed one:

.. code-block:: text

   FAIL  record       15 of 16 items passed
           fail exceptions: 3, recorded as 4 (within 0.02)
   SIGNOFF FAIL tile (not signed off): 27 passed; failed: record

The constraints now hold one exception fewer (no case analysis on ``test_mode`` in shift mode), so
``runs/signoff.csv`` records 3 for the tile from this commit on. Inside the resumed ``make signoff``
at 26fde75 the tile's sign-off (``--release``, the same layout) then read SIGNOFF PASS with 28
checks, ``record`` among them (03:51 to 04:35). Its other figures equal release 1.0's (setup +28.2 ps, hold +7.3 ps, power
17.528 mW), with 22,293 timed endpoints against 22,252. Its own checks passed as before, and its view
check failed with the same counts.

Integration figures
-------------------

The integration notes were moved from Engine R7's figures to Engine R9's. ``make -f
flow/checks/integration.mk integration`` ran again on the build folder of Engine R9 with Tile R8,
with the views that ``make views`` wrote from it at 686802e and the sign-off reports above. It took
2 min 16 s on two threads and held at most 1.26 GB, and every figure equals that of the run inside
the sign-off lane. ``scan_chains.tcl`` now also prints the clock gates that ``test_mode`` reaches:

.. code-block:: text

   scan chains: tile, test_mode reaches all 41 clock gates' test enables
   scan chains: engine, test_mode reaches all 76 clock gates' test enables and 16 tile pins, 732 clock gates in all

``make -f flow/checks/integration.mk integration-tests`` passed 7 of 7 cases in 34 s. The new case
cuts the first clock gate's test enable off in a copy of the tile's database and stops the script
with ``FAIL test_mode reaches 40 of 41 clock gates' test enables``. ``port_latency.tcl`` at SS with
``ENGINE_VIEW=1`` gives references of 507.6 ps on ``clk`` and 100.4 ps on ``pclk``.

.. list-table:: Figures of the integration notes that changed
   :header-rows: 1

   * - Figure
     - Engine R7
     - Engine R9
   * - ``clk`` reference at SS, TT, FF (ps)
     - 521.7, 435.8, 391.2
     - 517.5, 432.0, 387.7
   * - ``pclk`` reference at SS, TT, FF (ps)
     - 120.8, 90.7, 75.6
     - 120.4, 90.4, 75.2
   * - ``s_axis_`` neighbour, late and early by at most (ps)
     - 102.8, 34.4
     - 76.2, 35.0
   * - ``m_axis_`` neighbour, late and early by at most (ps)
     - 39.5, 34.3
     - 39.1, 34.1
   * - APB master, late and early by at most (ps)
     - 48.8, 20.0
     - 46.9, 20.2
   * - View arcs of ``test_mode``
     - none
     - setup to ``clk`` and ``pclk``, no hold
   * - View check at SS, functional mode: stream inputs, ``s_axis_tready`` hold, ``rst_n`` (ps)
     - 35 to 38, 55, 542
     - 34 to 44, 90, 544
   * - Power, top's own cells (mW)
     - 26.79
     - 26.83
   * - Engine IR drop, VDD and VSS
     - 1.23%, 1.26%
     - 1.22%, 1.25%

The pins, supply pins, bump feed points and scan chains are unchanged. The 34 ps within which a chip
tree must hold every stream neighbour still holds. The clock gates' count was 731 in the earlier
text, which took it from Engine R7's flat timing check. It was not counted again on Engine R7.

Not run
-------

``make signoff`` from an empty build folder on the current commit; the slew stage's routing branch
to its end; the bench's total time on an idle machine.
