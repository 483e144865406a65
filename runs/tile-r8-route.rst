Tile R8: the clock tree with the delay-buffer trimming that matches leaf names
==============================================================================

Tile R7's routed clock tree spanned 117.4 to 219.1 ps from the clock pin (skew 101.7 ps), against
200 ps and 80 ps. Its latest flops sat behind ``u_xbuf/delaybuf_2_clk`` to ``_6_clk``, and the
post-tree step that trims delay buffers (``flow/scripts/tile_post_cts.tcl``) matched only names
that begin with ``delaybuf_``, so it removed none. Commit 57427bd matches the leaf name.

Tile R8 is Tile R7's placement (commit bdc180c's scripts, build folder of Engine R6) taken from
the clock tree stage to GDS and views by ``make tile-views`` in the project's checkout at commit
6a442ce, which holds 57427bd; six threads. The content stamps redid the tile from its clock tree
stage, since only ``tile_post_cts.tcl`` had changed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - clock tree and hold repair
     - 2 min 53 s
     - 11 delay buffers removed, latest flop 187.2 ps after the clock pin at the tree stage;
       3,145 hold buffers (Tile R7: 3,012)
   * - global route and repair
     - 4 min 39 s
     - no overflow, 136 hold buffers (Tile R7: 160)
   * - detailed route
     - 49 min, 14.3 GB
     - 0 violations; 172,022 um of wire, 415,584 vias
   * - fill, final report, GDS, views
     - about 3 minutes
     - setup +28.2 ps at SS, TNS 0, no hold violation

Checks
------

- Clock tree on the routed layout (``make tile-clock``): passes at both corners.

  .. code-block:: text

     tile_clock slow: 5576 flops, insertion 117.2 to 171.9 ps (mean 152.5), skew 54.8 ps
     tile_clock fast: 5576 flops, insertion 75.4 to 122.8 ps (mean 104.1), skew 47.4 ps

  Tile R7: 117.4 to 219.1 ps, skew 101.7 ps; Tile R5 and R6: 117.5 to 170.3 ps, 52.8 ps.
- Routed floorplan (``make tile-check-routed``): sliced flops in their columns, the 4 chains
  cover 5,576 of 5,576 scan flops.
- Scan flush on the final netlist (``make scan-tile``): passes on all 4 chains.
- Four-state run on the final netlist (``make fourstate-tile-netlist``): passes, 155 samples.
- Sign-off (``signoff run signoff/tile.toml -j 4 --out build/signoff/tile``, the command of
  ``make signoff-tile``, 31 minutes, beside the engine's global route): SIGNOFF PASS, 27 checks;
  not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults.

  .. code-block:: text

     setup   func SS +28.2 ps   g_lane[1].u_lane/dot_first to g_lane[1].u_lane/ring[0][19]
     hold    func FF  +7.3 ps   g_lane[3].u_lane/ring[6][14] to g_lane[3].u_lane/ring[6][46]
     hold    func SS +23.4 ps, TT +13.9 ps
     shift   setup SS +9,028.2 ps, hold as in func
     power   17.53 mW (workload, TT); IR drop 0.37% VDD (2.56 mV), 0.43% VSS (3.03 mV)

Against Tile R7: setup +28.2 ps against +10.9 ps, hold at FF +7.3 ps against +1.3 ps, power
17.53 mW against 17.63 mW. The placement is Tile R7's; only the clock tree and what follows it
differ.
