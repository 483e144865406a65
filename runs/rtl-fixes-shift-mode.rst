Two RTL fixes and the shift-mode constraints
============================================

Commits 1b0ffbd and b3d6074 change the engine's RTL in two places and the shift mode of both
levels' constraints. The layouts of release 1.0 (855ffff) are therefore not the layouts of these
sources, and both levels have to be laid out and signed off again. This record gives what was run
for that so far.

Fixes
-----

- A FEATURES or LATENTS packet whose header found its bank full waited in ``S_WAIT`` of
  ``ste_input_stream`` with its tlast beat held in the pin register, so the packet behind it waited
  for a bank release. The state machine now takes a held beat with tlast in ``S_WAIT``, sets
  ERR_SHORT and returns to idle, and keeps ``s_axis_tready`` high for the next packet.
- ``ste_cdc_status`` cleared the core's busy level on the APB reset's ``clk`` copy, so after
  ``presetn`` the ``pclk`` reset synchronizer could release before the busy synchronizer showed
  the running layer again. Only the core reset clears it now. The other ``clk``-side state that the
  APB reset clears (pending errors, pending done, the status request in ``ste_cdc_status``, and the
  start handshake's arming, lock and acknowledge in ``ste_cdc_start``) belongs to a handshake whose
  ``pclk`` half the same reset clears, so it does not describe the core and was left as it is.
- Shift mode held ``test_mode`` at 1 by case analysis, and OpenSTA then passes no usable clock edge
  through the kit's ICG, so the flops behind clock gates had no shift timing. Shift mode now leaves
  ``test_mode`` free and times it as an input, as ``scan_en`` and the scan ports are.

A first try cut ``test_mode`` by a false path in shift mode (1b0ffbd). The tile's sign-off on it
failed two checks, so b3d6074 times ``test_mode`` instead:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
           fail inputs: 1 inputs are cut in every mode (give an asynchronous one a set_max_delay): test_mode
   FAIL  record       15 of 16 items passed
           fail excepted_endpoints: 41, recorded as 0 (within 0.02)
   SIGNOFF FAIL tile (not signed off): 26 passed; failed: constrained, record

Tests
-----

The testbench has a new run, ``bank_wait``, and ``resets_handshake`` now reads STATUS across and
right after an APB reset released at 20 phases of ``pclk`` while a run waits for its input. Both
were built with Verilator on the RTL of 27dc8f5 and failed, then passed on the new RTL:

.. code-block:: text

   before  bank_wait         BENCH FAIL ... s_axis_tready low at a beat that must not wait (input beat 4919, tuser 1, ...)
                             BENCH FAIL ... watchdog: timed out waiting for FEATURES of one data beat with both banks full
   before  resets_handshake  BENCH FAIL ... STATUS read across an APB reset released 0.25 ns before a pclk edge: 0x00000000, expected BUSY alone
                             (and at 0.75, 1.25 and 1.75 ns, where the bench stops at four failures)
   after   bank_wait         BENCH PASS
   after   resets_handshake  BENCH PASS

The first version of the fix still held ``s_axis_tready`` low for one cycle at the next header, and
``bank_wait`` failed on it, which led to the ready term in the fix. The other nine runs passed on
the new RTL. ``make bench-engine`` at 1b0ffbd passed 14 of 14 items and noted that the runs took
43 s in all, over the 40 s that sign-off asks for, measured while the tile's flow and the engine's
synthesis ran beside it. ``make mutants-engine`` passed with the two known survivors (6 and 24).
``make unit-periphery`` passed 25 of 25, and ``make param`` passed at N = 6, 7 and 8.

With b3d6074's constraints, ``signoff --early`` passed its constrained, exceptions and sdc checks on
the engine's netlist and on the tile's placed layout (19 of 19 constrained items at each level).

Tile
----

``make tile-views`` from an empty build folder at 1b0ffbd took 75 minutes on six threads (21:53 to
23:08). The tile's RTL did not change, and the flow reads the constraints in flow mode only, so the
layout is Tile R8 again: the final netlist's SHA-256 (``b0a230a3...``) equals that of the release's
``ste_tile.v``. The rerun that b3d6074 forces (its constraints are part of the synthesis stamp) is
expected to give the same layout.

The tile's own checks at 1b0ffbd passed (scan flush, four-state netlist run, clock tree, routed
floorplan, floorplan, sliced flops), and its view check failed with the counts of release 1.0 (296,
296 and 294 of 298 ports at SS, TT and FF, in both modes). Its sign-off with the false path read
shift hold +7.3 ps at FF and shift setup +9,028 ps at SS, with the worst shift paths now between
gated ring registers (``g_lane[3].u_lane/ring[6][14]`` to ``ring[6][46]`` for hold), and the
functional figures of release 1.0 (setup +28.2 ps, hold +7.3 ps).

With b3d6074's constraints, a standalone OpenSTA session on that final tile in shift mode gave:

.. list-table::
   :header-rows: 1

   * - Paths
     - Hold at FF (ps)
     - Setup at SS (ps)
   * - From ``test_mode`` to the ICG test enables
     - +74.9
     - +9,288
   * - All
     - +7.29
     - +9,028

Engine
------

The engine's flow at 1b0ffbd ran from synthesis into the global route (floorplan to the clock tree
in about 15 minutes) and was stopped there when the tile's sign-off failed, because the change to
the constraints puts the engine back to synthesis. ``make signoff`` at b3d6074 was started at
01:18 from the tile's synthesis on. The tile reached its views at 02:32 (74.2 minutes), again with
the same final netlist. The engine's flow then ran to the end of the global route (03:24, 0
overflow) and was stopped at 03:28 in the detailed route, before the session ended. So the engine
has not been laid out with these sources, and its sign-off, own checks and views have not run.

The tile's sign-off at b3d6074 (``--release``) passed 27 checks and failed one:

.. code-block:: text

   FAIL  record       15 of 16 items passed
           fail exceptions: 3, recorded as 4 (within 0.02)
   SIGNOFF FAIL tile (not signed off): 27 passed; failed: record

The constraints now hold one exception fewer (no case analysis on ``test_mode`` in shift mode), so
``runs/signoff.csv`` records 3 for the tile from this commit on. That sign-off has not been run
again with the new row. Its other figures equal release 1.0's (setup +28.2 ps, hold +7.3 ps, power
17.528 mW), with 22,293 timed endpoints against 22,252. Its own checks passed as before, and its view
check failed with the same counts.

Not run
-------

The engine's flow from the detailed route on, its sign-off, its own checks, its views and the view
check on the new sources; the tile's sign-off with the new record row; the bench's
total time on an idle machine.
