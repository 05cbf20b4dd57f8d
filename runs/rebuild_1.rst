Rebuilds by content
===================

Make compared file dates, and a checkout gives every file the time of the
checkout. A new checkout over a kept ``build/flow`` therefore ran every stage
again, from synthesis to the finish stage, which takes hours. The old
Makefile (saved as ``../Makefile.old``) on a clone of commit 3470be9 over a
copy of the build of sign-off run 5:

.. code-block:: text

   $ make -f ../Makefile.old -q finish
   (exit 1)
   $ make -f ../Makefile.old -n finish
   yosys -q -c flow/1_synth.tcl -l build/flow/1_synth.log
   openroad -no_init -exit flow/2_floorplan.tcl > build/flow/2_floorplan.log 2>&1 || ...
   ...
   openroad -no_init -exit flow/7_finish.tcl > build/flow/7_finish.log 2>&1 || ...

Fix
---

Each stage result now depends on a stamp alone (``2_floorplan.odb.inputs``
for ``2_floorplan.odb``). The stamp holds the SHA-256 of every input file of
the stage and the values of the flow variables that the scripts read
(``DESIGN``, ``LANES``, ``DONT_USE``, ``CLOCK_PERIOD_PS`` and the synthesis
cells). Its rule runs on every call of make, and ``scripts/stamp.sh``
rewrites the stamp only when that content changes, so the stamp keeps its
date through any number of checkouts. The input lists stand together in the
Makefile under ``STAGE INPUTS``. They cover the scripts each stage sources,
``flow/settings.tcl``, ``flow/libraries.tcl``, ``flow/config.mk``, the
constraints, the RTL and the kit files that the flow reads (about 60 MB,
hashed in well under a second).

The earlier stage's database enters through a record
(``2_floorplan.odb.sha256``) that holds its hash and carries its date. The
record is written once after the database changes, so the large files are
not hashed again on every call. A stage that is rerun and gives the same
database leaves the next stamp as it was, and the flow stops there.

Every target name and every recipe line stayed, and the views now depend on
one stamp of their own (``8_views.inputs``). A failing stage leaves no stamp
that says it is current. The stamp is written before the stage runs, so it
stays newer than a database that the failing stage left alone, and
``.DELETE_ON_ERROR`` removes one that the stage had already rewritten. A dry run (``make -n``
or ``-q``) must rewrite a stamp to show its stage as out of date. It keeps
the stamp that it replaced, and the next call puts that back before
comparing, so a change that is undone after a dry run costs nothing.

``THREADS`` is not stamped, because a check run with another thread count
must not rebuild the flow. Tool versions and the recipes themselves are not
stamped either.

A build made before this change has no stamps, and every stage would run
once more. Once such a build is known to match the working tree,
``make -t finish`` writes the stamps and records and marks the databases
current (``make -t finish views`` where the views are kept too). The build
behind sign-off run 5 needs this once.

Checks
------

All runs used a fresh clone of commit 3470be9 with the new ``Makefile`` and
``scripts/stamp.sh`` copied in, ``THREADS=4``, and a full copy (``cp -a``,
dates kept) of the build of sign-off run 5, so the kept build itself was
never written. The first clone took its stamps with ``make -t finish``. Its
build was then moved under a second fresh clone, whose files all carry a
newer date than every database:

.. code-block:: text

   $ make -f ../Makefile.old -q finish
   (exit 1)
   $ make -q finish
   (exit 0)
   $ make finish
   (exit 0)

A call with nothing to do takes 1.7 s.

A comment added to ``flow/6_route.tcl`` brings back the routing stage alone.
Extraction, hold repair and the finish stage follow only when the new routed
database differs, which a dry run cannot know:

.. code-block:: text

   $ make -n finish
   openroad -no_init -exit flow/6_route.tcl > build/flow/6_route.log 2>&1 || ...
   if [ -e build/flow/6_route.odb ]; then sha256sum build/flow/6_route.odb > ...

With the comment removed again, ``make -q finish`` returned 0.

The floorplan stage (14 s) was then run for real. With a comment added to
``flow/2_floorplan.tcl`` it gave a database identical to the kept one
(``a2007581...``), and nothing after it was due. With an ``error`` after
``write_db`` the stage failed and its database was removed:

.. code-block:: text

   Error: 2_floorplan.tcl, 186 floorplan: stopped after write_db
   make: *** [Makefile:80: build/flow/2_floorplan.odb] Error 1
   make: *** Deleting file 'build/flow/2_floorplan.odb'
   $ make -q floorplan
   (exit 1)

An input that is missing stops make before any stage runs:

.. code-block:: text

   make: *** No rule to make target 'flow/3_pdn.tcl', needed by 'build/flow/3_pdn.odb.inputs'.  Stop.

With the tap distance changed to 24 um the database changed
(``b0740e93...``, 1,281 taps in place of 1,142), and ``make -n finish``
listed the power grid stage next. With the original script the floorplan
came back as ``a2007581...``, and ``make -q finish`` returned 0 without
running the power grid stage.

.. list-table::
   :header-rows: 1

   * - Case
     - Old Makefile
     - New Makefile
   * - new checkout over the kept build
     - every stage
     - nothing
   * - comment in ``flow/6_route.tcl``
     - routing to finish
     - routing, then the later stages if the routed database changes
   * - comment in ``flow/2_floorplan.tcl``
     - floorplan to finish
     - floorplan (same database), nothing after it
   * - floorplan stage fails after ``write_db``
     - stage again
     - stage again
   * - change undone after ``make -n``
     - stage again
     - nothing

From a clean clone, ``make place`` ran synthesis, floorplan, power grid and
placement in 5 min 50 s. All four results were identical to those of the
kept build (``1_synth.v`` ``2af4376b...``, ``4_place.odb`` ``8aebdeda...``).
A second ``make place`` ran nothing. ``make test_check_floorplan test_scan``
passed (``check_floorplan: PASS``, 8 of 8 chains), and ``make test_early``
ended in SIGNOFF PARTIAL with 4 checks passed, its best verdict.

Not checked
-----------

- Routing, the ECO stage, the finish stage and the views were not run with
  the new rules, only listed by ``make -n`` and ``make -q``.
- The other CI steps (bench, mutants and coverage, model, four-state and
  latency checks) and ``.ci/run`` as a whole were not run. Their rules did
  not change.
- A file that a stage starts to source must be added to that stage's list,
  or a change to it goes unnoticed.
