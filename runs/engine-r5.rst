Engine R5: resistance-aware global route, detailed route and ECO stage
======================================================================

Engine R5 is Engine R4's clock tree database (the RTL of commit d633932, the same synthesis,
placement and tree) taken through the global route stage with resistance-aware layer assignment
(commit c77dec9), the detailed route, and the ECO stage of commit 7b91c66, whose repairs keep wider
margins for the second route. The global route is recorded with Engine R4 (``engine-r4.rst``): it
read +3.7 ps after its repair, with 93 hold buffers, where Engine R4 read -119.7 ps (estimate) with
392. Setup slacks whose worst path starts or ends at an SRAM, the SRAM power, the engine's power and
the IR drop rest on the SRAM's typical-only Liberty with its 10% derate and on 4 mW a macro, so they
are estimates.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - global route and repair
     - 34 minutes
     - 0 overflow; setup +3.7 ps after repair, TNS 0, 93 hold buffers
   * - detailed route
     - 1 h 37 min, 17.9 GB, six threads
     - 0 violations after eight passes (21,712, 2,565, 1,567, 28, 4, 3, 3, 0); 1,309,851 um of
       wire, 621,686 vias
   * - ECO stage: extraction, repairs, second route
     - 1 h 28 min, 22.0 GB, ten threads
     - extracted setup -42.2 ps and hold -8.3 ps before the repairs; after the second route
       -43.3 ps (3 endpoints) and +3.7 ps, 10 pins over the slew limit at SS
   * - final stage and GDS
     - 10 minutes
     - final report setup -43.3 ps at SS (TNS -54.7 ps)

Engine R4's first route read -52.1 ps and -29.9 ps on its extraction with 84 and 53 failing
endpoints; Engine R5's read -42.2 ps and -8.3 ps with 12 and 7. The long nets that Engine R4's
global route had put on M2 are gone from the list.

ECO stage
---------

The repairs' margins were raised after Engine R4, whose second route gave back 47 ps of setup and
17 ps of hold: slew 20% (was 10%), setup 40 ps (was 10 ps), hold 20 ps (was 15 ps). On Engine R5's
extraction:

.. code-block:: text

   before the repairs   setup -42.2 ps (12 endpoints), hold -8.3 ps (7), 47 pins over the slew limit listed
   repair_design        102 buffers in 395 nets, 197 cells resized (592 slew, 1 cap violations at 20%)
   repair_timing setup  -41.3 ps -> +41.7 ps: 194 resized (164 of them to a faster threshold), 7 buffers, 3 clones
   repair_timing hold   -26.0 ps -> +20.0 ps with 223 buffers
   880 cells added or resized, 1,789 nets changed (512 new), 60,048 nets unchanged

No clock leaf was repeated: none was over the trigger on this extraction. One stream port
register (``u_input_stream.beat_data[80]``, 31.0 ps early) got a delay stage.

The global route of the changed nets ended without overflow (15 extra iterations), 571,003 guides
of the first route went back onto the unchanged nets, and the detailed route converged in nine
passes (22,072, 2,433, 1,750, 51, 3, 2, 1, 1, 0) in 67 minutes at a peak of 22.0 GB. On the new
extraction the stage read:

.. code-block:: text

   setup -43.3 ps at SS (3 endpoints), hold +3.7 ps, 10 pins over the slew limit
   (worst place19254/A and place19255/A at 457 ps against 320)

Of the 3 setup misses, two end in ``u_act_root.bc_data`` (-43.3 ps and -8.1 ps) and one in
``u_weight_root.wt_data[126]`` (-3.3 ps, an estimate if its path starts at an SRAM, which the record
does not show). The worst starts at ``u_act_root.read_bank``, whose clock arrives at 606.5 ps, and
ends at ``bc_data[26]``, whose clock arrives at 505.6 ps, so 101 ps of the top's clock skew (72 ps
after pessimism removal) is spent on it. The path's data takes 915.7 ps, with one placement buffer
driving 65 loads (119.9 ps) and a long wire into ``_64993_`` (153.7 ps). After the repairs every
endpoint stood at +41.7 ps or better on their estimate, so the second route cost this path at least
85 ps and the other two at least 45 ps; the wider margins did not hold them. Where the loss comes
from (the clock skew, the new wires of the changed nets, or the unchanged nets' new detailed routes)
has not been traced.

The two pins over the slew limit by most, ``place19254/A`` and ``place19255/A`` (457 ps at SS),
are placement buffers 103 um east of their driver, an INVx3 on
``g_quarter[3].quarter_wt_data[73]``. The repairs had left no pin over the limit on their
estimate.

Sign-off and own checks
-----------------------

Sign-off ran from the project's checkout (``make signoff-engine``, ten jobs, 61 minutes) on Engine
R5's final database, with the light own checks (scan and four-state runs, the tile's clock and
routed-floorplan checks) beside it and ``make checks`` started during its DRC. It ended in SIGNOFF
FAIL: 25 checks pass, open are slack, electrical and record, and two fail. The clocks check failed
only because nothing failed under the open item for the clock slew, which was removed
afterwards; every clock item passed. The levels check failed because no tile sign-off run lay in
this build's folder. Both were run again afterwards (below). Against Engine R4:

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine R4
     - Engine R5
   * - setup at SS
     - -36.6 ps (57 endpoints, estimate), TNS -581.0 ps
     - -43.3 ps (3), TNS -54.7 ps; shift passes
   * - hold
     - passes at every corner in both modes
     - passes at every corner in both modes (flat at FF +5.8 ps)
   * - pins over the slew limit
     - 22 at SS (worst 0.423 ns), 2 at TT and FF
     - 10 at SS (worst 0.457 ns), 2 at TT and FF
   * - clock slew at TT (limit 60 ps)
     - 129.7 ps at 17 pins
     - passes
   * - IR drop at the bump points
     - 1.21% VDD, 1.15% VSS (estimate)
     - 1.18% VDD, 1.09% VSS (run again after the tile's run; 1.17% and 1.08% without it), estimates
   * - power (sign-off's workload, TT)
     - 383.68 mW (estimate)
     - 383.11 mW (run again after the tile's run; 102.78 mW without it), estimates
   * - RTL comparison, gate-level runs, LVS, grid, routing rule check, mutants
     - pass
     - pass
   * - DRC
     - pass (601 of 3,003 windows)
     - pass (601 of 3,003 windows, 56 minutes)
   * - flat clock at SS: insertion, skew
     - 677.0 ps, 154.5 ps
     - 640.4 ps, 145.5 ps (both missed); 52.9 ps within a tile
   * - flat clock at FF: insertion, skew
     - 534.0 ps, 121.0 ps
     - 497.8 ps, 112.8 ps (skew missed); 44.6 ps within a tile
   * - SLVT share
     - 1.65%
     - 1.61% of 753,764 cells

The full run's power figure is not comparable: with no tile run in the build's folder, sign-off
counted the tiles at their Liberty power only (macro power 75.80 mW against Engine R4's 356.19 mW,
where each tile counted with its own run's 17.52 mW). Both figures include the SRAMs and are
estimates.

Afterwards the tile's sign-off ran in the same build folder (``signoff run signoff/tile.toml``,
four jobs, 30 minutes) on Tile R6's final database: SIGNOFF PASS, 27 checks. The engine's checks
were then run alone, each with its own output folder: clocks passed (16 of 16 items) with the open
item removed, and levels, power and ir passed, with power 383.11 mW and IR drop 1.18% VDD and 1.09%
VSS (estimates), each tile counted at its own run's 17.52 mW. The full run was not repeated, so no
single engine run shows all of these together.

The same clock tree as Engine R4 came 37 ps earlier at the latest flop, since the resistance-aware
global route moved clock nets up too. The tiles' mean arrivals run from 585.9 ps (tile 2) to
621.5 ps (tile 5); the odd-numbered tiles, south of the band, are 3 to 28 ps after their even
neighbours, and the top's flops spread from 495.0 ps to 611.7 ps. The scan flush passes on all 4
tile and 17 engine chains, the four-state run passes on the engine (363 samples) and fails on the
tile as before (1 of 155), the channels are 9.936 to 10.368 um, and no sliced flop is outside its
column. ``make views`` wrote both levels' views from Engine R5 and Tile R6.
