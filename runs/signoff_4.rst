Release 1.1: sign-off of both grades
====================================

Release 1.1 signs off grade 1v1 (``core_clk`` at 1,228.80 MHz) and grade
1v0 (1,105.92 MHz) on one layout, built by the flow at 813.8 ps. Each grade
had its own whole ``make signoff GRADE=... SIGNOFF_FLAGS=--record
THREADS=8``, started from a clean build of commit 73a9db2 in a clone of its
own: sign-off runs 1v1-7 and 1v0-7. The two builds wrote every database up
to the final one byte for byte the same (``5_cts.odb``, ``6_route.odb`` and
``7_finish.odb`` compared with ``cmp``), so both grades are judged on the
same layout.

First attempt
-------------

The first sign-off of each build (runs 1v1-7a and 1v0-7a, commit 73a9db2)
failed one check, on four pins of a single net:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 204 s
           fail slew/func/SS: 4 pins over; worst cand_valid_register_reg/SI 0.3439 ns (at most 0.32), _87171_/A 0.3251 ns (at most 0.32)

   Pin                                        Limit        Slew       Slack
   cand_valid_register_reg/SI              0.320000    0.343892   -0.023892 (VIOLATED)
   _87171_/A                               0.320000    0.325073   -0.005073 (VIOLATED)
   _94885_/B                               0.320000    0.323149   -0.003149 (VIOLATED)
   s_axis_tready_register_reg/QN           0.320000    0.323142   -0.003142 (VIOLATED)

The net is ``s_axis_tready_register``'s output, which feeds the handshake
logic and the scan link to ``cand_valid_register``. Both registers are on
port heads, and the stitch after the tree joins registers of one arrival
band, so this link runs from the west edge to the east edge. The repair at
global route left it just inside the limit on the estimated wires, and the
extracted wires put it 24 ps over. Both grades' runs ended the same way
(SIGNOFF FAIL, 26 checks passed, electrical failed), with setup +22.8 ps at
1v1 and +113.2 ps at 1v0, and both were stopped in the project's checks
that follow.

The ECO stage now runs ``repair_design`` at a 10% slew margin on the
extracted parasitics ahead of hold repair (commit 5082366). On that layout
it buffered two nets with four cells. Both builds then ran again from their
ECO stage, since only that stage's script had changed (make rebuilds by
content, so every earlier stage was kept as built from clean), and each ran
the whole sign-off and the project's checks again.

Both runs
---------

Both ended in SIGNOFF PASS with 27 checks passed and the pending list
empty. ``lock`` was not applicable in these two runs, because the clones
stood where no locked copy could be found beside them; ``signoff lock`` in
the working checkout passed, and the release run below compared the lock.
``record`` wrote each grade's 16 figures under its own name
(``peel_cfo-1v1``, ``peel_cfo-1v0``) in ``runs/signoff.csv``. The rows of
``peel_cfo`` there are those of release 1.0 (run 6).

.. code-block:: text

   SIGNOFF PASS peel_cfo-1v1: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS peel_cfo-1v0: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 6, flow of d149de6)
     - 1.1, grade 1v0 (run 1v0-7)
     - 1.1, grade 1v1 (run 1v1-7)
   * - ``core_clk`` period
     - 904.2 ps
     - 904.2 ps
     - 813.8 ps
   * - Setup WNS, every mode and corner
     - +63.8 ps (``cand_valid``, func, SS)
     - +113.1 ps (``retune_valid``, func, SS)
     - +22.7 ps (``retune_valid``, func, SS)
   * - Hold WNS, every mode and corner
     - +5.3 ps (FF)
     - +5.9 ps (FF)
     - +5.9 ps (FF)
   * - Power (workload, TT)
     - 70.8 mW
     - 71.1 mW
     - 76.3 mW
   * - Static IR drop, VSS
     - 1.89% (13.2 mV)
     - 1.35% (9.4 mV)
     - 1.43% (10.0 mV)
   * - Static IR drop, VDD
     - 1.40% (9.8 mV)
     - 1.33% (9.3 mV)
     - 1.41% (9.8 mV)
   * - Cells in the final layout
     - 56,579
     - 56,940
     - 56,940
   * - SLVT share
     - 1.0% (558)
     - 1.0% (575)
     - 1.0% (575)
   * - Cell area
     - 8,377.4 um2
     - 8,410.3 um2
     - 8,410.3 um2
   * - Hold buffers (tree, global route, ECO)
     - 1,891 + 36 + 22 = 1,949
     - 2,109 + 49 + 19 = 2,177
     - 2,177
   * - ``core_clk`` insertion, SS / TT / FF
     - 295.6 / 238.8 / 208.9 ps
     - 297.5 / 241.5 / 211.9 ps
     - 297.5 / 241.5 / 211.9 ps
   * - ``core_clk`` skew, SS / TT / FF
     - 64.0 / 50.8 / 43.6 ps
     - 49.0 / 46.2 / 45.4 ps
     - 49.0 / 46.2 / 45.4 ps
   * - Wire length
     - 233,352 um
     - 241,530 um
     - 241,530 um
   * - Synthesized cells
     - 54,284
     - 54,313
     - 54,313
   * - Die area (goal at most 25,220 um2)
     - 25,219.4 um2
     - 25,219.4 um2
     - 25,219.4 um2

Setup at 1v1 keeps 22.7 ps at the ``retune_valid`` output. The path is the
ready register's clock-to-output (a SDFHx1 with four loads, 137 ps at SS
in the ECO stage's extraction), the reset mask, a buffer and the output
buffer, against the east edge's 490 ps budget. The tree's repair used 2,109
hold buffers, against 1,921 in trial 1v1-b, which had the same clock-tree
script but the grid of release 1.0 and the capture writer before its reset
change (``grade_1.rst``). Which of the two added them was not traced. The ECO stage's four slew buffers are not counted
as hold buffers. Skew fell by 15 ps at SS, and the latest sink is still a
``correct_word`` register.

Worst paths
-----------

From the ``slack`` check of each run (grade 1v1, then the setup lines of
1v0, whose hold lines are the same):

.. code-block:: text

   grade 1v1
   setup/func/SS        0.038037 ns  cand_ready to u_sequencer.stream_outstanding[0]_reg/D
   output_setup/func/SS 0.022735 ns  retune_valid_register_reg/QN to retune_valid
   hold/func/SS         0.022986 ns  u_back_end.u_fine_bin.u_rotator.iteration[10].u_stage.in_z[5]_reg/QN to u_front_end.u_zoom_buffers.buffer[0].u_buffer.write_data[21]_r
   output_hold/func/SS  0.096084 ns  ring_out_data[44]_reg/QN to ring_out_data[44]
   setup/func/FF        0.17102 ns   cand_ready to u_sequencer.stream_outstanding[0]_reg/D
   output_setup/func/FF 0.1566 ns    core_reset_n_reg/QN to retune_valid
   hold/func/FF         0.005862 ns  u_back_end.u_fine_bin.u_rotator.iteration[13].u_stage.out_y[8]_reg/QN to u_back_end.u_vector.stage_y[9]_reg/SI
   output_hold/func/FF  0.047533 ns  cand_data[87]_reg/QN to cand_data[87]
   setup/shift/SS       0.27295 ns   core_reset_n_reg/QN to u_core_reset_to_ring.first_stage_reg/D
   hold/shift/SS        0.022986 ns  (as hold/func/SS)
   setup/shift/FF       0.53918 ns   core_reset_n_reg/QN to u_core_reset_to_ring.first_stage_reg/D
   hold/shift/FF        0.005862 ns  (as hold/func/FF)

   grade 1v0
   setup/func/SS        0.12844 ns   cand_ready to u_sequencer.stream_outstanding[0]_reg/D
   output_setup/func/SS 0.11313 ns   retune_valid_register_reg/QN to retune_valid
   setup/func/FF        0.26142 ns   cand_ready to u_sequencer.stream_outstanding[0]_reg/D
   output_setup/func/FF 0.247 ns     core_reset_n_reg/QN to retune_valid
   setup/shift/SS       0.36335 ns   core_reset_n_reg/QN to u_core_reset_to_ring.first_stage_reg/D
   setup/shift/FF       0.62958 ns   core_reset_n_reg/QN to u_core_reset_to_ring.first_stage_reg/D

Project checks
--------------

Each run's ``make signoff`` went on to the project's checks on the final
layout. Both gave the same lines but for the period that ``check_clock``
read (grade 1v1 shown):

.. code-block:: text

   XPROP PASS
   measured 20 cycles from capture read to decimator input, limit 21
   GATES PASS
   check_reset_edges: PASS
   check_floorplan: PASS                      (placed database)
   check_floorplan: PASS                      (slice sites on 7_finish.odb, 4524 of 4524)
   check_scan: PASS                           (8 of 8 chains, 9924 scan flops)
   core_clk at SS: 9431 sinks with 8 SRAM, insertion 297.5 ps against 350, skew 49.0 ps against 80, mean 269.4 ps, SPEF build/flow/7_finish.spef: PASS
   core_clk at TT: 9431 sinks with 8 SRAM, insertion 241.5 ps against 350, skew 46.2 ps against 80, mean 212.6 ps, SPEF build/flow/7_finish.spef: PASS
   core_clk at FF: 9431 sinks with 8 SRAM, insertion 211.9 ps against 350, skew 45.4 ps against 80, mean 182.4 ps, SPEF build/flow/7_finish.spef: PASS
   check_views_sdc: func mode, clocks core_clk, ring_clk, worst setup slack 21.9 ps, worst hold slack 23.0 ps
   check_views_sdc: shift mode, clocks core_clk, ring_clk, worst setup slack 272.9 ps, worst hold slack 23.0 ps
   compare: 120 of 120 arcs compared, 0 beyond 2.0 ps
   check_views: PASS
   cells 56940: LVT 56365, SLVT 575 (1.0%), RVT 0, other 0; limit 35.0% SLVT
   check_vt_mix: PASS

At grade 1v0 the SDC check of the views read 112.3 ps of setup in the
functional mode and 363.3 ps in the shift mode, and every other line was
the same. Each ``make signoff`` took 64 minutes after its ECO change, with
the two runs side by side.

Views of the two grades
-----------------------

Each run wrote the views of its grade. The LEF and the netlist of the two
are the same byte for byte, the GDS and the SPEF differ only in their time
stamps, and the Liberty values differ by at most 0.0003 ps, since each was
written with its grade's SDC. The LEF of release 1.1 has the size and the
418 pins of release 1.0's LEF (sign-off run 6), each pin the same shape for
shape, VDD and VSS included, compared pin by pin. Its obstructions grew from
13 to 32 rectangles on M8, the supply straps over the SRAMs (``pdn_3.rst``).

Release run
-----------

``signoff run signoff/peel_cfo.toml -D grade=1v1 --release -j 6`` ran on
the layout of run 1v1-7 from a checkout of commit 5082366 with that run's
recorded figures. It compared the lock and held the run to the record, and
nothing was open or left unrun:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS peel_cfo-1v1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run of grade 1v0 (``-D grade=1v0 --release``) on the layout of
run 1v0-7, with that run's recorded figures, ended the same way:

.. code-block:: text

   SIGNOFF PASS peel_cfo-1v0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked
-----------

- The DRC deck examined 52 of the die's 260 windows in each run.
- The final runs took the ECO stage's change on builds that had begun clean
  one commit earlier; make rebuilt from the ECO stage because only that
  stage's script had changed. A ``make signoff GRADE=1v1`` from a clean
  build of commit 5082366, run afterwards, wrote ``5_cts.odb``,
  ``6_route.odb``, ``6_eco.odb`` and ``7_finish.odb`` byte for byte the same
  as run 1v1-7 (``cmp``); its sign-off command had not ended when this
  record was written.
- Power and IR drop rest on 2.5 mW per SRAM and typical-only SRAM views.
