Engine R7 and Tile R8 from an empty build folder, second time: one make signoff
================================================================================

One ``make signoff`` in a fresh clone of commit 21bc214, with ``build`` linked to an empty folder,
rebuilt both levels from their sources to GDS, then ran the sign-off command at both levels and
every own check, in the step order of commit 6610831. It ran from 19:07 to 01:16 (6 h 9 min) as one
command, with no stop and no restart, and ended with ``make signoff: every step passed`` (exit status 0).

Until 20:46 another ``make signoff`` ran beside it, in a second fresh clone of 21bc214 on the
build folder of the first from-empty run (record ``engine-r7-make-signoff.rst``); it rebuilt no
stage and ran only sign-off and the own checks. After 20:46 nothing else ran on the machine. The
tile's stages ran on six threads and the engine's on twelve, pinned.

Stages
------

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Ended
     - Time
   * - tile: synthesis, floorplan, placement
     - 19:15
     - 8 minutes
   * - tile: clock tree, global route
     - 19:24
     - 9 minutes
   * - tile: detailed route
     - 20:14
     - 50 minutes
   * - tile: final stage, GDS, views (three corners)
     - 20:18
     - 4 minutes
   * - engine: synthesis, floorplan, placement (the tile's sign-off beside it, 20:18 to 20:44)
     - 20:32
     - 14 minutes
   * - engine: clock tree
     - 20:35
     - 3 minutes
   * - engine: global route and repair
     - 20:59
     - 24 minutes
   * - engine: detailed route (7 passes, 0 violations)
     - 21:53
     - 54 minutes
   * - engine: ECO stage (extraction, repairs, second route in 8 passes)
     - 23:26
     - 92 minutes, 23.2 GB
   * - engine: final stage, GDS
     - 23:39
     - 14 minutes
   * - engine: sign-off (eight jobs, DRC 4,418 s)
     - 00:53
     - 1 h 14 min
   * - own checks (three jobs)
     - 01:16
     - 23 minutes

The detailed route's violation counts after each pass (21,769, 2,431, 1,526, 48, 5, 5, 0) and the
ECO stage's (22,430, 2,548, 1,511, 46, 11, 7, 7, 0) equal those of the first from-empty run, as do
the ECO stage's slack before its repairs (-55.3 ps) and after its second route (-1.9 ps setup,
+14.0 ps hold). The ECO stage took 92 minutes here, against 75 in the first from-empty run, on
the same twelve threads; its second route alone took 68 minutes against 54.

Compared by SHA-1 with the first from-empty run's build folder (its layouts equal Engine R7 and Tile R8):
The tile's ``3_place.odb``, ``4_cts.odb``, ``6_final.v``, ``6_final.def``, ``ste_tile.lef``, ``ste_tile_slow.lib``, ``ste_tile_typical.lib``, ``ste_tile_fast.lib`` are equal.
The engine's ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb``, ``6_final.v``, ``6_final.def`` are equal; ``5_1_grt.odb`` differs in its bytes, with the same log messages and global-route
metrics, as in the first from-empty run.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   engine: setup +20.8 ps, hold +14.0 ps, power 383.03 mW, IR 1.2277 % / 1.2607 %
   engine drc: ran 258 rules; the deck ran on 601 of the die's 3003 windows; --seed draws others
   engine lvs: 0 shorts, 0 of 61714 nets open
   engine levels: pass, 1 of 1 items passed (build/signoff/tile/report.json says PASS)
   engine record: pass, 18 of 18 items passed

The engine's setup slack of +20.8 ps, its power of 383.03 mW and its IR drop are estimates: the
setup path starts at an SRAM output, and the SRAMs' delays and power come from their typical-only
view, from which the IR drop also draws its currents (record ``engine-r7-sram-paths.rst``).

Own checks
----------

.. code-block:: text

   fourstate tile 6_final: PASS (155 samples after reset, 1 gather answer)
   scan tile 6_final: PASS
   tile_clock slow: 5576 flops, insertion 117.2 to 171.9 ps (mean 152.5), skew 54.8 ps
   PASS clock tree within 200.0 ps and 80.0 ps
   fourstate engine 6_final: PASS (363 samples after reset, ID 53540106)
   tile_clock fast: 5576 flops, insertion 75.4 to 122.8 ps (mean 104.1), skew 47.4 ps
   PASS clock tree within 200.0 ps and 80.0 ps
   scan engine 6_final: PASS
   flat_clock_slow: PASS 0 flops see no clock edge 
   flat_clock_slow: PASS insertion 589.0 ps, limit 600 ps
   flat_clock_slow: PASS skew across the hierarchy 92.2 ps, limit 100 ps
   flat_clock_slow: PASS skew within a tile 54.9 ps (tile 14), limit 80 ps
   slvt_share: PASS SLVT share 1.61% of 753377 cells, limit 32%
   engine_channels: PASS 14 channels between tiles, 9.936 to 10.368 um, limit 12 um
   tile_floorplan: PASS utilization: 58.00% of the core (target 58%)
   slice_count: PASS 0 of 2952 sliced flops outside their column
   flat_clock_fast: PASS 0 flops see no clock edge 
   flat_clock_fast: PASS insertion 447.1 ps, limit 600 ps
   flat_clock_fast: PASS skew across the hierarchy 74.7 ps, limit 100 ps
   flat_clock_fast: PASS skew within a tile 47.5 ps (tile 14), limit 80 ps
   flat_clock_fast: SRAM clock pins, reported only: 11, 349.5 to 366.5 ps, mean 59.8 ps ahead of the mean flop
   flat_clock_slow: SRAM clock pins, reported only: 11, 463.0 to 487.4 ps, mean 83.0 ps ahead of the mean flop
   flat_timing_func_fast: flat timing hold fast func: WNS 7.3 ps, TNS 0.0 ps, 0 violating endpoints
   flat_timing_func_slow: flat timing setup slow func: WNS 16.8 ps, TNS 0.0 ps, 0 violating endpoints
   flat_timing_shift_fast: flat timing hold fast shift: WNS 7.3 ps, TNS 0.0 ps, 0 violating endpoints
   flat_timing_shift_slow: flat timing setup slow shift: WNS 361.9 ps, TNS 0.0 ps, 0 violating endpoints
