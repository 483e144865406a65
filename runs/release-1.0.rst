Release 1.0: the release run
============================

The release run of release 1.0 is ``make signoff`` and then ``make views`` in a fresh clone of the
release commit 855ffff (Engine R7 with Tile R8), with ``build`` linked to an empty folder, started
before any other work and run alone. ``make signoff`` runs both sign-offs with ``--release``. The
tile's stages ran on six threads and the engine's on twelve, pinned, as in every run of these
layouts.

It ran from 06:49:33 to 13:22:06 as one command line, with no stop and no restart: ``make signoff``
6 h 32 min 31 s, ``make views`` after it 2 s (it found the views up to date and printed their
verdicts). That misses the 5 h 30 min that the release run has to show, by 1 h 3 min. The machine
ran 20 to 35% slower per core than in the runs that set the expected times (below).

.. code-block:: text

   SIGNOFF PASS tile: 28 passed (--release); not_run empty
   SIGNOFF PASS engine: 30 passed (--release); not_run empty
   make signoff: failed:
   signoff-views-tile
   signoff-views-engine

Both levels read SIGNOFF PASS under ``--release``, with ``signoff/pending`` holding only the
project's own ``view-check`` row. Every own check passed: flat timing (four sessions) and flat clock
(two), scan flush and four-state runs of both levels, the tile's clock tree and floorplans, the
sliced flops, the SLVT share, the channels, the integration figures and the power split. The only
failed steps are the view check at both levels, the known open bar of the release.

Every figure of both sign-off reports (85 of the tile's 86, 94 of the engine's 95) equals that of the
second from-empty run of 21bc214 (record ``engine-r7-release2.rst``); the one that differs is the
RTL simulation time. Every own check's log ends with the same verdict and figures, and the
integration figures are the same but for file paths (the port map now passes, with 31 VDD and 30
VSS straps on M9, as mended in 3508a7a). So the README's targets and results, the integration notes
and the documents hold as they stand.

What the run shows
------------------

- Phase 1 and the tile: the tile was built from its sources to GDS and its views in 87.0 minutes,
  and its sign-off under ``--release`` read ``SIGNOFF PASS tile: 28 passed`` with ``not_run`` empty.
  Every figure of its report equals that of the second from-empty run of 21bc214 (record
  ``engine-r7-release2.rst``) except the RTL simulation time (37.6 s against 25.8 s). Its final
  netlist and DEF are byte for byte those of that run, and its detailed route reported the same
  violation count after every pass (12,317, 1,821, 1,156, 28, 4, 4, 0).
- The tile's own checks passed: scan flush, four-state run on the final netlist, the clock tree, the
  routed floorplan, the floorplan and the sliced flops (0 of 2,952 outside their column).
- The tile's hand-off views were written, and their LEF and SDC checks passed. The view check failed
  at every corner and mode with the counts of ``engine-r7-view-check.rst`` (296, 296 and 294 of 298
  ports differ at SS, TT and FF, in both modes), the known open bar of the release.
- The engine's flow repeated the work of the from-empty runs of 21bc214: the repairs after the
  global route found the same 32 setup endpoints, the detailed route reported the same violation
  count after every pass (21,769, 2,431, 1,526, 48, 5, 5, 0), and the ECO stage found 8 setup and
  0 hold violations before its repairs and added or resized 568 instances, as in that run.
  The ECO stage ended with 1 setup and 0 hold violations in its own timing, as in that run.

Stage times
-----------

From ``build/signoff/steps.log`` (time and peak memory of each step's process tree, and the most
memory in use on the machine during the step) and from the flow's logs. The run of 21bc214 is the
second from-empty run, on the same threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Start, end
     - Time
     - 21bc214
     - Peak memory of the step (machine)
   * - engine synthesis (phase 1)
     - 06:49:33, 06:51:31
     - 2.0 min
     - 
     - 0.8 GB
   * - tile to its views (phase 1)
     - 06:49:33, 08:16:34
     - 87.0 min
     - 71 min
     - 13.7 GB (14.4 GB)
   * - tile detailed route, inside it
     - 07:12:11, 08:11:42
     - 59.5 min, 18,372 s of CPU
     - 49.9 min, 15,265 s
     - 14.3 GB
   * - signoff-tile (4 jobs, beside the engine's flow)
     - 08:16:34, 08:53:24
     - 36.8 min
     - 
     - 12.5 GB (16.1 GB)
   * - tile lane: scan, four-state, clock, routed floorplan, floorplan, slices
     - 08:16:34, 08:18:58
     - 2.4 min
     - 
     - 2.1 GB
   * - tile lane: views and view check
     - 08:18:59, 08:25:47
     - 6.8 min, view check failed
     - 
     - 0.8 GB (16.1 GB)
   * - engine floorplan and placement
     - 08:16:34, 08:30:13
     - 13.7 min
     - 14 min
     - 
   * - engine clock tree
     - 08:30:13, 08:35:52
     - 5.6 min
     - 3.5 min
     - 2.1 GB
   * - engine global route and repair
     - 08:35:52, 09:13:20
     - 37.4 min, 3,589 s of CPU
     - 23.7 min, 2,374 s
     - 4.3 GB
   * - engine detailed route
     - 09:13:20, 10:24:29
     - 71.1 min, 38,571 s of CPU
     - 54.0 min, 30,995 s
     - 20.2 GB
   * - engine ECO stage
     - 10:24:30, 12:11:00
     - 106.5 min (script 6,360 s)
     - 92.5 min
     - 20.7 GB in its second route
   * - engine final stage, GDS
     - 12:11:00, 12:26:48
     - 15.8 min
     - 13.1 min
     - 
   * - signoff-engine (12 jobs, with ``--release``)
     - 12:26:48, 13:22:02
     - 55.2 min
     - 
     - 28.8 GB (38.6 GB)
   * - flat lane: four flat timing and two flat clock sessions
     - 12:26:48, 13:16:06
     - 49.3 min
     - 
     - 8.9 GB a session
   * - light lane: engine views and view check
     - 12:26:48, 12:42:22
     - 15.6 min, view check failed
     - 
     - 1.4 GB
   * - light lane: scan, four-state, SLVT, channels, integration figures
     - 12:42:22, 12:51:26
     - 9.1 min
     - 
     - 4.2 GB
   * - power split
     - 13:22:02, 13:22:04
     - 0.0 min
     - 
     - 

The same work took 20 to 35% more CPU time than in the runs of 21bc214: 20% in the tile's detailed
route and 24% in the engine's, with the same violation counts after every pass, so the machine ran
slower per core, not busier. The global route and clock tree took longer still (51% more CPU time in
the global route), partly because the tile's sign-off ran beside them until 08:53, as it does in
every phased run. Phase 2 took 4 h 10 min against the expected 3 h 4 min to 3 h 20 min, and phase 3 55.3 min against
55. The machine held 38.6 GB at its peak, in phase 3.

Views
-----

The manifest (``build/views/manifest.txt``, 24 lines, written by ``make views`` and committed unchanged as ``release-1.0-manifest.txt``) names commit 855ffff and every file of both
levels with its size and SHA-256; for example:

.. code-block:: text

   ste_tile/ste_tile.gds 57358628 98e1bdb8a9b011d94d928ae53099337100cf43dcff2b5bf8e3574de61acbe8bc
   ste_tile/ste_tile_slow.lib 189630 47b5583443c02df897bcf50b3a1f6259122017602690128334c2095e2fb2bcd5

The LEF and SDC checks passed at both levels. The view check failed at every level, corner and
mode with the counts of ``engine-r7-view-check.rst`` (for example ``FAIL ste_engine func FF: 298 of
392 ports differ by more than 5.0 ps, 94 agree``).

Not checked
-----------

- The chip-level timing of the engine from its views, and the package's bumps.
- DRC samples 601 of the engine's 3,003 windows, as in every sign-off run at this level.
