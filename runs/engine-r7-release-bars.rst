Engine R7 and Tile R8 at the release bars
=========================================

``signoff run --release`` judges the release bars: every check runs (``--only`` is refused),
nothing may be open, an extra bench does not count and the faults marked for a release are
planted. The project has no extra bench and no fault, and ``signoff/pending`` held no row of the
sign-off's own checks. We ran both levels with ``--release`` and the locked limits with the outline
goals on the signed-off build folder of Engine R7 and Tile R8 (the from-empty build of commit
21bc214), each into a folder of its own, with the scripts of commit 0b7f907:

.. code-block:: text

   signoff run signoff/tile.toml --release -j 4 --out build/rel12/tile
   signoff run signoff/engine.toml --release -j 12 --out build/rel12/engine

Both read SIGNOFF PASS. The machine was shared with other jobs throughout (load average 15 to 29),
so the run times are not those of a run alone.

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   engine  PASS  drc     3 of 3 items passed, 4857 s (601 of the die's 3003 windows)
   engine  PASS  goals   2 of 2 items passed (die_area_um2 and layer_bound_ratio)
   engine  PASS  record  18 of 18 items passed

.. list-table::
   :header-rows: 1

   * - Level
     - Checks passed
     - Jobs
     - Time
     - Peak memory of the run's processes
   * - Tile
     - 28 (goals now among them)
     - 4
     - 40 min 46 s
     - not sampled
   * - Engine
     - 30
     - 12
     - 81 min
     - 28.2 GB (machine 41.4 GB with the other jobs)

The tile's figures are those of Tile R8 (setup +28.2 ps, hold +7.3 ps, 17.53 mW), and the engine's
those of Engine R7 (setup +20.8 ps, hold +14.0 ps, 383.03 mW). The engine's levels check read the
tile's sign-off run of the same build folder, which was an ordinary run: ``--release`` did not ask
for a release run below it.

The engine's processes held 28.2 GB together at 12 jobs, sampled every 5 s by
``scripts/step_run.py``. The earlier figure of 17 GB was the main process alone. ``make signoff``
therefore runs one flat timing session (8.6 GB) at a time beside the engine's sign-off.
