Sign-off run 6 and the reproduction of run 5
=============================================

Sign-off run 6 is a whole ``make signoff SIGNOFF_FLAGS=--record`` of the
flow of commit d149de6 from a clean build: synthesis, floorplan and power
grid as before, placement (place-5), the clock tree with the chains
stitched again by leaf and the SRAM clock buffers (cts-4), routing
(route-5), the ECO stage with its route of the touched nets (eco-5),
finish, the sign-off command and the project's own checks. It ended in
SIGNOFF PASS, 28 checks passed and the pending list empty, and every
project check passed. Its figures are in ``runs/signoff.csv``.

A first run of commit bc6352b failed ``equiv``, ``rtl``, ``gatesim``,
``power`` and ``ir`` on one register:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 381 s
           fail registers: 1 of 9925 registers' next states differ from the synthesised netlist: u_back_end.u_snap.distance[2]_reg
   ERROR power        0 of 1 items passed, 525 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL 151940.252 ns results: retune word differs

The stitch after the tree had walked back from ``scan_out[3]`` through a
repair buffer (``load_slew3974``) that also fed the logic of
``distance[2]``, and moved that buffer's input to the new chain's tail. The
walk now stops at a buffer that drives anything else, and the stitch
compares the source of every logic input before and after and stops the
stage on a difference (``runs/checks_1.rst``). The other 23 checks of that
run passed, and its layout gave the same clock figures within 3 ps.

Run 5 against run 6
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5 (flow of a632893)
     - Run 6 (flow of d149de6)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Setup WNS, every mode and corner
     - +98.4 ps
     - +63.8 ps (``core_reset_n_reg`` to ``cand_valid``, func, SS)
   * - Hold WNS, every mode and corner
     - +4.2 ps
     - +5.3 ps (table write data to ``u_high/wd_in[49]``, FF)
   * - Hold buffers (tree, global route, ECO)
     - 4,529 + 5,621 + 10 = 10,160
     - 1,891 + 36 + 22 = 1,949
   * - Cell area
     - 8,969 um2
     - 8,377 um2
   * - Wire length
     - 241,141 um
     - 233,352 um
   * - Power (workload, TT)
     - 71.5 mW
     - 70.8 mW
   * - Static IR drop, worst rail
     - 1.89% (13.2 mV)
     - VSS 1.89% (13.2 mV), VDD 1.40% (9.8 mV)
   * - ``core_clk`` insertion at SS
     - 324.4 ps
     - 295.6 ps
   * - ``core_clk`` skew, SS / TT / FF
     - 78.4 / 59.0 / 47.5 ps
     - 64.0 / 50.8 / 43.6 ps
   * - Earliest and latest sink at SS
     - bank SRAM of lane 1, table SRAM ``u_high``
     - bank SRAM of lane 1 (231.6 ps), ``correct_word[3]_reg`` (295.6 ps)
   * - Cells in the final layout
     - 64,753 (0.8% SLVT)
     - 56,579 (1.0% SLVT)
   * - ECO
     - 18 cells, block routed again
     - 22 hold buffers, 40 nets routed again (20 min 15 s)
   * - Die area (goal at most 25,220 um2)
     - 25,219.4 um2
     - 25,219.4 um2

Setup fell by 35 ps at the output ``cand_valid``, which keeps 63.8 ps. Its
budget counts from the registers' mean clock arrival, and the path starts
at ``core_reset_n_reg``; both moved with the new tree, but it was not traced
which part of the 35 ps comes from each. Skew keeps 16 ps of margin at SS
and more at the other corners, and insertion 54 ps.

Worst paths of each mode at each corner, from the sign-off command's
``slack`` check of run 6:

.. code-block:: text

   setup/func/SS        0.099385 ns  core_reset_n_reg/QN to u_back_end.u_fine_bin.u_rotator_gate.u_cell/ENA
   output_setup/func/SS 0.063777 ns  core_reset_n_reg/QN to cand_valid
   hold/func/SS         0.02019 ns   u_back_end.u_regression.u_solve.multiplier[21]_reg/QN to retune_word[10]_reg/SI
   output_hold/func/SS  0.095474 ns  ring_out_data[39]_reg/QN to ring_out_data[39]
   setup/func/FF        0.24605 ns   cand_ready to u_sequencer.stream_outstanding[0]_reg/D
   output_setup/func/FF 0.23379 ns   core_reset_n_reg/QN to cand_valid
   hold/func/FF         0.005326 ns  u_sequencer.table_write_data[113]_reg/QN to u_sequencer.u_table.u_high.u_macro/wd_in[49]
   output_hold/func/FF  0.048631 ns  ring_out_data[39]_reg/QN to ring_out_data[39]
   setup/shift/SS       0.38851 ns   core_reset_n_reg/QN to u_core_reset_to_ring.first_stage_reg/D
   hold/shift/SS        0.02019 ns   u_back_end.u_regression.u_solve.multiplier[21]_reg/QN to retune_word[10]_reg/SI
   setup/shift/FF       0.63037 ns   core_reset_n_reg/QN to u_core_reset_to_ring.first_stage_reg/D
   hold/shift/FF        0.005326 ns  u_sequencer.table_write_data[113]_reg/QN to u_sequencer.u_table.u_high.u_macro/wd_in[49]

The ``make signoff`` of run 6 ended in an error after all of these had
passed except ``check_views``: the TT and FF Liberty views were written by
a second session beside make to save time, and make's rule for the early
libraries found ``peel_cfo_TT_min.lib`` not yet written and stopped the
views target. ``make check_views`` then checked those views and
passed. The views folder was then emptied and ``make check_views`` wrote
every view again by itself and checked it (PASS, 120 of 120 arcs within
2 ps). Each Liberty file, the LEF and both SDC files came out byte for byte
the same as the first ones. The project's own checks on the layout of run 6:

.. code-block:: text

   XPROP PASS
   measured 20 cycles from capture read to decimator input, limit 21
   GATES PASS
   check_floorplan: PASS                      (placed database, 40 items)
   PASS slice sites  4524 registers within 1 um of their sites   (7_finish.odb)
   check_scan: PASS                           (8 of 8 chains)
   core_clk at SS: 9431 sinks with 8 SRAM, insertion 295.6 ps against 350, skew 64.0 ps against 80
   core_clk at TT: 9431 sinks with 8 SRAM, insertion 238.8 ps (no limit), skew 50.8 ps against 80
   core_clk at FF: 9431 sinks with 8 SRAM, insertion 208.9 ps (no limit), skew 43.6 ps against 80
   SPEF build/flow/7_finish.spef: the same as an extraction of build/flow/7_finish.odb, 57241 nets
   check_clock: PASS
   cells 56579: LVT 56021, SLVT 558 (1.0%), RVT 0, other 0; limit 35.0% SLVT
   check_vt_mix: PASS
   compare: 120 of 120 arcs compared, 0 beyond 2.0 ps
   check_views_sdc: func mode, clocks core_clk, ring_clk, worst setup slack 63.6 ps, worst hold slack 20.2 ps
   check_views: PASS

Release run
-----------

``signoff run signoff/peel_cfo.toml --release -j 6`` ran on the layout of
run 6 after the whole run had recorded its figures. It applies the release
bars, under which an open item fails, and ended in SIGNOFF PASS with 29
checks, none left unrun, and its ``record`` check equal to the figures of
run 6:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS peel_cfo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Reproduction of run 5
---------------------

``make signoff`` ran from a clean checkout of commit 3470be9 (the flow of
run 5 with the outline goal in the limits) into an empty build, while the
work above went on. The sign-off command ended in SIGNOFF PASS with 29
checks (the goals check now includes the die area), and its ``record``
check found every figure equal to ``runs/signoff.csv`` of run 5:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: bench_candidate_cycles=550.48 ... synth_cells=54284 die_area_um2=25219 core_area_um2=23830
            cell_area_um2=8969 wire_length_um=2.4114e+05 power_mw=71.545 period_ns=0.9042
            setup_slack_ns=0.098368 hold_slack_ns=0.004206 timed_endpoints=51121
   SIGNOFF PASS peel_cfo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks gave the figures of run 5 again (``check_clock``
insertion 324.4 ps and skew 78.4, 59.0 and 47.5 ps; ``vt_mix`` 536 SLVT of
64,753 cells; scan, floorplan, four-state and latency PASS). The run was
paused for 52 minutes during its ECO route to leave memory to the other
routes, which does not change its result. It used eight threads, as the
flow pins. Nothing differed, so there is no cause to record.
