Tile P1: first placement of the tile at N = 6
=============================================

``make tile-place`` on commit c31dee8 (flow committed there, tile RTL as in 334df22), six
threads. The run went from the synthesized netlist through the scan swap, the floorplan at 58%, the
grid, pins on the south edge in bit order, the first global placement, the slice-column fix of the
sliced registers, the second global placement, resizing and detailed placement. Timing was read by
``make tile-timing`` in functional mode at SS with placement parasitics, 5% OCV and 30 ps of setup
uncertainty, and ideal clocks.

.. code-block:: text

   mode func, corner SS, placement parasitics
   setup WNS 18.9 ps, TNS 0.0 ps, hold WNS 14.7 ps
   cells 39620, SLVT 0 (0.0%)
   18.9  26  g_lane[0].u_lane/ring[0][5] -> g_lane[0].u_requant/scale_product[36]
   26.9  18  g_lane[3].u_lane/dot_first -> g_lane[3].u_lane/ring[0][30]

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline (die)
     - 85.104 x 118.26 um
   * - Utilization
     - 58.00% at the floorplan, 57.19% placed
   * - Cells (placed)
     - 39,620, of which 5,576 scan flip-flops
   * - Sliced flip-flops outside their column
     - 0 of 2,952
   * - Scan chains
     - 4 of 1,394 flip-flops each

The two worst paths are the requantizer's first stage (a 32 x 8 multiply in one cycle, 26 levels)
and the accumulate loop into the ring (18 levels). Both meet with little margin before the clock
tree, so they are the ones to watch.

The first floorplan was sized at N = 8. When CIN_PER_TILE moved to 6, the floorplan check failed at
53.46% utilization, and the outline was derived again from the scan netlist's 5,585 um2 at 58%
(32 slice columns of 48 sites and 430 rows). Keeping every module separate in synthesis had cost 14%
of area, because the compressor tree then added the Booth rows' constant zeros in full adders, so
only the lanes, the output units, the x buffers and the weight and parameter registers are kept as
modules.

Not run here: the clock tree, routing and any sign-off check beyond ``--early``.
