Release 1.3: sign-off of the ECO at both grades
===============================================

Release 1.3 is the functional ECO of ``eco_3.rst`` on the final layout of
release 1.2. Each grade had its own whole ``make signoff GRADE=...
SIGNOFF_FLAGS=--record THREADS=8``, started from a clean build of commit
adf0a32 in a clone of its own beside the working checkout, so that the lock
was compared in every run. The command rebuilt release 1.2, signed it off
and ran its project checks, then built the ECO on the rebuilt final
database and signed that off with ``signoff/peel_cfo_eco.toml``. The runs
are signoff-1v1-9 and signoff-1v0-9 for 1.2 and eco-1v1-1 and eco-1v0-1 for
the ECO. Both builds ran side by side from 05:51 to about 09:10.

Rebuild of release 1.2
----------------------

Both clean builds wrote a final database of 1.2 with SHA-256
``bc70970b1df9ebd37f068ab308b391f5b92ed3997cfd6d1aab2500637d54f236``, the
same bytes as the clean builds of runs 1v1-8 and 1v0-8 of the last session
and as the start of the development runs. No checksum of those databases
had been kept, so the comparison with release 1.2 rests on the sign-off
figures, which ``--record`` wrote again into ``signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Row ``peel_cfo-1v1`` (run 1v1-8)
     - signoff-1v1-9
     - Row ``peel_cfo-1v0`` (run 1v0-8)
     - signoff-1v0-9
   * - Cells (synthesized)
     - 54,472
     - 54,472
     - 54,472
     - 54,472
   * - Cell area
     - 8,475.35 um2
     - 8,475.35 um2
     - 8,475.35 um2
     - 8,475.35 um2
   * - Wire length
     - 244,744 um
     - 244,744 um
     - 244,744 um
     - 244,744 um
   * - Setup slack
     - 0.027927 ns
     - 0.027927 ns
     - 0.118327 ns
     - 0.118327 ns
   * - Hold slack
     - 0.008026 ns
     - 0.008026 ns
     - 0.008026 ns
     - 0.008026 ns
   * - Power
     - 71.3736 mW
     - 71.3736 mW
     - 66.5927 mW
     - 66.5927 mW

The rows of both grades are unchanged in ``signoff.csv``. Both runs ended
in SIGNOFF PASS with 28 checks, and every project check of 1.2 passed as
in ``signoff_5.rst``, the port comparison with 1.1, the four-state, latency,
reset-edge and clock-gate benches among them, now run through the scripts
that take the patched sources as an option:

.. code-block:: text

   SIGNOFF PASS peel_cfo-1v1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS peel_cfo-1v0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check_ports: PASS 24 runs equal to rtl/ of 5082366

The ECO
-------

The edit made the same choices as in eco-dev-1 (the same leaves, the same
chain positions) and touched the same 44 nets, the functional hold pass
added three buffers and the shift pass none, and the final ECO databases of
the two builds are the same bytes (SHA-256 ``8db53b4e...``). Both ECO runs
ended in SIGNOFF PASS with the frozen table and the ECO's goals judged, the
lock compared and the pending list empty:

.. code-block:: text

   SIGNOFF PASS peel_cfo_eco-1v1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS peel_cfo_eco-1v0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record. The release
runs that followed compared each figure with it (below).

.. list-table:: The ECO's goals
   :header-rows: 1

   * - Figure
     - Goal
     - eco-1v1-1 and eco-1v0-1
   * - ``cells_added``
     - at most 60
     - 18
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_resized``
     - at most 100
     - 0
   * - ``nets_rerouted``
     - at most 500
     - 170

.. list-table:: Cells added, by purpose
   :header-rows: 1

   * - Purpose
     - Cells
     - Masters
   * - Logic
     - 11
     - OR2x2, AND2x2, AOI22x1, OR3x1, AO21x1 (2), AOI21x1 (2), INVx1 (2),
       AO31x2, all LVT
   * - Scan
     - 4
     - SDFHx1 RVT: ``fit_saturated_reg``, ``status_saturated_reg``,
       ``u_ring_node.status_saturated_reg``, ``u_ring_node.copy_saturated_reg``
   * - Hold
     - 3
     - BUFx2 LVT: ``eco_hold_func_1`` and ``eco_hold_func_3`` on the status
       flop's scan link into ``u_sequencer.table_write_data[81]_reg``,
       ``eco_hold_func_2`` on the link into
       ``u_ring_node.status_saturated_reg``
   * - Clock
     - 0
     - the new flops hang on existing leaf nets

The frozen check kept the ports, the placement of every start cell, the
pins, their order and the outline. ``eco/1_edit.tcl`` lists each logic cell
with its function and nets, and ``make eco_picture`` marks all 18 on the
routed layout (``routed_eco.png``).

Release 1.2 against release 1.3
-------------------------------

Sign-off figures of runs 1v1-9 and 1v0-9 (1.2) and eco-1v1-1 and eco-1v0-1
(1.3). Slack is in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2, 1v1
     - 1.3, 1v1
     - 1.2, 1v0
     - 1.3, 1v0
   * - Setup, func at SS
     - +27.9
     - +27.8
     - +118.3
     - +118.2
   * - Setup, func at FF
     - +180.3
     - +179.6
     - +270.7
     - +270.0
   * - Setup, shift at SS
     - +348.7
     - +348.6
     - +439.1
     - +439.0
   * - Hold, func at SS
     - +25.1
     - +24.8
     - +25.1
     - +24.8
   * - Hold, func at FF
     - +8.0
     - +7.9
     - +8.0
     - +7.9
   * - Hold, shift at FF
     - +8.0
     - +7.9
     - +8.0
     - +7.9
   * - ``core_clk`` insertion, SS / TT / FF
     - 328.0 / 256.0 / 217.1 ps
     - 328.5 / 256.3 / 217.4 ps
     - same layout
     - same layout
   * - ``core_clk`` skew, SS / TT / FF
     - 57.2 / 42.0 / 36.3 ps
     - 57.6 / 42.3 / 36.6 ps
     - same layout
     - same layout
   * - IR drop, VSS / VDD
     - 1.43% / 1.41%
     - 1.43% / 1.41%
     - 1.35% / 1.33%
     - 1.35% / 1.33%
   * - Standard-cell power (limit)
     - 30.349 mW (31.762)
     - 30.351 mW (31.762)
     - 27.558 mW (28.821)
     - 27.560 mW (28.821)
   * - Total power
     - 71.374 mW
     - 71.376 mW
     - 66.593 mW
     - 66.595 mW
   * - Placed cells
     - 57,650
     - 57,668
     - same layout
     - same layout
   * - Wire length
     - 244,744 um
     - 244,937 um
     - same layout
     - same layout

The worst paths of every mode and corner are those of 1.2, each a few
tenths of a ps off where a rerouted neighbour or a heavier leaf moved it:

.. code-block:: text

   setup/func/SS         0.027783 ns  s_axis_tvalid to u_front_end.u_capture_writer.beat_count[4]_reg/D
   output_setup/func/SS  0.031101 ns  core_reset_n_reg/QN to retune_valid
   hold/func/SS          0.024758 ns  scan_in[4] to u_back_end.u_snap.distance[16]_reg/SI
   output_hold/func/SS   0.11558 ns   ring_out_data[38]_reg/QN to ring_out_data[38]
   setup/func/FF         0.17957 ns   cand_ready to u_sequencer.stream_outstanding[0]_reg/D
   hold/func/FF          0.007906 ns  retune_ready to retune_valid_register_reg/D
   output_hold/func/FF   0.053437 ns  ring_out_data[0]_reg/QN to ring_out_data[0]
   setup/shift/SS        0.34857 ns   core_reset_n_reg/QN to u_core_reset_to_ring.first_stage_reg/D
   hold/shift/SS         0.024758 ns  scan_in[4] to u_back_end.u_snap.distance[16]_reg/SI

   grade 1v0
   setup/func/SS         0.11818 ns   s_axis_tvalid to u_front_end.u_capture_writer.beat_count[4]_reg/D
   output_setup/func/SS  0.1215 ns    core_reset_n_reg/QN to retune_valid

No worst path runs through an added cell. The paths through them
(``make eco_paths``, ``eco_paths.txt``) keep at least +17.6 ps of hold at
FF, on the two buffered scan links, and +186.9 ps of setup at SS at 1v1
(the status flop's data input; +277.3 ps at 1v0). The new crossing path,
the held bit into the ring copy, is bounded by the status handshake's
maximum delay with 612.6 ps to spare.

Project checks on the ECO layout
--------------------------------

Each ECO run's ``make signoff`` went on to the project's checks of the ECO
layout and of the patched RTL, with the same lines at both grades but for
the period:

.. code-block:: text

   check_power: PASS grade 1v1: standard-cell power 30.3513 mW, 1.4103 mW under the limit
   check_power: PASS grade 1v0: standard-cell power 27.5598 mW, 1.2612 mW under the limit
   check_floorplan: PASS          (SCAN_DB: chains, balance 1346 1347 1346 1346 1347 1347 1347, 26 gate test enables, 4524 slice sites)
   check_scan: PASS               (8 of 8 chains shifted; 0, 2, 5 and 6 one flop longer)
   core_clk at SS: 9434 sinks with 8 SRAM, insertion 328.5 ps against 350, skew 57.6 ps against 80: PASS
   core_clk at TT: 9434 sinks with 8 SRAM, insertion 256.3 ps against 350, skew 42.3 ps against 80: PASS
   core_clk at FF: 9434 sinks with 8 SRAM, insertion 217.4 ps against 350, skew 36.6 ps against 80: PASS
   check_views: PASS
   compare_lef: PASS, equal shape for shape   (418 pins, 545 shapes, against the 1.2 views of the same build)
   check_vt_mix: PASS
   XPROP PASS, 20 cycles of latency, GATES PASS, check_reset_edges: PASS (patched RTL)
   check_ports: PASS 24 runs, every difference from rtl explained     (make eco_ports)
   64 passed, 0 failed                                                  (make eco_model)

``make eco_clamp_edge`` (``eco_clamp_1.rst``) was added after commit
adf0a32 and is not part of these runs. It passed on the patched sources of
the working checkout and runs in CI.

Release runs
------------

After each ``make signoff``, ``signoff run signoff/peel_cfo_eco.toml -D
grade=... --release`` ran on the same layout in the same clone, with its ``signoff.csv``
rows just written. Both passed with nothing open, the record within 2% of
every figure:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS peel_cfo_eco-1v1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS peel_cfo_eco-1v0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each build took 3 h 12 min to the end of ``make signoff``, and 3 h 31 min
with the release run.

Not checked
-----------

- The DRC deck of the sign-off command examined 52 of the die's 260
  windows, as for 1.2.
- The hold buffers of 1.2 (2,559) were not traced to single buffers; the
  ECO added three of its own.
- The frozen table keeps the ports, placement, pins, pin order and outline;
  the clock tree and the wires outside the 170 rerouted nets were not held
  by it.
