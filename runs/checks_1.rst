Project checks on bad inputs
============================

Each of the project's own checks ran once on a broken copy of its input,
to see it fail and name the fault. The good inputs are the databases of
sign-off run 5, built by the flow of commit a632893: ``4_place.odb`` for the
floorplan check and the placed scan check, and ``7_finish.odb`` with
``7_finish.spef`` for the clock, scan and Vt checks. Scripts, benches and RTL
are those of commit 3470be9, which differs from a632893 in documents and
limits only.

Every bad database is a copy of one of those two, written by a short
OpenROAD session (``read_db``, one edit, ``write_db``) outside ``build/``.
Every bad RTL is a copy with one edit. The clock check read the SPEF of run 5
in every case. The floorplan check got its inputs through ``PLACED_DB`` and
``FLOORPLAN_DB`` (the floorplan database of run 5), and the four-state check
read its RTL copy through ``scripts/check_xprop.sh -r``, since ``make xprop``
takes no folder. ``make`` exits with 2 when the script under it fails.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failing lines
     - Exit status
   * - ``make check_floorplan``
     - placed database, capture bank of lane 1
       (``lane[1].u_channel.bank[0]``) mirrored from R0 to MY on its own site
     - ``FAIL macro bank 1 ... MY (30.880 45.120 47.600 87.120) MY, R0 planned``,
       ``check_floorplan: FAIL (1)``
     - 2
   * - ``make check_floorplan``
     - placed database, sliced register
       ``lane[2].u_mixer.u_cordic.iteration[8].u_stage.out_x[9]_reg`` moved
       3 um east of its site
     - ``FAIL slice sites 1 of 4524 registers, first ...out_x[9]_reg 3.00 um off``,
       ``check_floorplan: FAIL (1)``
     - 2
   * - ``make check_floorplan``
     - placed database, chain 3 cut by leaving the SI pin of its 500th flop
       (``lane[2].u_mixer.u_cordic.iteration[6].u_stage.out_y[14]_reg``) open
     - ``FAIL scan chain 3 499 flops on core_clk does not reach scan_out[3]``,
       ``FAIL scan coverage 9077 of 9924 scan flops on a chain``, scan
       balance, and one ``check_setup`` warning in each mode (the open SI
       pin), ``check_floorplan: FAIL (5)``
     - 2
   * - ``make check_clock``
     - finished database, leaf buffer ``clock_sram_6`` of the latest sink
       (table SRAM ``u_high``) swapped from BUFx12f_ASAP7_75t_SL to
       BUFx2_ASAP7_75t_L
     - ``core_clk at SS: insertion 384.5 ps over 350``,
       ``core_clk at SS: skew 138.6 ps over 80``,
       ``core_clk at TT: skew 92.4 ps over 80``, ``check_clock: FAIL``
     - 2
   * - ``make check_clock``
     - finished database, one BUFx2_ASAP7_75t_L added between
       ``clock_sram_6`` and the clock pin of ``u_high`` after extraction
     - ``core_clk at SS: net of clock_sram_6_delay_cell/Y lacks parasitics``
       (at every corner), ``insertion 377.9 ps over 350`` and
       ``skew 131.9 ps over 80`` at SS, ``skew 82.7 ps over 80`` at TT
     - 2
   * - ``make scan``
     - finished database, chain 3 cut as above
     - ``chain 3 FAIL length 1346 core_clk, 2061 of 4102 bits wrong, first
       mismatch after 1346 shifts: expected 0, got 1``,
       ``1 of 8 chains failed the shift``, ``check_scan: FAIL``
     - 2
   * - ``make vt_mix``
     - finished database, 25,366 LVT logic cells swapped to their SLVT twins
       (flops and clock gates kept)
     - ``cells 64753: LVT 38851, SLVT 25902 (40.0%), RVT 0, other 0; limit
       35.0% SLVT``, ``check_vt_mix: FAIL``
     - 2
   * - ``scripts/check_xprop.sh -r``
     - RTL copy in which ``retune_valid`` of ``peel_sequencer`` has no reset
       branch
     - ``XPROP unknown retune_valid = x at core_clk edge 56, 50.172 ns``,
       ``XPROP FAIL 4708 unknown outputs or stimulus faults``, ``FAIL``
     - 1
   * - ``make latency``
     - RTL copy with two register stages added between the rotation CORDIC
       and the decimator of ``peel_mixer_lane``
     - ``measured 22 cycles from capture read to decimator input, limit 21``,
       ``the mixer latency exceeds the limit``, ``FAIL``
     - 2

The first unknown ``retune_valid`` is seen at edge 56 and not earlier
because the port mask holds the output low until the synchronized reset
ends. With one added stage in place of two, the mixer took 21 cycles and
``make latency`` passed, as it must at the limit of 21.

Good inputs
-----------

The logs of sign-off run 5 show every check passing on the same databases,
and the placed scan check ran again.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Passing lines
     - Source
   * - ``make check_floorplan``
     - ``4_place.odb``
     - 40 of 40 items PASS, ``check_floorplan: PASS``
     - run 5
   * - ``make check_clock``
     - ``7_finish.odb``, ``7_finish.spef``
     - ``core_clk at SS: 9431 sinks with 8 SRAM, insertion 324.4 ps against
       350, skew 78.4 ps against 80``, ``check_clock: PASS``
     - run 5
   * - ``make scan``
     - ``7_finish.odb``
     - eight ``chain N PASS`` lines, ``check_scan: PASS``
     - run 5
   * - ``make scan DATABASE=build/flow/4_place.odb``
     - ``4_place.odb``
     - eight ``chain N PASS`` lines, ``check_scan: PASS``, exit status 0
     - this record
   * - ``make vt_mix``
     - ``7_finish.odb``
     - ``cells 64753: LVT 64217, SLVT 536 (0.8%)``, ``check_vt_mix: PASS``
     - run 5
   * - ``make xprop``
     - ``rtl/``
     - ``XPROP PASS``, ``PASS``
     - run 5
   * - ``make latency``
     - ``rtl/``
     - ``measured 20 cycles from capture read to decimator input, limit 21``,
       ``PASS``
     - run 5

What the checks missed
----------------------

Three bad inputs passed, or failed only through another item, and each is
now caught:

- Scan chain file with flops 500 and 900 of chain 3 swapped, against the
  unchanged finished database. ``make scan`` passed with exit status 0,
  because ``scripts/write_netlist.tcl`` took only the count, clock and cell
  type of each listed flop from the file.

  This is now caught. The script traces each flop's SI, and each
  ``scan_out``, back through buffers and inverters and requires the flop
  before it in the file, or the ``scan_in`` port for the first. On the
  swapped file ``make scan`` fails with exit status 2 on ``chain 3 flop
  u_front_end.lane\[1\]...out_z\[12\]_reg shifts from
  'u_front_end.lane\[1\]...out_z\[10\]_reg' in build/flow/7_finish.odb, not
  from u_front_end.lane\[2\]...out_y\[13\]_reg`` and ``check_scan: FAIL``,
  and passes on the file of the database.
- Sink moved after extraction. The earliest register at FF
  (``u_capture_writer.beat_data[94]_reg``) was moved 60 um east and checked
  with the SPEF of run 5. ``make check_clock`` passed with the figures of
  the good database, because the check tested that every tree net is
  annotated but not that the SPEF was extracted from this database.

  This is now caught. ``scripts/check_clock.sh`` extracts the database
  again in a fourth session, with the extraction settings of the finish
  stage, and the SPEF must equal that extraction net by net, with only its
  date line free. File dates are not used, since they mean nothing after a
  checkout. In the moved copy the wires no longer reach the flop's pins, so
  the new extraction leaves the flop off its five nets, and 71 other nets
  differ only in their coupling to those five. The check fails with exit
  status 2 on ``SPEF build/flow/7_finish.spef: 76 of 65415 nets differ from
  an extraction of .../finish_moved_sink.odb, 5 of them in their pins,
  first _06602_ _07325_ _16144_ clknet_leaf_8_clock_head_0_0_net net3485``
  and ``check_clock: FAIL``, while its three corner lines still pass. The
  SPEF of the ECO stage, which was extracted from the routed database,
  fails against ``7_finish.odb`` on its name map and on all 65,415 nets.
  On the good pair the check reads ``SPEF build/flow/7_finish.spef: the
  same as an extraction of build/flow/7_finish.odb, 65415 nets`` and
  ``check_clock: PASS``, in 41 s where it took 38 s before. An empty SPEF
  still selects the placement estimate and is not compared. A change to the
  extraction of the finish stage must be made in the check as well, or
  every SPEF will fail.
- Zoom buffer 1 slid 10 um east along the south edge, orientation kept.
  ``make check_floorplan`` failed on ``FAIL halos 853 cells``, while
  ``PASS macro zoom 1`` held. The macro items tested edge and orientation
  but not the planned site, bank 1 had no position test at all, and bank 3
  was held to the south edge only. A macro slid along its edge before
  placement would therefore have passed, since no cell would sit in its
  halo.

  This is now caught. Each macro item works out its macro's site with the
  rules of the floorplan script, from ``core_margin``, ``bank_channel``,
  ``bank_gap``, ``east_band`` and the size of the master, on a core taken
  ``core_margin`` inside the die. The floorplan database is not used as the
  reference. The lower-left corner of the macro's box must be within one
  step of the manufacturing grid of that site. On the slid buffer the check
  fails with exit status 2 on ``FAIL macro zoom 1 ... MY (145.012 2.160
  161.732 23.760) moved (10.000 0.000) um from its site (135.012 2.160)``,
  ``FAIL halos 853 cells`` and ``check_floorplan: FAIL (2)``. A further copy
  with bank 1 slid 2 um north and table SRAM ``u_high`` 0.5 um east fails on
  ``moved (0.000 2.000) um from its site (30.880 45.120)`` and ``moved
  (0.500 0.000) um from its site (99.792 102.576)``, and the mirrored bank
  still fails on ``MY, R0 planned``. On ``4_place.odb`` all 40 items pass.
  A change to the macro rules of the floorplan script must be made in the
  check as well.

The floorplan check also read ``0 unconstrained endpoints`` when OpenSTA
reports ``There is 1 unconstrained endpoint.``, because its pattern expected
the plural. The item still failed through its count of ``check_setup``
warnings. The pattern now takes both forms.

Checks added since
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failing lines
     - Exit status
   * - ``make check_slices``
     - finished database of run 5, sliced register
       ``u_fine_bin.rotated_x[0]_reg`` moved 2.16 um east
     - ``FAIL slice sites 1 of 4524 registers, first
       u_back_end.u_fine_bin.rotated_x[0]_reg 2.16 um off``,
       ``check_floorplan: FAIL (1)``
     - 1 (the script)
   * - ``make gates``
     - RTL copy without the reset term of the regression's clock-gate enable
     - ``GATES FAIL 160 gate faults`` (an edge held while the reset was
       asserted)
     - 1 (the script)
   * - ``make gates``
     - RTL copy with the vectoring gate's SE held at 1
     - ``GATES FAIL 9880 gate faults`` (an edge passed with the enable, the
       reset and ``scan_en`` low)
     - 1 (the script)
   * - scan stitch logic guard (clock-tree stage)
     - the placed database of flow-6 with the input ``_94598_/A1`` moved
       from ``u_snap.distance[3]_reg/QN`` to another flop's QN, as the first
       version of the stitch after the tree did
     - ``changed 1 _94598_/A1 from u_back_end.u_snap.distance\[3\]_reg/QN to
       u_back_end.u_fine_bin.u_rotator.iteration\[10\]...in_z\[8\]_reg/QN``
       (the stage stops with ``scan stitch: 1 logic inputs changed their
       source``)
     - error in the stage

The clock-gate bench also passes on the RTL for seeds 1 to 9. Its two bad
inputs are the changes of the two mutants that sign-off's draw leaves alive
(see ``doc/design_review.rst``, finding R5). The logic guard was run on its
bad input by a short session that sources the guard's procedure, not by the
stage itself.
