Engine R7 and Tile R8: the Liberty views against the layouts
============================================================

Chip integration times the engine by its Liberty view alone, and the engine's own sign-off times
the tiles by theirs, but sign-off does not judge a block's Liberty against its layout. The view
check (``flow/checks/view_check.tcl``, ``make views-check``) does that port by port. For each
level, corner (SS, TT, FF) and mode (func, shift) an OpenROAD session reads the final database
with its SPEF (the engine with the tiles as their views, as sign-off times it) and the project's
SDC of that mode, takes every port's worst setup and hold slack, and writes the mode's constraints
with ``write_sdc``. A second session, in OpenSTA, times a wrapper that holds one instance of the
block, through its Liberty of that corner, under the same constraints with every port budget as a
number. A port whose slack differs by more than 5 ps fails the check, and the check prints each
such port with both slacks.

Runs
----

The check ran on the signed-off build folder of Engine R7 and Tile R8 (commit 21bc214, from an
empty build folder), with the views that ``make views`` had written from the same layouts, at every
level, corner and mode: twelve layout sessions and twelve wrapper sessions, two levels side by
side, 10 min 3 s in all. A layout session of the engine took 84 to 90 s and 1.34 to 1.38 GB, one of
the tile 51 to 60 s and 0.78 GB, a wrapper session 4 to 6 s and 0.22 GB.

The phased ``make signoff`` of ``engine-r7-make-signoff-phases.rst`` ran the check again on the
views that it wrote itself, on the layouts of the first from-empty run, with the same counts at
every level, corner and mode (tile step 10.0 min, engine views and check 15.6 min).

On a tile view with 25 ps added to both setup constraints of ``bc_valid``
(``tests/checks/view_check_fault.sh``) the check fails with ``DIFF bc_valid func SS setup`` and the
view's setup slack of that port drops from 450.28 ps to 425.28 ps, exactly the 25 ps added.

Results
-------

The check fails at every level, corner and mode. Nearly every difference makes the view look
better than the layout ("view minus layout" below, in ps).

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Corner
     - Ports with a timed path that agree
     - Inputs, setup and hold
     - Outputs, setup and hold
   * - ``ste_tile``, func and shift alike
     - SS
     - 0 of 296
     - +12.0 and +15.3 on average, +18.3 at most
     - up to +10.1 and +15.1
   * - 
     - TT
     - 0 of 296
     - +10.0 and +10.5
     - up to +6.1 and +11.4
   * - 
     - FF
     - 2 of 296
     - +8.8 and +8.1, +10.9 at most
     - up to +4.4 and +9.4
   * - ``ste_engine``, func
     - SS
     - 0 of 332
     - about +35 to +38 on ``s_axis``
     - hold up to +54.6 (``s_axis_tready``)
   * - 
     - FF
     - 34 of 332
     - +23.8 and +21.5
     - hold up to +28.2
   * - ``ste_engine``, shift
     - SS, FF
     - 0 and 34 of 366
     - 17 ``scan_in`` setup paths are timed in the layout only
     - ``scan_out`` setup +212, hold -183

.. code-block:: text

   DIFF rst_n func SS setup: layout 361.91 ps, view 903.86 ps, view +541.96 ps
   DIFF s_axis_tready func SS hold: layout 187.02 ps, view 241.60 ps, view +54.58 ps
   DIFF m_axis_tready func SS setup: layout 40.47 ps, view 79.25 ps, view +38.78 ps
   DIFF s_axis_tdata[125] func SS setup: layout 147.18 ps, view 185.06 ps, view +37.88 ps
   DIFF bc_data[14] func SS hold: layout 108.70 ps, view 127.04 ps, view +18.34 ps

Causes
------

Each cause below was confirmed by a session that took it away on both sides.

- The views carry no on-chip variation in their setup and hold constraints. ``write_timing_model``
  writes the arcs without the 5% derates, and a derate set on the view does not reach its
  constraint arcs. With the derates and the port drivers taken away on both sides, every tile input
  and every engine ``s_axis`` and APB input agrees to 0.0 ps. This is about +12 ps at the tile and
  +35 ps at the engine at SS.
- A view has one clock-to-output arc per output, built from the late paths, so hold at an output is
  timed with the late delay (+10 to +25 ps, ``s_axis_tready`` +54.6 ps).
- The views are written with an ideal clock pin and no port driver (as they must be for the level
  above, so that its own tree and drivers count). With the BUFx4 driver the layout's clock comes
  later, which adds up to 6 ps.
- ``rst_n`` and ``presetn`` are timed by ``set_max_delay -ignore_clock_latency``. Through the view
  the recovery arc already subtracts the clock's insertion delay, so the view is optimistic by that
  delay (+542 ps and +104 ps at SS).
- The engine's view has no setup arc from ``scan_in[16:0]`` and no arc on ``scan_en`` or
  ``test_mode``. The tile's view agrees with its layout in shift mode, because the kit's scan flops
  check SI and D with no condition.
- The engine's ``scan_out`` nets are long and resistive (``scan_out[15]``: 141 fF, 28.8 kOhm, a
  5.7 ns slew at SS), and the view's load table leaves the wire's resistance out (+212 ps setup,
  -183 ps hold). These ports are timed at 10 ns in shift mode.

What it means
-------------

The engine's sign-off times the tiles by their views, so its port paths into and out of the tiles
are optimistic in the same way. The flat timing check, which reads every tile's netlist and SPEF,
covers this: at SS it reads setup +16.8 ps where sign-off reads +20.8 ps, and at FF hold +7.3 ps
where sign-off reads +14.0 ps, and both pass.

Chip integration must not take the engine's Liberty views as exact. Until the views carry the
derates and separate early and late arcs, the port paths at the chip need up to 40 ps more setup
margin and up to 55 ps more hold margin than the views give (at SS), and the reset ports need the
insertion delay in the table of the integration notes. The view check stays in ``make signoff`` and
``make views`` with its 5 ps bar, and fails there.
