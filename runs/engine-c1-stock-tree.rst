Engine C1: the stock clock tree on the engine (failed)
======================================================

``make engine-cts`` on commit 4980ee4 (RTL with the regional reset registers and the supply hook
after placement), tile views from the routed tile of Tile R2, six threads. Placement was redone
from synthesis first. This run uses ORFS's stock tree builder, not the plan's trunk and H-tree, to
see where the stock tree leaves the engine.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 63 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2685 sinks.
   [INFO RSZ-0046] Found 4142 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Timing with propagated clocks at SS after the post-tree repair, read in a session of its own
(placement parasitics):

.. code-block:: text

   worst slack max -318.59
   tns max -41429.33
   worst slack min -263.35
   u_output_stream.u_gate_head.u_icg/ENA           -318.59 (VIOLATED)
   u_input_stream.g_dequant[2].lane_scale[8]/D     -310.18 (VIOLATED)

The builder put the tiles and SRAMs on a macro tree of their own and balanced the registers apart
from them, which is the case that findings 7 and 12 of the design review describe. Registers sit
about 850 ps down the tree at the east end. The worst setup path runs from the core reset
synchronizer at the west end to a clock gate of the output stream at the east end, about 720 ps of
wire and buffers. The output stream takes the synchronized reset directly, because no beat may be
taken from the second edge after the reset on, so the regional register used for the band centre
does not apply there. Commit fb8f46c gives the output stream a second reset synchronizer at the east
end, fed from the raw pin, which keeps that promise. Its effect on the tree has not been run yet. The dequantizer's scale select misses by about 310 ps against the skew between its
gated scale registers and the lane registers.

Decision: the engine needs the planned trunk and H-tree with the tile pins reached early by the
tile's own insertion, and the SRAM clock pins hung ahead of their registers, before any routing.
Not run: routing, and timing with extracted parasitics.
