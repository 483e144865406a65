Antakya-STE design review
=========================

The plan was reviewed before design work by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. A second review of the plan added five cases about start, reset and port
timing. Each row gives the failing case, its severity, the fix, and the test or run that covers it.
Bench runs are named as in the testbench (``+test=NAME``). The status of each cover is in the
README's results table and in the pending lists.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - At N = 7 the group of channels 28 to 34 spans both words of a pixel. With one read a cycle
       its 144 conv passes take 32 cycles each, giving 35,584 cycles against 34,286.
     - Serious
     - Word ``2p + h`` lies in macro ``(2p + h) mod 3``, so the two words of a pixel sit in
       different macros and a straddling group reads both in one cycle.
     - Own runs at N = 6, 7 and 8 (``make param``), bit-exact and against 240,000 / N
   * - 2
     - Padding a short last group to N channels needs 1,400 words at N = 7 and 1,320 at N = 6,
       against 1,280.
     - Serious
     - Records hold 32 bits per real channel, and a gearbox at the weight root cuts the packed
       words into records. The five macros then hold the weights exactly for any N.
     - The model's memory map test, and the runs of finding 1
   * - 3
     - A pass counter behind a clock gate gets no edge during a core reset in mid-pass, keeps its
       value, and the next block adds into the wrong ring entries.
     - Serious
     - The clock gate wrapper holds its enable on while its domain's reset is asserted.
     - ``resets_minimum`` and ``resets_traffic`` (a checked layer-tile after a reset from a random state); the four-state
       reset simulation of the netlist
   * - 4
     - A registered ``s_axis_tready`` stays high at the edge where the reset lands, the beat is
       counted upstream and lost, and the rest of the packet is read as a new one.
     - Serious
     - ``s_axis_tready`` is ANDed with the synchronized core reset, packets start with a header
       beat, and the tail of a cut packet is dropped with ERR_NOHDR.
     - ``resets_traffic`` (a core reset in each beat of a packet while the upstream sends)
   * - 5
     - Five beats are in flight on the drain path and nothing below the sequencer stalls, so a
       five-cycle stall of ``m_axis_tready`` loses four beats.
     - Serious
     - An 8-entry output FIFO, with a beat read out of the tiles only against a free entry.
     - ``stalls`` (random and long stalls, every beat checked and counted)
   * - 6
     - A core reset during a status transfer lets ``pclk`` capture a cleared or mixed status, and a
       short core reset during a start lets the core take the start twice.
     - Serious
     - Four-phase handshakes, a synchronized copy of each reset in the other domain, and a minimum
       reset length of four ``pclk`` periods.
     - ``resets_handshake`` (each reset alone in each cycle of a start and of a status transfer)
   * - 7
     - With the tree balanced to the tile clock pins, top registers are clocked about 150 ps
       before the tile flops they feed, against a skew limit of 100 ps.
     - Serious
     - The top's tree reaches each tile pin early by the tile's own insertion delay, taken from
       the tile's timing view.
     - Flat skew and insertion script across both levels; flat hold at FF
   * - 8
     - One feed point per bump reads 2.7% of drop at the engine, against its share of 2.5%. The
       figure is an estimate, since the SRAMs, which have only a typical Liberty, count at 4 mW
       each.
     - Serious
     - Feed points along the M9 straps under each 16 um pad, and the 3% shared as 0.5% in the
       tile and 2.5% in the engine.
     - The ``ir`` check at both levels with those sources
   * - 9
     - If the spare broadcast stage is added without moving the weight reads, tile 0 loads the
       next pass's weights before its swap.
     - Minor
     - One RTL parameter derives the weight read offset from the broadcast depth.
     - An assertion in the tile that every shadow load falls between two swaps, active in every
       bench run
   * - 10
     - The end of a layer-tile costs about 230 cycles, not 100, because the last two norm blocks
       have no convolution to hide their drains.
     - Minor
     - The cycle budget carries the larger tail.
     - ``workload`` (FIGURE cycles)
   * - 11
     - The farthest tile pin is about 860 um of clock wire from the corner, about 350 ps at SS on
       default-width M7, against an estimate of 250 ps.
     - Minor
     - Double-width M7 for the trunk and H-tree, and a budget of 380 ps to the farthest tile pin
       and 200 ps inside a tile.
     - Flat insertion script
   * - 12
     - Each of the 2,926 SRAM inputs needs about 50 ps of hold at every corner, about 14,600
       buffers. Both figures are estimates, since the SRAM's hold constraint comes from its
       typical-only Liberty.
     - Minor
     - The SRAM clock pins hang about 50 ps ahead of the registers that drive them.
     - The top's cell count after hold repair, in its run record
   * - 13
     - With beta = 0 and every x of a pixel within 8 of zero, n = 0 has no normalized square root.
     - Minor
     - A zero flag gives r = 0 and y = 0.
     - ``corners`` (beta = 0 with small x, and zero gamma)
   * - 14
     - A packet one beat short leaves half a word in the packer and shifts every later word.
     - Minor
     - Each kind has a fixed length, the packer clears at every ``s_axis_tlast``, and a bad packet
       is dropped with an error bit and ``apb_irq``.
     - ``malformed`` (each malformed kind followed by a good packet)
   * - 15
     - A weight packet during a layer waits for the busy weight bus, and the latents behind it
       never arrive.
     - Minor
     - Weight, gamma and parameter packets are taken only while no run is active, and one that
       arrives during a run is dropped with ERR_BUSY.
     - ``malformed`` (a weight packet during a layer)
   * - 16
     - In the last norm pass of a block the gather, the normalizer's read and its write of y meet
       on one x buffer in the same cycle.
     - Minor
     - The x buffers are flip-flops with two read ports and one write port.
     - ``workload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - START written while a weight or parameter packet is half received runs the layer on a mix
       of old and new weights, or collides with the weight reads.
     - Serious
     - A weights-valid flag, cleared at each WEIGHTS, PARAMS or SCALES header and by a core reset,
       set at a correct end. START is refused with ERR_START while it is clear.
     - ``malformed`` (START during a WEIGHTS packet)
   * - R2
     - An asynchronously asserted reset drops ``s_axis_tready`` and the clock gate enables inside
       the upstream's setup window, which no timing check covers.
     - Serious
     - Each reset is synchronized on assertion as well as release. The AND on
       ``s_axis_tready`` and the forced clock gate enables use the synchronized reset.
     - Sign-off's crossing check (the raw reset reaches only the synchronizers) and timing of the
       synchronized reset; ``resets_traffic`` and ``resets_handshake``
   * - R3
     - The stream port delays have no stated reference edge. Timed from the ``clk`` pin, the
       engine's port registers, which sit about 580 ps down the tree, cannot meet them.
     - Serious
     - The port budgets count from the mean clock arrival at the port registers, as the SDC states
       with ``at_mean_arrival``. The interface and the integration notes state the requirement on
       the neighbours' clocks.
     - Sign-off's port budget and port skew checks
   * - R4
     - After an APB-only reset during a layer, the old layer's completion is taken as the
       completion of the next START.
     - Serious
     - BUSY follows the synchronized core busy state, START is refused while it is high, and a
       completion is reported only for a start that the APB block sent.
     - ``resets_traffic`` (APB reset during a layer, then START)
   * - R5
     - A core reset during a status transfer clears the payload while the request is still seen
       high on the ``pclk`` side, which then captures a zero count.
     - Serious
     - The core reset clears only the request. The payload registers have no reset and load only
       while the ``pclk`` side is idle.
     - ``resets_handshake`` (core reset in each cycle of a status transfer) and the periphery unit bench
