ECO on the routed database
==========================

Sign-off run 1 found hold misses at FF of up to 4.9 ps in ``func`` and
10.5 ps in ``shift``, and the flow had no repair after routing. The flow now
ends routing with a scripted ECO stage (``make eco``):

1. ``flow/6_eco_extract.tcl`` extracts the routed database (OpenRCX with the
   platform's rules) and writes only the SPEF.
2. ``flow/6_eco_hold.tcl`` in the functional mode reads the SPEF for each
   corner, gives each SRAM a clock buffer of its own (see below) and repairs
   hold with a 5 ps margin, scan enable freed as in the rest of the flow.
3. The same script in the shift mode reads the shift SDC and repairs hold
   again.
4. ``flow/6_eco.tcl`` finds the cells that the passes added or moved, and
   when there are any it removes every signal wire and routes the block
   again from a new global route.

Trial on route-3 (eco-1)
------------------------

On the routed database of route-3 the extracted slack before repair equalled
sign-off run 1's functional figures (+54.8 ps setup, -4.9 ps hold), and the
functional pass added 90 hold buffers. Routing only the changed nets did not
work: with the wires of the 180 touched nets removed, the detailed router
reported 455,091 markers in its first pass, and with the guides of the
60,167 untouched nets also removed it still reported 455,053. Both runs were
stopped, and the stage routes the whole block again instead.

Flow of the frozen RTL (eco-2, eco-3)
-------------------------------------

Route-4 (5,621 hold buffers after global route at a 20 ps margin) read
+76.1 ps setup and +7.1 ps hold in the ECO's extraction, so eco-2 changed
nothing, and sign-off run 3 ran on its finish. Run 3 showed three faults of
the stage and of the tree:

- ``routing`` and ``drc`` failed with thousands of corner-spacing and V1
  enclosure markers (2,744 ``Corner_Spacing`` on M3, 18,058 ``V1.M2.EN.2``),
  although the router had ended route-4 with none. Extraction drops the
  router's patches from the database, and eco-2 had extracted in the session
  that wrote the database. Extraction now runs in a session of its own.
- Shift-mode hold missed by 70.0 ps at FF on 160 endpoints, ``scan_en`` into
  the SE pins of core flops, timed from the ring clock's reference pin.
  The first version of the shift pass had made the two clocks asynchronous
  and so did not see these paths. The pass now reads the shift SDC as
  sign-off does.
- Clock-pin slew reached 78.6 ps at TT (limit 60) on 12 registers of the
  candidate table, whose leaf also drove an SRAM clock pin of about 20 fF,
  and that SRAM was the tree's latest sink (340.8 ps, skew 86.1 ps at SS
  against 80 in ``make check_clock``).

Eco-3 ran the corrected passes on route-4:

.. code-block:: text

   eco func: before repair     worst slack max 76.1   worst slack min 7.1
   eco func: u_sequencer.u_table.u_high.u_macro clocked by clock_sram_6 from clknet_0_u_sequencer.u_table.gated_clk
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco shift: before repair    worst slack max 410.2  worst slack min -71.3
   [INFO RSZ-0032] Inserted 9 hold buffers.
   eco shift: after repair     worst slack min 6.3
   [INFO DRT-0199]   Number of violations = 0.

Eight SRAM clock buffers and ten hold buffers went in, and the block was
routed again in 24 minutes on eight threads with no violation. The finish
stage then read +86.3 ps setup and +4.2 ps hold (functional view,
extracted). Eco-3 extracted inside the functional pass, as the stage did
before the fix above; since the block was routed again afterwards, the
patches were not lost in its result.
