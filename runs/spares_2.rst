Release 1.4: sign-off of the spare cells
=========================================

The layout of the second spare edit (``spares_1.rst``) was signed off at
both grades with ``make spare_signoff GRADE=... SIGNOFF_FLAGS=--record
THREADS=8``, 1v1 in the clone of commit 87864c3 that built it and 1v0 in a
second clone of the same commit on the same build folder (the two makes
first raced on one stamp file of the shared folder, and the 1v1 make was
started again). The runs are spares-1v1-1 and spares-1v0-1, from 18:51 to
19:28 for the sign-off runs and to 20:12 for the project checks, beside the first attempt at the trial of ``spares_3.rst``.

.. code-block:: text

   SIGNOFF PASS peel_cfo_spares-1v1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS peel_cfo_spares-1v0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   check_power: PASS grade 1v1: standard-cell power 30.5509 mW, 1.2107 mW under the limit
   check_power: PASS grade 1v0: standard-cell power 27.7408 mW, 1.0802 mW under the limit
   check_spares: worst point _53123_ at (136.38, 55.22): logic 20/12, inv 2/2, aoi21 2/2, ao21 2/2, and2 1/1,
     or2 1/1, or3 1/1, aoi22 1/1, ao31 1/1, flop 4/4, buf 4/4
   check_spares: PASS every cell has a change's spares within 25.0 um
   check_floorplan: PASS   (scan coverage: 9928 of 10124 scan flops on a chain, 196 listed off the chains)
   check_scan: PASS
   core_clk at SS: 9630 sinks with 8 SRAM, insertion 330.3 ps against 350, skew 59.1 ps against 80: PASS
   core_clk at TT: 9630 sinks with 8 SRAM, insertion 256.8 ps against 350, skew 42.6 ps against 80: PASS
   core_clk at FF: 9630 sinks with 8 SRAM, insertion 217.5 ps against 350, skew 36.8 ps against 80: PASS
   compare_lef: PASS, equal shape for shape   (1.4 against 1.3, both grades)
   check_vt_mix: PASS   cells 59236: LVT 49050, SLVT 63 (0.1%), RVT 10123
   check_views: PASS    (1v1 and 1v0, after the fix below)

``make spare_check_views`` failed at first in both runs. The spare cells'
open outputs have no net, and the view check's count of drivers without
parasitics asked the timer for the loads of a net named NULL, which gave
1,372 warnings while the parasitics and constraints were read; the check
fails on any message there:

.. code-block:: text

   Warning 361: check_views_sdc.tcl line 1, net 'NULL' not found.
   sdc func: status 0, 2744 messages, see build/views/spare_1v1/logs/check/sdc_func.log
   check_views: FAIL

Commit ffd203f takes a pin without a net as a driver on no loaded net, and
the check then passed at both grades (1,449 drivers without parasitics, none
on a loaded net; 120 of 120 arcs within 2 ps of flat timing).

The record check was not applicable, since ``signoff.csv`` had no rows of
this configuration; ``--record`` wrote the rows ``peel_cfo_spares-1v1`` and
``peel_cfo_spares-1v0``.

Frozen table and goals
----------------------

Against the final database of 1.3, the ports, logic, netlist, clock tree,
placement, pins, pin order and outline show no change outside the spares:

.. code-block:: text

   frozen: ports, logic, netlist, clock_tree, placement, pins, pin_order, outline: 0 changes each
   logic: frozen.except allows 196 changes
   netlist: frozen.except allows 1568 changes
   clock_tree: frozen.except allows 196 changes
   goals: cells_added 1568 (at least 1568, at most 1568), cells_removed 0, cells_moved 0,
          cells_resized 0, nets_rerouted 608 (at most 3000)

The sign-off's count of rerouted nets is 608, one less than
``spare/rerouted.py`` gave on the DEFs (196 new and 413 of 1.3). Of the 413
nets of 1.3, 57 were edited (the 56 leaves and ``is_divide_reg/D``'s net)
and 356 were moved by the router. Their worst slack at their pins, from
``spare/rerouted_slack.tcl`` in one timer session per layout with both
corners loaded (the flow's constraints at 1v1; ``make spare_rerouted_slack``
runs it with ``spare/slack_change.py``):

.. code-block:: text

   setup: 387 nets, worst 36.0 ps before and 35.3 ps after, change -8.7 ps (clknet_leaf_4_u_sequencer.data_clk) to +22.3 ps (net4519), 369 within 5 ps
   hold: 413 nets, worst 13.1 ps before and 13.0 ps after, change -6.8 ps (net1721) to +3.9 ps (net3880), 412 within 5 ps


.. list-table::
   :header-rows: 1

   * - Rerouted nets of 1.3
     - Worst in 1.3
     - Worst in 1.4
     - Change, worst to best
     - Within 5 ps
   * - Setup (387 nets with a path)
     - 36.0 ps
     - 35.3 ps
     - -8.7 to +22.3 ps
     - 369
   * - Hold (413 nets)
     - 13.1 ps
     - 13.0 ps
     - -6.8 to +3.9 ps
     - 412

Equivalence with 1.3's synthesized netlist proved 9,929 registers' next
states, 9,928 clocks and resets, 181 outputs and 596 macro inputs; the
spare flops are registers that nothing reads and need no entry.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (eco-1v1-1, eco-1v0-1)
     - 1.4, 1v1 (spares-1v1-1)
     - 1.4, 1v0 (spares-1v0-1)
   * - Setup, every mode and corner
     - +27.8 / +118.2 ps
     - +27.7 ps
     - +118.1 ps
   * - Hold, every mode and corner
     - +7.9 ps
     - +8.3 ps
     - +8.3 ps
   * - Standard-cell power (limit 31.762 / 28.821 mW)
     - 30.351 / 27.560 mW
     - 30.551 mW
     - 27.741 mW
   * - Power, total
     - 71.38 / 66.59 mW
     - 71.58 mW
     - 66.78 mW
   * - Static IR drop, VSS / VDD
     - 1.43 / 1.41% (1v1), 1.35 / 1.33% (1v0)
     - 1.43 / 1.41%
     - 1.35 / 1.33%
   * - core_clk insertion SS / TT / FF
     - 328.5 / 256.3 / 217.4 ps
     - 330.3 / 256.8 / 217.5 ps
     - same layout
   * - core_clk skew SS / TT / FF
     - 57.6 / 42.3 / 36.6 ps
     - 59.1 / 42.6 / 36.8 ps
     - same layout
   * - Cells placed, cell area
     - 57,668, 8,478.17 um2
     - 59,236, 8,687.49 um2
     - same layout
   * - Wire length
     - 244,937 um
     - 247,185 um
     - same layout

The spares cost 0.200 mW of standard-cell power at 1v1 and 0.181 mW at 1v0
in the sign-off's workload, almost all of it the clock pins of the 196
spare flops; the leakage of all 1,568 cells is under 8 uW even at SS. The
latest ``core_clk`` sink at SS and TT is now a spare flop
(``spare_36_flop_3``, ``spare_33_flop_2``), which added 1.8 ps of insertion
and 1.5 ps of skew at SS. Setup and hold stay on 1.3's worst paths.

Checks seen to fail
-------------------

The project's two new checks were run on the placement of the second edit
(the same cells and places, before routing) with a bad input each:

.. code-block:: text

   check_spares.py --leave-out spare_37_
   check_spares: worst point _53358_ at (146.80, 108.14): logic 0/12, inv 0/2, ... flop 0/4, buf 0/4
   check_spares: FAIL 1501 of 57668 cells lack spares within 25.0 um
   check_spares.py --radius 22
   check_spares: worst point _62658_ at (97.47, 71.69): logic 26/12, ... flop 0/4, buf 5/4
   check_spares: FAIL 1106 of 57668 cells lack spares within 22.0 um
   check_floorplan.tcl, no list of flops off the chains
   FAIL scan coverage  9928 of 10124 scan flops on a chain, 0 listed off the chains, 196 others off, first spare_48_flop_4
   check_floorplan.tcl, list with status_saturated_reg in place of one spare flop
   FAIL scan coverage  9928 of 10124 scan flops on a chain, 195 listed off the chains, 1 others off,
                       first spare_48_flop_4 status_saturated_reg is on chain 2

The last line lacked a comma before the listed flop's problem, and commit
87864c3 added it. The digest check was seen to fail in ``spares_1.rst``.

Release runs
------------

Each grade's ``--release`` run of the configuration on the same layout
(``signoff run signoff/peel_cfo_spares.toml -D grade=... --release -j 6``,
runs release-spares-1v1-1 and release-spares-1v0-1, 20:34 to 21:08) passed
with the record check comparing the new rows and nothing open:

.. code-block:: text

   SIGNOFF PASS peel_cfo_spares-1v1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS peel_cfo_spares-1v0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run: a whole ``make signoff`` from a clean checkout, which rebuilds 1.2
and 1.3 before the spares (see the review table, P5).
