Release 1.5: the fix on the layout of release 1.4
=================================================

Rebuild of 1.2, 1.3 and 1.4 from an empty build folder
------------------------------------------------------

The edit of 1.5 starts from the final database of 1.4, so make rebuilt the
chain of releases from an empty ``build/`` (``make spare_layout
GRADE=1v1``, eight threads, nothing else of weight on the machine). Each
final database came out with its recorded digest:

.. code-block:: text

   check_digests: release 1.2 build/flow/7_finish.odb SHA-256 bc70970b...f236 as recorded
   check_digests: release 1.3 build/eco/flow/7_finish.odb SHA-256 8db53b4e...99aa1 as recorded
   check_digests: release 1.4 build/spare/flow/7_finish.odb SHA-256 be6b9449...6e38 as recorded

.. list-table::
   :header-rows: 1

   * - Part
     - Start
     - End
     - Time
   * - 1.2: synthesis to placement, tree, routing
     - 04:57
     - 05:57
     - 60 min (routing 47)
   * - 1.2: the flow's ECO stage and finish
     - 05:57
     - 06:44
     - 47 min
   * - 1.3: edit and route, hold passes, ECO route, finish
     - 06:44
     - 07:44
     - 60 min
   * - 1.4: spare edit and route, extraction, hold passes, finish
     - 07:44
     - 08:15
     - 31 min

The whole chain took 3 h 18 min; the part of 1.2 alone took 3 h 33 min
beside a second build and CI (``signoff_7.rst``). This is the first build
of 1.3 and 1.4 from an empty folder; the databases of ``spares_1.rst`` came
from a kept one. The rebuilt 1.4 showed the same counts as the build of
record: ``rerouted: 196 new nets, 413 nets of the start rerouted (57
edited, 356 moved by the router)``, and no hold repair (worst hold 12.4 ps
in both passes).

The edit
--------

``fix/1_edit.tcl`` traces each change from register names and Liberty
functions, on 1.4's final database:

.. code-block:: text

   fix edit: configuration select _43514_ from _84601_, 286 mux pins, take on pin B
   fix edit: data clock gate u_sequencer.u_data_gate.u_cell, enable u_sequencer.data_enable
   fix edit: capturing read by _84087_/A1 for STATUS bit 0 and _85387_/B in the decode
   fix spare: spare_35_nand3_1  NAND3x1_ASAP7_75t_L  18.2 um from its nets, capture_busy
   fix spare: spare_35_inv_2    INVx1_ASAP7_75t_L    12.6 um from its nets, accept_start
   fix spare: spare_47_or2_1    OR2x2_ASAP7_75t_L    16.3 um from its nets, data clock enable
   fix edit: configuration select is accept_start, STATUS bit 0 and the decode read capture_busy
   fix edit: 16 of 16 synchronizer flops swapped to LVT
   fix edit: 3 spares taken, 12 nets touched

- The NAND3 takes the QN outputs of ``capture_start_reg``,
  ``capturing_reg`` and ``capturing_last_reg`` and gives ``capture_busy``,
  which replaces ``capturing`` at the snapshot mux of STATUS bit 0 and at the
  NOR2 of the decode that accept_capture and accept_start share.
- The inverter turns the decode's own active-low accept_start into
  ``fix_accept_start``, which replaces ``command_take`` at the AND2 at the
  root of the configuration select's buffer tree. The AND2's other input,
  the idle state, stays, since accept_start implies it.
- The OR2 adds ``fix_accept_start`` to the data clock gate's enable.
- The 16 synchronizer stages go from ``SDFHx1_ASAP7_75t_R`` to
  ``SDFHx1_ASAP7_75t_L`` in place and are marked ``dont_touch``.

A select built as ``command_pending & command_code[1] & ~running &
captured``, which the RTL implies, failed the sign-off equivalence check on
all 143 configuration registers on a development database, because the
check compares next states from any register state and cannot know that
``captured`` and ``capture_busy`` are never both set. The edit therefore
takes the decode's accept_start net, which carries the busy term.

Route, hold and finish
----------------------

The edit destroyed the wires of the 12 touched nets and routed them in the
same session. The detailed router works over the whole block: it took 18
minutes (21.9 GB at its peak) and ended with 0 violations after four
optimization iterations. ``spare/rerouted.py`` then counted the nets whose
wires differ from 1.4's:

.. code-block:: text

   rerouted: 3 new nets, 62 nets of the start rerouted (9 edited, 53 moved by the router), 0 removed

Both hold passes of ``fix/3_hold.tcl`` found nothing to repair, so the
flow's ECO stage routed nothing more, and the finish stage wrote the final
database (SHA-256 ``90cc643b...0a9e``):

.. code-block:: text

   fix hold func: worst hold slack 12.4 ps
   fix hold func: no repair
   fix hold shift: worst hold slack 12.4 ps
   fix hold shift: no repair

Sign-off
--------

Each grade had its own ``signoff run signoff/peel_cfo_fix.toml -D
grade=... --record``, both side by side at seven threads each, on the same
layout. The rows ``peel_cfo_fix-1v1`` and ``peel_cfo_fix-1v0`` of
``signoff.csv`` come from them.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 191 s        (base layers: frozen.except allows 32 changes)
   PASS  equiv        6 of 6 items passed, 215 s        (9929 of 9929 registers' next states proved equal)
   PASS  goals        9 of 9 items passed               (cells_added 0, removed 0, moved 0, resized 16, nets_rerouted 65)
   SIGNOFF PASS peel_cfo_fix-1v1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS peel_cfo_fix-1v0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (spares-1v1-1, spares-1v0-1)
     - 1.5 (fix-1v1-1, fix-1v0-1)
   * - Setup, 1v1 / 1v0
     - +27.7 / +118.1 ps
     - +27.1 / +117.5 ps
   * - Hold, both grades
     - +8.3 ps
     - +8.1 ps
   * - Standard-cell power, 1v1 / 1v0
     - 30.551 / 27.741 mW
     - 30.552 / 27.742 mW
   * - Static IR drop at 1v1, VSS / VDD
     - 1.43 / 1.41%
     - 1.43 / 1.41%
   * - ``core_clk`` insertion, SS / TT / FF
     - 330.3 / 256.8 / 217.5 ps
     - 330.4 / 256.8 / 217.6 ps
   * - ``core_clk`` skew, SS / TT / FF
     - 59.1 / 42.6 / 36.8 ps
     - 59.1 / 42.5 / 36.7 ps
   * - Synthesized cells (equivalence reference)
     - 54,370
     - 54,454
   * - Wire length
     - 247,185 um
     - 247,340 um

The worst setup path is still ``s_axis_tvalid`` into the capture writer's
beat count. The worst paths through the cells of the fix, from ``make
fix_paths GRADE=1v1`` (the project's own timer session, one corner loaded),
are the OR2 into the data clock gate's enable, +37.5 ps of setup at SS, the
inverter into the configuration registers, +53.7 ps, and the NAND3 into
the snapshot of STATUS bit 0, +43.3 ps of hold at FF. The LVT synchronizer
stages keep at least +14.5 ps of hold at FF, on their scan links.

Project checks
--------------

.. code-block:: text

   check_power: PASS grade 1v1: standard-cell power 30.5522 mW, 1.2094 mW under the limit
   check_power: PASS grade 1v0: standard-cell power 27.7419 mW, 1.0791 mW under the limit
   check_floorplan: PASS                    (196 spare flops listed off the chains, 4524 sliced registers on their sites)
   check_scan: PASS                         (shift through every chain)
   check_vt_mix: PASS                       cells 59236: LVT 49066, SLVT 63 (0.1%), RVT 10107
   check_sync_flavour: PASS 16 synchronizer flops LVT and dont_touch
   core_clk at SS: 9630 sinks with 8 SRAM, insertion 330.4 ps against 350, skew 59.1 ps against 80: PASS
   core_clk at TT: 9630 sinks with 8 SRAM, insertion 256.8 ps against 350, skew 42.5 ps against 80: PASS
   core_clk at FF: 9630 sinks with 8 SRAM, insertion 217.6 ps against 350, skew 36.7 ps against 80: PASS
   check_views: PASS                        (each grade: LEF pins, GDS, SDC of both modes, Liberty)
   compare_lef: PASS, equal shape for shape (each grade: 1.4's LEF of 418 pins and 545 shapes against 1.5's)

``make fix_sync_flavour`` failed on 1.2's final layout, whose 16 stages are
RVT and free, before the edit existed.

The function checks of 1.5 (``make fix_checks``) ran again after the
layout, on the committed sources, with the results of ``fix_1.rst``:

.. code-block:: text

   XPROP PASS
   measured 20 cycles from capture read to decimator input, limit 21
   check_reset_edges: PASS
   GATES PASS
   check_ports: PASS 24 runs, every difference from rtl explained
   72 passed, 0 failed
   check_commands: PASS 24 runs, 1447 commands taken, 139 STARTs accepted

Release runs
------------

After the rows were written, each grade's ``signoff run
signoff/peel_cfo_fix.toml -D grade=... --release`` ran on the same layout,
both side by side. Both passed with nothing open, the record within 2% of
every figure:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS peel_cfo_fix-1v1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS peel_cfo_fix-1v0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not checked
-----------

- No whole ``make signoff`` of 1.5 from a clean checkout. The sign-off runs
  of 1.2, 1.3 and 1.4 and their project checks did not run on the rebuilt
  databases; their bytes equal those that those runs signed off.
- The DRC deck of the sign-off command examined 52 of the die's 260
  windows, as for 1.2 to 1.4.
- The detailed router of the edit works over the whole block and moved 53
  nets beside the edited ones; it has no fallback for a stop on an untouched
  pin (DRT-1231).
- The synchronizer stages' resolution time was not computed; the kit gives
  no metastability data, and LVT rests on its shorter clock-to-output.
