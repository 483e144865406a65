Engine R3: new synthesis, clock tree repairs, extraction out of the fill stage
===============================================================================

Engine R3 rebuilt the engine from synthesis against the unchanged tile (Tile R5's views and
GDS, whose content stamps matched), on six threads, with the scripts of commit 05a50cf. It carries
four changes against Engine R2.

- Synthesis keeps the registers of the RTL: the flops get a keep attribute right after the front
  end, the small register arrays are mapped to flops there so that theirs are kept too, and
  ``-nofsm`` leaves the state machines in the RTL's encoding. The netlist grew by 113 cells
  (40,082) and 36 flops (7,055). The west core reset synchronizer ``u_core_reset`` is now in the
  netlist, and all 48 ``act_addr`` registers are.
- The ECO stage extracts in a session of its own and connects the trunk buffers' supplies (see
  the Engine R2b record). Its repairs stay off.
- The clock tree stage puts a BUFx16 at each tile clock pin, splits leaves that spread their
  registers over more than 40 um, and balances the stream port registers on their mean arrival
  (nothing was early on the estimate; three registers came 43 to 50 ps late and were only
  reported).
- The quarter nets were first made as wide as the trunk. The global router then overflowed at the
  tile clock pins (a wide wire leaves no free track there, usage 300 against a capacity of 0) and
  was stopped after 19 of its 30 extra iterations; the pin buffers replaced the wide nets.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 10 minutes
     - setup -21.9 ps at SS on the estimate (Engine R2: -61.9 ps), 68% utilization
   * - clock tree and repair
     - 5 minutes
     - every region within 10 ps of its tile's flops on the estimate; hold +3.9 ps with 84 buffers,
       short of the 20 ps margin (RSZ-0064)
   * - global route and repair
     - 44 minutes
     - no overflow after 15 extra iterations (Engine R2: 5); setup +0.2 ps after its repair,
       -67.7 ps in the stage's last report after 710 hold buffers, 26 slew violators
   * - detailed route
     - 128 minutes
     - 0 violations after 9 iterations, 1,371,766 um of wire
   * - ECO stage, report only
     - 2 minutes
     - extracted: setup -93.7 ps (88 endpoints), hold -19.0 ps (57 endpoints)
   * - final stage and GDS
     - see below
     -

The detailed route shared the machine with Engine R2b's DRC for its first hour, which slowed its
first two passes (Engine R2 took 95 minutes in all).

The register-by-register comparison with the RTL was also run on the placed netlist of this run
(``--only rtl``, 143 s): 217 of 7,105 registers and 3 SRAM inputs were not proved, against 1,833
registers and 37 SRAM inputs in Engine R2. Nine RTL registers have no partner. Four are bit 2 of
size registers that only ever load 1 at N = 6 and have no reset, so synthesis makes them constants
in spite of the keep attribute. The other five are ``seq_wt_ce``, which the netlist names after the
sequencer's ``wt_ce`` output and the comparison after the top's net. A ``[[retimed]]`` entry for
these nine changed nothing and was not kept.

Sign-off and own checks
-----------------------

The sign-off steps of ``make signoff`` ran on the final layout: the tile's sign-off (SIGNOFF PASS,
27 checks), the engine's on ten jobs, and the own checks. The engine's run ends in SIGNOFF OPEN after 60 minutes: 24 checks pass, and gatesim, rtl, slack,
clocks, electrical and record fail only on items of the open list.
Against Engine R2, the routing rule check, LVS, grid and IR now pass, as they did on Engine R2b.
The IR drop (1.19% VDD, 1.23% VSS) counts the SRAMs at their typical-only Liberty's power plus
4 mW a macro, so it is an estimate.

.. code-block:: text

   slack       setup/func/SS: -0.093723 ns, u_act_root.read_macro_lo[0] to u_act_root.bc_data[23]; 88 endpoints
               hold/func/FF: -0.01701 ns, u_cdc_start.run_tiles[0] to u_input_stream.beat_data[64]/SI; 56
               hold/func/TT: -0.002213 ns; 1 (and the same in shift mode)
   electrical  slew/func/SS: 71 pins over; worst place22111/A 0.7043 ns (at most 0.32)
   clocks      slew/func/TT: 122.33 ps (at most 60), u_input_stream.g_dequant[5].u_dequant.partial_carry[10]; 49 of 7067
               port_skew/func/SS/clk: 0.055387 ns (at most 0.05), u_input_stream.beat_data[21]; 53 of 274
   gatesim     synth, seed1 and seed2, all nine runs: ste_tile.sv:356 shadow_load_before_swap (final passes)
   rtl         217 of 7105 registers and 4 SRAM chip enables not proved; 9 RTL registers unpaired
   ir          pass: 1.19% VDD, 1.23% VSS at the bump points
   lvs, grid, routing   pass
   drc         pass (601 of 3,003 windows)

.. list-table::
   :header-rows: 1

   * - Own check
     - Engine R2
     - Engine R3
   * - flat setup at SS, functional
     - -85.6 ps
     - -93.7 ps
   * - flat hold at FF, functional and shift
     - -22.2 ps
     - -17.0 ps
   * - flat insertion and skew at SS
     - 680.3 ps, 152.8 ps
     - 678.9 ps, 156.9 ps
   * - the top's own registers at SS
     - spread over 143 ps
     - 522.0 to 653.2 ps (131.2 ps)
   * - scan flush, both levels
     - pass
     - pass
   * - four-state run, engine and tile
     - pass, 1 of 155 samples fails
     - pass, 1 of 155 samples fails
   * - SLVT share
     - 1.67%
     - 1.61%

The tile pin buffers took the sixteen tile clock pins off the clock slew list and the leaf split
the weight gates' leaves; what remains are registers of the input stream's dequantizers, whose
leaves the split did not touch (their nets were not examined further). The port skew moved from one early
register (79 ps) to 53 registers 50 to 55 ps from the mean, which the balancing on the estimate
did not see. The flat clock is where it was: the pin buffers added a stage, and the tiles of the
east half still arrive up to 58 ps after those of the west half.
