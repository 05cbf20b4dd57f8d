Release 1.2: sign-off of both grades
====================================

Release 1.2 signs off grades 1v1 and 1v0 of the power-recovery changes
(``power_2.rst``) on one layout, built by the flow at 813.8 ps. Each grade
had its own whole ``make signoff GRADE=... SIGNOFF_FLAGS=--record
THREADS=8``, started from a clean build in a clone of its own beside the
working checkout, so that the lock was compared in every run.

First pair of builds
--------------------

The first two clean builds, of commit df90ec0 (runs 1v1-8a and 1v0-8a),
wrote the same databases and met the power limits with room: 30.350 mW of
standard cells at 1v1 (limit 31.762) and 27.558 mW at 1v0 (limit 28.821).
Setup was +32.6 ps at 1v1 and +123.0 ps at 1v0. Three checks failed:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 202 s
           fail hold/func/FF: -0.001638 ns (at least 0), scan_in[6] to result_gscn[6]_reg/SI; 1 of 20414 endpoints miss, by 0.001638 ns in all
           fail hold/shift/FF: -0.001638 ns (at least 0), scan_in[6] to result_gscn[6]_reg/SI; 1 of 30364 endpoints miss, by 0.001638 ns in all
   core_clk at SS: 9431 sinks with 8 SRAM, insertion 327.6 ps against 350, skew 54.7 ps against 80, mean 306.3 ps, SPEF build/flow/7_finish.spef: FAIL
   core_clk at SS: net of clkbuf_2_3_0_u_back_end.u_fine_bin.candidate_clk/Y lacks parasitics
   FAIL constraints func       read, 0 unconstrained endpoints, 28 names matching nothing, 0 check_setup warnings

- The hold miss is an input path. Sign-off times the ports against the
  register nearest the mean clock arrival of the corner, here a lane's
  ``hold_i[2]_reg`` at 182.1 ps at FF, and ``result_gscn[6]_reg``, the
  first flop of chain 6, sits behind the snap's new gate at 208.7 ps. The
  flow's ECO stage picks its reference across SS and FF together and had
  the path at +5.9 ps, 7.5 ps more than sign-off. The ECO stage's hold
  margin went from 5 to 12 ps.
- The tree stage's leaf pass had moved every register off one leaf buffer
  of the fine bin's candidate gate, which was left driving nothing. Its net
  had no wire, so ``make check_clock`` found no parasitics on it. The tree
  stage now removes buffers without loads (one here).
- The RVT fast views of the simple cells lack timing groups that their
  slow views have, and the 28 warnings about it matched the constraint
  check's pattern for names that match nothing. Only the RVT flop views are
  read now; no stage uses the other RVT cells.

The fixes are commit aee7c39. Both builds started again from clean.

Final runs
----------

The final builds, of commit aee7c39, wrote ``5_cts.odb``, ``6_route.odb``,
``6_eco.odb`` and ``7_finish.odb`` byte for byte the same (``cmp``), so both
grades are judged on one layout. The tree stage removed the one empty leaf
buffer, the ECO stage moved 9,923 of the 9,924 flops to RVT and added 47
hold buffers at the 12 ps margin, and the router left no violation. Both
sign-off runs ended in SIGNOFF PASS with 28 checks passed and the pending
list empty, the lock compared in each:

.. code-block:: text

   SIGNOFF PASS peel_cfo-1v1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS peel_cfo-1v0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check_power: PASS grade 1v1: standard-cell power 30.3488 mW, 1.4128 mW under the limit
   check_power: PASS grade 1v0: standard-cell power 27.5575 mW, 1.2635 mW under the limit

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1, 1v1 (run 1v1-7)
     - 1.2, 1v1 (run 1v1-8)
     - 1.1, 1v0 (run 1v0-7)
     - 1.2, 1v0 (run 1v0-8)
   * - Standard-cell power (limit of 1.2)
     - 35.291 mW
     - 30.349 mW (31.762)
     - 32.023 mW
     - 27.558 mW (28.821)
   * - Total power
     - 76.316 mW
     - 71.374 mW
     - 71.059 mW
     - 66.593 mW
   * - Setup WNS, every mode and corner
     - +22.7 ps (``retune_valid``)
     - +27.9 ps (``s_axis_tvalid`` to the beat count)
     - +113.1 ps
     - +118.3 ps
   * - Hold WNS, every mode and corner
     - +5.9 ps (FF)
     - +8.0 ps (FF, ``retune_ready``)
     - +5.9 ps
     - +8.0 ps
   * - Static IR drop, VSS / VDD
     - 1.43% / 1.41%
     - 1.43% / 1.41% (9.99 / 9.84 mV)
     - 1.35% / 1.33%
     - 1.35% / 1.33% (9.43 / 9.29 mV)
   * - Cells, cell area
     - 56,940, 8,410.3 um2
     - 57,650, 8,475.4 um2
     - same layout
     - same layout
   * - Synthesized cells
     - 54,313
     - 54,472
     - 
     - 
   * - Vt: LVT / SLVT / RVT
     - 56,365 / 575 (1.0%) / 0
     - 47,664 / 63 (0.1%) / 9,923
     - 
     - 
   * - Hold buffers: scan links, ports, SRAM pins, other
     - 92, 545, 321, 1,219 (2,177)
     - 154, 657, 343, 1,405 (2,559)
     - 
     - 
   * - ``core_clk`` insertion, SS / TT / FF
     - 297.5 / 241.5 / 211.9 ps
     - 328.0 / 256.0 / 217.1 ps
     - 
     - 
   * - ``core_clk`` skew, SS / TT / FF
     - 49.0 / 46.2 / 45.4 ps
     - 57.2 / 42.0 / 36.3 ps
     - 
     - 
   * - Wire length
     - 241,530 um
     - 244,744 um
     - 
     - 
   * - Clock gates
     - 9
     - 26
     - 
     - 

Power by unit and by kind, and each change's saving, are in
``power_2.rst``. The LVT tree below the heads put 30.5 ps on the insertion
at SS and the gated leaves 8 ps on the skew; both stay inside the limits.
The latest sink is now a ``table_write_data`` register behind the
sequencer's gate, and the earliest the candidate table's SRAM.

Worst paths
-----------

From the ``slack`` check of each run (grade 1v1; at 1v0 only the setup
lines differ, and only by the period):

.. code-block:: text

   setup/func/SS         0.027927 ns  s_axis_tvalid to u_front_end.u_capture_writer.beat_count[4]_reg/D
   output_setup/func/SS  0.032134 ns  core_reset_n_reg/QN to retune_valid
   hold/func/SS          0.025058 ns  scan_in[4] to u_back_end.u_snap.distance[16]_reg/SI
   output_hold/func/SS   0.11558 ns   ring_out_data[38]_reg/QN to ring_out_data[38]
   setup/func/FF         0.18028 ns   cand_ready to u_sequencer.stream_outstanding[0]_reg/D
   hold/func/FF          0.008026 ns  retune_ready to retune_valid_register_reg/D
   output_hold/func/FF   0.053413 ns  ring_out_data[0]_reg/QN to ring_out_data[0]
   setup/shift/SS        0.3487 ns    core_reset_n_reg/QN to u_core_reset_to_ring.first_stage_reg/D
   hold/shift/SS         0.025058 ns  scan_in[4] to u_back_end.u_snap.distance[16]_reg/SI
   setup/shift/FF        0.57144 ns   core_reset_n_reg/QN to u_core_reset_to_ring.first_stage_reg/D
   hold/shift/FF         0.008026 ns  retune_ready to retune_valid_register_reg/D

   grade 1v0
   setup/func/SS         0.11833 ns   s_axis_tvalid to u_front_end.u_capture_writer.beat_count[4]_reg/D
   output_setup/func/SS  0.12253 ns   core_reset_n_reg/QN to retune_valid

Project checks
--------------

Each run's ``make signoff`` went on to the project's checks on the final
layout, with the same lines at both grades but for the period:

.. code-block:: text

   check_power: PASS grade 1v1: standard-cell power 30.3488 mW, 1.4128 mW under the limit
   XPROP PASS
   measured 20 cycles from capture read to decimator input, limit 21
   GATES PASS
   check_ports: PASS 24 runs equal to rtl/ of 5082366
   check_reset_edges: PASS
   check_floorplan: PASS                      (placed database)
   check_floorplan: PASS                      (slice sites on 7_finish.odb, 4524 of 4524)
   check_scan: PASS                           (8 of 8 chains)
   core_clk at SS: 9431 sinks with 8 SRAM, insertion 328.0 ps against 350, skew 57.2 ps against 80, mean 307.4 ps, SPEF build/flow/7_finish.spef: PASS
   core_clk at TT: 9431 sinks with 8 SRAM, insertion 256.0 ps against 350, skew 42.0 ps against 80, mean 239.0 ps, SPEF build/flow/7_finish.spef: PASS
   core_clk at FF: 9431 sinks with 8 SRAM, insertion 217.1 ps against 350, skew 36.3 ps against 80, mean 201.7 ps, SPEF build/flow/7_finish.spef: PASS
   check_views_sdc: func mode, clocks core_clk, ring_clk, worst setup slack 28.0 ps, worst hold slack 25.1 ps
   check_views_sdc: shift mode, clocks core_clk, ring_clk, worst setup slack 348.7 ps, worst hold slack 25.1 ps
   compare: 120 of 120 arcs compared, 0 beyond 2.0 ps
   check_views: PASS
   cells 57650: LVT 47664, SLVT 63 (0.1%), RVT 9923, other 0; limit 35.0% SLVT
   check_vt_mix: PASS

At grade 1v0 the SDC check of the views read 118.4 ps of setup in the
functional mode and 439.1 ps in the shift mode. The LEF and the netlist of
the two grades' views are the same byte for byte, and the LEF equals
release 1.1's (run 1v1-7) shape for shape: 418 pins and 545 shapes,
obstructions included (``python3 scripts/compare_lef.py``).

Scan keeps its eight chains, their ports and clocks, and the lengths and
``scan_out`` polarity of release 1.1: 501 flops on ``ring_clk`` (inverted),
six of 1,346 and one of 1,347 on ``core_clk`` (true, and inverted for the
last). The order of the flops within the chains changed, since the tree
stage stitches them again by leaf; the views carry the new order.

Clock gates on bad enables
--------------------------

The clock-gate bench checks each of the 26 gates against the load
conditions of the registers behind it, restated from the RTL in its bind,
and against the reset and ``scan_en``. ``tests/clock_gates/bad_enables.sh``
runs it on eleven RTL copies that each lose one term of a new gate's enable
(or, for the status word, gain one), and passes only if the bench fails on
every copy:

.. code-block:: text

   bad_enables: hold: GATES FAIL 0.904 ns ...lane[0].u_mixer.u_hold_check: edge held while a register behind the gate loads
   bad_enables: sequencer: GATES FAIL 0.904 ns ...u_sequencer.u_gate_check: edge held while a register behind the gate loads
   bad_enables: capture: GATES FAIL 1420.184 ns ...u_capture_writer.u_gate_check: edge held while a register behind the gate loads
   bad_enables: status: GATES FAIL 91.304 ns ...u_status_check: edge passed with no register behind the gate to load
   bad_enables: peak: GATES FAIL 0.904 ns ...u_peak.u_gate_check: edge held while a register behind the gate loads
   bad_enables: snap: GATES FAIL 5589.432 ns ...u_snap.u_gate_check: edge held while a register behind the gate loads
   bad_enables: channel: GATES FAIL 0.904 ns ...lane[0].u_channel.u_gate_check: edge held while a register behind the gate loads
   bad_enables: zoom: GATES FAIL 1579.288 ns ...u_zoom_buffers.u_gate_check: edge held while a register behind the gate loads
   bad_enables: candidate: GATES FAIL 2071.064 ns ...u_fine_bin.u_candidate_check: edge held while a register behind the gate loads
   bad_enables: tail: GATES FAIL 5321.848 ns ...u_back_end.u_tail_check: edge held while a register behind the gate loads
   bad_enables: solver: GATES FAIL 3.616 ns ...u_regression.u_solver_check: edge held while the reset was asserted
   bad_enables: PASS, the bench failed on all 11 copies

The failures at 0.904 ns come at the first checked edge, from the random
state that the bench starts in; the first failure after the reset was not
looked for in those four copies.

Mutants
-------

Both runs caught 28 of 30 mutants of the whole draw and 19 of 20 of the
control draw (bars 85% and 70%). Three survive:

- 18: the reset of the peak interpolation's ``done`` lost. In reset its
  next value is ``linear_done || flat``, both of them reset registers, so it
  is 0 from the second edge of any reset on, and no port and no test of the
  project sees it. The draw of 1.1 did not hold it.
- 20: a clock gate's test enable stuck at 1, as in 1.1; ``make gates``
  catches it ("edge passed with the enable, the reset and scan_en low").
- 103: the lanes' dumped sums load at every edge of their gate, the
  ``cand_start`` edges too. The value is overwritten at the next ``last``
  before any lane writes it on, so no port shows it. The clock-gate bench
  now checks that those registers change only at ``last`` (commit
  9ca7d47), and fails on this mutant, 1,495 faults from 0.9 ns on.

Release runs
------------

``signoff run signoff/peel_cfo.toml -D grade=1v1 --release -j 6 --out
build/signoff/release`` ran in the clone of run 1v1-8, on its layout and
with its recorded figures, and ``-D grade=1v0`` in the clone of run 1v0-8.
Each compared the lock and held the run to its record, and nothing was
open or left unrun:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS peel_cfo-1v1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS peel_cfo-1v0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The recorded figures of both runs are the rows ``peel_cfo-1v1`` and
``peel_cfo-1v0`` of ``signoff.csv``; those of release 1.1 are in the same
file at commit 4f9df81.

CI
--

``.ci/run`` on a clean clone of commit 9d94238 passed 13 of 13 steps in 19
minutes.

Not checked
-----------

- The DRC deck examined 52 of the die's 260 windows in each run.
- Power and IR drop rest on 2.5 mW per SRAM and typical-only SRAM views.
- The check added for mutant 103 came after the final builds' commit, so
  their ``make gates`` ran without it; it passed on the same RTL by itself.

