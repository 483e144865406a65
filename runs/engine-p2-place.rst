Engine P2: detailed placement with regional reset registers
===========================================================

``make engine-place`` on commit b14b423 (regional core reset registers) with the tile views of Tile
P1, six threads. Synthesis, floorplan, global placement (5 min 38 s), resizing and detailed placement
ran from scratch. Timing was read at SS in functional mode with placement parasitics and ideal
clocks, on the SS Liberty of the cells, the typical SRAM view and the tile's slow view.

.. code-block:: text

   worst slack max 4.84
   tns max 0.00
   worst slack min 1.79
   u_sram_b2.u_macro/addr_in[5]   4.84 (MET)
   u_input_stream.filled_bank/D  15.38 (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine P1 (global placement)
     - Engine P2 (detailed placement)
   * - Setup WNS at SS
     - -69.8 ps
     - +4.8 ps (estimate)
   * - TNS
     - -1,009 ps
     - 0
   * - Hold WNS
     - +1.8 ps
     - +1.8 ps

The reset paths are gone from the top of the list, and the worst path is now the input bank address
into an SRAM, whose timing rests on the typical-only SRAM view with its 10% derate and is therefore
an estimate. The figures have no clock tree: the trunk from the corner and the tree's skew are not in
them.

The placed engine's own check (``scripts/check_placed.tcl``) found legal placement, 27 macros inside
the core without overlap, and every supply pin on its net. Its grid check cannot run on the engine,
because the engine's supply is fed at bump points rather than block pins (PSM-0025); sign-off's
``grid`` and ``ir`` checks take those points from ``signoff/engine.toml``.
