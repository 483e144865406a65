Runs
====

One row for each run of the physical flow that decided something. Slack is at SS in functional mode
with 5% OCV and 30 ps of setup uncertainty. Each run has a record of its own in this folder.
A slack whose worst path starts or ends at an SRAM rests on the SRAM's typical-only Liberty with
its 10% derate, so it is an estimate and is marked so.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - Tile S1
     - 334df22
     - synthesis at N = 6, 7, 8
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 5,240 cells at N = 6
   * - Tile P1
     - c31dee8
     - detailed placement
     - +18.9
     - 0
     - +14.7
     - not routed
     - not routed
     - 10,064 die, 58.00% at the floorplan
   * - Engine P1
     - 2c7ae49
     - global placement
     - -69.8
     - -1,009
     - +1.8
     - 41 (estimate)
     - not routed
     - 295,650 die
   * - Engine P2
     - b14b423
     - detailed placement
     - +4.8 (estimate)
     - 0
     - +1.8
     - not routed
     - not routed
     - 295,650 die
   * - Tile R1
     - 4980ee4
     - clock tree and hold repair
     - +7.2
     - 0
     - met with 10 ps margin
     - not routed
     - not routed
     - 10,064 die
   * - Tile R2
     - 4980ee4
     - routed, GDS
     - +13.5
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 5,950 cells, 62.2%
   * - Tile R3
     - 4980ee4
     - sign-off of Tile R2
     - +13.5
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 25 checks pass, gatesim fails
   * - Engine C1
     - 4980ee4
     - stock clock tree (failed)
     - -318.6
     - -41,429
     - -263.4
     - not routed
     - not routed
     - 295,650 die
   * - Tile R4
     - 1f3ee0f
     - routed, GDS, sign-off (not kept)
     - +1.8 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - 0
     - 5,963 um2; clock slew over at 41 pins
   * - Tile R5
     - 2f45c6a
     - routed, GDS, SIGNOFF PASS
     - +22.6
     - 0
     - +5.8
     - 0
     - 0
     - 5,977 um2, 62%
   * - Engine R1
     - 3f7a6d8
     - detailed routing, final stage
     - -11.7 (global route; estimate if its path starts at an SRAM, the record names only the
       endpoint)
     - -24.5
     - +20.0 (global route)
     - 0
     - 3 (M4, rect only)
     - design area 199,904 um2 (68%) at global route
   * - Engine R1 sign-off
     - 1bbf868
     - whole sign-off run of Engine R1
     - -90.2 (extracted, estimate)
     - 120 endpoints
     - -15.4 (FF), -42.5 (shift)
     - 0
     - 3 (one spot on the trunk)
     - SIGNOFF FAIL, record in engine-r1-signoff.rst
   * - Engine R2
     - a5b6dbc
     - make signoff from a clean clone, GDS, sign-off
     - -7.1 (global route), -83.8 (extracted)
     - -27.3 (global route)
     - +20.0 (global route), -21.2 (extracted)
     - 0
     - router 0; sign-off DRC 44,977 and 4,781 rule-check misses
     - design area 200,001 um2 (68%) at global route; SIGNOFF FAIL
   * - Engine R2b
     - 63b2db5 (ECO stage), a5b6dbc (rest)
     - Engine R2's route through the new ECO stage, final stage, GDS, layout checks
     - -83.8 (extracted, unchanged)
     - 120 endpoints
     - -21.2 (extracted, unchanged)
     - 0
     - 0 (routing, drc, lvs, grid and ir pass)
     - extraction moved to a session of its own; record in engine-r2b-extraction.rst
   * - Engine R3
     - 05a50cf
     - synthesis to GDS, sign-off and own checks
     - +0.2 (global route, after setup repair), -93.7 (extracted)
     - 88 endpoints
     - +20.0 (global route), -17.0 (extracted, FF)
     - 0
     - router 0; sign-off DRC and rule check pass
     - design area 200,109 um2 (68%) at global route; SIGNOFF OPEN, record in engine-r3.rst
   * - Engine R3e
     - 4c6d0cf
     - Engine R3's route through the ECO stage with repairs, second full route, sign-off and own checks
     - -365.4 (extracted)
     - 84 endpoints
     - -7.0 (extracted, FF)
     - 0
     - router 0; sign-off DRC, LVS and rule check pass
     - ECO repairs sized without parasitics; SIGNOFF OPEN, record in engine-r3e.rst
   * - Engine E1
     - d4d4ee2 and a clock layer range
     - Engine R3's placement, clock tree and global route with clock layers M6-M7 and M5-M7
     - not timed
     - not timed
     - not timed
     - GRT-0229 (M6-M7), 204 (M5-M7)
     - not routed
     - clock layer range left at M4-M7; record in engine-e1-clock-layers.rst
   * - Tile R6
     - d633932
     - routed, GDS, views, SIGNOFF PASS
     - same as Tile R5
     - same as Tile R5
     - same as Tile R5
     - 0
     - 0
     - final netlist and DEF identical to Tile R5's; only simulation code of the RTL changed
   * - Engine R4
     - d633932, ECO stage 18c6255
     - synthesis to GDS, ECO stage with repairs, sign-off
     - -36.6 (extracted, 57 endpoints, estimate)
     - -581.0
     - passes at every corner (flat at FF +2.9)
     - 0
     - router 0 (first route 8 passes, second 7); sign-off DRC, LVS and rule check pass
     - 40,354 cells after synthesis; global route -119.7 ps (estimate) after repair (long nets on
       M2); ECO stage -52.1 ps and -29.9 ps before its repairs; record in engine-r4.rst
   * - Engine R3f
     - 9727203
     - Engine R3's route through the ECO stage with estimated repairs, fresh global route, full detailed route
     - -235.4 (the stage's own extraction)
     - 284 endpoints
     - -19.3 (the stage's own extraction)
     - 0
     - router 0; no sign-off run
     - new global route lost what the repairs gained; record in engine-r3e.rst
   * - Engine R5
     - c77dec9 (global route), ECO stage 7b91c66
     - Engine R4's clock tree through a resistance-aware global route, detailed route, ECO stage, GDS, sign-off
     - -43.3 (extracted, 3 endpoints)
     - -54.7
     - passes at every corner (ECO stage +3.7)
     - 0
     - router 0 (first route 8 passes, second 9); sign-off DRC, LVS and rule check pass
     - global route +3.7 ps after repair (Engine R4 -119.7, estimate); ECO stage -42.2 ps and
       -8.3 ps before its repairs; record in engine-r5.rst
   * - Tile R7
     - bdc180c
     - synthesis to GDS with the scan stitch of commit 1c74604, sign-off: SIGNOFF PASS, 27 checks
     - +10.9 (sign-off; Tile R6 +22.6)
     - 0
     - +1.3 (FF)
     - 0
     - router 0; sign-off DRC and LVS pass
     - four-state run on the final netlist passes (155 samples), scan flush passes on all 4 chains;
       record in tile-r7-route.rst
   * - Engine R6
     - bdc180c (to the ECO stage), final stage 2231cf7
     - empty build folder to GDS with Tile R7 and the minimum-width trunk; threshold swaps in the final stage
     - +8.9 (sign-off; estimate if its worst path starts or ends at an SRAM, the record names no
       path)
     - 0
     - +18.4 (FF)
     - 0
     - router 0 (first route 7 passes, second 7); sign-off DRC, LVS and rule check pass; SIGNOFF OPEN (electrical, record)
     - global route +0.2 ps after repair; ECO stage -143.6 ps before its repairs, -33.0 ps after its
       second route, +8.9 ps after 161 threshold swaps (estimate if its path starts or ends
       at an SRAM, which is not recorded); record in engine-r6.rst
   * - Tile R8
     - 6a442ce (57427bd's trimming)
     - Tile R7's placement from the clock tree stage to GDS, sign-off: SIGNOFF PASS, 27 checks
     - +28.2 (sign-off)
     - 0
     - +7.3 (FF)
     - 0
     - router 0; sign-off DRC and LVS pass
     - clock tree 117.2 to 171.9 ps, skew 54.8 ps (Tile R7: 219.1 ps, 101.7 ps); four-state and
       scan flush pass; record in tile-r8-route.rst
   * - Engine R7
     - af09de5
     - synthesis to GDS with Tile R8; threshold swaps kept out of the ECO stage's changed nets
     - +20.8 (sign-off, estimate)
     - 0
     - +14.0 (FF)
     - 0
     - router 0 (first route 7 passes, second 8); sign-off DRC, LVS and rule check pass; SIGNOFF PASS, 29 checks (full run with --record)
     - global route +1.6 ps after repair; ECO stage -55.3 ps before its repairs, -1.9 ps after its
       second route (Engine R6: -33.0 ps), +20.8 ps (estimate) after 72 threshold swaps; record in
       engine-r7.rst
   * - Engine R7 and Tile R8, from empty
     - 98121d7 (runs and pending at fd2e681)
     - one ``make signoff`` from an empty build folder in a fresh clone, both levels to GDS, both sign-offs and every own check
     - +20.8 (sign-off, estimate)
     - 0
     - +14.0 (FF)
     - 0
     - router 0; layouts equal to Engine R7 and Tile R8; tile SIGNOFF PASS; engine SIGNOFF FAIL on levels and record only (its power check ran before the tile's sign-off ended); power, IR and levels pass when run again
     - 5 h 30 min; every own check passes; record in engine-r7-release.rst
   * - Engine R7 and Tile R8, make signoff
     - 21bc214
     - one ``make signoff`` in a fresh clone on the from-empty build folder (no stage rebuilt), with the step order of 6610831
     - +20.8 (sign-off, estimate)
     - 0
     - +14.0 (FF)
     - 0
     - tile SIGNOFF PASS, 27 checks; engine SIGNOFF PASS, 30 checks (DRC, LVS, levels and record among them)
     - 1 h 39 min, every step passed; every own check passes; record in engine-r7-make-signoff.rst
   * - Engine R7 and Tile R8, from empty again
     - 21bc214
     - one ``make signoff`` from an empty build folder in a fresh clone, with the step order of 6610831
     - +20.8 (sign-off, estimate)
     - 0
     - +14.0 (FF)
     - 0
     - router 0; final netlists and DEF equal to the first from-empty run; tile SIGNOFF PASS, 27 checks; engine SIGNOFF PASS, 30 checks
     - 6 h 9 min, every step passed; every own check passes; record in engine-r7-release2.rst
   * - Engine R7 and Tile R8, outline goals
     - 0b7f907 (on the build of 21bc214)
     - goals check with the locked outline goals, ``--only placement,goals`` (engine with bench)
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - tile 10,064.4 of at most 10,065 um2, engine 295,649.7 of at most 295,650 um2, both pass; record in engine-r7-outline-goals.rst
   * - Engine R7, SRAM paths
     - 0849f49 (on the build of 21bc214)
     - own timing of the final database at SS and FF in both modes
     - +20.8 (estimate; +25.0 off the SRAMs)
     - 0
     - +14.0 (FF); +21.0 into the SRAMs (estimate)
     - 0
     - not run
     - 3,006 of 21,402 setup endpoints at SS end at or start from an SRAM pin; record in engine-r7-sram-paths.rst
   * - Engine R7 and Tile R8, hold buffers
     - 0849f49 (on the build of 21bc214)
     - hold buffers of both final databases by the path they fix
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 65,205 flat (8.7% of cells), 6,220 um2, 6.02 mW at TT; 88.5% on scan links; record in engine-r7-hold-buffers.rst
   * - Engine R7 and Tile R8, release bars
     - 0b7f907 (on the build of 21bc214)
     - ``signoff run --release`` at both levels
     - +20.8 (sign-off, estimate)
     - 0
     - +14.0 (FF)
     - 0
     - tile SIGNOFF PASS, 28 checks; engine SIGNOFF PASS, 30 checks (DRC 0 on 601 windows)
     - engine run held 28.2 GB at 12 jobs; record in engine-r7-release-bars.rst
   * - Engine R7 and Tile R8, view check
     - 21f5801 (on the views of the same layouts)
     - Liberty views against the final layouts, port by port, three corners, two modes
     - not applicable
     - not applicable
     - not applicable
     - 0
     - not run
     - fails everywhere: views optimistic by up to +18.3 ps (tile) and +54.6 ps (engine) at SS; record in engine-r7-view-check.rst
   * - Engine R7 and Tile R8, make signoff in phases
     - 03c68fc with the lanes of 8cc0b74 (build folder of 98121d7)
     - ``make signoff`` and ``make views`` in a fresh clone on a finished build folder (no stage rebuilt), both sign-offs with ``--release``
     - +20.8 (sign-off, estimate)
     - 0
     - +14.0 (FF)
     - 0
     - tile SIGNOFF PASS, 28 checks; engine SIGNOFF PASS, 30 checks (DRC 3,236 s at 12 jobs); view check failed, port map failed (mended in 3508a7a)
     - 1 h 45 min; engine sign-off 54.2 min and 31.9 GB; machine peak 41.2 GB; record in engine-r7-make-signoff-phases.rst
   * - Engine R7 and Tile R8, derated view trial
     - fe46ee4 (trial scripts outside the repository, on the build of 21bc214)
     - trial Liberty views from scaled library and SPEF copies, timed by the view check at SS
     - not applicable
     - not applicable
     - not applicable
     - 0
     - not run
     - tile 298 of 298 ports within 5 ps (+4.10 at most), engine 391 of 392 (``m_axis_tvalid`` +7.38); not taken; record in engine-r7-view-derate-trial.rst
   * - Release 1.0, release run
     - 855ffff
     - ``make signoff`` from an empty build folder in a fresh clone, run alone, both sign-offs with ``--release``, then ``make views``
     - +20.8 (sign-off, estimate)
     - 0
     - +14.0 (FF)
     - 0
     - tile SIGNOFF PASS, 28 checks; engine SIGNOFF PASS, 30 checks; every figure equal to 21bc214; view check failed
     - 6 h 32 min; every own check passes; machine peak 38.6 GB; record in release-1.0.rst
   * - Tile R8 on the sources of 1b0ffbd and b3d6074
     - 1b0ffbd, b3d6074
     - tile to its views from an empty build folder twice (same final netlist as Tile R8); engine through the global route, stopped in the detailed route
     - +28.2 (tile)
     - 0
     - +7.3 (tile, FF; shift +7.29)
     - 0
     - tile SIGNOFF FAIL at 1b0ffbd (constrained, record) and at b3d6074 (record only, exceptions 3 against 4; record row updated); engine not signed off
     - record in rtl-fixes-shift-mode.rst
   * - Engine R8 with Tile R8
     - 26fde75 (sources of b3d6074)
     - ``make signoff`` resumed from the engine's detailed route in the build of b3d6074; engine to GDS, both sign-offs with ``--release``, own checks, views
     - +24.2 (engine func); shift -1,915.9 (``test_mode`` into the APB gates under the crossing bound)
     - 0 (func); shift -9,573
     - +16.2 (engine, FF)
     - 0
     - 0
     - tile SIGNOFF PASS, 28 checks; engine SIGNOFF FAIL (slack, electrical: 18 pins of one net over the slew limit, record); flat clock skew 123.5 ps at SS; record in rtl-fixes-shift-mode.rst
   * - Engine R9 with Tile R8
     - d207590 to 686802e
     - engine from synthesis with the constraints of d207590, built stage by stage: ECO stage with the clock floor (f568f1c), slew stage (12e57f6), final stage with a 35 ps swap margin (686802e); both sign-offs with ``--release``, own checks, views
     - +37.0 (engine func); shift +270.2
     - 0
     - +12.2 (engine, FF)
     - 0
     - 0
     - tile SIGNOFF PASS, 28 checks; engine SIGNOFF PASS, 30 checks; every own check passes, the view check aside; record in rtl-fixes-shift-mode.rst
