Engine R7 and Tile R8: a trial of views that carry the derates
==============================================================

The view check fails because the Liberty views leave out what the block's own sign-off counts
(record ``engine-r7-view-check.rst``). This trial wrote trial views of Tile R8 and Engine R7 outside
the flow, from the same final databases and SPEF files, and timed them with the view check at SS in
the functional mode (the tile also at SS in shift mode and at FF). Nothing in the layouts or in the
flow's tile views changed, and none of the trial's scripts is committed.

.. list-table:: Tile at SS, functional mode (difference: view slack minus layout slack, ps)
   :header-rows: 1

   * - Trial
     - Ports within 5 ps
     - Worst difference
   * - the delivered view
     - 2 of 298
     - +18.34
   * - ``set_timing_derate`` in any form before ``write_timing_model``
     - 2 of 298
     - +18.34 (the Liberty is byte for byte the same)
   * - cell libraries scaled by 0.95 and 1.05, read with ``read_liberty -min`` and ``-max``
     - 129 of 298
     - +28.06
   * - and the SPEF's resistances scaled the same way
     - 261 of 298
     - +29.32
   * - and delay arcs written without the derate, with an early clock-to-output arc beside the late one
     - 261 of 298
     - +10.19
   * - and every input's slew set to what the SDC's port driver gives
     - 298 of 298
     - +4.10

With every step the tile's view agrees with its layout within 5 ps at SS in both modes (+4.10 ps at
most) and at FF in the functional mode (+3.20 ps). The engine's view, written the same way over the
tiles' trial views and with the reset ports' recovery margins rewritten without the clock's
insertion delay, agrees on 391 of 392 ports at SS in the functional mode. The one left is
``m_axis_tvalid`` (+7.38 ps setup, -7.90 ps hold). A BUFx16f drives it through a long resistive
wire, which the view's lumped-load table leaves out, as on the ``scan_out`` ports.

What we learned:

- ``write_timing_model`` sets every timing derate aside while it writes. Only libraries and
  parasitics scaled outside the tool, read as the early and late sets, put the derates into the
  constraint arcs.
- The wrapper derates the view's delay arcs with the mode SDC's derates, so the delay arcs must be
  written without them, while the constraint arcs keep them.
- OpenSTA keeps only one of two identical clock-to-output arcs. The trial kept the early one by
  giving it a condition of its own, which is not a form that other timers can be expected to read.
  Separate early and late Liberty files for each corner are the usual form.
- The arcs hold only at the input slew of the SDC's driver (BUFx4); a different driver at the level
  above would move them.

Not run: the tile at TT and in shift mode at FF, the engine at TT and FF and in shift mode, the
file checks of ``make views`` on the trial views, and any timer but OpenSTA. The engine's view still
lacks the ``scan_in`` setup arcs of shift mode. The delivered views stay as they are until the
writer uses separate early and late files and passes the check at every corner and mode.
