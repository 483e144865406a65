Engine R2b: Engine R2's route again, extracted in a session of its own
======================================================================

Engine R2 was routed by the detailed router without a violation, yet sign-off found 41,826 V1
enclosure misses and 3,139 M2 and M3 corner-spacing misses in its GDS, 4,769 corner-spacing misses
in its rule check and four M2 wires of the database missing from the GDS. Engine R1, routed with the
same settings, had none of them. The one thing that Engine R2 did and Engine R1 did not was its
ECO stage: it ran ``extract_parasitics`` in the fill stage's own session, and that session then
wrote the database from which the final stage and the GDS were made.

The OpenROAD bug report "extract_parasitics corrupts the routing it measures: odb::orderWires()
re-encode is not geometry-preserving" describes this: the extractor re-encodes the wires of every net, and the
re-encoded wires are not the routed ones. The ECO stage (``engine_eco.tcl``) now writes the database
to a scratch file and extracts it in a separate ``openroad`` session, as the tile's final stage
already did; the fill stage's session only reads the SPEF. The same stage also connects the supply
pins of the do-not-touch trunk buffers, which ``global_connect`` skips.

Engine R2b took Engine R2's detailed route (``5_2_route.odb``, unchanged) through the new ECO
stage with its repairs off, the final stage and the GDS, and ran sign-off's layout checks on it
(the ECO stage of commit 63b2db5 without its port-register step, which came later; the rest as
Engine R2).

.. list-table::
   :header-rows: 1

   * - Check
     - Engine R2
     - Engine R2b
   * - routing (rule check)
     - 4,769 corner-spacing, 12 end-of-line
     - pass
   * - lvs
     - 4 M2 wires missing from the GDS
     - pass
   * - grid
     - 20 supply pins of the trunk buffers on no net
     - pass
   * - ir
     - error (trunk buffers' current not countable)
     - pass: 1.19% on VDD, 1.23% on VSS at the bump points (limit 2.5%), estimate
   * - drc
     - 41,826 V1.M2.EN.2, 2,694 M3.S.6, 445 M2.S.6 and a few more
     - pass (601 of 3,003 windows, as in every engine run; 76 minutes on six jobs)

The IR drop counts the SRAMs at their typical-only Liberty's power plus 4 mW a macro, so it is an
estimate. Each of the five checks also failed its item ``pending/*``, since the open rows of Engine
R2 were still listed, and nothing else. The database written by the fill stage shrank from 235 MB to
213 MB and the GDS grew from 164 MB to 171 MB.

ECO repairs on the extracted layout
-----------------------------------

With ``ENGINE_ECO_REPAIR=1`` the same stage repaired Engine R2 on its extracted parasitics
before rerouting. The repairs worked: 62 cells resized and 68 buffers for slew, 208 resized cells
and 5 clones for setup and 133 hold buffers, after which the stage's own timing read:

.. code-block:: text

   before the repairs   setup -83.8 ps (120 endpoints)   hold -21.2 ps (46 endpoints)
   after the repairs    setup  +5.1 ps                    hold +10.1 ps

The new nets were estimated from wire-load models (EST-0027), so these figures still need the
second extraction. The 908 nets to route again went to the detailed router, which did not crash
this time (Engine R2's own attempt had reported 172,483 violations at 10% of its first pass, on the
corrupted wires, and died with signal 11). Its first pass ended with 7,167 violations and its
second with 929, but the third stopped with DRT-1231 (a pin of an untouched net without an access
point, ``u_weight_root.g_gearbox.word_last[209]`` SI) after 71 minutes and 20.4 GB. The ECO's
repairs therefore stay off by default: the stage would need the untouched net's wires removed and a
fresh start on that error, and even then it would cost over an hour at the engine.
