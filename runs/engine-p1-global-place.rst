Engine P1: first global placement of the engine
===============================================

``make engine-place-global`` with the tile's abstract views written from the placed tile (Tile P1),
RTL of commit 2c7ae49, six threads. The top's own logic synthesized to 39,631 cells (36,805 logic
cells, 7,015 registers, 9% SLVT), against the plan's 14,000. The outline follows from the built tile:
768.96 x 384.48 um, channels of 9.94 to 10.37 um, the band from 127.17 to 257.04 um and the SRAM row
in its middle (the engine floorplan document derives each figure).

Timing after global placement, at SS in functional mode, ideal clocks, no repair:

.. code-block:: text

   worst slack max -69.75
   tns max -1009.01
   worst slack min 1.78
   u_gather_root.out_valid/D   -69.75 (VIOLATED)
   u_sequencer.ga_req[13]/D    -46.74 (VIOLATED)
   u_input_stream.g_dequant[5].lane_scale[3]/D   -20.66 (VIOLATED)

The worst path started at the core reset synchronizer at the west end and crossed the die through
eight buffers (about 890 ps) to the gather root and the sequencer in the band's centre. A global
route estimate left 41 overflows (M2 10, M3 16, M4 3, M5 12) at the south tiles' pin edges, routed on
the unlegalized placement.

Fix: the band centre and the gather root take the core reset from a register of their own
(``rst_n_centre`` and ``rst_n_gather`` in ``ste_engine``), so the long wire ends at a flop. The
stream ports and the crossings keep the synchronizer's output, because the interface promises that
no beat is taken from the second edge after the reset on. Engine P2 has the result.
