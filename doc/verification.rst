Antakya-STE verification
========================

The engine is checked against the reference model (``model/ste_model.py``), which computes every
layer-tile twice, directly from the definition of the transposed convolution and through the
engine's schedule and memory maps, and asserts that both agree. The model writes the bench
vectors in ``tests/cases``. The self-checking testbench (``tb/ste_engine_tb.sv``) was written from
the specification and the interface document, not from the RTL, and is the sign-off bench of both
levels: the tile is tested where it stands, in all sixteen copies.

Sign-off bench
--------------

Every run compares each output beat bit-exact with the model and fails on any error bit or
interrupt that it does not expect. The shadow-load assertion of the tile (every shadow load falls
between two swaps of its tile) is active in every run.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it covers
   * - ``workload``
     - Two consecutive layer-tiles with the input banks ping-ponged, the second tile streamed in
       while the first runs. Prints FIGURE cycles (the worst layer-tile, from its start with
       weights and input resident to its last output beat) and FIGURE input_channels.
   * - ``latent``
     - A LATENTS tile through the dequantizer, at the image's bottom and right edges.
   * - ``corners``
     - Saturation at every narrowing step, x = -128, n = 0 with beta = 0 and small x, zero and
       negative gamma rows, the square root's carry to M = 512 and its exact ties, norm sums of 2
       to 63 and of 128 to 191 in every lane, and a requantizer quotient of 127 that rounds up in
       every channel from 0 to 59.
   * - ``stalls``
     - Random and long ``m_axis_tready`` stalls and ``s_axis_tvalid`` gaps, every beat checked and
       counted.
   * - ``malformed``
     - Every malformed packet kind followed by a good packet, weight, parameter and scale packets
       during a layer, and START during a WEIGHTS packet.
   * - ``bank_wait``
     - A FEATURES and a LATENTS packet of one data beat whose header finds both banks full, before
       START and during a run, each followed at once by a SCALES packet that must go in at full
       rate, then a run on bank A, at which both short packets aimed.
   * - ``apb``
     - Every register, byte strobes, W1C, ``apb_pslverr``, the interrupt, and START and register
       accesses while a layer runs.
   * - ``resets_traffic``
     - A core reset in each beat of a packet while the upstream goes on sending, an APB reset
       during a layer followed by START, and a core reset during a layer followed by a checked
       layer-tile that reloads only WEIGHTS.
   * - ``resets_handshake``
     - Each reset alone in each cycle of a start and of a status transfer, one start per write
       and a whole status, an access in the first cycle after each reset, and BUSY read across and
       right after an APB reset released at 20 phases of ``pclk`` while a run waits for its input.
   * - ``resets_minimum``
     - Both resets together at their minimum length from a random state, followed by a checked
       layer-tile that reloads only SCALES.

Each run must end within sign-off's limit of 40 s.

Other runs
----------

``make param`` builds the same bench at CIN_PER_TILE = 6, 7 and 8 and runs one layer-tile at each,
bit-exact and against 240,000 / N. ``make unit`` runs the unit benches of the arithmetic units
(exhaustive for the square root, the normalizer output, the squarer and the Booth multiplier), the
tile at its pins, the engine with the model's cases at N = 6, 7 and 8, and the periphery with every
reset alone in each cycle of a transfer. ``make fourstate-rtl`` holds both resets for their minimum
length from an all-X start in Icarus and fails on any unknown control output afterwards.

Mutants
-------

At the engine, sign-off's mutant check caught 28 of the 30 mutants drawn over all modules (two
more were proved equivalent) and 20 of the 20 in control logic. At the tile it caught 29 of 30 (one
more proved equivalent) and 19 of 20. The ordinary cases draw the requantizer gain m1 from 16 to 255,
and the generator fails unless every bit of m1 is 0 in some tile and 1 in another in each lane,
because a gain range of 128 to 255 had let a stuck bit 7 survive. Four survivors remain, and none
can change what the engine's ports show.

- An x buffer word's clock gate not held open during reset (``ste_clock_gate`` in ``ste_xbuf``). The
  word then keeps its old value through a reset instead of taking the write data. The buffers reach
  the ports only through the gather port and the normalizer, and the sequencer gathers block ``b``
  only after the last pass of conv(``b``) has written all sixteen pixels of its buffer, and drains
  it only after norm(``b``) has written y over them. After a core reset nothing is issued until a
  new START. Every word is therefore written before any read that reaches a port.
- The mask of channels past 63 in the activation root stuck open. In conv passes the masked bytes
  come from the zero padding above the pixel's two words and do not change. In norm passes they
  carry squares, but the weight root zeroes every record byte past the group's size for conv and
  gamma records alike, so those squares multiply by zero.
- The normalizer output's clamp test at a net shift of exactly 21 (tile). A shift of 20 and a
  shift of 21 both give y = 0 there, because ``|x * M|`` is at most 128 x 511, below 2^16. A
  scratch bench compared the unit with the mutated copy over every x, M, e and s2 with a net shift
  of 20 to 22 and found no difference in 6,291,460 results.
- The requantizer's ``scale_valid`` without its reset (tile). Its output valid keeps its reset and
  clears at the next edge, and the tile's reset lasts the whole minimum reset length, so no
  spurious x write happens.

Coverage
--------

CI runs sign-off's coverage check at both levels (``make coverage``). On the sign-off bench it
measured 98.8% of lines and 97.5% of branches of the tile's RTL, and 98.8% of lines and 98.0% of
branches of the engine's (1,161 of 1,175 lines, 499 of
509 branches), with 12 points in constant functions or in code that constants switch off left out
by the check. Its ``coverage/uncovered.txt`` lists ten branches: the input stream's wait for a
full bank (``S_WAIT``) and the end of a packet in the states that lead there, the normalizer's
negative net shift, an IRQ_EN write with ``apb_pstrb[1]`` low, the sequencer's default state arm,
and the else arm of the tile's simulation-only reset guard. All but the default arm can be reached,
and the bench does not drive them yet.

Known weaknesses
----------------

- ``resets_minimum`` caught a clock gate without its reset term only at five of seven seeds tried,
  and not at the bench's seed, because it depends on where the random reset lands.
  ``resets_traffic`` catches that fault at its seed.
- The parameter-drop assertion in ``ste_weight_root`` can fire at time zero when the simulator
  starts registers at random values, because its reset guard is itself a register. The sign-off
  bench starts from zeros, and netlists leave the assertion out.
- The tile's assertions arm only after six reset cycles in a row. From a random start the six
  reset registers between the pin and a tile can give the tile a shorter false reset while the
  unreset broadcast registers above it still send beats, which fired the shadow-load assertion in
  the gate-level runs. The tile's unit bench holds its reset for exactly six cycles, so a shorter
  reset there would leave the assertions unarmed without any message.
- Each tile chain must end on a register that stays known in every cycle after a reset, or
  ``scan_out`` goes unknown in functional mode. An active-low reset is not enough: the gather
  output registers reset to 0 but load the unwritten gather buffer when a request comes, which is
  the one unknown sample of Tile R5 and R6. The stitch now follows unknown values from the payload
  inputs and the unreset registers through the logic and ends each chain on a register they never
  reach. On the tile exactly four registers qualify (the reset, broadcast-valid and gather-request
  port registers and ``ga_valid``), one for each chain, and the stitch stops with an error if
  fewer remain. The four-state run on the final netlist is what shows the result; on Tile R7, routed
  with this stitch, it passes (155 samples).
- BUSY stays high for about three ``pclk`` cycles after DONE can be read. The interface allows it,
  but software that writes START at once then gets ERR_START.

Own checks seen to fail
-----------------------

Each check that the project writes was run once on a bad input and failed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Bad input and result
   * - ``scripts/check_floorplan.tcl``
     - A configuration at 64.56% utilization with M7 as top layer failed ``utilization`` and
       ``routing_layers``; a floorplan with ``wt_data[8]`` moved east failed ``pin_columns`` and
       ``pin_order``; a placed database with one ring flop moved 20 um out of its column failed
       ``slice_columns``. It also failed for real at 53.46% when CIN_PER_TILE moved to 6.
   * - ``scripts/check_placed.tcl``
     - Failed for real on the first placed tile: 2,708 supply pins of the cells that placement
       repair had added were on no net, until placement connected them.
   * - four-state run
     - An RTL copy with the reset of the output FIFO's count removed failed with unknown
       ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser``.
   * - scan flush
     - Small synthetic netlists with a skipped flop, a missing lockup latch, a flop on the wrong
       clock and a flop with ``scan_en`` tied low each failed. An engine netlist stitched on an
       earlier placement passed the trace and the shift on all 17 chains, and the same netlist
       with chain 5's lockup latch removed failed the trace. ``tests/scan/break_link.sh`` ties one
       flop's scan enable low or swaps it for a falling-edge flop: the trace still passes and the
       shift fails, in the tile and in the engine.
   * - flat timing, clock, SLVT, channels, slices (``flow/checks``)
     - ``tests/checks/run.sh`` (``make checks-tests``) builds a bad input for each and fails if any
       check passes on it: every LVT cell of the tile swapped to SLVT (SLVT check, 92.6%), one
       sliced flop moved 2 um out of its column, tile 2 moved 4 um east (a 14.4 um channel), every
       tenth cell removed from the tile's floorplan (52.3% utilization), the shift clock at
       400 ps in a copy of the SDC (flat timing, -2,405 ps), and the tile's largest leaf clock
       buffer swapped for a delay cell (tile skew 218.5 ps). Each failed.
   * - view check (``flow/checks/view_check.tcl``)
     - ``tests/checks/view_check_fault.sh`` (``make views-check-test``) adds 25 ps to both setup
       constraints of ``bc_valid`` in a copy of the tile's slow view: the check fails with
       ``DIFF bc_valid func SS setup`` and that port's view slack drops by exactly 25 ps. The check
       also fails on the delivered views (record ``runs/engine-r7-view-check.rst``).
   * - LEF and SDC checks of the views (``flow/checks/lef_check.py``, ``sdc_read.tcl``)
     - ``make views-tests``: a tile LEF with one pin moved 1 um and an engine LEF without its M3
       obstruction each fail the LEF check, and the raw ``write_sdc`` file, whose budgets name a
       register pin inside the block, fails to read on the view in a wrapper.
   * - integration figures (``flow/checks/integration.mk``)
     - ``make integration-tests`` gives each script a wrong input (the tile's SPEF for the
       engine's, the tile's LEF for the engine's, one feed point moved, and others); each stops
       with its error.
   * - SRAM path and hold-buffer analyses (``flow/checks/analysis.mk``)
     - A missing SPEF stops the SRAM path analysis, and the tile's placed database, which holds no
       hold buffer, stops the hold-buffer analysis.
   * - unit benches and model tests
     - Each was run against a deliberately broken reference in a scratch copy (ties rounded away
       from zero, a missing sticky term, an unsigned operand, swapped phase bits, a wrong memory
       map) and failed.
