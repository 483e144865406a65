Antakya-STE integration notes
=============================

The engine is delivered as one hard block with its own GDS, LEF and timing views at the SS, TT and
FF corners. The sixteen tiles inside it are one hardened block placed sixteen times. This note
gives what the chip needs to provide around the engine. The ports, registers and packet formats are
in the Antakya-STE interface document.

Clocks
------

``clk`` enters at the lower-left corner of the west edge, where the plan places the SoC's clock
controller. ``pclk`` is asynchronous to ``clk`` and enters on the west edge just above it. Both
clocks must run while either reset is asserted, because both resets are synchronized in their own
domain on assertion as well as release.

The stream and APB port budgets count from the mean clock arrival at the engine's own port
registers, which sit at the end of the engine's clock tree. The trunk from the corner and the
balanced tree put those registers several hundred picoseconds after the ``clk`` pin at SS. The
neighbours on ``s_axis_`` and ``m_axis_`` must therefore be clocked with the same latency as the
engine's port registers, to within the port budgets (450 ps into ``s_axis_``, 400 ps out of
``m_axis_``). The engine's timing views give the latency of the port registers at each corner, and
the chip's clock tree must balance the neighbours to it. A neighbour timed from the ``clk`` pin sees
the engine's outputs late by that latency, even though the engine itself closes timing.

Resets
------

Each reset must be held for at least 40 ns (four ``pclk`` periods) with both clocks running. The
resets may be asserted in any order and together. After ``rst_n`` the weights must be loaded again
(a complete WEIGHTS, PARAMS or SCALES packet) before a START is accepted. After ``presetn`` alone a
run in progress continues, and software should wait for STATUS.BUSY to fall before it writes START.

Programming sequence
--------------------

1. Send the WEIGHTS, PARAMS and SCALES packets of the layer on the input stream.
2. Send the first input tile as a FEATURES or LATENTS packet.
3. Write TILES with the number of layer-tiles to run, enable the interrupts in IRQ_EN, and write
   START.
4. Send the following input tiles while the engine runs. Each one fills the free bank, and the input
   stream holds ``s_axis_tready`` low at a header while both banks are full.
5. Take the output blocks from ``m_axis_``. Stalls lose nothing.
6. On DONE, read CYCLES if needed and clear DONE. Any error bit means that a packet was dropped or a
   START was refused.

Power
-----

The engine has one supply pair. The grid runs up to M9, and M8 and M9 carry only supply. It is fed
through 16 um bump pads on a 50 um grid for each rail, along the M9 straps. The static IR drop
budget is 3% per rail, shared as 0.5% inside a tile and 2.5% in the engine, with 4 mW for each SRAM
macro.

Test
----

Scan is full mux-D on SDFH cells, which have only inverting outputs, so the chains invert. Chains 0
to 15 are on ``clk``, each a segment of the top, a lockup latch and the four chains of one tile.
Chain 16 is on ``pclk``. In scan shift both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` at 1. ``test_mode`` also opens every clock gate. Synchronizer flops are not on any
chain.
