Engine R7 and Tile R8 from an empty build folder: one make signoff
==================================================================

One ``make signoff`` in a fresh clone of commit 98121d7, with ``build`` linked to an empty folder,
rebuilt both levels from their sources to GDS, then ran the sign-off command at both levels and
every own check. It ran from 12:54 to 18:25 (5 h 30 min) as one command, with no stop and no restart.
It ended with one failed step, the engine's sign-off (SIGNOFF FAIL on levels and record), from a fault in
the order of its own steps, described below and mended in commit 6610831.

At 14:01, while the tile wrote its views, the clone was fast-forwarded to commit fd2e681. That
commit changes only ``runs/signoff.csv`` (the engine's recorded figures), ``signoff/pending`` (the
engine's record row taken out), ``README.md`` and two records in ``runs/``. No stage's content stamp
and no rule of the Makefile reads these files, so every stage ran on the same files as at 98121d7;
the two sign-off runs and the own checks read them at fd2e681, so the engine's record check
compares this build with the figures recorded from Engine R7.

The tile's stages ran on six threads and the engine's on twelve, pinned. Until 13:52 the engine's
full sign-off run of Engine R7 (``--record``, eight jobs, record ``engine-r7.rst``) ran beside the
tile's stages; after that nothing else ran until the engine's sign-off had ended (18:13).

Stages
------

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Ended
     - Time
   * - tile: synthesis, floorplan, placement
     - 13:02
     - 8 minutes
   * - tile: clock tree, global route
     - 13:10
     - 8 minutes
   * - tile: detailed route
     - 13:58
     - 48 minutes
   * - tile: final stage, GDS, views (three corners)
     - 14:02
     - 3 minutes
   * - engine: synthesis, floorplan, placement
     - 14:13
     - 11 minutes
   * - engine: clock tree
     - 14:17
     - 4 minutes
   * - engine: global route and repair
     - 14:44
     - 26 minutes
   * - engine: detailed route (7 passes, 0 violations)
     - 15:39
     - 56 minutes
   * - engine: ECO stage (extraction, repairs, second route)
     - 16:55
     - 75 minutes, 22.8 GB
   * - engine: final stage, GDS
     - 17:07
     - 12 minutes
   * - both sign-offs side by side (tile 4 jobs, engine 8)
     - 17:40 (tile), 18:13 (engine)
     - 33 minutes, 66 minutes (DRC 3,749 s)
   * - own checks (three jobs)
     - 18:25
     - 12 minutes

The layouts equal those of Tile R8 and Engine R7. Compared by SHA-1 with the build folder of those
runs: the tile's placement, clock tree, final netlist, final DEF, LEF and its three Liberty views
are equal, and its SPEF differs only in the date line. The engine's floorplan, placement, clock
tree, final netlist and final DEF are equal, and the first 100,000 lines of its SPEF after the
header are equal. The engine's global route database differs in its bytes, with the same log
messages and the same metrics (wire length 1,422,630 um, 60,786 nets); its ECO stage read the same
-55.3 ps on the first extraction. The GDS files carry their write date and were not compared.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
     setup +28.2 ps, hold +7.3 ps, power 17.528 mW, 22,252 timed endpoints
   SIGNOFF FAIL engine (not signed off): 28 passed; failed: levels, record;
     not applicable: frozen, antenna, rebuilt, faults
     setup +20.8 ps at SS (u_sram_w4 rd_out[169] to u_weight_root.wt_data[41]), hold +14.0 ps at FF
     drc 0 violations (601 of 3,003 windows), lvs, ir 1.21% VDD / 1.25% VSS
     power 102.59 mW; record: power_mw 102.59, recorded as 383.03 (within 7.66), the other 15 figures equal
     levels: ste_tile: no run of its own has judged this GDS

The engine's setup slack of +20.8 ps, its IR drop and both power figures are estimates: the setup
path starts at an SRAM output, and the SRAMs' delays and power come from their typical-only view,
from which the IR drop also draws its currents (record ``engine-r7-sram-paths.rst``).

The two failures have one cause, the order of ``make signoff``'s steps since commit e27293c: the
tile's and the engine's sign-off ran side by side, both from 17:07. The engine's power check ended
8 minutes in (484 s), while the tile's run went on to 17:40, so the power check found no run of the
tile and counted each tile at what its Liberty states (102.6 mW in all, where each tile counts with
its own run's 17.53 mW in Engine R7's run; both engine figures are estimates, since they count the
SRAMs at their typical-only view). Its figure then missed the recorded 383.03 mW, and the
levels check found no tile run that had judged this GDS. Every other check passed, with Engine
R7's figures. In Engine R7's own full run the tile's sign-off had been in the build folder before
the engine's started.

After ``make signoff`` had ended, the three checks that read the tile's run were run again on the
same build folder, now holding the tile's SIGNOFF PASS (``signoff run signoff/engine.toml -j 4
--only power,ir,levels --out build/signoff/engine-tile-power``, 18:14 to 18:27, beside the own
checks):

.. code-block:: text

   PASS  power        4 of 4 items passed, 176 s      power_mw=383.03
   PASS  ir           2 of 2 items passed, 778 s      1.2277% VDD, 1.2607% VSS (8.82 mV at clk_north_2_sram)
   PASS  levels       1 of 1 items passed             build/signoff/tile/report.json says PASS
   SIGNOFF PARTIAL engine (not signed off): 3 passed

The power of 383.03 mW and the IR drop rest on the SRAMs' typical-only view, as above, and are
estimates.

These equal Engine R7's full run (SIGNOFF PASS, 29 checks, record ``engine-r7.rst``). No full
engine sign-off of this build folder has run with the tile's run in place, and no ``make signoff``
has run with the order of commit 6610831: the tile's sign-off beside the engine's build, then the
engine's sign-off alone, then the own checks.

Own checks
----------

.. code-block:: text

   scan tile 6_final: PASS (4 chains; on the routed tile 1,391 to 1,395 flops each, 5,576 of 5,576 on a chain)
   scan engine 6_final: PASS (chains 0 to 15: 6,009 or 6,010 flops; chain 16: 106 pclk flops)
   fourstate tile 6_final: PASS (155 samples after reset)
   fourstate engine 6_final: PASS (363 samples after reset)
   tile_clock slow: 5576 flops, insertion 117.2 to 171.9 ps (mean 152.5), skew 54.8 ps
   tile_clock fast: 5576 flops, insertion 75.4 to 122.8 ps (mean 104.1), skew 47.4 ps
   flat timing setup slow func: WNS 16.8 ps, TNS 0.0 ps, 0 violating endpoints
   flat timing setup slow shift: WNS 361.9 ps, TNS 0.0 ps, 0 violating endpoints
   flat timing hold fast func: WNS 7.3 ps, TNS 0.0 ps, 0 violating endpoints
   flat timing hold fast shift: WNS 7.3 ps, TNS 0.0 ps, 0 violating endpoints
   flat_clock_slow: PASS insertion 589.0 ps, limit 600 ps
   flat_clock_slow: PASS skew across the hierarchy 92.2 ps, limit 100 ps
   flat_clock_slow: PASS skew within a tile 54.9 ps (tile 14), limit 80 ps
   flat_clock_fast: PASS insertion 447.1 ps; skew 74.7 ps; within a tile 47.5 ps
   SRAM clock pins, reported only: 11, 463.0 to 487.4 ps, mean 83.0 ps ahead of the mean flop
   slvt_share: PASS SLVT share 1.61% of 753377 cells, limit 32%
   engine_channels: PASS 14 channels between tiles, 9.936 to 10.368 um, limit 12 um
   tile_floorplan: PASS utilization: 58.00% of the core (target 58%), and its 9 other items
   slice_count: PASS 0 of 2952 sliced flops outside their column

``make signoff`` ended with ``make signoff: failed: signoff-engine`` (exit status 2), every other
step passing.

Afterwards ``make views`` in the same clone wrote both levels' hand-off views from this build
folder (18:29 to 18:31): GDS, LEF, SS, TT and FF Liberty, netlist, SPEF and SDC of each level.
