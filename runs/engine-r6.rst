Engine R6: minimum-width clock trunk, Tile R7, threshold swaps in the final stage
==================================================================================

Engine R6 is the engine built from an empty build folder on the RTL of d633932 with Tile R7 (the
scan stitch of commit 1c74604, record ``tile-r7-route.rst``) and the clock trunk and H-tree at
minimum width with wider spacing (commit bdc180c). A clone of bdc180c ran ``make engine-final`` in
an empty folder up to the engine's clock tree stage; ``make signoff`` in the project's checkout
(commit f515d8d, the same flow files) then went on from the global route by the content stamps,
and its final stage ran with the threshold swaps of commit 3c5b43a (below). Six threads in the
flow's stages, ten in the ECO stage.

The power and IR drop of the sign-off rest on the SRAM's typical-only Liberty and on 4 mW a macro,
so they are estimates. The final setup slack of +8.9 ps is an estimate if its worst path starts or
ends at an SRAM, and no record names that path.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to clock tree
     - about 20 minutes (placement waits for the tile's views)
     - 7,681 hold buffers in the tree stage's repair
   * - global route and repair
     - 28 minutes
     - 0 overflow (13.1% of the resources); setup +0.2 ps after repair (worst endpoint
       ``u_act_root.bc_data[26]``), TNS 0, 106 hold buffers; 1,416,704 um estimated
   * - detailed route
     - 1 h 41 min, 17.3 GB, six threads
     - 0 violations after seven passes (22,053, 2,355, 1,641, 68, 4, 4, 0); 1,303,199 um of wire,
       619,342 vias
   * - ECO stage: extraction, repairs, second route
     - 1 h 28 min, 22.9 GB, ten threads
     - extracted setup -143.6 ps (32 endpoints) and hold +6.3 ps before the repairs; -33.0 ps
       (9 endpoints) and +18.4 ps after the second route, 26 pins over the slew limit at SS
   * - final stage with the threshold swaps, GDS
     - 11 minutes
     - 161 cells swapped; final report setup +8.9 ps at SS (estimate if its worst path starts or
       ends at an SRAM, the record names no path), TNS 0, no pin over the slew limit

ECO stage
---------

On the first route's extraction the stage read setup -143.6 ps on 32 endpoints and hold +6.3 ps,
with 585 slew violations found by ``repair_design`` (Engine R5: -42.2 ps on 12, hold -8.3 ps). The
worst path is the one that missed in Engine R4 and R5, now worse:

.. code-block:: text

   u_act_root.read_bank (clock 580.0 ps) -> _58722_ XNOR -> place22436 -> place22435
     -> place22431 (BUFx24, 149 loads, 113.2 fF) -> 236.2 ps to _64735_ (slew up to 528 ps at
        that net's far loads) -> ... -> u_act_root.bc_data[28] (clock 473.6 ps)   -143.6 ps

The bank select register ``read_bank`` drives the whole 32-bit broadcast word's multiplexers
through one placement buffer tree, and the capture registers ``bc_data`` sit on a gated clock
branch that arrives about 106 ps before the launch register's clock. Both were the same in Engine
R5 (65 loads on the last placement buffer there, capture clock 101 ps early).

.. code-block:: text

   repair_design        80 buffers in 378 nets, 208 cells resized (585 slew violations)
   repair_timing setup  68 endpoints, to +41.0 ps: 137 resized (108 of them to a faster threshold),
                        9 buffers, 1 clone, 5 pin swaps
   repair_timing hold   302 endpoints, 303 buffers, to +20.0 ps
   713 cells added or resized, 1,447 nets changed (393 new), 60,496 nets unchanged

The global route of the changed nets ended without overflow, 572,624 guides of the first route went
back onto the 60,496 unchanged nets, and the second detailed route converged in seven passes
(22,669, 2,588, 1,606, 35, 8, 8, then 0) in about an hour. On the new extraction the stage read
setup -33.0 ps on 9 endpoints (TNS -153.1 ps), all in ``u_act_root.bc_data``, and hold +18.4 ps,
with 26 pins over the slew limit at SS (worst ``_39535_/A1`` at 333.6 ps against 320). As in
Engine R4 and R5, the second route took back most of what the repairs had won (74 ps on the worst
endpoint).

Where the second route's loss comes from
----------------------------------------

Traced on Engine R5's databases (first route, after the ECO stage) and its two extractions, for
the path that lost most (``read_bank`` to ``bc_data[26]``, +41.7 ps on the repairs' estimate,
-43.3 ps after the second route):

- Timed with the first route's parasitics on the final netlist (placement estimates only for the
  nets the repairs made), the path reads +5.9 ps; with the second route's, -43.3 ps. Of the 49 ps,
  47 ps are in two stages: the placement buffer ``place18314`` (65 loads, 105.1 to 119.9 ps) and the
  wire from it to ``_64993_`` (121.2 to 153.7 ps for that stage).
- Both stages lie on the output net of ``place18314``: its own delay into the 65 loads and the
  wire to ``_64993_``. The repairs changed that net (a load resized or moved), so the second route
  gave it a new global route; ``_64993_``'s output net was unchanged.
- On the repairs' own view, the placement estimate for those nets gave 90.4 ps and 86.7 ps for the
  two stages. The estimate's wire capacitance is close to the extraction's (ratio 1.16 to 1.20 on
  these nets, 0.97 to 1.17 over all nets by fanout), but its resistance is not: the 65-load net
  has 8.75 kOhm of extracted resistance against 3.8 kOhm estimated (it runs on the lower metals
  with many vias), while most long nets read less than estimated (median 0.67 to 0.93 of it).

So the repairs judge the nets they touch with an estimate that misses the resistance of
high-fanout nets on the lower metals, and the second route then routes those nets anew. Two trials
on Engine R5's routed database, outside the flow:

- Sizing and threshold swaps only (``repair_timing`` with buffering, cloning and pin swaps off, on
  a copy without wires, since on the routed database it stopped in the global router's callback),
  then an incremental detailed route of the 64 nets they changed with every other wire kept:
  20 cells, -43.3 ps to +28.2 ps on the estimate; the incremental route took 50 minutes for its
  first pass with 1,317 violations and stood at 642 after the second, and was stopped.
- Threshold swaps only, which change no wire: 184 cells, -43.3 ps to +20.3 ps, hold unchanged at
  +3.7 ps, with the same extraction, which stays exact. In a scratch run of the final stage with
  the script of commit 3c5b43a (``flow/scripts/engine_vt_swap.tcl``, cells the flow excludes left
  out): 183 cells, and +20.3 ps again in the final report's own extraction.

Engine R6's final stage runs that script: it times the block on the ECO stage's last extraction,
swaps the LVT cells on every path under 20 ps at SS to the SLVT cell of the same footprint and
pins, and undoes any swap on a path that then misses hold.

Final stage
-----------

The final stage ran with the swap script of commit 2231cf7. It read the ECO stage's last extraction
and swapped 158 cells on the 16 endpoints under 20 ps in its first round (none could be swapped in
the second), then the drivers of 3 of the 26 pins over the slew limit:

.. code-block:: text

   engine_vt_swap: before the swaps      setup -33.0 ps, hold +18.4 ps, TNS -153.1 ps
   engine_vt_swap: round 1, 16 endpoints under 20.0 ps, 158 cells swapped
   engine_vt_swap: slew round 1, 26 pins over the limit, 3 drivers swapped
   engine_vt_swap: 161 cells swapped from LVT to SLVT
   engine_vt_swap: after the swaps       setup +8.9 ps, hold +18.4 ps, TNS 0
   engine_vt_swap: 24 pins over the slew limit after the swaps

The final report, on its own extraction of the final database, read setup +8.9 ps (estimate if its
path starts or ends at an SRAM, which is not recorded), TNS 0, and no pin over the slew limit (least
slew slack +2.0 ps); it reads the extraction for one corner. A first version of the script (commit
3c5b43a) ran on the same database in this run's earlier final stage and stopped at -6.2 ps, since
the only LVT cell left on the last path was its launch register ``u_act_root.read_bank``, a scan
flop, which that version left out with every cell in the flow's exclusion list; that stage was
stopped before sign-off and run again.

With the minimum-width rule, the clock trunk and H-tree (the 10 nets under the ``clock_trunk``
rule) are routed on M6 (1,888 um) and M7 (300 um), with 24 um on M2 to M5 at their pins; in Engine
R5, at five times the width, they ran 1,436 um on M4, 297 um on M5, 337 um on M6 and 129 um on M2
(from each run's final DEF).

Sign-off and own checks
-----------------------

The first engine sign-off inside ``make signoff`` ran beside the own checks and a ``make views``
started by hand; the kernel's OOM handler killed its main process (16 GB) after it had passed lock
to power (slack 36 of 36, electrical open). ``make views`` was stopped, and the engine's sign-off
ran again with make's command line (``signoff run signoff/engine.toml -j 8``), beside the last
own checks only (62 minutes): SIGNOFF OPEN, 28 checks pass (lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
ir, drc, lvs, corners, parasitics, slack, clocks, sdc, constrained, exceptions, levels, goals),
open are electrical and record. Power 384.7 mW on sign-off's workload at TT (Engine R5 383.11 mW),
IR drop 1.22% VDD and 1.25% VSS, DRC 58 minutes. The power and IR figures are estimates.

.. code-block:: text

   setup   func SS +8.9 ps   TT +163.2 ps   FF +229.7 ps;  shift SS +358.6 ps
   hold    func SS +45.4 ps  TT +28.1 ps    FF +18.4 ps;   the same in shift
   slew    24 pins over 0.32 ns at FF in both modes (worst _39535_/A1 0.332 ns), none at SS or TT

The slew pins are the A1 inputs of the ``u_weight_root.word`` multiplexers on ``net21939``, which
the placement buffer ``place21940`` (BUFx24, already SLVT) drives to 152 loads. The ECO stage's
``repair_design`` had cleared them on its estimate; its second route left 26, and the final
stage's swaps changed 3 drivers and took the count from 26 to 24.

The own checks ran in ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Engine R5
     - Engine R6
   * - flat setup at SS, functional / shift
     - -43.3 ps / +294.2 ps
     - +5.9 ps / +358.6 ps, pass
   * - flat hold at FF, both modes
     - +5.8 ps
     - +5.2 ps, pass
   * - flat clock at SS: insertion, skew, within a tile
     - 640.4, 145.5, 52.9 ps
     - 633.7, 144.1, 101.6 ps, all three missed
   * - flat clock at FF
     - 497.8, 112.8, 44.6 ps
     - 468.3, 95.2, 71.1 ps, all pass
   * - tile clock tree at SS (``make tile-clock``)
     - Tile R6: 117.5 to 170.3 ps, 52.8 ps
     - Tile R7: 117.4 to 219.1 ps, 101.7 ps, both missed
   * - scan flush
     - pass
     - pass (4 tile chains, 17 engine chains)
   * - four-state, final netlists
     - engine pass, tile 1 of 155 unknown
     - both pass (363 and 155 samples)
   * - SLVT share
     - 1.61%
     - 1.47% of 751,942 cells
   * - channels, sliced flops, tile utilization
     - pass
     - pass (9.936 to 10.368 um; 0 of 2,952; 58.00%)

In the flat clock at SS, the tiles' earliest flops come at 510.1 to 532.1 ps and the top's own at
489.7 ps, so the top reaches the tile pins about 50 ps earlier than in Engine R5. Tile R7's own
tree, 102 ps from first to last flop where Tile R6's was 53 ps, takes that back: the latest flop
is at 633.7 ps. The odd-numbered tiles (south of the band) are 12 to 17 ps after their even
neighbours.
