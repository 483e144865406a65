Engine R7 and Tile R8: hold buffers by the path they fix
========================================================

Hold repair (``repair_timing``) runs in the clock tree stage of both levels, again after the
global route, and at the engine once more in the ECO stage. It names every buffer it inserts
``hold<N>``, with the module's path in front inside a module, and no other step of the flow uses
that name. ``flow/checks/hold_buffers.tcl`` (``make analysis-hold-buffers``) finds these buffers
in each level's final database, sorts each by the path it fixes, and adds up their area and their
power at TT on the workload. Nothing in the layout changes. The run read the signed-off build
folder of Engine R7 and Tile R8, with the activity files that sign-off's power check used
(``signoff/tile/activity`` and ``signoff/engine/activity`` of that build):

.. code-block:: text

   make -f flow/checks/analysis.mk analysis-hold-buffers ANALYSIS_ENGINE=<engine results> \
     ANALYSIS_TILE=<tile results> ANALYSIS_ENGINE_ACTIVITY=<engine activity.tcl> \
     ANALYSIS_TILE_ACTIVITY=<tile activity.tcl> ANALYSIS_LOG=<output folder>

The tile's run took 53 s and peaked at 1.18 GB, the engine's 83 s and 2.21 GB, each on two threads.

Finding them
------------

The name is checked against the stage databases beside each final one:

.. list-table::
   :header-rows: 1

   * - Database
     - Tile R8
     - Engine R7
   * - ``3_place.odb``
     - 0
     - 0
   * - ``4_cts.odb``
     - 3,145
     - 12,383
   * - ``5_route.odb``
     - 3,281
     - 12,709
   * - ``6_final.odb``
     - 3,281 (3,144 HB4xp67, 137 BUFx2), in 3,260 chains
     - 12,709 (12,706 BUFx2 LVT, 3 SLVT), in 6,490 chains

Every buffer of a stage database is still in the final one, so the final databases hold 3,145 and
12,383 buffers from the clock tree stages and 136 and 326 from the later repairs. A chain is a run of
hold buffers in series, counted where its driver is not a hold buffer.

The tile's clock tree log reports ``Inserted 3145 hold buffers``, equal to the count by name. The
engine's reports ``Inserted 8542 hold buffers``, while its ``4_cts.odb`` holds 12,383 new
``hold<N>`` instances, numbered 23899 to 36285 with four numbers unused. The engine's hold repair
uses BUFx2 (the tile's uses the HB4xp67 delay cell) and often puts two to eight in series, so the
log's figure appears to count insertions rather than cells. The tool's source is not on this
machine, and this was not confirmed.

Classes
-------

Each buffer's driver is followed upstream and its loads downstream, through buffers and inverters,
to the first other cell or port. The classes, in order of precedence:

- A scan link: the driver is a register output and a load is a scan input (SI, or a lockup latch's
  D). It lies inside one clock-gate branch when the launching and the capturing register hang
  behind the same ICG (or both on the ungated tree), and between branches otherwise.
- Otherwise the fan-out and fan-in cones are followed through logic, up to registers, gates, macros
  and ports. A tile port (at the engine, a tile instance pin) in either cone makes the class tile
  port, then an engine port, then an SRAM pin. What is left is a functional path between registers.

At the tile 3,135 of the 3,281 links are direct (driver and loads are the path's ends), at the
engine 12,309 of 12,709. No cone was cut short.

Power is read with ``report_power`` on the level's final SPEF, the TT views, the level's own
constraints in functional mode and the sign-off activity, set pin by pin (every pin of the design
has an entry). The tile's total of 17.527 mW equals sign-off's tile power. The engine level, the
top's own cells and the eleven SRAMs with the tiles at their views (which carry no power), reads
57.051 mW, of which 31.032 mW are the SRAMs at 2.82 mW each. The SRAMs' power comes from their
typical-only view, so it and every share of the engine's power below are estimates. The flat
figure is the engine level plus sixteen times the tile, 337.490 mW. Sign-off's engine power of
Engine R7 is 383.0 mW, 45.5 mW more; that difference was not traced. The sixteen tiles are taken at
the one tile's activity that sign-off's tile power check reads.

Results
-------

Area is the cells' footprint, power the buffers' own (internal, switching of the net they drive,
leakage), at TT on the workload.

.. list-table:: Tile R8, share of the tile's 17.527 mW
   :header-rows: 1

   * - Class
     - Buffers
     - Area (um2)
     - Power (uW)
     - Share
     - Sixteen tiles: buffers, area, power
   * - scan link inside one clock-gate branch
     - 175
     - 16.90
     - 29.67
     - 0.169%
     - 2,800, 270.37 um2, 474.74 uW
   * - scan link between branches
     - 2,759
     - 279.34
     - 278.69
     - 1.590%
     - 44,144, 4,469.41 um2, 4,459.00 uW
   * - tile port
     - 282
     - 28.40
     - 27.87
     - 0.159%
     - 4,512, 454.43 um2, 445.86 uW
   * - functional path
     - 65
     - 6.23
     - 3.10
     - 0.018%
     - 1,040, 99.61 um2, 49.65 uW
   * - all
     - 3,281
     - 330.86
     - 339.33
     - 1.936%
     - 52,496, 5,293.82 um2, 5,429.25 uW

.. list-table:: Engine R7's own cells, share of the engine level's 57.051 mW (an estimate)
   :header-rows: 1

   * - Class
     - Buffers
     - Area (um2)
     - Power (uW)
     - Share
   * - scan link inside one clock-gate branch
     - 3,081
     - 224.60
     - 229.41
     - 0.402%
   * - scan link between branches
     - 7,693
     - 560.82
     - 282.25
     - 0.495%
   * - tile port
     - 0
     - 0
     - 0
     - 0
   * - engine port
     - 1,113
     - 81.14
     - 29.53
     - 0.052%
   * - SRAM pin
     - 477
     - 34.77
     - 16.12
     - 0.028%
   * - functional path
     - 345
     - 25.15
     - 36.36
     - 0.064%
   * - all
     - 12,709
     - 926.49
     - 593.67
     - 1.041%

Both levels together hold 65,205 hold buffers, 8.66% of the 753,377 cells with the tiles flat,
in 6,220.31 um2, and they draw 6,022.92 uW, 1.785% of the flat 337.490 mW (an estimate, since the
SRAMs' part of it is). Scan links are 57,718 of them (88.5%) with 5,445.4 uW (90.4% of the
buffers' power), and 51,837 of those link registers on different clock-gate branches. The scan
links draw power in functional mode too, because each scan input follows the previous register's
output on every capture.

The other classes, from the listings:

- Engine port: 1,006 of the 1,113 sit between ``s_axis_tdata`` and the input stream's beat
  registers, 29 behind ``scan_in`` and 32 behind ``apb_pwdata``.
- SRAM pin: 463 of the 477 carry write data from the input stream's pack registers. By their first
  load, 274 feed ``u_sram_w1`` and 180 ``u_sram_w0``. The plan's finding 12 had expected about 14,600 at the
  SRAM inputs without the early SRAM clock.
- Tile port: 196 of the tile's 282 follow ``wt_data`` and 68 ``bc_data``.

Per buffer, the tile's HB4xp67 draws 0.10 uW on average and the engine's BUFx2 0.05 uW.

Bad input
---------

With the tile's placed database (``3_place.odb``, which has no hold buffer) as its final database,
``make analysis-hold-buffers-tile`` stopped with exit status 2:

.. code-block:: text

   hold_buffers_tile: FAIL no hold buffer (no instance named hold<N>) in <tile results>/3_place.odb
   hold_buffers_tile: failed, see <folder>/hold/hold_buffers_tile.log

Not checked
-----------

The class comes from the netlist, not from a timing path: a buffer whose cones reach a port or an
SRAM pin counts there even when its worst hold path runs elsewhere, which concerns the 146 tile and
400 engine buffers that are not direct links. The power uses one tile's activity for all sixteen,
and the SRAMs at their typical view. Why the engine's clock tree log counts 8,542 hold buffers
against 12,383 cells was not settled.
