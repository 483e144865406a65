Tile R2: clock tree to GDS
==========================

The tile was taken from ``3_place.odb`` through the clock tree, global and detailed routing,
fill and GDS with the settings of Tile R1 (``make tile-cts tile-grt tile-route tile-final``,
six threads). Each stage was judged before the next one started.

After the tree and its repair, setup at SS was +7.2 ps with 3,294 hold cells added. Global
routing had no overflow anywhere, and the signal layers stayed well below capacity:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              240604        101101           42.02%             0 /  0 /  0
   M3              347024        134902           38.87%             0 /  0 /  0
   M4              265298         44004           16.59%             0 /  0 /  0
   M5              256175         14951            5.84%             0 /  0 /  0
   M6              162652          1868            1.15%             0 /  0 /  0
   [INFO RSZ-0046] Found 146 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 146 hold buffers.

The repair on global-route parasitics closed 52 setup endpoints (WNS +0.02 ps after it) and
146 hold endpoints. Detailed routing then converged in seven iterations (12,709, 1,542, 983,
34, 2, 2 and 0 violations) and took 56 minutes, most of it in the first two iterations.
It left 172,000 um of signal wire, 45% of it on M3, and 417,000 vias.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - Placed, ideal clock
     - +18.9
     - 0
     - not repaired
     - not run
     - not run
     - 5,585 at the floorplan
   * - Clock tree and repair
     - +7.2
     - 0
     - +10.0
     - not run
     - not run
     - 5,645 before the repair, +6.0% after it
   * - Global route and repair
     - +0.02
     - 0
     - +10.0
     - 0
     - not run
     - 5,994 (62%)
   * - Routed, sign-off (Tile R3)
     - +13.5
     - 0
     - +4.2
     - 0
     - 0
     - 5,950 (62.2%)

Slacks up to global routing are from the flow's own reports with both corners loaded and the
flow mode SDC, in which scan_en and test_mode are free. The routed figures are sign-off's,
worst over the modes and corners (setup at SS, hold at FF). Hold lost about 6 ps of its
10 ps margin between global routing and extraction. The routed tile has 43,605 cells without taps and fill, 149 of them
SLVT (0.3%) and 3,293 of them HB delay cells.

The routed checks:

.. code-block:: text

   PASS slice_columns: 2952 sliced flops, 0 outside their column
   PASS chains_cover: 5576 of 5576 scan flops on a chain
   tile_clock slow: 5576 flops, insertion 205.0 to 258.2 ps (mean 224.8), skew 53.2 ps
   FAIL insertion 258.2 ps over 200 ps
   tile_clock fast: 5576 flops, insertion 122.5 to 157.8 ps (mean 138.6), skew 35.3 ps

The sliced flops stayed in their columns, and all four chains are complete. The hold cells on
the scan links first broke the chain trace of the check script, which followed the first
buffer on a net and so left the chain where a QN also fed a hold cell. The trace now searches
the buffer tree of each link for the next SI.

The clock tree misses its insertion limit by 58 ps at SS and meets the skew limit. The miss
is the depth of the gated branches (Tile R1), and it stands until the tree is built with the
gates one level below the root. The flow's own IR drop estimate (37 mV on VDD at SS) rests on
the default switching activity and is not the sign-off figure. The views for the engine were
written again from ``6_final.odb`` with its SPEF (``make tile-views TILE_VIEW_STAGE=6_final``).
