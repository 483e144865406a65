Tile R5: placement to GDS with the corrected stitch and clusters of 40
=======================================================================

Tile R4 failed sign-off's clock slew and left ``scan_out[0]`` unknown, so this run repeated the
tile from placement (the scripts of commit 2f45c6a, with Tile R4's synthesis and floorplan), six threads:

- Leaf clusters of 40 flops within 50 um again, with Tile R4's SLVT tree, large gates on the root
  and trimmed delay buffers.
- Each of the four chains ends on a register with an active-low synchronous reset, chosen before
  stitching from the whole tile, because the two outer strips have none:
  ``bc_valid_port``, ``g_lane[0].u_lane/dot_valid``, ``out_valid`` and ``tree_valid``.

The first two attempts stopped at the stitch (no such register in the south half of strip 0, then
none in strip 3 once the chains took theirs in turn); the third is the one recorded here.

.. code-block:: text

   tile_post_cts: 9 clock gates moved to clknet_0_clk
   tile_post_cts: 8 delay buffers removed, latest flop 187.4 ps after the clock pin
   [INFO RSZ-0032] Inserted 3169 hold buffers.                  (after the tree)
   final | ... | 1.517 | 0.0 | 0.0 | 0 | g_lane\[0\].u_lane/tree_carry\[11\]$_DFF_P_/D   (global route)
   [INFO RSZ-0032] Inserted 119 hold buffers.                   (global route)

Global routing had no overflow (23.3% of the resources used), and detailed routing converged in
five iterations (12,193, 1,675, 1,134, 43 and 0 violations) in 55 minutes. The run took 74 minutes
from placement to GDS.

.. code-block:: text

   tile_clock slow: 5576 flops, insertion 117.5 to 170.3 ps (mean 151.6), skew 52.8 ps
   PASS clock tree within 200.0 ps and 80.0 ps
   tile_clock fast: 5576 flops, insertion 75.3 to 119.8 ps (mean 102.9), skew 44.5 ps
   PASS slice_columns: 2952 sliced flops, 0 outside their column
   PASS chains_cover: 5576 of 5576 scan flops on a chain

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile R2
     - Tile R4
     - Tile R5
   * - Insertion at SS (ps)
     - 205 to 258
     - 118 to 176
     - 118 to 170
   * - Skew at SS (ps)
     - 53
     - 57
     - 53
   * - Slow view's clock tree path arcs, min and max (ps)
     - 181, 251
     - 103, 170
     - 102, 165
   * - Design area at the final report
     - 5,950 um2
     - 5,963 um2
     - 5,977 um2 (62%)

The views were written from this tile, one corner a session (``make tile-views``). Its sign-off run
follows below.

Sign-off
--------

``signoff run signoff/tile.toml -j 6 --record`` on this tile, in both modes at SS, TT and FF,
took 22 minutes and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 622 s
   PASS  drc          3 of 3 items passed, 1147 s
   PASS  gatesim      18 of 18 items passed, 1202 s
   PASS  ir           2 of 2 items passed, 1255 s
   PASS  mutants      2 of 2 items passed, 1318 s
   SIGNOFF PASS tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS
     - +22.6 ps (``weight_active[30]`` to ``tree_sum[10]`` in lane 1)
   * - Hold slack, worst over modes and corners
     - +5.8 ps
   * - Clock slew at the flops, TT
     - 50.5 ps against 60 ps
   * - Port skew, SS
     - 16.7 ps against 50 ps
   * - Static drop, VDD and VSS
     - 0.43% and 0.38% against 0.5%
   * - Power on the workload run, TT
     - 17.52 mW
   * - Mutants
     - 29 of 30 (one more proved equivalent), 19 of 20 in control logic

The own checks on this tile: ``make tile-clock`` and ``make tile-check-routed`` pass (above), and
``make scan-tile`` shifts all four chains without loss. ``make fourstate-tile-netlist`` fails on
one sample of 155: ``scan_out[3:1]`` is unknown at 67 ns, in the cycle that answers the bench's
gather request. Chains 1 to 3 end on the gather output registers ``ga_data[2]``, ``ga_data[29]`` and
``ga_data[23]``, which reset to 0 but load the unwritten, unknown gather buffer in that cycle. The
bench excuses ``ga_data`` there, since ``ga_valid`` qualifies it, but nothing qualifies
``scan_out``. (This record first blamed the lane valid registers; a later probe run on the same
database showed the gather registers.)
