make signoff in phases, on Engine R7 and Tile R8
================================================

From an empty build folder ``make signoff`` took 6 h 9 min at 21bc214 (record
``engine-r7-release2.rst``), with ``make views`` still to come, against 5 h 30 min for both. The
stages were in one chain: the tile's flow, the engine's flow with the tile's sign-off beside it,
the engine's sign-off alone at 8 jobs (1 h 14 min), then the own checks at three jobs (23 min).
Commits 03c68fc, 8cc0b74 and 3508a7a change only the order and the jobs, so the layouts stay as
they are:

- Phase 1: the tile's flow to its views, with the engine's synthesis beside it, which reads no tile
  view.
- Phase 2: the engine's flow on its twelve pinned threads, beside the tile's sign-off (4 jobs) and a
  lane with the tile's own checks, its hand-off views and its view check.
- Phase 3: the engine's sign-off at 12 jobs, beside one lane of the six flat timing and clock
  sessions, one at a time, and one lane with the engine's views, view check, scan and four-state
  runs, SLVT and channel checks and the integration figures. Then the power split of the
  integration notes, which reads the engine's sign-off report.
- Both sign-offs run with ``--release``. Each step logs its time and the peak memory of its process
  tree to ``build/signoff/steps.log`` (``scripts/step_run.py``). A side step runs with a raised OOM
  score, so that the kernel takes one of them before a sign-off run.

Run
---

``make signoff`` and then ``make views`` in a fresh clone of 03c68fc, with ``build`` linked to the
build folder of the first from-empty run (record ``engine-r7-release.rst``, the layouts of Engine R7
and Tile R8). Until about 04:30 a trial of ``make views-write``, a CI run and some analysis sessions
shared the machine; after that it ran alone. Every content stamp
matched, so no stage was rebuilt, and the run timed sign-off, the own checks, the views and the
integration figures. Before phase 3 began, the clone's Makefile was given the two engine lanes of
8cc0b74 (the flat sessions one at a time), because the engine's sign-off at 12 jobs had held
28.2 GB in the run of ``engine-r7-release-bars.rst``.

.. list-table::
   :header-rows: 1

   * - Step
     - Start, end
     - Time
     - Peak memory of the step (machine)
   * - phase 1 and engine-final (stamps matched)
     - 04:07:55, 04:07:59
     - 0 min
     - 
   * - signoff-tile (4 jobs)
     - 04:07:57, 04:55:25
     - 47.5 min
     - 12.9 GB (29.2 GB)
   * - tile lane: scan, four-state, clock, routed floorplan, floorplan, slices
     - 04:07:57, 04:14:13
     - 6.3 min
     - 2.0 GB
   * - tile lane: views and view check
     - 04:14:13, 04:24:12
     - 10.0 min, view check failed
     - 0.8 GB
   * - signoff-engine (12 jobs, DRC 3,236 s)
     - 04:55:26, 05:49:38
     - 54.2 min
     - 31.9 GB (41.2 GB)
   * - flat lane: four flat timing and two flat clock sessions
     - 04:55:26, 05:43:24
     - 48.0 min
     - 8.9 GB a session
   * - light lane: engine views and view check
     - 04:55:26, 05:11:03
     - 15.6 min, view check failed
     - 1.4 GB
   * - light lane: scan, four-state, SLVT, channels
     - 05:11:04, 05:17:24
     - 6.3 min
     - 7.5 GB
   * - integration figures
     - 05:49:39, 05:52:32
     - 2.9 min, port map failed
     - 1.2 GB
   * - make views (up to date, verdicts printed)
     - 05:52:32
     - 0 min
     - 

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing setup slow func: WNS 16.8 ps, TNS 0.0 ps, 0 violating endpoints
   flat timing hold fast func: WNS 7.3 ps, TNS 0.0 ps, 0 violating endpoints
   flat_clock_slow: PASS insertion 589.0 ps, limit 600 ps
   tile_clock slow: 5576 flops, insertion 117.2 to 171.9 ps (mean 152.5), skew 54.8 ps
   make signoff: failed:
   signoff-views-tile
   signoff-views-engine
   integration

Both sign-offs read SIGNOFF PASS under ``--release``, with ``signoff/pending`` holding only the
project's own ``view-check`` row, and every own check passed with Engine R7's figures. Three steps
failed:

- The view check at both levels, as in ``engine-r7-view-check.rst``. The LEF and SDC checks of the
  views passed.
- The integration figures, on the port map: it expected supply pins on M8 and M9, as in the
  abstract that ``write_abstract_lef`` writes, but the hand-off LEF now has them only on the M9
  straps under the bumps. Commit 3508a7a reads the layers that the pins use; on this build it then
  reports 31 VDD and 30 VSS straps and passes.

The machine held 41.2 GB at its peak, in the first minutes of phase 3, with the engine's sign-off,
a flat session and the engine's views running. That leaves about 6 GB, so nothing else may run
beside ``make signoff``.

Expected times from an empty build folder
-----------------------------------------

Phase 1 and 2 times come from the two from-empty runs of the same layouts, phase 3 from this run.

.. list-table::
   :header-rows: 1

   * - Phase
     - Expected
     - From
   * - 1: tile to its views
     - 67 to 71 min
     - ``engine-r7-release.rst``, ``engine-r7-release2.rst``
   * - 2: engine from its floorplan to GDS
     - 3 h 4 min to 3 h 20 min
     - the same runs (ECO stage 75 and 92 min)
   * - 3: engine sign-off with its lanes
     - 55 min
     - this run
   * - power split
     - under 1 min
     - this run
   * - ``make views`` after it
     - under 1 min
     - this run
   * - total
     - 5 h 7 min to 5 h 27 min
     - 

The margin to 5 h 30 min is small, and most of the spread is the engine's ECO stage, whose time
varied by 17 minutes between two runs of the same inputs on the same threads. The tile's sign-off
runs beside the engine's placement and global route in phase 2 and may slow them by a few minutes.
The release run is the one that shows the total.
