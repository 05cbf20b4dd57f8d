Hold ECO on the routed database
===============================

Sign-off run 1 found hold misses at FF of up to 4.9 ps in ``func`` and
10.5 ps in ``shift`` (scan enable into the SE pins of the ring-clock chain),
and the flow had no repair after routing. The flow now ends routing with a
scripted ECO stage (``make eco``, ``flow/6_eco_hold.tcl`` and
``flow/6_eco.tcl``):

1. Functional pass: the routed database is extracted (OpenRCX with the
   platform's rules), the SPEF is read for each corner, and hold is repaired
   with a margin of 5 ps in the flow's functional view (scan enable freed).
2. Shift pass: the same with the shift constraints, the two clocks
   asynchronous as the specification states.
3. Routing: the cells that the passes added or moved are found against the
   routed database, and when there are any the block is routed again.

Run eco-1 tried the stage on the routed database of route-3 (flow of commit
6b21104), whose tree nets had lost their parasitics (``cts_2.rst``), so its
figures show the mechanics only:

.. code-block:: text

   eco func: before repair    worst slack max 54.8   worst slack min -4.9
   [INFO RSZ-0032] Inserted 90 hold buffers.
   eco func: after repair     worst slack max 54.8   worst slack min 5.1
   eco shift: before repair   worst slack min 5.1
   [INFO RSZ-0033] No hold violations found.

The extracted figures before repair equal sign-off run 1's functional ones
(+54.8 ps setup, -4.9 ps hold), which supports the extraction and the
per-corner SPEF of the stage.

Routing only the changed nets did not work. With the wires of the 180
touched nets removed and a new global route, the detailed router reported
455,091 markers in its first pass. With the guides of the 60,167 untouched
nets also removed, so that only the touched nets had guides (1,257), it
still reported 455,053 markers after 30% of the first pass. Both runs were
stopped. The stage therefore removes every signal wire and routes the block
again when the passes change anything, and leaves the routing as it is when
they do not.
