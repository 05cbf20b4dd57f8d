Runs
====

Every run of the flow that decided something, in order. Slack is at SS for
setup and at FF for hold, in ps, from the flow's own report at the end of the
stage (placement parasitics before the tree, global-route parasitics after
it). Area is the design area (standard cells and macros) reported by the
stage. DRC is the detailed router's count at the end of routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - GR overflow
     - DRC
     - Area (um2)
     - Record
   * - trial-l4
     - synthesis, placement
     - -4,424
     - -36,865,012
     - not read
     - 0
     -
     - 12,388
     - ``trial_synthesis.rst``, ``place_1.rst``
   * - trial-l2
     - synthesis
     -
     -
     -
     -
     -
     - 9,533
     - ``trial_synthesis.rst``
   * - place-2
     - placement
     - +75.0
     - 0
     - not read
     - 0
     -
     - 12,468
     - ``place_1.rst``
   * - cts-1
     - clock tree
     - +73.4
     - 0
     - +9.7
     - 0
     -
     - 12,924
     - ``cts_1.rst``
   * - route-1
     - detailed route, stopped at pin access
     - +60.9
     - 0
     - +10.0
     - 0
     - not reached
     - 12,924
     - ``route_1.rst``
   * - route-2
     - detailed route, stopped at fill
     -
     -
     -
     - 0
     - 2
     -
     - ``route_1.rst``
   * - place-3
     - placement (banks 0.96 um apart)
     - +88.5
     - 0
     - -13.6 (before the tree)
     - 0
     -
     - 12,468
     - ``place_worst_paths.txt``
   * - cts-2
     - clock tree (trunk, H-tree, leaf trees)
     - +8.7
     - 0
     - +2.0
     - 0
     -
     -
     - ``cts_1.rst``
   * - route-3
     - detailed route, fill, GDS, extraction
     - +171.8 (extracted)
     - 0
     - -52.3 (extracted)
     - 0
     - 0
     -
     - ``route_1.rst``, ``routed.png``
   * - signoff-1, signoff-2
     - whole sign-off on route-3
     - +54.8
     -
     - -10.5
     -
     - 6 (KLayout deck)
     - 8,599 cells, 23,823 core
     - ``signoff_1.rst``
   * - rtl-1 to rtl-3
     - sign-off ``rtl`` only, on placed databases
     -
     -
     -
     -
     -
     -
     - ``rtl_1.rst``
   * - cts-A to cts-I
     - clock tree trials on the placed database of place-3
     - +24.7 to +47.0
     - 0
     - +2.0 to +7.9
     -
     -
     - 12,882 to 13,063
     - ``cts_2.rst``
   * - eco-1
     - ECO passes on route-3, routing stopped
     - +54.8
     -
     - +5.1
     -
     - 455,053 (stopped)
     -
     - ``eco_1.rst``
   * - place-4
     - placement, frozen RTL
     - +64.6
     - 0
     - not read
     - 0
     -
     - 12,466
     - ``outline.rst``
   * - cts-3
     - clock tree
     - +71.6
     - 0
     - +9.5
     -
     -
     - 12,898
     - ``cts_2.rst``
   * - route-4
     - detailed route, 5,621 hold buffers at global route
     - +38.2 (global route)
     - 0
     - +18.9 (global route)
     - 0
     - 0
     -
     - ``eco_1.rst``
   * - eco-2, signoff-3
     - ECO without change, finish, whole sign-off
     - +86.5
     -
     - -70.0 (shift)
     -
     - over 19,000 (KLayout deck)
     - 8,966 cells
     - ``signoff_2.rst``
   * - eco-3, signoff-4
     - SRAM clock buffers, 10 hold buffers, routed again, finish, whole sign-off
     - +98.5
     -
     - +4.2
     - 0
     - 0
     - 8,969 cells, 23,830 core
     - ``signoff_2.rst``
   * - finish-5, signoff-5
     - eco-3 with M8 straps over the SRAMs, finish, whole sign-off (SIGNOFF PASS)
     - +98.4
     -
     - +4.2
     - 0
     - 0
     - 8,969 cells, 23,830 core
     - ``signoff_2.rst``, ``pdn_2.rst``
   * - cts-J
     - clock tree on place-4: chains stitched by leaf, SRAM clock buffers in the tree
     - +55.3
     - 0
     - +8.9
     -
     -
     -
     - ``hold_1.rst``
   * - route-J
     - global route and repair after cts-J, margin 7 ps
     - +24.4 (global route)
     - 0
     - +7.2 (global route)
     -
     -
     -
     - ``hold_1.rst``
   * - cts-K, route-K
     - as cts-J, with port heads and SRAM clocks delayed from their leaf heads
     - +21.2, +2.4 (global route)
     - 0
     - +8.9, +6.7 (global route)
     -
     -
     -
     - ``hold_1.rst``
   * - cts-L
     - leaf by leaf balance, stopped after two passes
     -
     -
     -
     -
     -
     -
     - ``hold_1.rst``
   * - cts-M
     - head balance and a one-cell trim of early leaves
     - +16.1
     - 0
     - +8.9
     -
     -
     -
     - ``hold_1.rst``
   * - eco-4
     - ECO stage on route-4 routing only the 36 touched nets
     - +75.6 (extracted)
     -
     - +4.1 (extracted)
     -
     - 0
     -
     - ``eco_2.rst``
   * - views-1
     - hand-off views of finish-5 and their check
     -
     -
     -
     -
     -
     -
     - ``views_1.rst``
   * - place-5
     - placement, flow of bc6352b and of d149de6 (same database)
     - +64.6
     - 0
     - not read
     - 0
     -
     -
     - ``hold_1.rst``
   * - cts-4, route-5
     - chains stitched by leaf, 1,891 and 36 hold buffers
     - +21.2, +2.4 (global route)
     - 0
     - +8.9, +6.7 (global route)
     - 0
     - 0
     -
     - ``hold_1.rst``
   * - eco-5a, signoff-6a
     - flow of bc6352b, block routed again, whole sign-off: equiv, rtl, gatesim, power and ir failed
     -
     -
     -
     -
     - 0
     -
     - ``signoff_3.rst``
   * - eco-5, finish-6, signoff-6
     - flow of d149de6 from a clean build, 22 hold buffers, 40 nets routed again (SIGNOFF PASS)
     - +63.8
     -
     - +5.3
     - 0
     - 0
     - 8,377 cells, 23,830 core
     - ``signoff_3.rst``
   * - signoff-5r
     - ``make signoff`` from a clean checkout of 3470be9 (SIGNOFF PASS, figures of run 5)
     - +98.4
     -
     - +4.2
     - 0
     - 0
     - 8,969 cells, 23,830 core
     - ``signoff_3.rst``
   * - 1v1-a (cts, route, finish), signoff-1v1-a
     - flow of e9b05ec at 813.8 ps; sign-off command at grade 1v1 with the layout and timing checks only: ir failed (VSS 2.0031%)
     - +26.1 extracted, +32.8 sign-off
     - 0
     - +6.0
     - 0
     - 0
     - 8,383 cells, 23,830 core
     - ``grade_1.rst``
   * - 1v1-b1 (cts)
     - output-launch registers on the port heads
     - +2.3
     - 0
     - +9.9
     -
     -
     - 12,721
     - ``grade_1.rst``
   * - 1v1-b (cts, route, ECO extraction)
     - and slow input registers on ordinary heads (flow of 0a1b086 but the capture writer)
     - +53.5 extracted
     - 0
     - +5.2 after the ECO
     - 0
     -
     -
     - ``grade_1.rst``
   * - ir-4, ir-5
     - grid redrawn on the layout of run 6, sign-off power and ir at both grades
     -
     -
     -
     -
     -
     -
     - ``pdn_3.rst``
   * - place-7, cts-7, route-7, eco-7a, signoff-1v1-7a, signoff-1v0-7a
     - flow of 73a9db2 from a clean build (two builds, one per grade, the same databases): electrical failed on one scan link (slew 344 ps against 320)
     - +22.8 (1v1), +113.2 (1v0)
     - 0
     - +5.9
     - 0
     - 0
     - 8,410 cells, 23,830 core
     - ``signoff_4.rst``
   * - eco-7, finish-7, signoff-1v1-7, signoff-1v0-7
     - ECO stage of 5082366 (slew repair on extracted wires) on the same builds, whole sign-off of each grade (SIGNOFF PASS, both)
     - +22.7 (1v1), +113.1 (1v0)
     - 0
     - +5.9
     - 0
     - 0
     - 8,410 cells, 23,830 core
     - ``signoff_4.rst``
   * - release-1v1, release-1v0
     - release run of each grade on the layout of signoff-1v1-7 and signoff-1v0-7 (SIGNOFF PASS, 29 checks each, nothing open)
     - +22.7 (1v1), +113.1 (1v0)
     - 0
     - +5.9
     - 0
     - 0
     - 8,410 cells, 23,830 core
     - ``signoff_4.rst``
   * - trial-8a
     - RTL with 10 of the 17 new clock gates, LVT tree below the heads, through the tree (insertion estimated 409.9 ps at SS from placement, read against the 350 ps limit before the same estimate of 1.1's tree, 400.9 ps, was known; stopped in routing)
     - +0.1
     - 0
     - +7.9
     -
     -
     -
     - ``power_2.rst``
   * - trial-8b
     - the same with the SLVT tree, through the tree (insertion estimated 385.7 ps; stopped in routing for the clean builds)
     - +0.0
     - 0
     - +9.8
     -
     -
     -
     - ``power_2.rst``
   * - place-8a, cts-8a, route-8a, eco-8a, signoff-1v1-8a, signoff-1v0-8a
     - flow of df90ec0 from a clean build (two builds, one per grade), whole sign-off: hold missed by 1.6 ps at FF on one scan input, ``check_clock`` and ``check_floorplan`` failed; standard cells 30.350 mW (1v1) and 27.558 mW (1v0), under their limits
     - +32.6 (1v1), +123.0 (1v0)
     - 0
     - -1.6
     - 0
     - 0
     - 8,470 cells, 23,830 core
     - ``signoff_5.rst``
   * - place-8, cts-8, route-8, eco-8, finish-8, signoff-1v1-8, signoff-1v0-8
     - flow of aee7c39 from a clean build (two builds, one per grade, the same databases), whole sign-off of each grade (SIGNOFF PASS, 28 checks each, lock compared), every project check passing; standard cells 30.349 mW (1v1) and 27.558 mW (1v0)
     - +27.9 (1v1), +118.3 (1v0)
     - 0
     - +8.0
     - 0
     - 0
     - 8,475 cells, 23,830 core
     - ``signoff_5.rst``, ``power_2.rst``
   * - release-1v1-8, release-1v0-8
     - release run of each grade on the layout of signoff-1v1-8 and signoff-1v0-8
     - +27.9 (1v1), +118.3 (1v0)
     - 0
     - +8.0
     - 0
     - 0
     - 8,475 cells, 23,830 core
     - ``signoff_5.rst``
   * - eco-bench-1
     - patched bench of 1.3 on the patched RTL at both grades (16 of 16), its new tests on the RTL of 1.2 (each fails, the controls pass), mutants and coverage of the ECO configuration, the four-state, latency, reset-edge, clock-gate and port checks of the patched RTL
     -
     -
     -
     -
     -
     -
     - ``eco_bench_1.rst``
   * - eco-clamp-1
     - new case ``saturate_edge`` (slope clamped below 2^30) and ``make eco_clamp_edge``: passes on the patched RTL, fails on a copy whose flag is ``overflow`` alone, which the bench of eco-bench-1 passes
     -
     -
     -
     -
     -
     -
     - ``eco_clamp_1.rst``
   * - eco-clamp-2
     - new case ``saturate_edge_low`` (negative slope clamped below 2^30) and test ``saturation_edge`` in the sign-off bench run ``few_peaks,saturation``: ECO bench 16 of 16 at both grades, mutants and coverage as before, ``make eco_clamp_edge`` passes on the patched RTL and fails on the RTL of 1.2 and on three copies of the flag, one of which only the new case catches
     -
     -
     -
     -
     -
     -
     - ``eco_clamp_2.rst``
   * - eco-dev-1
     - ECO edit, hold passes, ECO routing and finish on the final database of 1.2 (start SHA-256 bc70970b...), 15 cells placed and 44 nets routed, 3 hold buffers; sign-off failed to read the netlist (three new nets named as new cells)
     - +11.7 (flow's report, 1v1)
     -
     - +12.4 (flow's report)
     - 0
     - 0
     - 8,478 cells
     - ``eco_3.rst``
   * - eco-dev-2
     - eco-dev-1 with the three cells renamed and the finish stage run again; sign-off of 1v1 passes every check but the record (18 cells added, none moved, removed or resized, 170 nets rerouted), every project check of the ECO layout passing
     - +27.8 (1v1)
     - 0
     - +7.9
     - 0
     - 0
     - 8,478 cells, 23,830 core
     - ``eco_3.rst``
   * - place-9, cts-9, route-9, eco-9, finish-9, signoff-1v1-9, signoff-1v0-9
     - rebuild of release 1.2 inside the final ``make signoff`` of commit adf0a32 (two clean builds, one per grade): final database the same bytes as run 8's (SHA-256 bc70970b...), SIGNOFF PASS with 28 checks each, every project check passing, rows of ``signoff.csv`` unchanged
     - +27.9 (1v1), +118.3 (1v0)
     - 0
     - +8.0
     - 0
     - 0
     - 8,475 cells, 23,830 core
     - ``signoff_6.rst``
   * - eco-1v1-1, eco-1v0-1
     - ECO of release 1.3 on that database in the same builds (start SHA-256 bc70970b..., ECO databases the same bytes at both grades): 18 cells added, none moved, removed or resized, 170 nets rerouted, SIGNOFF PASS with 29 checks each (frozen and goals judged, lock compared), every project check of the ECO layout and the patched RTL passing
     - +27.8 (1v1), +118.2 (1v0)
     - 0
     - +7.9
     - 0
     - 0
     - 8,478 cells, 23,830 core
     - ``signoff_6.rst``
   * - release-eco-1v1-1, release-eco-1v0-1
     - release run of the ECO configuration of each grade on the layout of eco-1v1-1 and eco-1v0-1
     - +27.8 (1v1), +118.2 (1v0)
     - 0
     - +7.9
     - 0
     - 0
     - 8,478 cells, 23,830 core
     - ``signoff_6.rst``
   * - place-10, cts-10, route-10, eco-10, finish-10, signoff-1v1-10, signoff-1v0-10
     - rebuild of release 1.2 inside ``make signoff`` of commit 8b309f9 (two clean builds, one per grade): final database the same bytes (SHA-256 bc70970b...), SIGNOFF PASS with 28 checks each, every project check of 1.2 passing, rows of ``signoff.csv`` unchanged; both builds stopped during the ECO's routing stage, before the ECO's sign-off
     - +27.9 (1v1), +118.3 (1v0)
     - 0
     - +8.0
     - 0
     - 0
     - 8,475 cells, 23,830 core
     - ``signoff_7.rst``
   * - eco-13-rebuild, eco-1v1-2, eco-1v0-2
     - ECO of release 1.3 rebuilt by make from the kept build of 8b309f9 (extraction, hold passes, ECO route, finish); final database SHA-256 8db53b4e6d61..., the recorded prefix; sign-off of 1.3's configuration at both grades, SIGNOFF PASS with 30 checks, figures equal to the rows of ``signoff.csv``
     - +27.8 (1v1), +118.2 (1v0)
     - 0
     - +7.9
     - 0
     - 0
     - 8,478 cells, 23,830 core
     - ``spares_1.rst``
   * - spare-one
     - edit of one spare cluster (cluster 20) on 1.2's final database, for the estimate of rerouted nets: 4 new nets and 136 nets of the start rerouted, 134 of them moved by the router
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - ``spares_1.rst``
   * - spare-edit-1
     - whole spare edit on 1.3's final database (49 clusters, 123 leaves): the detailed router stopped in its third pass with 622 violations left (DRT-1231, no access point on ``is_divide_reg/D``)
     - not reached
     - not reached
     - not reached
     - 0
     - 622
     - not reached
     - ``spares_1.rst``
   * - spare-edit-2, spares-1v1-1, spares-1v0-1, release-spares-1v1-1, release-spares-1v0-1
     - whole spare edit with padding, 56 leaves and the stopped net routed again: 1,568 cells added, 609 nets rerouted (608 by sign-off's count), no hold buffer; SIGNOFF PASS with 29 checks at both grades, every project check of 1.4 passing; release runs SIGNOFF PASS with 30 checks, nothing open
     - +27.7 (1v1), +118.1 (1v0)
     - 0
     - +8.3
     - 0
     - 0
     - 8,687 cells, 23,830 core
     - ``spares_2.rst``
   * - spare-trial
     - trial of a metal-only fix on a copy of 1.4 (three cells of 1.3 moved onto spares, old cells tied), 19 nets edited and 72 rerouted, no cell placed; frozen base layers, equiv, rtl, timing at both grades, routing, DRC, LVS and scan shift passed (SIGNOFF PARTIAL, as ``--only`` gives); not released
     - +26.8 (1v1), +117.2 (1v0)
     - 0
     - +8.2
     - 0
     - 0
     - 8,687 cells, 23,830 core
     - ``spares_3.rst``
   * - fix-bench-1
     - bench of 1.5 on its RTL at both grades (16 of 16), its new tests ``late_start`` and ``capture_flags`` on the RTL of 1.4 (both fail), the bound command check, mutants and coverage of the 1.5 configuration at 1v1, the four-state, latency, reset-edge, clock-gate, clamp, model and port checks of the RTL of 1.5
     -
     -
     -
     -
     -
     -
     - ``fix_1.rst``
   * - rebuild-chain-1
     - make's rebuild of 1.2, 1.3 and 1.4 from an empty build folder (``make spare_layout``), each final database with its recorded digest, in 3 h 18 min; 1.4's is the layout of spares-1v1-1 byte for byte, whose figures these are
     - +27.7 (1v1), +118.1 (1v0)
     - 0
     - +8.3
     - 0
     - 0
     - 8,687 cells, 23,830 core
     - ``fix_2.rst``
   * - fix-edit-1, fix-1v1-1, fix-1v0-1, release-fix-1v1-1, release-fix-1v0-1
     - the fix of 1.5 on the rebuilt 1.4: three spares taken, 16 synchronizer flops to LVT, 12 nets touched and 65 rerouted, no hold buffer; SIGNOFF PASS with 29 checks at both grades, every project check of 1.5 passing; release runs SIGNOFF PASS with 30 checks, nothing open
     - +27.1 (1v1), +117.5 (1v0)
     - 0
     - +8.1
     - 0
     - 0
     - 8,687 cells, 23,830 core
     - ``fix_2.rst``
   * - landing-trial-1
     - the landing stage of 1.6 on the rebuilt final database of 1.2, then the finish stage; 68 landings, bend check passed; frozen table, routing, DRC and LVS passed with a configuration kept outside the repository at 1v0, the goal of no rerouted net failed at 2 (VDD and VSS); not released
     - +102.3 (1v0, finish report)
     - 0
     - +12.4 (finish report)
     - 0
     - 0
     - 8,475 cells, 23,830 core
     - ``landing_1.rst``
   * - rebuild-chain-2
     - make's rebuild of 1.2, 1.3, 1.4 and 1.5 from an empty build folder (``make fix_layout GRADE=1v1``), each final database with its recorded digest; the bend check finds 272 markers on M6 in each final GDS; 1.5's is the layout of fix-1v1-1 byte for byte, whose figures these are
     - +27.1 (1v1)
     - 0
     - +8.1
     - 0
     - 0
     - 8,687 cells, 23,830 core
     - ``landing_1.rst``
   * - landing-1, landing-1v1-1, landing-1v0-1, release-landing-1v1-1, release-landing-1v0-1
     - the landings of 1.6 on the rebuilt 1.5: 68 M6 rectangles on VDD and VSS, no cell or signal wire changed, bend check passed over the whole die; SIGNOFF PASS with 29 checks at both grades, every figure of the record equal to 1.5's; release runs SIGNOFF PASS with 30 checks, nothing open
     - +27.1 (1v1), +117.5 (1v0)
     - 0
     - +8.1
     - 0
     - 0
     - 8,687 cells, 23,830 core
     - ``landing_1.rst``

place-3, cts-2 and route-3 ran the flow of commit 704145e. The earlier runs
used the working flow of the same afternoon. place-4 to eco-3 ran the flow
of the frozen RTL (commits 09df1af to a56ed4b, eco-3 with the ECO passes of
a56ed4b and extraction inside the functional pass). Only the signoff rows
are sign-off runs; their slack is extracted and timed per corner by the
sign-off command.

signoff-6a and signoff-6 ran the same placement and tree, and the fix
between them changed one connection of the stitch after the tree. The
flow stages of both ran at eight threads.

Release 1.0 is commit e9b05ec, signed off by signoff-6 (flow of d149de6).
Release 1.1 signs off grades 1v1 and 1v0 by signoff-1v1-7, signoff-1v0-7,
release-1v1 and release-1v0 (flow of 5082366).
Release 1.2 signs them off by signoff-1v1-8, signoff-1v0-8, release-1v1-8
and release-1v0-8 (flow of aee7c39). Release 1.3 signs them off by
eco-1v1-1, eco-1v0-1, release-eco-1v1-1 and release-eco-1v0-1 (flow of
adf0a32); the eco-dev runs and the final builds ran at eight threads, the
two final builds side by side. The 1v1 trials and the signoff-7 rows ran
their flow stages at eight threads, two runs side by side.
Release 1.4 signs them off by spares-1v1-1, spares-1v0-1,
release-spares-1v1-1 and release-spares-1v0-1 (flow of 87864c3); spare-edit-1 and spare-edit-2 ran at eight threads, spare-one at
four, and the 1.3 rebuild at eight.
Release 1.5 signs them off by fix-1v1-1, fix-1v0-1, release-fix-1v1-1 and
release-fix-1v0-1 (flow of ad50b9d); rebuild-chain-1 and fix-edit-1 ran at
eight threads, and the two grades' sign-off runs side by side at seven
threads each.
Release 1.6 signs them off by landing-1v1-1, landing-1v0-1,
release-landing-1v1-1 and release-landing-1v0-1 (flow of 190d74d);
rebuild-chain-2 and landing-1 ran at eight threads, and the two grades'
sign-off runs side by side at seven threads each.
