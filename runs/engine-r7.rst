Engine R7: Tile R8, threshold swaps kept out of the ECO stage's changed nets, 12 threads
========================================================================================

Engine R7 is the engine on the RTL of d633932 with Tile R8 (the tile's clock tree with the
delay-buffer trimming of commit 57427bd, record ``tile-r8-route.rst``). ``make engine-final`` in
the project's checkout at commit af09de5 rebuilt it from synthesis by the content stamps (the
thread count is in the synthesis stamp, and a new tile redoes the engine from its floorplan), in
the build folder of Engine R6. Changes against Engine R6 (commit af09de5):

- The flow's stages run on 12 pinned threads (``NUM_CORES``), the ECO stage too (six and ten in
  Engine R6).
- The ECO stage counts a threshold swap (LVT to SLVT, same footprint and pins) as no change to a
  net, so the nets of swapped cells keep the first route's guides. In Engine R6 every net of a
  swapped cell took a new global route; ``net21939`` (153 loads) was one of them, and it ended 24
  pins over the slew limit at FF.
- The ECO stage runs ``repair_design`` again after the setup repair, which sizes loads up.

Trials before this run
----------------------

Both on Engine R6's databases, outside the flow.

- A fanout limit in the placement repair (``set_max_fanout`` ahead of ``repair_design``, in a
  PRE_RESIZE_TCL hook), on Engine R6's global placement. Timed on the placement estimate with ideal
  clocks:

  .. code-block:: text

     no limit (Engine R6)   setup  -8.8 ps, TNS   -11.4 ps,  9 slew pins, 52 buffers in the repair
     max fanout 64          setup -193.7 ps, TNS -7,453.6 ps,  140 buffers (61 fanout violations)
     max fanout 40          setup -223.9 ps, TNS -8,114.7 ps,  509 buffers (327)

  The fanout repair buffers without regard to timing, and the broadcast word's paths from
  ``u_act_root.read_bank`` to ``bc_data`` lost 180 ps and more. Not taken.
- The ECO stage with the two changes above, on Engine R6's first detailed route (eight threads,
  1 h 37 min, 22.2 GB): 625 cells added or resized (Engine R6: 713), 1,239 nets changed (1,447).
  After its second route: setup -33.1 ps on 7 endpoints (Engine R6: -33.0 ps on 9), hold +16.9 ps
  (+18.4 ps), 2 pins over the slew limit (26). The second ``repair_design`` found 301 pins inside
  its margin and changed none.
- Wire delay of the placement estimate against the extraction, on Engine R6's final database, over
  every tenth signal net with 2 or more loads (2,092 nets), by the worst driver-to-load delay:

  .. code-block:: text

     pins    nets   estimate   extracted   ratio median   ratio 90th percentile
     3-4      543    19.7 ps    19.1 ps        0.97            1.59
     5-9      138    79.5 ps    67.2 ps        0.87            1.77
     10-29     68     7.6 ps    10.5 ps        1.57            3.23
     30-79     23    12.9 ps    28.1 ps        2.16            2.81
     80+        5    12.7 ps    52.6 ps        3.79            7.92

  The estimate misses the wire delay of high-fanout nets by a factor of 2 to 4, which is where the
  ECO stage's second route loses what its repairs gained. Not acted on in this run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to clock tree
     - 17 minutes
     - 70 buffers in the placement repair; tile insertion 134.4 ps at SS from Tile R8's view;
       the tree stage's repair log reports 8,542 hold buffers inserted (Engine R6: 7,681), and its database holds 12,383 new ``hold`` cells (``engine-r7-hold-buffers.rst``)
   * - global route and repair
     - 32 minutes
     - 0 overflow (13.2% of the resources); setup -34.8 ps before the repair, +1.6 ps after it
       (worst endpoint ``u_act_root.bc_data[26]``), TNS 0, 75 hold buffers; 1,422,630 um
       estimated
   * - detailed route
     - 57 minutes, 20.0 GB, 12 threads
     - 0 violations after seven passes (21,769, 2,431, 1,526, 48, 5, 5, 0); 1,309,111 um of wire,
       617,370 vias
   * - ECO stage: extraction, repairs, second route
     - 1 h 36 min, 23.6 GB, 12 threads
     - extracted setup -55.3 ps (8 endpoints) and hold +0.9 ps before the repairs, 45 pins over
       the slew limit; -1.9 ps (1 endpoint) and +14.0 ps after the second route, 3 pins over the
       slew limit (Engine R6: -33.0 ps on 9, +18.4 ps, 26 pins)
   * - final stage with the threshold swaps, GDS
     - about 16 minutes
     - 72 cells swapped; final report setup +20.8 ps at SS (an estimate, since the path starts at
       an SRAM, whose view is typical only), TNS 0, no hold violation, no pin over the slew limit

ECO stage
---------

.. code-block:: text

   repair_design        99 buffers in 366 nets, 202 cells resized (568 slew violations)
   repair_timing setup  69 endpoints, -55.3 ps to +40.7 ps: 131 resized (118 of them to a faster
                        threshold), 5 buffers
   repair_design        272 pins inside its margin, none changed
   repair_timing hold   255 endpoints, 225 buffers, to +20.0 ps
   568 cells added or resized, 1,133 nets changed (355 new), 60,579 nets unchanged

The repairs' +40.7 ps ended on ``u_weight_root.wt_data[8]``, whose worst path in the final layout
starts at an SRAM output, so that figure also rests on the SRAM's typical-only view.

The second route converged in eight passes (22,430, 2,548, 1,511, 46, 11, 7, 7, then 0). On its
extraction the stage read setup -1.9 ps on one endpoint and hold +14.0 ps, with 3 pins over the
slew limit, all cell outputs (worst ``_66254_/Y`` at 323.4 ps against 320). The repairs' estimate
had read +40.7 ps, so the second route took back 42.6 ps (Engine R6: 74 ps).

Final stage
-----------

.. code-block:: text

   engine_vt_swap: before the swaps      setup -1.9 ps, hold +14.0 ps, TNS -1.9 ps
   engine_vt_swap: round 1, 7 endpoints under 20.0 ps, 69 cells swapped
   engine_vt_swap: slew round 1, 3 pins over the limit, 3 drivers swapped
   engine_vt_swap: 72 cells swapped from LVT to SLVT
   engine_vt_swap: after the swaps       setup +20.8 ps, hold +14.0 ps, TNS 0
   engine_vt_swap: 0 pins over the slew limit after the swaps

The least setup slack after the swaps is on ``u_weight_root.wt_data[41]`` (+20.8 ps), then
``u_act_root.bc_data[32]`` (+25.0 ps). The +20.8 ps is an estimate: its path starts at
``u_sram_w4``'s read data, whose delay comes from the SRAM's typical-only view with a 10% derate
(record ``engine-r7-sram-paths.rst``).

``make signoff``
----------------

A fresh clone of commit 873247b, with its ``build`` linked to the build folder of this run, ran
``make signoff`` once (from 11:14). Every stage's content stamp matched, so it rebuilt nothing:
the engine's stages are those of this run (commit af09de5's flow files, unchanged since), the tile's
those of Tile R8. It then ran both levels' sign-off and the own checks side by side as four jobs.
The tile's sign-off ended in SIGNOFF PASS (27 checks) and every own check passed. The engine's
sign-off did not end: about 18 minutes in (11:32), with three flat timing runs and the tile's sign-off
beside it, the kernel's OOM handler killed its main process (17.1 GB), and ``make signoff`` ended
with ``signoff-engine`` as its one failed step. Commit e27293c runs the two sign-offs side by side
and the own checks after them. The engine's checks were then run again alone (below). A first
``make signoff`` in a clone of commit cba39a4 had been stopped after about nine minutes, before
any sign-off check had finished on the engine, to take the engine's electrical row out of
``signoff/pending``: a pending row on a check that passes fails that check, and a timing run on
the final database (flow SDC, functional mode, the final SPEF at SS and FF) had found no pin over
the slew or capacitance limit.

Own checks (``make signoff``):

.. list-table::
   :header-rows: 1

   * - Check
     - Engine R6
     - Engine R7
   * - flat setup at SS, functional / shift
     - +5.9 ps / +358.6 ps
     - +16.8 ps / +361.9 ps, pass
   * - flat hold at FF, both modes
     - +5.2 ps
     - +7.3 ps, pass
   * - flat clock at SS: insertion, skew, within a tile
     - 633.7, 144.1, 101.6 ps, all missed
     - 589.0, 92.2, 54.9 ps, all pass
   * - flat clock at FF
     - 468.3, 95.2, 71.1 ps
     - 447.1, 74.7, 47.5 ps, all pass
   * - tile clock tree at SS (``make tile-clock``)
     - Tile R7: 117.4 to 219.1 ps, 101.7 ps, missed
     - Tile R8: 117.2 to 171.9 ps, 54.8 ps, pass
   * - scan flush
     - pass
     - pass (4 tile chains; 17 engine chains, 16 of 6,009 flops and one of 106)
   * - four-state, final netlists
     - both pass
     - both pass (155 and 363 samples)
   * - SLVT share
     - 1.47% of 751,942 cells
     - 1.61% of 753,377 cells
   * - channels, sliced flops, tile floorplan
     - pass
     - pass (9.936 to 10.368 um; 0 of 2,952; 58.00%)

In the flat clock at SS the tiles' flops come at 512.8 to 589.0 ps and the top's own at 496.8 to
566.0 ps. The odd-numbered tiles' earliest flops are 0.4 to 16.5 ps after their even neighbours' (tiles 0 to 7: 14.0 to 16.5 ps). The SRAM clock
pins come at 463.0 to 487.4 ps, 83.0 ps ahead of the mean flop.

Sign-off without DRC
--------------------

After ``make signoff``, the engine's checks ran alone in the fresh clone with every check but DRC
(``signoff run signoff/engine.toml -j 12 --only lock,size,...,record --out
build/signoff/engine-r7``, 21 minutes): SIGNOFF PARTIAL, 28 checks pass, record open (no engine
row in ``runs/signoff.csv``); DRC was left out for time (58 minutes in Engine R6).

.. code-block:: text

   setup   func SS +20.8 ps (u_sram_w4 rd_out[169] to u_weight_root.wt_data[41])
           TT +160.8 ps, FF +226.0 ps; shift SS +361.9 ps
   hold    func SS +44.6 ps, TT +28.0 ps, FF +14.0 ps; the same in shift
   slew, capacitance   pass at every corner (electrical, 13 of 13)
   power   383.0 mW (workload, TT; 356.2 mW of it in the tiles and SRAMs)
   IR      1.23% VDD (8.59 mV), 1.26% VSS (8.82 mV), at clk_north_2_sram

The setup slack at SS, the power and the IR drop above are estimates. The setup path starts at an
SRAM output, the power counts the eleven SRAMs at their typical-only view's power, and the IR drop
draws its currents from that power. The hold figures end off the SRAMs (record
``engine-r7-sram-paths.rst``).

Full sign-off and record
------------------------

Later the engine's sign-off ran in full on the same build folder, with the engine's
row in ``signoff/pending`` taken out: ``signoff run signoff/engine.toml -j 8 --record --out
build/signoff/engine-r7-rec`` in the checkout at commit 98121d7, 12:54 to 13:52 (58 minutes).
Beside it ran only the tile's stages of a ``make signoff`` in a fresh clone (six threads).

.. code-block:: text

   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slack      36 of 36: setup func SS +20.8 ps, hold func FF +14.0 ps (as without DRC)
   drc        3 of 3, 3,472 s: 258 rules on 601 of the die's 3,003 windows, 0 violations
   lvs        7 of 7: 0 shorts, 0 of 61,714 nets open
   ir         1.23% VDD, 1.26% VSS (8.82 mV at clk_north_2_sram)
   power      383.03 mW
   levels     1 of 1 (the tile's sign-off of the fresh clone of 873247b, SIGNOFF PASS)
   record     16 figures written to runs/signoff.csv, not compared

As above, the setup slack of +20.8 ps, the IR drop and the power of 383.03 mW are estimates, since
they rest on the SRAMs' typical-only view.

The run wrote the engine's rows of ``runs/signoff.csv``. DRC judges a sample of windows (601 of
3,003); sign-off's notes say so, and another ``--seed`` draws others. 399,151 markers lie in 18
rules that the kit's own blocks break too, and sign-off does not judge them.
