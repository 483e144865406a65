Tile R3: first sign-off of the routed tile
==========================================

``signoff run signoff/tile.toml`` was run three times on the routed tile of Tile R2, six jobs
each. The second run was stopped once its lvs had failed.

The first run failed electrical on one pin, 1 ps over the Liberty slew limit, in both modes:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_norm_gate.u_icg/SE 0.321 ns (at most 0.32)

The pin is on the ``test_mode`` distribution, a BUFx2 (``place4636``) driving 38 clock gate
enables. The flow's own checks had passed it, since global routing predicted a smaller load.
We added ``flow/scripts/tile_final_slew.tcl`` as PRE_FINAL_REPORT_TCL. It extracts a copy of
the routed database in a second session, reads the SPEF back, and moves each driver whose
load is within 5% of its limit to the SLVT twin of its cell. The twin has the same layout,
so the routing is untouched. On this tile it moved that one buffer, and the slew fell to
286 ps.

The first version of the script extracted the database that the flow then wrote out. The
second sign-off run failed lvs on it, because extract_parasitics had dropped 11 router
patches on M2:

.. code-block:: text

   fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 60.996 13.617 um, ...

The script now extracts a copy, and the DEF differs from the unpatched one in that single
cell. The final report and GDS were rerun from ``6_1_fill.odb`` in a separate flow variant
and copied into the tile's results, and the views were written again from them. The third
run (with ``--record``, which wrote ``runs/signoff.csv``) gave:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 106 s
   PASS  electrical   13 of 13 items passed, 136 s
   PASS  slack        30 of 30 items passed, 137 s
   PASS  clocks       10 of 10 items passed, 410 s
   PASS  drc          3 of 3 items passed, 971 s
   FAIL  gatesim      0 of 18 items passed, 1061 s
   PASS  ir           2 of 2 items passed, 1318 s
   SIGNOFF FAIL tile (not signed off): 25 passed; failed: gatesim

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 3
   * - Setup slack, func SS (ps)
     - +13.5
     - +13.5
   * - Hold slack, func FF (ps)
     - +4.2
     - +4.2
   * - Slew misses
     - 1
     - 0
   * - Clock latency, clock skew, port skew (ps)
     - 232, 53, 16
     - 232, 53, 16
   * - Static IR drop (limit 0.5%)
     - 0.46%
     - 0.46%
   * - Power, workload (mW)
     - 17.3
     - 17.3
   * - Cell area (um2), utilization
     - 5,950, 62.2%
     - 5,950, 62.2%

Gate-level simulation fails only in the runs that start every register at one. Each stops in
the first cycle on the engine's own assertion in ``rtl/ste_weight_root.sv`` (line 148,
"parameter record dropped: weight reads are running"), which is checked while the engine's
reset is still on its way through the synchronizer. The seeded runs of the same tests pass on
the synthesized and the final netlist. This is not a fault of the tile's layout, and it stays
until that assertion waits for the reset to take effect.

Not closed here: the tree's insertion delay (258 ps at SS against 200 ps, Tile R1 and R2),
and the hold margin, which is 4.2 ps at FF against the 4 to 6 ps by which flat timing can read
worse than the tile alone. The drc check ran on 36 of the die's 108 windows.
