Antakya-STE integration notes
=============================

The engine is delivered as one hard block, ``ste_engine``, a 768.96 x 384.48 um rectangle on ASAP7
that is signed off at 1.0 GHz. Sixteen copies of one hardened tile (``ste_tile``) stand in two rows
of eight along its north and south edges, and the band between the rows holds the eleven SRAMs and
all of the top's own logic. The chip sees two clocks, two resets, an APB port, a 128-bit
AXI4-Stream port on each side and the test ports, all on the west and east edges, and one supply
pair that is fed from bumps over the block. The ports, registers and packet formats are in the
Antakya-STE interface, and the floorplan is derived in the Engine floorplan document.

Every figure in these notes comes from the layout that the current sources build, Engine R9 with
Tile R8, and from their sign-off runs (record ``runs/rtl-fixes-shift-mode.rst``). The measured
tables are printed by the scripts that ``flow/checks/integration.mk`` runs, so they can be printed
again from any other build (see Measuring the figures).

Pins
----

Every signal pin is a 0.24 x 0.024 um rectangle on M4 at the die edge. The APB and clock pins sit
at the south end of the west edge, next to the corner where ``clk`` enters. The two streams sit at
the height of the band (127.17 to 257.04 um), the input on the west edge and the output on the
east edge, and the test pins are on the west edge above the band. Every bus has bit 0 at its
south end, and no other pin lies inside a bus.

.. list-table:: Pins (``flow/checks/port_map.tcl`` on the final database)
   :header-rows: 1
   :widths: 34 8 8 26 12

   * - Pins, south to north
     - Edge
     - Layer
     - y (um)
     - Pitch (um)
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - west
     - M4
     - 1.020, 1.500, 1.980, 2.460
     - 0.48
   * - ``apb_paddr[11:0]``
     - west
     - M4
     - 2.940 to 8.220
     - 0.48
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - west
     - M4
     - 8.700, 9.180, 9.660
     - 0.48
   * - ``apb_pwdata[31:0]``
     - west
     - M4
     - 10.140 to 25.020
     - 0.48
   * - ``apb_pstrb[3:0]``
     - west
     - M4
     - 25.500 to 26.940
     - 0.48
   * - ``apb_prdata[31:0]``
     - west
     - M4
     - 27.420 to 42.300
     - 0.48
   * - ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - west
     - M4
     - 42.780, 43.260, 43.740
     - 0.48
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``
     - west
     - M4
     - 153.228, 153.804, 154.380
     - 0.576
   * - ``s_axis_tuser[3:0]``
     - west
     - M4
     - 154.956 to 156.684
     - 0.576
   * - ``s_axis_tdata[127:0]``
     - west
     - M4
     - 157.260 to 230.412
     - 0.576
   * - ``scan_en``, ``test_mode``
     - west
     - M4
     - 261.036, 262.956
     - 1.92
   * - ``scan_in[16:0]``
     - west
     - M4
     - 264.876 to 295.596
     - 1.92
   * - ``scan_out[16:0]``
     - west
     - M4
     - 297.516 to 328.236
     - 1.92
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - east
     - M4
     - 153.804, 154.380, 154.956
     - 0.576
   * - ``m_axis_tuser[1:0]``
     - east
     - M4
     - 155.532 to 156.108
     - 0.576
   * - ``m_axis_tdata[127:0]``
     - east
     - M4
     - 156.684 to 229.836
     - 0.576

The same script reads the abstract LEF that ``make views`` wrote from the final database and
compares its 394 signal pins with the database shape by shape. They are equal, so the table holds
for the LEF as well.

Clocks
------

``clk`` enters at the lower-left corner of the west edge, where the SoC's clock controller sits.
``pclk`` is asynchronous to ``clk`` and enters on the west edge just above it. In functional mode
``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz, and in scan shift both run at 100 MHz. Both
clocks must run while either reset is asserted, because both resets are synchronized in their own
domain on assertion as well as release.

The engine's own tree carries ``clk`` from the corner up the west margin and along the band to its
centre, and an H-tree then reaches every tile. The top's registers are balanced to the tiles'
flops, and the registers at the ports see ``clk`` about half a nanosecond after the pin at SS. The
stream and APB budgets in the constraints count from the mean clock arrival at the top's own
registers of that clock (the SDC takes the register nearest that mean as its reference pin), which
the next table gives as the reference. The port registers themselves lie within 20 ps of it at
every corner.

.. list-table:: Clock latency from the pin in ps (``flow/checks/port_latency.tcl``, final database with its SPEF and the tile views)
   :header-rows: 1
   :widths: 10 18 12 12 12 12 14

   * - Corner
     - Port registers
     - Count
     - Least
     - Mean
     - Greatest
     - Reference
   * - SS
     - ``s_axis_`` (``clk``)
     - 133
     - 497.8
     - 508.9
     - 524.1
     - 517.5
   * - SS
     - ``m_axis_`` (``clk``)
     - 141
     - 503.5
     - 513.7
     - 526.8
     - 517.5
   * - SS
     - ``apb_`` (``pclk``)
     - 62
     - 117.0
     - 120.3
     - 122.4
     - 120.4
   * - TT
     - ``s_axis_`` (``clk``)
     - 133
     - 416.4
     - 424.5
     - 439.7
     - 432.0
   * - TT
     - ``m_axis_`` (``clk``)
     - 141
     - 418.8
     - 428.0
     - 442.0
     - 432.0
   * - TT
     - ``apb_`` (``pclk``)
     - 62
     - 86.9
     - 90.1
     - 92.3
     - 90.4
   * - FF
     - ``s_axis_`` (``clk``)
     - 133
     - 374.7
     - 381.0
     - 395.9
     - 387.7
   * - FF
     - ``m_axis_`` (``clk``)
     - 141
     - 374.5
     - 383.3
     - 398.4
     - 387.7
   * - FF
     - ``apb_`` (``pclk``)
     - 62
     - 71.6
     - 74.9
     - 78.4
     - 75.2

A register's latency is the midpoint of the early and late arrival of the rising edge at its clock
pin, with the 5% OCV derates, which is how the reference itself is measured. The figures include
the BUFx4 driver that the constraints assume at every input. With ``ENGINE_VIEW=1``, which leaves
the drivers out as the views do, the same script gives references of 507.6 ps on ``clk`` and
100.4 ps on ``pclk`` at SS. Sign-off reports the same references as the table (517.5 ps and
120.4 ps at SS) from its own extraction.

Clocks of the neighbours
~~~~~~~~~~~~~~~~~~~~~~~~

The engine closes timing against neighbours that see the clock exactly at the reference. A
neighbour of ``s_axis_`` or ``m_axis_`` must therefore be clocked from the chip's tree with the
same latency as the engine's registers, that is 517.5 ps after the engine's ``clk`` pin at SS,
432.0 ps at TT and 387.7 ps at FF. A neighbour timed from the ``clk`` pin instead sees the engine's
outputs late by that latency, even though the engine itself closes timing. The APB master must be
clocked likewise, 120.4 ps, 90.4 ps and 75.2 ps after the ``pclk`` pin.

Within its budget a neighbour must launch data so that it reaches the engine's pin at most 450 ps
(``s_axis_``), 400 ps (``m_axis_tready``) or 4.0 ns (APB) after its clock edge, and it must need at
most the same time from the engine's output pin to its own register, setup included. The minimum
delays are 0, so its outputs may change at its clock edge and its inputs may ask for no hold time
beyond that edge. In scan shift every port has 2.0 ns.

A neighbour whose clock comes late by some amount takes that amount from the setup slack of the
engine's input paths and from the hold slack of its output paths, and one that comes early takes
it from the input hold and the output setup. The slack of the port paths therefore gives the
tolerance on the neighbour's clock. The slacks include the 30 ps setup and 8 ps hold uncertainty
and the OCV derates.

.. list-table:: Slack of the port paths in ps, functional mode (``flow/checks/port_latency.tcl``)
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Corner
     - Ports
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - SS
     - ``s_axis_``
     - 76.2
     - 112.8
     - 209.6
     - 171.4
   * - SS
     - ``m_axis_``
     - 74.0
     - 96.0
     - 294.2
     - 84.3
   * - SS
     - ``apb_``
     - 5,559.0
     - 52.6
     - 5,816.3
     - 94.0
   * - TT
     - ``s_axis_``
     - 206.5
     - 64.9
     - 292.4
     - 128.8
   * - TT
     - ``m_axis_``
     - 185.0
     - 59.2
     - 379.9
     - 55.5
   * - TT
     - ``apb_``
     - 5,679.2
     - 33.9
     - 5,864.9
     - 65.4
   * - FF
     - ``s_axis_``
     - 266.7
     - 35.0
     - 339.5
     - 103.8
   * - FF
     - ``m_axis_``
     - 242.5
     - 34.1
     - 419.4
     - 39.1
   * - FF
     - ``apb_``
     - 5,746.1
     - 20.2
     - 5,890.6
     - 46.9

.. list-table:: Clock of the neighbours against the reference, least over the three corners (``flow/checks/port_latency.tcl``)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Neighbour of
     - Late by at most
     - Early by at most
     - Binding paths
   * - ``s_axis_``
     - 76.2 ps
     - 35.0 ps
     - late by the input setup at SS (``s_axis_tvalid``), early by the input hold at FF
   * - ``m_axis_``
     - 39.1 ps
     - 34.1 ps
     - late by the output hold at FF (the setup of ``m_axis_tready`` at SS allows 74.0 ps), early by
       the hold of ``m_axis_tready`` at FF
   * - APB master
     - 46.9 ps
     - 20.2 ps
     - late by the output hold, early by the input hold, both at FF

A chip tree that holds every stream neighbour within 34 ps of the reference therefore meets both
streams at every corner. The slacks already keep the 30 ps and 8 ps of uncertainty aside, so the
tolerance is what is left for the chip's skew between the engine's pin and the neighbour's
registers.

Resets
------

Each reset must be held for at least 40 ns (four ``pclk`` periods) with both clocks running. That
length covers the reset's own two-flop synchronizer and the round trip through the other domain's
synchronizer. The resets may be asserted in any order and together. After ``rst_n`` a START is
refused until a WEIGHTS, PARAMS or SCALES packet has been received whole, and a packet that the
reset cut must itself be sent again whole before START (step 1 of the programming sequence).
After ``presetn`` alone a run in progress continues, and software should wait for STATUS.BUSY to
fall before it writes START. The full behaviour of each reset is in the Antakya-STE interface,
section Clocks and resets.

Programming sequence
--------------------

1. Send the WEIGHTS, PARAMS and SCALES packets of the layer on the input stream. The three kinds
   share one weights-valid flag, so a packet that was cut (ERR_SHORT, ERR_LONG or a core reset)
   must be sent again whole before START. Otherwise a complete packet of another kind sets the flag,
   and the START runs on the data that the cut packet left.
2. Send the first input tile as a FEATURES or LATENTS packet.
3. Write TILES with the number of layer-tiles to run, enable the interrupts in IRQ_EN, and write
   START.
4. Send the following input tiles while the engine runs. Each one fills the free bank. While both
   banks are full, the input stream takes the next header and at most one data beat, then holds
   ``s_axis_tready`` low until a bank is released.
5. Take the output blocks from ``m_axis_``. Stalls lose nothing.
6. On DONE, read CYCLES if needed and clear DONE. Any error bit means that a packet was dropped or a
   START was refused. BUSY stays high for about three ``pclk`` cycles after DONE can be read, so
   software must wait for BUSY to fall before the next START, or that START is refused with
   ERR_START.

Timing views
------------

``make views`` writes the hand-off views of both levels from the final databases. The Liberty
views are written by ``write_timing_model`` in one OpenROAD session for each corner, with only
that corner's libraries loaded, from the extracted SPEF and with the clock propagated. Their arcs
therefore hold each level's own clock insertion.

.. list-table:: Views of each level in ``build/views/ste_LEVEL`` (``LEVEL`` is ``engine`` or ``tile``)
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``ste_LEVEL.gds``
     - Layout of the final stage. The engine's has the tile's GDS merged in.
   * - ``ste_LEVEL.lef``
     - Abstract of the die's size with the signal pins, the supply pins where the next level's grid
       meets them (the tile's M6 straps, the engine's M9 straps under its bumps) and obstructions on
       every routing and cut layer that the layout uses
   * - ``ste_LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``ste_LEVEL.v``
     - Final netlist. The engine's instantiates ``ste_tile`` and ``fakeram7_256x256`` as cells.
   * - ``ste_LEVEL.spef``
     - Extracted parasitics of the level's own wires
   * - ``ste_LEVEL_func.sdc``, ``ste_LEVEL_shift.sdc``
     - The constraints of each mode, written by ``write_sdc`` from the final database, with every
       port budget as a number

``build/views/manifest.txt`` lists every file with its size and SHA-256, the commit and the run
that wrote it, and ``build/views/checks.txt`` the verdicts of the checks below. The LEF check
(``flow/checks/lef_check.py``) holds each LEF to the layout: the die's size, every pin at the
layout's place on its planned edge and layer, the supply pins on the planned straps, and an
obstruction on every layer that has shapes. Each SDC is read on the final netlist and on the slow
Liberty view in a one-instance wrapper (``flow/checks/sdc_read.tcl``), with no warning about an
unknown object.

The views are written in the flow mode, in which ``scan_en`` and ``test_mode`` are free and the
functional clocks run. The SDC is read without the port drivers (``ENGINE_VIEW`` and
``STE_VIEW``), because ``write_timing_model`` would otherwise add the clock driver's delay to every
arc. The arcs that this gives are listed below, and they are the same at the three corners.

.. list-table:: Arcs of the engine's views (``flow/checks/integration_figures.py views``)
   :header-rows: 1
   :widths: 55 45

   * - Pins
     - Arcs
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser[0]``, ``m_axis_tready``
     - setup and hold to ``clk``
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - clock to output from ``clk``
   * - ``apb_paddr[11:2]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[14:0]``,
       ``apb_pstrb[1:0]``
     - setup and hold to ``pclk``
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - clock to output from ``pclk``
   * - ``rst_n``, ``presetn``, ``test_mode``
     - setup to ``clk`` and to ``pclk`` (the 1 ns bound on the asynchronous inputs), no hold
   * - ``scan_in[15:0]``, ``scan_in[16]``
     - hold to ``clk`` and to ``pclk`` only
   * - ``scan_out[15:0]``, ``scan_out[16]``
     - clock to output from ``clk`` and from ``pclk``
   * - ``scan_en``
     - none
   * - ``apb_paddr[1:0]``, ``apb_pwdata[31:15]``, ``apb_pstrb[3:2]``, ``s_axis_tuser[3:1]``
     - none (unused inputs, see the interface)

The flow mode times the shift paths at the functional clock, so it sets a false path from
``scan_en`` and a false setup path from ``scan_in``. The engine's views therefore have no arc on
``scan_en`` and only hold arcs on ``scan_in``. Shift mode times both at sign-off against the
2.0 ns budget of every port, so a chip that delivers them within 2.0 ns of the shift clock's
reference meets them. ``test_mode`` is bounded in the flow and shift modes as an asynchronous
input, with 1 ns on the wire from the port and no hold check, like the resets, and the views give
it the same setup arcs to both clocks. Functional mode holds it at 0, so it must be settled before
the first shift clock and held through the whole shift. The tile's views, whose SDC keeps the test
paths in the flow mode, have setup and hold on every input (``scan_en``, ``test_mode`` and
``scan_in`` among them) and clock to output on ``ga_data``, ``ga_valid`` and ``scan_out``.

The constraints carry 5% OCV (early 0.95, late 1.05), 30 ps of setup and 8 ps of hold
uncertainty on both clocks, and a derate of 10% on the SRAM cells, whose Liberty is typical only.
The Liberty arcs hold none of these. A copy of Tile R8's slow view written without the derates,
and another without the uncertainty, came out identical to the delivered view. No port path reaches
an SRAM or a tile (``port_latency.tcl`` lists the cells at the ends of the port paths, which are
registers and a few clock gates), so no arc of the engine's views rests on the SRAM model.

The views are optimistic against the layouts. The view check (``flow/checks/view_check.tcl``, run
by ``make views`` and ``make signoff``) times every port on the final database with its SPEF and
through the Liberty in a one-instance wrapper, under the same constraints, and fails where the two
differ by more than 5 ps. It fails at every corner and mode at both levels (verdicts in
``build/views/checks.txt``, cause in record ``runs/engine-r7-view-check.rst``). At SS in
functional mode 332 of the engine's 392 ports differ, and at FF 297. The view's setup and hold
constraints leave out the 5% derates of the block's own paths, and a derate that the chip sets on
the instance does not reach them. Each output has one clock-to-output arc, built from the late
paths, which hold analysis also uses. At SS the engine's stream inputs come out 34 to 44 ps better
through the view than on the layout (``s_axis_tvalid`` the most), and the hold of
``s_axis_tready`` 90 ps better (50 ps at FF).
``rst_n`` and ``presetn`` come out better by about the clock's insertion delay (544 ps and 104 ps),
because their 1 ns bound ignores the clock latency while the view's recovery arc subtracts it, and
``test_mode`` in shift mode by 419 ps for the same reason. The setup of ``scan_in`` in shift mode
is timed on the layout only, because the view has no setup arc for it. Until the views carry the
derates and separate early and late arcs, the chip must time the engine's ports with that much more
margin, or time the engine from its netlist and SPEF.

The mode SDCs give every port budget as a number, counted from the reference register's arrival at
SS for the late budgets and at FF for the early ones. They are exact for setup at SS and hold at
FF, the checks that sign-off judges. At TT, for setup at FF or for hold at SS the reference moves,
and the budgets are off by up to about 140 ps at the engine. The ``clk`` reference register's clock
arrives 552.7 ps late and 482.3 ps early at SS, and 415.2 ps late and 360.3 ps early at FF.

Figures that rest on the SRAM's typical-only model are estimates. These are the SRAMs' power and
with it the engine's total, and the engine's IR drop. The worst setup path at SS (+37.0 ps) runs
between two registers of the activation root (``u_act_root.read_macro_hi[0]`` to
``bc_data[13]``), but the paths from the read data of ``u_sram_w4`` into the weight root follow
at +37.2 ps, so a slower SRAM would set the engine's setup slack. The hold slack (+12.2 ps at FF, from
``u_input_stream.weights_valid``) and the tile's figures do not involve an SRAM.

Supply
------

The engine has one supply pair, VDD and VSS. Its grid has rails on M1 and M2 and straps on M5 to
M9, and M8 and M9 carry only supply. Tile signals use M2 to M6 and the top's signals M2 to M7, so
the block leaves no layer to the chip over its outline. The abstract obstructs M1 to M9 and the
cut layers between them over the whole width from y = 0.979 um to 383.880 um, and the chip should treat the whole outline as a
routing keep-out, the two thin strips at the south and north edges that the abstract leaves open
included. The chip's signals reach the pins on M4 from outside the west and east edges, and the
supply comes in from the bumps above M9.

The grid's M9 straps run vertically, 1.6 um wide at a pitch of 10 um, 76 of each rail, and its M8
straps horizontally (38 VDD, 39 VSS). The abstract gives as supply pins only the M9 straps that lie
under a bump pad of their own rail, where the chip's bumps land:

.. list-table:: Supply pins in the abstract LEF (``flow/checks/port_map.tcl``)
   :header-rows: 1
   :widths: 12 10 22 16 40

   * - Net
     - Layer
     - Straps
     - Width, pitch (um)
     - Centres (um)
   * - VDD
     - M9
     - 31, vertical
     - 1.6, 10 and 40
     - x = 14.48 to 764.48
   * - VSS
     - M9
     - 30, vertical
     - 1.6, 10 and 40
     - x = 29.48 to 739.48

The IR figure assumes the bump plan of the Engine floorplan document, section Bumps. Each rail has
16 um bump pads on a 50 um grid centred on the die, with the VSS grid offset by half a pitch in
both directions, so that the two rails form a checkerboard. Each pad feeds the grid at five points
4 um apart along every M9 strap of its rail under it. ``flow/scripts/engine_bumps.tcl`` writes these
points from the database, and they stand as the ``[power]`` sources of the engine's sign-off
configuration.

.. list-table:: Bump feed points of the IR figure (``engine_bumps.tcl`` on the final database, ``flow/checks/integration_figures.py bumps``)
   :header-rows: 1
   :widths: 12 18 22 48

   * - Rail
     - Pads
     - Feed points on M9
     - Pads and straps
   * - VDD
     - 128 (16 x 8)
     - 1,240
     - 120 pads over two VDD straps, and the 8 pads of the west column over one (x = 14.48 um)
   * - VSS
     - 105 (15 x 7)
     - 1,050
     - every pad over two VSS straps

The feed points written afresh from the final database equal those of the sign-off configuration.
A 16 um pad covers straps of both rails, its own rail's 5 um either side of its centre and the
other rail's at its centre, so the vias from a pad down to M9 must land on its own rail's straps
only. The IR figure counts only the engine's own current, so it holds only for a package that
feeds the grid at these pads and draws no other block's current through it.

Power and IR drop
-----------------

Sign-off computes power at TT on the testbench's workload run (two layer-tiles back to back, 77.8
us at 1.0 GHz) from the final netlist with its parasitics. Each tile counts with the power of its
own sign-off run on the same workload. Each SRAM counts with the power of its typical Liberty, and
the specification's 4 mW a macro (``macro_mw`` in the limits) is added to it. The SRAM figures are
therefore estimates, and so is the engine's total.

.. list-table:: Power at TT on the workload, from both sign-off reports (``flow/checks/integration_figures.py power``)
   :header-rows: 1
   :widths: 34 20 20 26

   * - Part
     - Power (mW)
     - Leakage (mW)
     - Note
   * - Tiles
     - 280.44
     - 1.236
     - 16 x 17.53 mW (Tile R8)
   * - SRAMs, from their Liberty (estimate)
     - 31.79
     - 1.418
     - 11 macros, typical only
   * - SRAMs, 4 mW a macro (estimate)
     - 44.00
     - 0
     - 11 x 4.0 mW
   * - Top's own cells
     - 26.83
     - 0.169
     - clock tree 7.62, registers 6.04, logic 13.17
   * - Engine (estimate)
     - 383.06
     - 2.822
     - sign-off's figure is 383.06 mW

The static IR drop limit of 3% per rail is shared as 0.5% in the tile and 2.5% in the engine,
because the tile's drop adds to the engine's at the tile's supply pins.

.. list-table:: Static IR drop at TT, from both sign-off reports (``flow/checks/integration_figures.py power``)
   :header-rows: 1
   :widths: 12 28 34 26

   * - Rail
     - Tile (limit 0.5%)
     - Engine, estimate (limit 2.5%)
     - Sum (limit 3%)
   * - VDD
     - 0.37% (2.56 mV)
     - 1.22% (8.54 mV)
     - 1.59%
   * - VSS
     - 0.43% (3.03 mV)
     - 1.25% (8.78 mV)
     - 1.69%

The engine's worst point on both rails is at ``clk_north_2_sram`` (281.2, 232.5 um), at the north
end of the logic channel between the weight SRAMs W2 and W3, so its drop rests on the SRAMs'
estimated power.

Test
----

Scan is full mux-D on SDFH cells, which have only inverting outputs, so each flop inverts the bit
that it passes on. In scan shift both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` at
1, and in functional mode both are held at 0. ``test_mode`` opens every clock gate, and it reaches
nothing but their test enables, 732 of them across the engine and its tiles (76 in the top and 41
in each tile). Chains 0 to 15 are on ``clk``, each a segment of the top,
a lockup latch and the four chains of one tile in the order 0 to 3. The latch is transparent while
``clk`` is low, so the tile's first flop takes the old bit at the edge where the top's last flop
changes, whatever the skew between them. Chain 16 is on ``pclk`` and holds only top flops.

.. list-table:: Scan chains (``flow/checks/scan_chains.tcl`` on the final databases)
   :header-rows: 1
   :widths: 16 10 14 12 20 12 16

   * - Chain
     - Clock
     - Top flops
     - Lockup latches
     - Tile chains
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0 to 13, 15
     - ``clk``
     - 433
     - 1
     - 0 to 3 of tile i
     - 6,009
     - inverted
   * - 14
     - ``clk``
     - 434
     - 1
     - 0 to 3 of tile 14
     - 6,010
     - not inverted
   * - 16
     - ``pclk``
     - 106
     - 0
     - none
     - 106
     - not inverted

The tile's chains 0 to 3 hold 1,395, 1,391, 1,395 and 1,395 flops, every one of the tile's 5,576
flops, and each of them inverts. In every chain, ``scan_out`` is inverted exactly when the chain
holds an odd number of flops.

The longest chain has 6,010 flops, so one load takes 6,010 shift cycles, or 60.1 us at 100 MHz.
At the top, 20 flops are on no chain (18 DFFHQNx1 and 2 DFFHQNx3). They are the synchronizer
and reset synchronizer stages, which the flow keeps out of scan.

Measuring the figures
---------------------

``flow/checks/integration.mk`` runs every script above and prints its figures. Its variables
default to the build folder, as those of the own checks do, and can point at another run:

.. code-block:: text

   make -f flow/checks/integration.mk integration \
     INTEGRATION_ENGINE=RUN/engine/results/asap7/engine/base \
     INTEGRATION_TILE=RUN/tile/results/asap7/tile/base \
     INTEGRATION_VIEWS=RUN/views INTEGRATION_SIGNOFF=RUN/signoff INTEGRATION_LOG=OUT

``make signoff`` runs it as its last step.

For these notes it ran on the build folder of the layouts, with the views that ``make views`` wrote
from them and the reports of both sign-off runs. It took 2 min 16 s on two threads and held at
most 1.3 GB. The port latency runs one OpenROAD session for each corner on the final database, its
SPEF and the tile's Liberty views, and it stops if a loaded net has no parasitics. The power and IR
figures are read from the sign-off reports of both levels, and the power split must add up to
sign-off's total. ``make -f flow/checks/integration.mk integration-tests`` runs each script on a
bad input, and each stopped with its error (the tile's SPEF given for the engine's, the tile's LEF
for the engine's, the engine's database for the tile's, a tile whose first clock gate has its test
enable cut off, the tile's report for the engine's, one feed point moved, and an SDC for a Liberty
view).

Not checked here: the chip-level timing of the engine from its views, and the package's bumps
themselves, which the IR figure only assumes. The view check above compares the Liberty views with
the layouts port by port, and it fails (see Timing views).
