Engine R2: make signoff from a clean checkout
=============================================

Engine R2 is the first ``make signoff`` from a fresh clone of the repository, with ``build/``
pointing at an empty folder that held only a copy of the tile's build (Tile R5, whose content stamps
matched, so the tile was not rebuilt). The engine was built from synthesis on six threads with the
scripts of commit c1954a6. Three stops were needed on the way, each mended by a commit before the run
went on from the stage that had changed:

.. list-table::
   :header-rows: 1

   * - Stage
     - Stop
     - Commit that went on
   * - clock tree
     - the tree builder's net repair tried to buffer the do-not-touch strip root (RSZ-3006)
     - 4967b7e: the builder's net repair is left out
   * - ECO before the fillers
     - the detailed router, given 908 changed nets, reported 172,483 violations at 10% of its
       first pass, broke 4,317 nets and crashed (signal 11) after 38 minutes
     - a5b6dbc: the ECO's repairs are off by default and the stage only reports
   * - final stage and sign-off
     - none
     - a5b6dbc

Synthesis through placement ran on the scripts of c1954a6, the clock tree through detailed routing
on 4967b7e, and the ECO stage, the final stage, the views and every check on a5b6dbc. Between
those commits nothing changed that an earlier stage reads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to global placement
     - 16 minutes
     - as Engine R1
   * - clock tree and repair
     - 4 minutes
     - setup +0.07 ps after repair, 12,176 hold buffers; regions within 35 ps of their tiles
   * - global route and repair
     - 32 minutes
     - no overflow, setup -7.1 ps (8 endpoints, TNS -27.3 ps), hold +20.0 ps
   * - detailed route
     - 95 minutes
     - 0 violations, 1,362,688 um of wire
   * - ECO stage, report only
     - 1 minute
     - extracted: setup -83.8 ps (120 endpoints), hold -21.2 ps (46), 99 pins over the slew limit
   * - final stage and GDS
     - 8 minutes
     - 6_final.odb, .def, .spef, .v and the merged GDS

The trunk and H-tree nets came through as built (``engine_post_cts: 10 trunk and H-tree nets are
as built``), so none of Engine R1's five repeaters is on them. That did not shorten the clock: the
wide wires alone are slower than estimated, and the tile pins arrive at 445 to 504 ps at SS on the
extracted layout, much as in Engine R1 (437 to 509 ps). The south strip's west half arrives 42 ps
after its east half.

.. code-block:: text

   clk_trunk_0   BUFx24_ASAP7_75t_SL   pin clk_trunk_1/A       at   54.8
   clk_trunk_1   BUFx24_ASAP7_75t_SL   pin clk_trunk_2/A       at  128.5
   clk_trunk_2   BUFx24_ASAP7_75t_SL   pin clk_centre/A        at  213.4
   clk_centre    BUFx24_ASAP7_75t_SL   pin clk_south/A         at  259.4
   clk_south     BUFx24_ASAP7_75t_SL   pin clk_south_h0/A      at  370.2
   clk_south_h0  BUFx24_ASAP7_75t_SL   pin clk_south_q1/A      at  441.9
   clk_south_q1  BUFx24_ASAP7_75t_SL   pin g_tile[5].u_tile/clk at 503.6

The 20% slew margin of the design repairs did not remove the slew misses of the extracted layout,
which come from a few nets whose extracted load is far above the estimate (place21730/A at 425 ps
against 320).

Sign-off and own checks
-----------------------

The tile's sign-off in the same run ended in SIGNOFF PASS (26 checks). The engine's run ended in
SIGNOFF FAIL after 65 minutes on eight jobs, and the whole ``make signoff`` after the last restart
took 93 minutes. It passed size, crossings, placement, structure, design, equivalence (with the tiles'
scan inputs held at 0), bench, coverage, parasitics, corners, power, macros, exceptions,
constrained, sdc and mutants. Its misses, each new against Engine R1 where marked:

.. code-block:: text

   slack       setup/func/SS: -0.08385 ns, u_act_root.read_bank to u_act_root.bc_data[24]; 120 endpoints
               hold/func/FF: -0.021212 ns, g_quarter[1].u_quarter.tile_ga_req[3] to ...gather_data[116]/SI; 45
               hold/shift/SS: -0.006969 ns, scan_in[3] to u_input_stream.beat_data[24]/SI; 1
   electrical  slew/func/SS: 99 pins over; worst place21730/A 0.4253 ns (at most 0.32)
   clocks      slew/func/TT: 141.55 ps (at most 60); 59 of 7035 pins over
               port_skew/func/SS/clk: 0.079185 ns (at most 0.05), u_output_stream.m_axis_tlast
   grid        20 supply pins are on no net: clk_south/VDD, clk_trunk_1/VDD, ...      (new)
   gatesim     final, seed1, all nine runs: ste_tile.sv:356 shadow_load_before_swap   (new)
   lvs         gds/wires: 4 wires of the database are missing from the GDS (M2)       (new)
   drc         V1.M2.EN.2: 41826, M3.S.6: 2694, M2.S.6: 445, V1.S.3: 9, M4.S.2: 2    (new)
   ir          error: the current of clk_south, clk_trunk_1, clk_trunk_0 and 7 more
               cannot be counted, since their supply pins are on no supply net       (new)
   routing     Corner_Spacing on M2 to M7: 460, 3204, 928, 164, 9 and 4              (new)
   rtl         s_axis_tready; 1833 of 7038 registers; 37 SRAM pins (90 RTL registers unpaired)

The supply pins are those of the ten do-not-touch trunk buffers, which global_connect skips; the
clock tree stage now connects them first, but no run has rebuilt it. The gate-level miss appears
from one random start only (seed2, seed3 and all ones pass, as does the synthesized netlist), and
we have not found the register behind it. The missing wires, the DRC misses and the corner-spacing misses of
the rule check are not explained: the detailed router reported no violation, and Engine R1, routed
with the same settings, had none of them. The first DRC misses lie near x = 500 um, y = 160 um.

The own checks on the final netlists (``make signoff`` stopped the rest of ``make checks`` at the
first failure, so they were run again with ``make -k``, and the Makefile now passes -k):

.. code-block:: text

   scan engine 6_final: PASS          (17 chains, no bit lost)
   scan tile 6_final: PASS
   fourstate engine 6_final: PASS (363 samples after reset, ID 53540106)
   fourstate tile 6_final: FAIL (1 unknown or wrong values in 155 samples)
   tile_clock slow: 5576 flops, insertion 117.5 to 170.3 ps (mean 151.6), skew 52.8 ps
   flat_timing_func_slow: FAIL setup slack -85.6 ps
   flat_timing_func_fast: FAIL hold slack -22.2 ps
   flat_timing_shift_slow: PASS flat setup at the slow corner in shift mode
   flat_timing_shift_fast: FAIL hold slack -22.2 ps
   flat_clock_slow: FAIL insertion 680.3 ps, limit 600 ps
   flat_clock_slow: FAIL skew across the hierarchy 152.8 ps, limit 100 ps
   flat_clock_slow: PASS skew within a tile 52.9 ps (tile 2), limit 80 ps
   flat_clock_fast: PASS insertion 538.7 ps, limit 600 ps
   flat_clock_fast: FAIL skew across the hierarchy 120.8 ps, limit 100 ps
   slvt_share: PASS SLVT share 1.67% of 753176 cells, limit 32%
   engine_channels: PASS 14 channels between tiles, 9.936 to 10.368 um, limit 12 um
   tile_floorplan: PASS utilization: 58.00% of the core (target 58%)
   slice_count: PASS 0 of 2952 sliced flops outside their column

.. list-table::
   :header-rows: 1

   * - Figure (SS, extracted)
     - Engine R1
     - Engine R2
   * - insertion, latest flop
     - 679.0 ps
     - 680.3 ps
   * - skew across the hierarchy (SRAMs left out)
     - 157.8 ps
     - 152.8 ps
   * - spread of the top's own flops
     - 140.8 ps
     - 142.7 ps
   * - tile pins
     - 436.5 to 509.2 ps
     - 445.2 to 503.6 ps
   * - setup, worst
     - -90.2 ps (estimate)
     - -83.8 ps
   * - pins over the slew limit
     - 281
     - 99

Engine R1's worst setup path ends at an SRAM's write data and rests on the SRAM's typical-only
Liberty, so it is an estimate. The clock figures barely moved: taking the repeaters off the trunk
traded their delay for the wide wire's, and the spread that counts is that of the top's own
registers (143 ps), whose leaf trees we balance only in their mean.
