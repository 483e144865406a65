Engine R7: paths at the SRAM pins
=================================

The engine's eleven SRAMs (``fakeram7_256x256``) have a typical Liberty view only. The engine's
constraints derate the macro's cell delays by 10% early and late (0.90 and 1.10, twice the 5% of
the standard cells), and that derate is all that stands for the slow and fast corners. The macro's
setup and hold constraints and its power come from the typical view as they are. A slack whose
worst path starts or ends at an SRAM pin, and a power or IR drop figure that counts the SRAMs, is
therefore an estimate.

``flow/checks/sram_paths.tcl`` (``make analysis-sram-paths``) times Engine R7 as sign-off does:
``6_final.odb`` with ``6_final.spef``, the tiles as Tile R8's Liberty views and
``flow/engine/engine.sdc`` in functional and shift mode, one corner in each OpenROAD run. It takes
the worst path of every endpoint and counts the endpoints whose worst path ends at an SRAM input
or starts at an SRAM output. An endpoint that lies in two path groups counts once, with its worse
slack. The run read the signed-off build folder of Engine R7 and Tile R8:

.. code-block:: text

   make -f flow/checks/analysis.mk analysis-sram-paths ANALYSIS_ENGINE=<engine results> \
     ANALYSIS_TILE=<tile results> ANALYSIS_LOG=<output folder>

Each of the four runs took 50 to 57 s on two threads and peaked at 1.46 to 1.47 GB.

Results
-------

Slack in ps. "Into" counts endpoints at an SRAM input, "out of" endpoints whose worst path starts
at an SRAM output.

.. list-table::
   :header-rows: 1

   * - Corner, mode, check
     - Endpoints
     - Least slack, all endpoints
     - Endpoints on an SRAM pin (into, out of)
     - Least slack on an SRAM pin
     - Least slack off the SRAMs
   * - SS, func, setup
     - 21,402
     - +20.8, ``u_sram_w4`` ``rd_out[169]`` to ``u_weight_root.wt_data[41]``
     - 3,006 (2,926, 80)
     - +20.8, the same path
     - +25.0, ``u_gather_root.out_data[39]`` to ``u_act_root.bc_data[32]``
   * - SS, func, hold
     - 21,392
     - +44.6, ``partial_shift[2]`` to ``u_input_stream.beat_data[46]`` SI
     - 3,144 (2,926, 218)
     - +77.9, ``u_input_stream.g_pack[0].value[49]`` to ``u_sram_w1`` ``wd_in[49]``
     - +44.6
   * - SS, shift, setup
     - 21,436
     - +361.9, ``rst_n`` to ``u_core_reset_east.stage1``
     - 3,006 (2,926, 80)
     - +9,020.8, ``u_sram_w4`` ``rd_out[169]`` to ``u_weight_root.wt_data[41]``
     - +361.9
   * - SS, shift, hold
     - 21,426
     - +44.6, as in func
     - 3,144 (2,926, 218)
     - +77.9, as in func
     - +44.6
   * - FF, func, setup
     - 21,402
     - +226.0, ``m_axis_tready`` to ``u_output_stream.u_gate_head.u_icg`` ENA
     - 3,348 (2,926, 422)
     - +267.7, ``u_sram_w4`` ``rd_out[169]`` to ``u_weight_root.wt_data[41]``
     - +226.0
   * - FF, func, hold
     - 21,392
     - +14.0, ``u_sequencer.layer_right`` to ``u_sequencer.ga_req[15]`` SI
     - 2,926 (2,926, 0)
     - +21.0, ``u_input_stream.g_pack[2].value[19]`` to ``u_sram_w1`` ``wd_in[147]``
     - +14.0
   * - FF, shift, setup
     - 21,436
     - +595.3, ``rst_n`` to ``u_core_reset_east.stage1``
     - 3,348 (2,926, 422)
     - +9,267.7, the path of SS
     - +595.3
   * - FF, shift, hold
     - 21,426
     - +14.0, as in func
     - 2,926 (2,926, 0)
     - +21.0, as in func
     - +14.0

Every SRAM input (2,926 pins: address, write data and the two enables) is an endpoint at every corner. The
counts and slacks equal sign-off's own slack reports of Engine R7 at SS and FF, which list the 53
endpoints in two path groups twice.

Of the eight worst figures, one rests on the SRAM view: setup at SS in functional mode, the
engine's sign-off figure of +20.8 ps. Its path leaves ``u_sram_w4`` at 511.7 ps, spends 239.8 ps
in the macro's clock-to-output arc (218 ps in the typical view, with the 1.10 derate), and then
705.0 ps in logic to ``wt_data[41]``:

.. code-block:: text

                20.9    2.5  511.7 ^ u_sram_w4.u_macro/clk (fakeram7_256x256)
     1   30.0   20.0  239.8  751.5 v u_sram_w4.u_macro/rd_out[169] (fakeram7_256x256)
     1   29.0   99.0  110.6  862.2 v place22616/Y (BUFx3_ASAP7_75t_L)
   ...
                38.3    1.5 1456.5 v u_weight_root.wt_data[41]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                       20.8   slack (MET)

Without the SRAM paths the least setup slack at SS would be +25.0 ps. A slow-corner view of the
macro would move its 239.8 ps arc by whatever the macro really slows down from TT to SS, which
nothing on this machine gives. The worst hold figures (+44.6 ps at SS, +14.0 ps at FF) and the
shift-mode setup figures end off the SRAMs. Hold into the SRAMs, least +21.0 ps at FF, rests on the
typical hold constraint of the macro, which the delay derate does not touch.

Figures marked as estimates
---------------------------

In the records of Engine R7 (``engine-r7.rst``, ``engine-r7-release.rst``,
``engine-r7-release2.rst``, ``engine-r7-make-signoff.rst``), each figure that rests on the SRAM
view now carries a short note: the setup slack at SS of +20.8 ps, the engine's power (383.0 mW and
the 102.6 mW of the run that counted the tiles at their views) and the IR drop (1.21% to 1.23% VDD,
1.25% to 1.26% VSS). The power check counts each SRAM at its typical view's power on the workload
(2.82 mW a macro at TT, 31.0 mW for the eleven, record ``engine-r7-hold-buffers.rst``) plus the
4 mW a macro that the locked limits add (``[power] macro_mw``), so about 6.9 mW a macro and
75.8 mW in all, and the IR check draws its currents from the same powers.

Shift mode
----------

The first shift-mode run stopped on its own check: 4,308 flop clock pins saw no clock edge. With
``test_mode`` held at 1 by case analysis, OpenSTA passes only the falling edge through an ICG, so
every gated flop dropped out. As in the flat timing check, the case analysis on ``test_mode`` is
replaced by a false path from it, which is exact while ``test_mode`` reaches only ICG test
enables and the tiles' ``test_mode`` pins (91 pins here); the script fails on any other load. The
second run then stopped because the tiles' pins were not yet among the allowed loads. The paths
from the ``test_mode`` port itself are not timed in shift mode by this script.

Bad input
---------

With the engine's SPEF pointed at a file that does not exist
(``ANALYSIS_ENGINE_SPEF=<folder>/missing.spef``), ``make analysis-sram-paths-func-slow`` stopped
with exit status 2:

.. code-block:: text

   sram_paths_func_slow: FAIL input missing: <folder>/missing.spef
   sram_paths_func_slow: failed, see <folder>/sram/sram_paths_func_slow.log

Not checked
-----------

The typical corner was not run (sign-off's TT report of Engine R7 gives +177.8 ps setup and
+42.3 ps hold at the SRAM pins). Paths through the tiles are timed by Tile R8's views, and flat
paths from an SRAM into a tile's flops are not separated out. Nothing here estimates how far a real
slow or fast view of the macro would move any of these figures.
