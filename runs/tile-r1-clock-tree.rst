Tile R1: clock tree and hold repair
===================================

The first clock tree of the placed tile (``make tile-cts`` with the stock tree settings and
the post-tree repair in ``flow/scripts/tile_post_cts.tcl``) met setup but not the tree's share
of the clock budget. Flops were clocked 247 to 341 ps after the edge at SS (with the port
driver and the 5% derate), and the repair then added 7,603 hold buffers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 41 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1830 sinks.
   [INFO RSZ-0046] Found 4075 endpoints with hold violations.
       final |       0 |    7603 |            0 |    +9.6% |  10.001 |   0.000 | ...
   [INFO RSZ-0032] Inserted 7603 hold buffers.

The tree builder takes the 41 clock gates as the sinks of a tree of their own, builds a tree
under each gate, and balances everything to the deepest branch. A ring gate's branch had three
BUFx24 up to the gate, three below it and up to three delay buffers, at 25 to 40 ps a stage.
Of the hold buffers, 3,374 drove an SI pin directly: the scan links from QN to the next SI
have no logic, and every one of them needed two or three BUFx2 for the 10 ps hold margin.

We tried the tree settings in scratch sessions on ``3_place.odb`` (tree only, SS, placement
parasitics). The figures are the latest arrival at the flops, with the port driver and the
late derate, as the tree builder left them.

.. list-table::
   :header-rows: 1

   * - Settings
     - Earliest (ps)
     - Latest (ps)
     - Tree buffers
   * - Stock
     - 292
     - 341
     - 525
   * - Gates upsized to ICGx4
     - 284
     - 331
     - 525
   * - ICGx4, leaf clusters of 30 within 60 um
     - 281
     - 340
     - 430
   * - ICGx4, ``-no_insertion_delay``
     - 199
     - 377
     - 507
   * - ICGx4, BUFx12f and BUFx16f
     - 257
     - 311
     - 529
   * - ICGx4, M5 wire model, BUFx12f and BUFx16f
     - 250
     - 284
     - 544
   * - The same, clusters of 40 within 50 um, no branch-point buffers under 200 um
     - 245
     - 284
     - 370
   * - The same with ICGx1, gate clusters of 10 within 80 um (kept)
     - 248
     - 288
     - 363

``-balance_levels`` and ``-sink_clustering_levels 1`` changed nothing, and gate clusters of 50
crashed the tree builder. Upsizing the gates gained 4 ps, so we kept the ICGx1 of the netlist.
The M5 wire model is right for this platform, which routes clock nets on M4 to M6.

With the kept settings and the HB delay cells allowed in the hold repair, the tree step gave:

.. list-table::
   :header-rows: 1

   * - After the tree and its repair
     - Stock
     - Kept settings
   * - Setup WNS, SS (ps)
     - +0.2
     - +7.2
   * - Hold buffers
     - 7,603
     - 3,294
   * - Area added by hold repair
     - +9.6%
     - +6.0%
   * - Insertion from the pin at SS, no derate (ps)
     - not measured
     - 216 to 259
   * - Skew at SS, no derate (ps)
     - not measured
     - 43
   * - Insertion and skew at FF (ps)
     - not measured
     - 130 to 157, 27

The skew target of 80 ps is met. The insertion target of 200 ps is missed by about 60 ps at
this stage. The deepest branch is the ring gate's, and no setting of the stock tree builder
that we tried made it shorter than seven stages. A shorter tree needs the gates fed from one
level below the root, which the stock builder does not do. The routed figures are in Tile R2.
