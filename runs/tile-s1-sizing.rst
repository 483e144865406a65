Tile S1: first synthesis and the choice of CIN_PER_TILE
=======================================================

The tile was synthesized with the tile flow's synthesis settings (``flow/tile/config.mk``:
hierarchical, LVT, an empty adder map, ``-noabc``) at each allowed value of CIN_PER_TILE, by
``make tile-synth`` with ``VERILOG_DEFINES=-DSTE_CIN_PER_TILE=N``. Counts are from
``synth_stat.txt`` and are taken before the scan swap, clock tree and repair.

.. list-table::
   :header-rows: 1

   * - CIN_PER_TILE
     - Cells
     - Cell area (um2)
     - Against 26,000 cells
   * - 8
     - 45,597
     - 5,773
     - +75%
   * - 7
     - 43,756
     - 5,550
     - +68%
   * - 6
     - 41,122
     - 5,240
     - +58%

The four MAC lanes are about 5,100 cells each at N = 8 and scale with N. The parts that do not scale
with N are larger than the plan assumed: four requantizers at about 2,250 cells each (a 32 x 8
multiply followed by a rounding shift of up to 31), four square roots at about 1,200, four normalizer
outputs at about 1,100, and the x buffers at 4,635 (1,024 flip-flops with their read multiplexers).

We set CIN_PER_TILE to 6, the value nearest 26,000 cells. The counts stay far from the planned
26,000 at every allowed value. The design was neither padded nor cut to approach it. At N = 6 a
layer-tile takes 3,328 x 11 cycles plus the tail, about 36,840 against the bound of 40,000, and the
groups that straddle the two words of a pixel (channels 30 to 35) are read from two macros in one
cycle. The top's own cell count is recorded with the engine's first synthesis.
