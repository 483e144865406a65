Engine R7 and Tile R8: make signoff with the step order of commit 6610831
==========================================================================

One ``make signoff`` in a fresh clone of commit 21bc214, with ``build`` linked to the build folder
that the ``make signoff`` from an empty folder had written (record ``engine-r7-release.rst``). It
ran from 19:07 to 20:46 (1 h 39 min) as one command and ended with ``make signoff: every step
passed`` (exit status 0). Both levels read SIGNOFF PASS, and every own check passes.

Every stage's content stamp matched the files of 21bc214, so no stage was rebuilt: the log holds
no ORFS, Yosys or OpenROAD stage command before the sign-off runs. The layouts are therefore those
of the ``make signoff`` from an empty folder, which equal Engine R7 and Tile R8.

A second ``make signoff``, from an empty build folder in another fresh clone of 21bc214, ran
beside this one on the same machine (the tile's stages, on six threads, and the engine's first
stages, on twelve). Nothing else ran.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - the engine's stages (stamps only) beside the tile's sign-off (four jobs)
     - 19:07 to 19:38, 31 minutes
     - SIGNOFF PASS tile, 27 checks
   * - the engine's sign-off, alone among this run's steps (eight jobs)
     - 19:38 to 20:33, 55 minutes (DRC 3,304 s)
     - SIGNOFF PASS engine, 30 checks
   * - own checks (three jobs)
     - 20:33 to 20:46, 13 minutes
     - every check passes

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
     setup +28.2 ps, hold +7.3 ps, power 17.528 mW, 22,252 timed endpoints; record 16 of 16
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     slack 36 of 36: setup +20.8 ps at SS, hold +14.0 ps at FF; 42,838 timed endpoints
     power 383.03 mW ("each ste_tile counts with the 17.53 mW of its own run")
     ir 1.2277% VDD, 1.2607% VSS (8.82 mV at clk_north_2_sram)
     drc 0 violations, 258 rules, 601 of 3,003 windows; lvs 0 shorts, 0 of 61,714 nets open
     levels 1 of 1, goals 1 of 1, record 18 of 18

The engine's setup slack of +20.8 ps, its power of 383.03 mW and its IR drop are estimates: the
setup path starts at an SRAM output, and the SRAMs' delays and power come from their typical-only
view, from which the IR drop also draws its currents (record ``engine-r7-sram-paths.rst``).

The engine's power check ended 464 s into its run, with the tile's run already in the build
folder, and counted each tile with that run's power. In the ``make signoff`` from an empty folder,
where the two sign-offs had run side by side, it had found no tile run (102.59 mW, an estimate for
the same reason), and levels and record had failed.

The 30 checks are Engine R7's 29 (record ``engine-r7.rst``) and record, which Engine R7's run with
``--record`` wrote rather than judged. DRC's notes, as in Engine R7's run: the deck ran on 601 of
the die's 3,003 windows (another ``--seed`` draws others), and 399,151 markers lie in 18 rules
that stock blocks break too, which sign-off does not judge.

Own checks
----------

.. code-block:: text

   scan tile 6_final: PASS (chains of 1,391 to 1,395 flops, 5,576 of 5,576 on a chain)
   scan engine 6_final: PASS
   fourstate tile 6_final: PASS (155 samples after reset)
   fourstate engine 6_final: PASS (363 samples after reset)
   tile_clock slow: 5576 flops, insertion 117.2 to 171.9 ps (mean 152.5), skew 54.8 ps
   tile_clock fast: 5576 flops, insertion 75.4 to 122.8 ps (mean 104.1), skew 47.4 ps
   flat timing setup slow func: WNS 16.8 ps, TNS 0.0 ps, 0 violating endpoints
   flat timing setup slow shift: WNS 361.9 ps, TNS 0.0 ps, 0 violating endpoints
   flat timing hold fast func: WNS 7.3 ps, TNS 0.0 ps, 0 violating endpoints
   flat timing hold fast shift: WNS 7.3 ps, TNS 0.0 ps, 0 violating endpoints
   flat_clock_slow: PASS insertion 589.0 ps; skew 92.2 ps; within a tile 54.9 ps (tile 14)
   flat_clock_fast: PASS insertion 447.1 ps; skew 74.7 ps; within a tile 47.5 ps (tile 14)
   SRAM clock pins, reported only: 11, 463.0 to 487.4 ps at SS, mean 83.0 ps ahead of the mean flop
   slvt_share: PASS SLVT share 1.61% of 753377 cells, limit 32%
   engine_channels: PASS 14 channels between tiles, 9.936 to 10.368 um, limit 12 um
   tile_floorplan: PASS utilization: 58.00% of the core (target 58%), and its 10 other items
   slice_count: PASS 0 of 2952 sliced flops outside their column

Every figure equals the ``make signoff`` from an empty folder and Engine R7's own runs.

What this run does not show
---------------------------

It rebuilt no stage. The stages came from the earlier ``make signoff`` from an empty build folder
(fresh clone of 98121d7), which used the same files for every stamp but ran its sign-offs in the
old order.
