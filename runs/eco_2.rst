ECO routing of the touched nets
===============================

The ECO stage now keeps the routed database's wires and routes again only
the nets that the hold passes touched. Until now it removed every signal wire
and routed the whole block again, because the one trial of a partial route
(eco-1) had stopped at 455,053 markers.

Cause of the eco-1 markers
--------------------------

Eco-1 routed in the session that had extracted the block, and eco-3 wrote
its hold passes' database (``6_eco_shift.odb``) from a functional pass that
still extracted. Extraction rewrites the wires and drops the router's
patches. The DEF of both databases was written and the shapes compared for every
routed net (segments merged along their tracks, vias and patches):

.. list-table::
   :header-rows: 1

   * - Database
     - Routed nets with route-4's shapes
     - Patches (``RECT`` in the nets)
   * - route-4, ``6_route.odb``
     - 65,379 of 65,379
     - 91,554
   * - eco-3, ``6_eco_shift.odb``
     - 0 of 65,379
     - 0

To confirm it, the touched nets' wires were removed from eco-3's hold passes'
database as it stands and routed with the same global route. The
router's first iteration counted markers on the untouched wires, as in
eco-1, and was stopped at 90%:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 474508 violations.
       Completing 90% with 1046553 violations.

On route-4's own wires the same iteration had 108 violations at 30% and
ended with 263 (eco-4 below).

The stage therefore reads the routed database and takes only the netlist and
the placement from the hold passes' database:

- The fill is removed. Cells that the hold passes added, resized or moved
  are placed as in their database, new nets are created, and every pin whose
  net differs is connected again. The stage then compares the pins of every
  net, with the master, location and orientation of their cells, against the
  hold passes' database and stops if any differs. A copy of the stage without
  the pin step stopped there with ``36 nets differ``.
- A net is touched when that comparison differed before the changes. Only the
  touched nets lose their wires.
- ``global_route`` skips every net that has a detailed wire, so it routes the
  touched nets alone and the other nets keep their guides. In a new session
  ``global_route -start_incremental`` and ``-end_incremental`` found no
  changed net (``rerouting 0 nets``), since the changes were made by earlier
  sessions, so they are not used.
- The detailed router runs as before. If it stops with an error (DRT-1231 on
  a net that was not touched, for example) or ends with violations, the
  stage fails. A run with ``ECO_FULL_ROUTE=1`` then removes every signal
  wire and routes the block again, as the stage did before.

The full route first followed within the same session. That was tried once
with the incremental route cut short (``-droute_end_iter 1``). The check
fired (``eco: 82 violations after the incremental route``), but the second
``detailed_route`` then reported the same 82 markers, M1 and M2 spacing
between clock nets and the rails, through 60 iterations (31 min 39 s). A new
session's ``check_drc`` found none of them in 4 um windows around five of
these markers, while it found 2,090 in one such window of eco-3's hold
passes' database. The router evidently keeps the first run's markers, so the
full route is now a run of its own.

Eco-4
-----

Eco-4 ran the stage on route-4's routed database and eco-3's hold passes'
database (8 SRAM clock buffers and 10 hold buffers) on six threads. Two
earlier runs of the same steps gave the same wires on every net.

.. code-block:: text

   eco: 18 cells added, 0 changed, 0 removed, 36 nets touched
   [INFO GRT-0014] Routed nets: 36
   [INFO DRT-0267] cpu time = 00:22:01, elapsed time = 00:03:41, memory = 2724.70 (MB), peak = 2757.16 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 263.
   [INFO DRT-0267] cpu time = 00:53:10, elapsed time = 00:09:26, memory = 20266.24 (MB), peak = 21345.71 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 82.
   [INFO DRT-0267] cpu time = 00:49:35, elapsed time = 00:08:48, memory = 20537.55 (MB), peak = 21767.69 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 75.
   [INFO DRT-0195] Start 3rd guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 01:48:10, elapsed time = 00:19:31, memory = 20512.21 (MB), peak = 21849.24 (MB)

The first ``DRT-0267`` line closes pin access. ``GRT-0014`` comes from a run
of the same global route with ``-verbose``.

Of the 65,456 nets that were not touched, 65,405 kept exactly the shapes of
route-4, compared on every net in the DEF as above. The router changed 51
nets by at most 1.4 um of wire each: 29 clock nets that carry the tree's
non-default rules (the heads, the gated clocks and the first level below
them), one leaf net of the regression clock and 21 logic nets.

The time fell far less than the number of nets. Pin access still covers
every cell, and iterations 0 and 1 still visit the whole die, about 9 minutes
each on six threads whatever the number of nets. The router's CPU time fell
from 2 h 58 min (eco-3) to 1 h 48 min. A trial that also removed the guides
of the untouched nets ran iteration 0 at the same pace as the first run of
the stage (108 violations at 30% after about 2 min 46 s) and was stopped.

Timing of the result, extracted in a session of its own and read for each
corner in the functional mode as the finish stage does:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
   * - route-4, before the ECO
     - +76.1
     - +7.1
   * - eco-3, block routed again
     - +86.3
     - +4.2
   * - eco-4, touched nets routed again
     - +75.6
     - +4.1

The worst setup endpoint is the output ``cand_valid`` in route-4 and in
eco-4 (arrival 629.0 and 629.3 ps). The new route of eco-3 had happened to
shorten that path.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * -
     - eco-3 (block routed again)
     - eco-4 (touched nets only)
   * - Nets routed again
     - 65,492
     - 36
   * - Untouched nets with their old wires
     - none
     - 65,405 of 65,456
   * - Threads
     - 8
     - 6
   * - Pin access, elapsed
     - 2 min 28 s
     - 3 min 41 s
   * - Detailed route, elapsed (CPU)
     - 24 min 15 s (2 h 58 min)
     - 19 min 31 s (1 h 48 min)
   * - Violations by iteration
     - 11,465, 1,136, 635, 14, 0
     - 263, 82, 75, 0
   * - Peak memory
     - 21.7 GB
     - 21.8 GB

Not checked
-----------

- No sign-off run (DRC, LVS, antennas) has read eco-4's database. The router's
  own count is the only check of its wires.
- Timing in the shift mode was not read.
- DRT-1231 did not occur, so the fallback has not run on that error. The
  full route as a run of its own (``ECO_FULL_ROUTE=1``) ran once on eco-4's
  inputs and ended clean (violations 11,590, 1,156, 583, 40, 6, 6, 0, and
  27 min 59 s of detailed routing on six threads). The stage's error on
  leftover violations was seen only as the count of the cut-short run above.

Eco-5, in sign-off run 6
------------------------

Sign-off run 6 ran the stage as committed in d149de6, whose fallback still
followed in the same session. The fallback was not needed:

.. code-block:: text

   [INFO RSZ-0032] Inserted 11 hold buffers.      (functional pass, extracted hold -4.2 ps)
   [INFO RSZ-0032] Inserted 11 hold buffers.      (shift pass, extracted hold -73.3 ps)
   eco: 22 cells added, 0 changed, 0 removed, 40 nets touched
   [INFO DRT-0199]   Number of violations = 109.
   [INFO DRT-0199]   Number of violations = 105.
   [INFO DRT-0199]   Number of violations = 105.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:25:41, elapsed time = 00:20:15, memory = 19540.63 (MB), peak = 21392.87 (MB)

The sign-off command read the result: ``routing``, ``drc`` (52 of 260
windows) and ``lvs`` passed, and hold ended at +5.3 ps (``signoff_3.rst``).
The change of the fallback to a run of its own came after run 6. On the
path that run 6 took, both versions remove the same wires and run the same
global and detailed route.
