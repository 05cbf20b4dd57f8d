Release 1.6: M6 landings at the supply via stacks
=================================================

The fault
---------

The kit's deck marks every inner corner of the merged M6 shapes (rule
M6.AUX.3, "M6 may not bend"). The grid stage adds M8 straps over the banks
(``flow/sram_straps.tcl``) and stands each on a stack of three vias at an M5
strap: ``VIA56_7_1_78_78``, ``via6_7_120_1600_7_1_78_78`` and
``via7_8_120_1600_7_1_78_78``. On M6 the V5 array's pad is 0.046 x 0.522 um
and the V6 array's pad 0.054 x 0.500 um, about one centre, so their union is
a cross with four inner corners. pdngen draws a DRCFILL rectangle over both
pads in its own stacks (64 of them over the banks), and those are clean. The
68 stacks of the added straps have none.

The sign-off command runs the deck in 52 of the die's 260 windows of 10 um,
and none of the sign-off runs of releases 1.2 to 1.5 drew a window with one
of these stacks. The grid script is part of the frozen flow of 1.2, so the
layouts of 1.2 to 1.5 all carry the crosses.

Check
-----

``make bends`` (and ``eco_bends``, ``spare_bends``, ``fix_bends``,
``landing_bends`` for the later releases) runs ``scripts/check_bends.py`` on
the final GDS. It takes the deck's bend rules of M4 to M7 and their layers
from the kit's deck file and runs them over every shape of the die, in about
5 seconds. The other rules of the deck are not run over the whole die: on the
grid database alone, streamed with ``flow/gds.py``, the whole deck had not
passed line 322 of its 561 after 15 minutes, and that run was stopped.

The check against the kit's deck, on a 10 um window cut from the streamed
grid database at (0, 13) to (10, 23) um, before and after the landings:

.. list-table::
   :header-rows: 1

   * - Window
     - The kit's deck
     - ``check_bends.py``
   * - grid of 1.2
     - M6.AUX.3 16, V4.M5.AUX.2 2, V5.M6.AUX.2 7, V7.M8.AUX.2 7, M8.S.8 1,
       M9.S.8 1
     - M6.AUX.3 16
   * - grid of 1.2 with the landings
     - V4.M5.AUX.2 2, V5.M6.AUX.2 7, V7.M8.AUX.2 7, M8.S.8 1, M9.S.8 1
     - none

The other rules in that window are ones that the sign-off command counts as
markers of stock blocks. Over the whole grid database the check found 272
markers, all on M6, four at each of the 68 stacks, and none on M4, M5 or M7.
Its self-test (``make test_bends``, a CI step) passes a clean stack and fails
the crossed pads (4 markers), a width step on M4 (2) and a deck without the
rules.

Fix
---

Releases 1.2 to 1.5 stay as they are. Release 1.6 is a metal-only ECO on the
final database of 1.5 (``landing/1_landings.tcl``, ``landing/landing.mk``).
It groups the vias of VDD and VSS by origin, and where the pads of a group on
one routing layer cross and no shape of the net covers their bounding box, it
adds that box as a DRCFILL shape, as pdngen does. The flow's finish stage
then writes the views. No cell, signal net or via changes, so the ECO runs
no extraction, hold pass or routing. Its configuration,
``signoff/peel_cfo_landing.toml``, freezes the netlist, base layers,
placement, pins, pin order, outline, clock tree and every layer but M6
against 1.5, with goals of no cell added, removed, moved or resized and
exactly two nets rerouted, the supply nets VDD and VSS (see the trial below).

.. figure:: landing.png

   The supply via stack at (2.46, 17.96) um in the final GDS of 1.5 (left)
   and of 1.6 (right), written by ``make landing_picture``
   (``landing/picture.py``): the merged M6 outline in white over the V5
   cuts and the M5 and M7 straps. In 1.5 the V5 and V6 pads step at four
   inner corners, one of them the marker at (2.437, 17.710) um; in 1.6
   one rectangle covers both.

On the grid database the stage added 68 rectangles, all on M6 and
0.054 x 0.522 um, and the bend check of the result passed:

.. code-block:: text

   landings: VSS on M6 at (13.260, 84.268) um, 0.054 x 0.522 um
   landings: VSS on M6 at (18.660, 84.268) um, 0.054 x 0.522 um
   landings: 68 added
   check_bends: PASS 0 markers of 4 rules over the whole layout (199.584 x 126.360 um)

Trial on the final layout of 1.2
--------------------------------

The layout of 1.5 was not yet rebuilt, so the script ran once on the final
database of 1.2 (rebuilt with its recorded digest ``bc70970b...f236``), with
the flow's finish stage after it, into ``build/landing_trial/flow``. A copy
of 1.2's configuration with the frozen table and two goals of 1.6, kept
outside the repository, judged it with ``--only frozen,goals,routing,drc,lvs``
at 1v0 (run landing_trial-1v0, SIGNOFF FAIL, on the goals alone):

.. code-block:: text

   landings: 68 added
   check_bends: PASS 0 markers of 4 rules over the whole layout (199.584 x 126.360 um)
   PASS  frozen       26 of 26 items passed, 166 s
   PASS  lvs          7 of 7 items passed, 188 s
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed, 668 s
           note: the deck ran on 52 of the die's 260 windows; --seed draws others
   FAIL  goals        1 of 4 items passed, 0 s
           fail nets_rerouted: 2 (at most 0)

The frozen table held every layer but M6, the netlist, placement, pins,
outline and clock tree, and the wire length stayed 244,744 um. The
sign-off command counted two nets as rerouted. The script changes the
shapes of VDD and VSS alone and no signal wire moved, so these are the two
supply nets, and the goal of 1.6 is now exactly 2.
The other two goal items that failed, the bench's cycle count and the die
area, come from checks that ``--only`` left out.

Rebuild of 1.2 to 1.5
---------------------

Make rebuilt the chain from an empty build folder at eight threads (``make
fix_layout GRADE=1v1``), each final database with its recorded digest, and
the bend check ran on each final GDS:

.. list-table::
   :header-rows: 1

   * - Release
     - Final database
     - Built
     - ``make bends`` and kin
   * - 1.2
     - ``bc70970b...f236`` as recorded
     - 85 min from the grid stage
     - 272 markers of M6.AUX.3, none on M4, M5 or M7
   * - 1.3
     - ``8db53b4e...9aa1`` as recorded
     - 61 min
     - 272 markers of M6.AUX.3, none on M4, M5 or M7
   * - 1.4
     - ``be6b9449...6e38`` as recorded
     - 31 min
     - 272 markers of M6.AUX.3, none on M4, M5 or M7
   * - 1.5
     - ``90cc643b...0a9e`` as recorded
     - 33 min
     - 272 markers of M6.AUX.3, none on M4, M5 or M7
   * - 1.6
     - ``4fdb3194...b7b6``
     - 4 min (``make landing_layout``)
     - none

The landing stage on 1.5 added 68 rectangles, all on M6, and the finish
stage's report read a worst setup slack of +8.7 ps and hold of +12.4 ps,
as 1.5's.

Sign-off
--------

Each grade had its own ``signoff run signoff/peel_cfo_landing.toml -D
grade=... --record`` on the layout above (flow of commit 190d74d), both
side by side at seven threads each. The rows ``peel_cfo_landing-1v1`` and
``peel_cfo_landing-1v0`` of ``signoff.csv`` come from them, and each of
their 16 figures equals the row of 1.5 (``peel_cfo_fix-1v1`` and
``peel_cfo_fix-1v0``) to the digits written.

.. code-block:: text

   PASS  frozen       26 of 26 items passed, 248 s       (netlist, base layers, ports, placement, pins, pin order, outline,
                                                         clock tree, and the layers M1-M5, M7-M9, V0-V9: 0 changes each)
   PASS  equiv        6 of 6 items passed, 175 s         (9929 of 9929 registers' next states proved equal)
   PASS  drc          3 of 3 items passed, 1226 s        (ran 258 rules; 0 violations; 52 of the die's 260 windows)
   PASS  goals        9 of 9 items passed, 0 s           (cells_added 0, removed 0, moved 0, resized 0, nets_rerouted 2)
   SIGNOFF PASS peel_cfo_landing-1v1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS peel_cfo_landing-1v0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

At 1v0 the goals have 8 items: the period is a goal of grade 1v1 alone,
since 1v0's period is the locked limit itself.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5 (fix-1v1-1, fix-1v0-1)
     - 1.6 (landing-1v1-1, landing-1v0-1)
   * - Setup, 1v1 / 1v0
     - +27.1 / +117.5 ps
     - +27.1 / +117.5 ps
   * - Hold, both grades
     - +8.1 ps
     - +8.1 ps
   * - Power, 1v1 / 1v0
     - 71.6 / 66.8 mW
     - 71.6 / 66.8 mW
   * - Standard-cell power, 1v1 / 1v0
     - 30.552 / 27.742 mW
     - 30.552 / 27.742 mW
   * - Static IR drop at 1v1, VSS / VDD
     - 1.43 / 1.41%
     - 1.43 / 1.41%
   * - Static IR drop at 1v0, VSS / VDD
     - 1.35 / 1.33%
     - 1.35 / 1.33%
   * - ``core_clk`` insertion, SS / TT / FF
     - 330.4 / 256.8 / 217.6 ps
     - 330.4 / 256.8 / 217.6 ps
   * - ``core_clk`` skew, SS / TT / FF
     - 59.1 / 42.5 / 36.7 ps
     - 59.1 / 42.5 / 36.7 ps
   * - Wire length
     - 247,340 um
     - 247,340 um

The landings add metal to VDD and VSS over vias that already joined the
straps, so no resistance of the supply path changes, and the drop is the
same to the reported digits.

Project checks
--------------

``make landing_signoff`` runs these after the sign-off command; here they
ran one by one on the same layout (``make landing_... GRADE=...``):

.. code-block:: text

   check_power: PASS grade 1v1: standard-cell power 30.5522 mW, 1.2094 mW under the limit
   check_power: PASS grade 1v0: standard-cell power 27.7419 mW, 1.0791 mW under the limit
   check_floorplan: PASS                    (196 spare flops listed off the chains, 4524 sliced registers on their sites)
   check_bends: PASS 0 markers of 4 rules over the whole layout (199.584 x 126.360 um)
   scan shift: PASS                         (8 chains, every bit right)
   check_vt_mix: PASS                       cells 59236: LVT 49066, SLVT 63 (0.1%), RVT 10107
   check_sync_flavour: PASS 16 synchronizer flops LVT and dont_touch
   core_clk at SS: 9630 sinks with 8 SRAM, insertion 330.4 ps against 350, skew 59.1 ps against 80: PASS
   core_clk at TT: 9630 sinks with 8 SRAM, insertion 256.8 ps against 350, skew 42.5 ps against 80: PASS
   core_clk at FF: 9630 sinks with 8 SRAM, insertion 217.6 ps against 350, skew 36.7 ps against 80: PASS
   check_views: PASS                        (each grade: LEF pins, GDS pins and labels, SDC of both modes, Liberty
                                            against flat timing: 120 of 120 arcs compared, 0 beyond 2.0 ps)
   compare_lef: PASS, equal shape for shape (each grade: 1.5's LEF of 418 pins and 545 shapes against 1.6's)

The views of each grade (``make landing_views``) were compared with 1.5's
(``make fix_views``), file by file: the LEF, netlist, SDC files, scan chain
list and slice files are equal byte for byte; each Liberty view differs in
its comment line alone, which names the database that it was written from,
and the SPEF in its date line alone. The GDS differs by the 68 landings.
A chip that holds 1.5 takes 1.6 with the new GDS and nothing else.

Release runs
------------

After the rows were written, each grade's ``signoff run
signoff/peel_cfo_landing.toml -D grade=... --release`` ran on the same
layout, both side by side. Both passed with nothing open, each of the 16
figures measured equal to its recorded value:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS peel_cfo_landing-1v1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS peel_cfo_landing-1v0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Other windows
-------------

The sign-off command's deck reads 52 of the die's 260 windows of 10 um in a
run, and ``--seed`` draws others. On the layout of 1.6, fifteen more runs of
``signoff run signoff/peel_cfo_landing.toml -D grade=1v1 --only drc --seed
N`` (N = 1 to 15, each with its own ``--out``, three side by side at five or
six threads; ``make -j3 landing_drc_seeds GRADE=1v1`` runs them at five)
each passed the drc check: every wire and cell of the database
in the GDS, the 258 rules run, 0 violations, and 24,149 to 27,685 markers
in the rules that stock blocks also break, which the command does not
judge. ``landing/drc_windows.py`` places each run's window cuts by the
centre of their small shapes; over the draw of landing-1v1-1 and the
fifteen seeds it finds 176 distinct windows. Two windows with one centre
square count once, so this is a lower bound, and the rest of the die, 84
windows or fewer, had the bend rules alone.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 454 to 558 s       (each of seeds 1 to 15)
   drc_windows: 176 distinct windows in 16 runs

Not checked
-----------

- No whole ``make signoff`` of 1.6 from a clean checkout. The layouts of
  1.2 to 1.5 were rebuilt from an empty build folder with their recorded
  digests, but their own sign-off runs and project checks did not run on
  that rebuild; their bytes equal those that those runs signed off.
- The layouts of 1.2 to 1.5 keep the 272 markers (``signoff/pending``);
  they are frozen releases and are not changed.
- In the windows that no draw read (84 of 260 or fewer), only the deck's
  bend rules of M4 to M7 ran; the deck's other rules were not run there.

