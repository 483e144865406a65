Engine R1 sign-off: the first whole run at the engine
=====================================================

We ran ``signoff run signoff/engine.toml -j 6`` on the final database and GDS of Engine R1 (the
layout of commit 3f7a6d8's scripts) with the configuration and constraints of commit 1bbf868. That
commit lists the 24 unread inputs under ``[[allow]]`` and makes the paths from ``scan_in`` false in
functional mode, so these verdicts are the layout of Engine R1 judged by the newer constraints. The
run took 74 minutes, 60 of them in the DRC windows. It ended in SIGNOFF FAIL.

Most of the checks that failed did so only on their own pending rows, written before the run. In
substance the engine passed lock, size, design, bench, coverage, mutants, structure, crossings,
placement, grid, macros, parasitics, power, IR drop (with the 1,240 VDD and 1,050 VSS bump points),
LVS, gatesim, corners, sdc, constrained, exceptions and goals (antenna does not apply to the kit).
The flow's own drop analysis had read 4.66% on VDD with its own feed points. Sign-off's, fed at
the bumps, read 1.18% on VDD and 1.21% on VSS (8.48 mV worst) and passed against 2.5%. Power on
the workload came to 382.85 mW, each tile counted at its own 17.52 mW. These drop and power
figures are estimates, since they count the SRAMs at their typical-only Liberty's power (plus
4 mW a macro in sign-off's).

What failed in substance:

.. code-block:: text

   slack       setup/func/SS: -0.090156 ns, u_input_stream.g_pack[3].value[43]$_DFF_P_/QN to
               u_sram_b2.u_macro/wd_in[235]; 120 of 21166 endpoints miss
               hold/func/FF: -0.015432 ns, ... to u_weight_root.g_gearbox.word_prev[183]$_DFF_P_/SI
               hold/shift/SS: -0.042491 ns, scan_in[2] to ...g_dequant[7].u_dequant.out_act[7]$_DFF_P_/SI
   electrical  slew/func/SS: 281 pins over; worst place21750/A 0.567 ns (at most 0.32)
               capacitance/func/SS: 1 pins over; worst _51942_/Y 29.71 fF (at most 23.04)
   clocks      port_skew/func/SS/clk: 0.068016 ns (at most 0.05), u_output_stream.m_axis_tlast
               slew/func/TT: 74.902 ps (at most 60); 9 of 7035 pins over
   routing     rules/Rect_Only/M4: 3, all on clk_trunk_0_clk at 3.561 93.216 um
   drc         M4.AUX.3 and M4.W.3, 2 each, at (3.55, 93.22): the same spot
   equiv       macros: 64 of 7161 macro inputs differ: g_tile[*].u_tile/scan_in[*]
   rtl         outputs: s_axis_tready; registers: 896 of 7043 differ; macros: 101 of 7161
   record      runs/signoff.csv has no row for engine

The setup misses all end on SRAM write data. The SRAMs' clocks arrive 45 to 80 ps ahead of the
registers that drive them, as planned for the read path, and the extracted wires cost the write
path a further 80 ps that the estimate at global routing did not show (-11.7 ps there). These
slacks (-90.2 ps at worst) and the 80 ps are estimates, since the SRAM's setup time comes from its
typical-only Liberty. The -11.7 ps is an estimate only if its path starts at an SRAM, which its
record does not show. The slew misses are nets that the estimate also got wrong. The routing and
DRC misses are one spot, where the wide trunk wire meets a small repeater that the tree builder's
net repair had put on the trunk.

The equivalence with the synthesized netlist holds for every register and output. Its only miss
is the tiles' scan inputs, which the stitching wires into the chains and which the check compares
with scan_en at 0. The comparison with the RTL fails on matching: 839 registers found no partner.

Fixes taken into the next run (Engine R2): the trunk and H-tree nets are do-not-touch and the tree
builder's net repair is off, so no repeater lands on them; the design repairs keep 20% of the slew
and capacitance limits; the flow repairs the hold of the scan inputs; and an ECO stage before the
fillers repairs slew, capacitance, setup and hold on extracted parasitics and routes the changed
nets and the nets of leftover violations again. Leaf clusters are at most 30 um across, against
the clock slew at TT.
