Engine R4: the current RTL, and the ECO stage that keeps the first route's guides
==================================================================================

Engine R4 is the layout of the RTL of commit d633932 (the sequencer's size registers reset, see the
README's RTL freeze), built from synthesis against Tile R6 on six threads. Synthesis to the global
route ran with the scripts of commit d633932, the detailed route with the same scripts, and the
ECO stage with those of commit 18c6255, which is the first to run the stage's repairs by default.
Setup slacks whose worst path starts or ends at an SRAM and the IR drop rest on the SRAM's
typical-only Liberty with its 10% derate and on 4 mW a macro, so they are estimates.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 14 minutes
     - 40,354 cells after synthesis (37,434 logic, 7,059 registers)
   * - clock tree and repair
     - 6 minutes
     - two long leaves split, eight leaf buffers moved to their registers' centre
   * - global route and repair
     - 41 minutes
     - 0 overflow; setup -202.9 ps before repair_timing, -15.3 ps after its setup pass and
       -119.7 ps (estimate) after its 392 hold buffers (TNS -572.8 ps)
   * - detailed route
     - 2 h 4 min, 19.0 GB
     - 0 violations after eight passes (12,890, 2,127, 1,511, 67, 3, 1, 1, 0)
   * - ECO stage: extraction, repairs, second route
     - 1 h 29 min, 24.9 GB
     - extracted setup -52.1 ps and hold -29.9 ps before the repairs; after the second route
       -36.6 ps (57 endpoints, estimate) and -1.8 ps (3), 22 pins over the slew limit at SS
   * - final stage and GDS
     - 12 minutes
     - final report setup -36.6 ps at SS (estimate, TNS -581.0 ps)

Why the global route read worse than Engine R3's
------------------------------------------------

Engine R3 read +0.2 ps after the global route's setup repair; Engine R4 -119.7 ps. Its worst path
ends at an SRAM's write data, so the figure is an estimate, and the last net of it shows the cause:

.. code-block:: text

   Fanout   Cap    Slew   Delay    Time
        7  122.4    18.0   28.7   786.1 ^ wire36737/Y (BUFx24_ASAP7_75t_SL)
                  1520.0  672.8  1459.0 ^ u_sram_b2.u_macro/wd_in[84] (fakeram7_256x256)

That net carries one input-stream bit to the write data of seven SRAMs along the band. Its
guides run 73 um on M2 and 60 um on M4 before they reach M6: the global router's layer
assignment does not weigh resistance, and the kit's lower metals are thin. The same happens on
other long nets from run to run, so which paths it hits changes with the placement.

A trial on Engine R4's clock tree database, global route alone with the flow's settings and no
repair, compared the stock layer assignment with ``global_route -resistance_aware``:

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup at SS (estimate)
     - TNS
     - Failing endpoints
     - Wire
   * - stock
     - -309.6 ps
     - -17.2 ns
     - 277
     - 1,484,006 um
   * - resistance-aware
     - -28.4 ps
     - -0.14 ns
     - 12
     - 1,424,221 um

The ECO stage's own global route uses the option from commit 18c6255 on. Engine R5 (below) takes
it into the flow's global route stage.

ECO stage
---------

The stage (commit 18c6255) extracted Engine R4's route in a session of its own and repaired it on
those parasitics, with placement estimates for the nets it made or changed:

.. code-block:: text

   before the repairs   setup -52.1 ps (84 endpoints), hold -29.9 ps (53), 86 pins over the slew limit
   repair_design        114 buffers in 296 nets, 43 cells resized (338 slew, 1 cap violations)
   repair_timing setup  -> +10.5 ps: 60 resized, 11 buffers removed, 2 inserted, 3 pin swaps
   repair_timing hold   -> +15.0 ps with 157 buffers
   383 cells added or resized, 774 nets changed (282 new), 61,332 nets unchanged

No far clock leaf was left (the clock tree stage now moves them), and no stream port register came
early on the extracted clock (block_taken came 41.9 ps late and was only reported).

The new cells were legalized with a site of padding on each side, every other cell locked. Then
every wire was removed, the block was routed globally (resistance-aware, no overflow), and each of
the 61,332 unchanged nets got back the guides of the first route (578,493 guides), so that only
the 774 changed nets took new paths. The detailed route from those guides converged in seven
passes (13,030, 2,035, 1,387, 75, 14, 14, 0 violations) in 68 minutes on ten threads, at a peak of
24.3 GB. On the new extraction the stage read:

.. code-block:: text

   setup -36.6 ps at SS (57 endpoints), hold -1.8 ps (3), 22 pins over the slew limit
   (worst wire37560/A 422.8 ps against 320)

The second route gave back 47 ps of the repairs' setup and 17 ps of their hold. The remaining
setup misses are of two kinds: the input stream's write data to SRAM b2, driven through a chain of
eight placement buffers from the quarter's pack registers (worst ``u_input_stream.g_pack[3].value[14]``
to ``u_sram_b2.u_macro/wd_in[206]``, 100 to 128 ps a stage), and SRAM read data into
``u_weight_root.wt_data`` (up to -27.6 ps). Both are long nets of Engine R4's placement that the
first global route had put partly on M2 and M4. Both kinds end or start at an SRAM, so the -36.6 ps
and the -27.6 ps are estimates.

In Engine R3f, where every net got a fresh global route, the same stage read -235.4 ps after its
second route; keeping the unchanged nets' guides is what kept the loss to 47 ps here.

Sign-off and own checks
-----------------------

Sign-off ran from the project's checkout (``make signoff-engine``, ten jobs, 52 minutes) on
Engine R4's final database; a first attempt beside Engine R5's detailed route and the own checks
was killed for memory (see below) and is not counted. Against Engine R3:

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine R3
     - Engine R4
   * - setup at SS
     - -93.7 ps (88 endpoints)
     - -36.6 ps (57, estimate), functional mode; shift passes
   * - hold
     - -17.0 ps at FF (56), -2.2 ps at TT (1)
     - passes at every corner in both modes
   * - pins over the slew limit
     - 71 at SS (worst 0.704 ns)
     - 22 at SS (worst 0.423 ns), 2 at TT and FF
   * - clock slew at TT (limit 60 ps)
     - 122.3 ps at 49 pins
     - 129.7 ps at 17 pins (see below)
   * - stream port registers within 50 ps of their mean
     - 53 of 274 outside
     - passes
   * - RTL comparison
     - 217 registers and 4 SRAM enables not proved
     - passes
   * - gate-level runs
     - synthesized netlist fails from seed1 and seed2
     - pass
   * - IR drop at the bump points
     - 1.19% VDD, 1.23% VSS (estimate)
     - 1.21% VDD, 1.15% VSS (estimate)
   * - LVS, grid, routing rule check, mutants
     - pass
     - pass
   * - DRC
     - pass (601 of 3,003 windows)
     - pass (601 of 3,003 windows, 52 minutes)
   * - sign-off
     - SIGNOFF OPEN, 24 checks pass
     - SIGNOFF OPEN, 26 checks pass; open are slack, clocks, electrical and record

The clock slew misses are on 17 registers: ``g_quarter[2].u_quarter.tile_wt_data[78]`` (129.7 ps),
``[70]``, ``[71]`` and ``[102]`` (about 90 ps), and 13 registers of
``u_input_stream.g_dequant[5]`` (79 to 84 ps). tile_wt_data[78] and [70] stand at (544, 147) um,
about 57 um from their leaves' buffers, whose other registers sit within 15 um. The three leaves
were already at 137.5, 93.3 and 84.3 ps at SS on the first route's extraction, and the ECO stage's
far-leaf repair skipped them, because each also drives one of the tree builder's dummy loads
(clkload*). The repair was changed after this run (commit 7e1a158): dummy loads stay on the leaf
and only the registers more than 30 um from the leaf buffer move to the copy. On Engine R4's first
extraction it repeats all three leaves (17 registers). The ECO stage of that commit was then run on
Engine R4's route in a test session up to the detailed route, which the test stopped: three leaves
repeated, 391 cells added or resized, 790 nets changed (290 new), 578,269 guides of 61,324 nets
restored. No layout has been built with it yet.

The own checks (``make checks`` and the scan and four-state runs) on the same layout: flat setup at
SS -36.6 ps in functional mode (57 endpoints, estimate), flat hold at FF +2.9 ps in both modes,
shift setup +294.1 ps; flat clock at SS 677.0 ps insertion and 154.5 ps skew (both missed), 52.9 ps
within a tile, at FF 534.0 ps, 121.0 ps (missed) and 44.6 ps; the tiles' mean arrivals run from
609.6 ps to 652.4 ps, the odd-numbered tiles 21 to 32 ps after their even neighbours, and the latest
flop is tile_wt_data[78]; SLVT 1.65% of 754,033 cells; channels 9.936 to 10.368 um; 0 of 2,952
sliced flops outside their column; scan flush passes on all 4 tile and 17 engine chains; the
four-state run passes on the engine (363 samples) and fails on the tile as before (1 of 155).
``make views`` wrote both levels' hand-off views from Engine R4 and Tile R6.

Engine R5: resistance-aware global route
----------------------------------------

Engine R5 starts from Engine R4's clock tree database (the same synthesis, placement and tree) and
runs the flow's global route stage with resistance-aware layer assignment
(``flow/scripts/engine_pre_grt.tcl``, given to the stage as its PRE_GLOBAL_ROUTE_TCL). The stage
took 34 minutes and ended with no overflow and 1,424,221 um of wire; its setup repair found 7
failing endpoints where Engine R4's found 180, and its hold repair needed 93 buffers where Engine
R4's needed 392:

.. code-block:: text

                         Engine R4              Engine R5
   setup after repair    -119.7 ps (estimate)   +3.7 ps (TNS 0)
   hold buffers          392                    93
   design area           200,069 um2            199,982 um2

Engine R5's detailed route was started beside Engine R4's sign-off and own checks and was killed
by the kernel's out-of-memory handler 22 minutes in, together with a process of Engine R4's
first sign-off run; it was not started again, since it would not have ended within the session.
Its global route database was the starting point of the next session's run, recorded in
``engine-r5.rst``.
