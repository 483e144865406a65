Outline goals on Engine R7 and Tile R8
======================================

The locked limits of both levels now end with a goal on ``die_area_um2``: the tile at most
10,065 um2 (85.104 x 118.26 um, 58% of the core at the floorplan) and the engine at most
295,650 um2 (768.96 x 384.48 um, a 2:1 rectangle). We copied the lock into ``signoff/`` and ran the
goals check with the checks that measure its figures on the signed-off build, the from-empty build
folder of ``runs/engine-r7-release2.rst`` (commit 21bc214, the same layouts as Engine R7 and Tile R8),
with the limits of the new lock.

.. code-block:: text

   signoff run signoff/tile.toml --only placement,goals -v
   signoff run signoff/engine.toml --only bench,placement,goals -v

Both goals pass. The engine's other goal, ``layer_bound_ratio``, needs the bench's cycle count, so
its run took the bench too.

.. code-block:: text

   tile    PASS  placement    4 of 4 items passed, 13 s
   tile    PASS  goals        1 of 1 items passed, 0 s
   tile            pass die_area_um2: 10064 (at most 10065)
   engine  PASS  placement    4 of 4 items passed, 44 s
   engine  PASS  bench        13 of 13 items passed, 100 s
   engine  PASS  goals        2 of 2 items passed, 0 s
   engine          pass die_area_um2: 2.9565e+05 (at most 2.9565e+05)
   engine  figures: die_area_um2=2.9565e+05 die_width_um=768.96 die_height_um=384.48 ... layer_bound_ratio=0.91978

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - die_area_um2
     - Goal
   * - Tile
     - 85.104 x 118.26
     - 10,064.4
     - at most 10,065
   * - Engine
     - 768.96 x 384.48
     - 295,649.7
     - at most 295,650

Neither figure moved, so ``runs/signoff.csv`` keeps its rows (``die_area_um2`` 10064.4 and
295650). The runs were partial (``SIGNOFF PARTIAL``, as ``--only`` gives); the full sign-off of both
levels with the new limits is the release run's.
