Engine R1: scan chains, own clock tree and the first route
==========================================================

This run took the engine from synthesis (commit fb8f46c's RTL, the flow scripts of commit
3f7a6d8) through scan stitching, the planned trunk and H-tree and global routing into detailed
routing, six threads. The tile views came
from the tile flow: the clock tree stage of Tile R4 for the first trials, its routed views for
the run that was kept. Four trials on the way decided the shape of the tree and the placement of
the east reset synchronizer. Each one was judged on timing after the tree, before any routing.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Found
   * - 1
     - trunk and H-tree of 14 BUFx16f stages at about 60 um, estimated as M5 wire
     - quarter nodes at 464 ps (SS, late), tile flops past 600 ps; every stage cost 25 to 47 ps
   * - 2
     - 7 BUFx24 stages of about 200 um, trunk and H-tree routed 5 times as wide
     - quarter nodes at about 330 ps with the wide wire's resistance; a gate clone of the tree
       builder left 131 registers without a tree (281 ps), 14,182 hold buffers and RSZ-0060
   * - 3
     - small tree behind the clone; clock gates copied into each region they clock
     - weight root registers 190 ps after their neighbours before the copies; reset from the
       west corner missed the output stream's gates by 290 ps
   * - 4
     - east reset synchronizer and ``block_taken`` fixed beside the output stream before global
       placement
     - setup -321 ps before repair, +0.3 ps after it

In trial 3 the east synchronizer was first put in a placement region, which stopped the global
placer from converging (overflow 0.95 after 2,970 iterations), and then moved after global
placement, which kept the placer's buffer tree for the west corner and left the reset 880 ps late
at the stream's gates.

The tree builder's macro insertion delays are not used. With the roots given by name
(``-clk_nets``) it builds only the leaf trees, and ``flow/scripts/engine_post_cts.tcl`` balances
each region's registers against its tile's flops. On the kept run, the balancing settled within
one stage (18 ps) in three rounds, and the SRAM clock pins came 43 to 80 ps ahead of their
regions' registers.

.. code-block:: text

   engine_post_cts: tile insertion 136.7 ps at SS
   engine_post_cts: u_sram_w0.u_macro/clk at 654.4 ps, 46.8 ps ahead of its region's registers
   engine_post_cts: u_sram_a0.u_macro/clk at 598.8 ps, 79.6 ps ahead of its region's registers
   [INFO RSZ-0094] Found 149 endpoints with setup violations.
        0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -320.857 | ...
      269* |       4 |     101 |       12 |      0 |     7 |    +0.0% |    0.281 | ...

Arrivals in these lines are read with the flow's estimate for clock wire (M5, minimum width),
which overstates the wide trunk's delay. The insertion that counts is read on the routed,
extracted layout (below).

Global and detailed routing
---------------------------

Hold repair after the tree added 12,133 buffers (6,232 endpoints, the worst at -98.8 ps on the
input stream's port registers, which the constraints time from the registers' mean clock
arrival). Global routing then had no overflow, with at most 23% of any layer's resources used:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3084144        606399           19.66%             0 /  0 /  0
   M4             2903195        516107           17.78%             0 /  0 /  0
   M6             2302788        530132           23.02%             0 /  0 /  0
   M7             2282429         80101            3.51%             0 /  0 /  0
   Total         17435499       2410311           13.82%             0 /  0 /  0

Its repair took setup from -178.3 ps to -11.7 ps (three endpoints, TNS -24.5 ps, the worst on
``u_weight_root.wt_data[6]``) and left hold at +20 ps with 328 more buffers. The design area was
199,904 um2 (68% of the core, tiles and SRAMs included). Global routing took 11 minutes, most of
it in extra iterations that removed an early overflow. The -11.7 ps is an estimate if its path
starts at an SRAM, because the SRAM has only a typical Liberty with a 10% derate, but the record
names only the endpoint.

Detailed routing on six threads took 108 minutes. It went through 19,850, 2,636, 1,812, 68, 10
and 7 violations in its first six iterations and ended at its last iteration with three, all on
M4 and all of the router's rect-only kind:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3.
   Viol/Layer          M4
   Rect Only            3
   Total wire length = 1365447 um.
   Total wire length on LAYER M6 = 313459 um.
   Total wire length on LAYER M7 = 48028 um.

Those three must go by an ECO on the routed database before sign-off's routing check can pass.

Own checks before the final stage
---------------------------------

On the clock-tree netlist, with the signed-off tile netlist inside every tile:

.. code-block:: text

   scan_chains: all 96217 scan flops are on the chains
   scan chain 0: 6007 flops, parity 1, 129 bits shifted through, no loss
   scan chain 16: 106 flops, parity 0, 6030 bits shifted through, no loss
   scan engine 4_cts: PASS
   fourstate engine 4_cts: PASS (363 samples after reset, ID 53540106)

On the globally routed database, with parasitics estimated from placement for the top (the
trunk counted as minimum-width M5 wire) and the tile's extracted SPEF in every tile:

.. code-block:: text

   flat_clock_slow: FAIL insertion 925.2 ps, limit 600 ps
   flat_clock_slow: FAIL skew across the hierarchy 161.7 ps, limit 100 ps
   flat_clock_slow: PASS skew within a tile 53.0 ps (tile 8), limit 80 ps
   flat_timing_func_slow: FAIL setup slack -1860.2 ps
   flat_timing_func_fast: FAIL hold slack -91.1 ps
   slvt_share: PASS SLVT share 1.64% of 752605 cells, limit 32%
   engine_channels: PASS 14 channels between tiles, 9.936 to 10.368 um, limit 12 um

Every failing endpoint of the flat timing runs from a ``scan_in`` port to the first flop of a
chain in functional mode. The engine's constraints give the scan inputs a 2 ns budget in every
mode, and the timer still checks the scan input pins with ``scan_en`` held at 0. No other path
fails. The insertion figure is an estimate that overstates the wide trunk's delay, and has to be
read again on the extracted layout.

Final stage
-----------

The final stage (fill, extraction, reports, drop analysis) and the GDS merge with the tile's GDS
ran at the end of the session and wrote ``6_final.odb``, ``6_final.spef`` and ``6_final.gds``. The
flow's own drop analysis at SS read 4.66% on VDD and 4.97% on VSS (29.3 mV worst on VDD, 97 mW in
the top), against 2.5% for the engine; sign-off's analysis with the bump feed points has not run
on it yet. These drop and power figures count the SRAMs at their typical-only Liberty's power, so
they are estimates. A whole ``signoff run`` of the engine was started on this GDS and did not
finish within the session.

When the session ended, that run had given these verdicts (the failing ones only on pending rows
written before the run, which are now removed, and on the unread inputs):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  antenna      0 of 1 items passed, 26 s   (pending row only)
   PASS  size         2 of 2 items passed, 27 s
   PASS  design       14 of 14 items passed, 58 s
   FAIL  crossings    9 of 10 items passed, 65 s  (pending row only)
   FAIL  placement    4 of 5 items passed, 66 s   (pending row only)
   PASS  bench        13 of 13 items passed, 230 s
   FAIL  grid         7 of 8 items passed, 330 s  (pending row only)

The structure check had also reported 24 unread inputs that no [[allow]] entry lists
(``apb_paddr[1:0]``, ``apb_pstrb[3:2]``, ``apb_pwdata[15]`` and 19 more), under its pending row.

The own flat clock check on the extracted layout, read at the end of the session:

.. code-block:: text

   flat_clock_slow: FAIL insertion 679.0 ps, limit 600 ps
   flat_clock_slow: FAIL skew across the hierarchy 163.6 ps, limit 100 ps
   flat_clock_slow: PASS skew within a tile 52.9 ps (tile 8), limit 80 ps

The flat timing runs on the extracted layout had not finished.
