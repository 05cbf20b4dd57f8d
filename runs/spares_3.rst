Release 1.4: trial of a metal-only fix
======================================

This trial is recorded and not released. It shows that the spares of 1.4
serve a fix made in the metal layers alone, on a scratch copy of the final
database of 1.4 (``make spare_trial``, into ``build/spare/trial/``). The fix
keeps the function: it moves three cells of 1.3's ECO onto spares and
leaves the old cells in place with their inputs tied (``spare/trial_fix.txt``):

.. code-block:: text

   move eco_read_19
   move eco_hold_func_2
   move status_saturated_reg

Choice of spares
----------------

``spare/select_fix.tcl`` took the nearest free spare of each cell's own
master and wrote the edit (``build/spare/trial/edit.tcl``):

.. code-block:: text

   select: 1372 free spares, 196 ties
   select: eco_read_19 (AO31) on spare_47_ao31_1 (AO31x2_ASAP7_75t_L), 3.8 um away
   select: eco_hold_func_2 (BUF) on spare_43_hold_2 (BUFx2_ASAP7_75t_L), 6.7 um away
   select: status_saturated_reg (SDFH) on spare_31_flop_4 (SDFHx1_ASAP7_75t_R), 16.4 um away

The flop takes the register's clock leaf
(``clknet_3_4__leaf_clock_head_2_1_net``, off the same head as before), its
scan enable, its scan input (``_07886_``, behind the hold buffer of 1.3's
chain link) and the net of its QN, which holds the next flop's scan input,
so chain 2 keeps its order and length. ``spare_31_flop_4`` carries the name
``status_saturated_reg`` after the edit, and the old flop is
``retired_status_saturated_reg``, with D, SI and SE on the tie net
``spare_37_low_1``, QN open and its clock pin still on its leaf. The old
AO31 and buffer have their outputs cut and their inputs on the ties
``spare_47_low_4`` and ``spare_43_low_2``. Each spare taken lost its
``dont_touch`` mark and each retired cell got one.

Route
-----

``spare/metal_fix.tcl`` made the edit and routed the 19 nets whose pins
changed, with every cell in its place: it compares each cell's master,
place, orientation and status before and after the edit and the route, and
stops on any difference.

.. code-block:: text

   metal fix: register status_saturated_reg is now the cell that was spare_31_flop_4
   metal fix: 19 nets touched: _05801_ _07886_ _37913_ _52982_ clknet_3_4__leaf_clock_head_2_1_net
     clknet_3_5_0_u_sequencer.u_table.gated_clk eco_copy_saturated eco_ring_out_19_d eco_status_saturated_d
     eco_status_saturated_n net1904 net5748 net581 spare_31_low_4 spare_37_low_1 spare_43_low_2 spare_43_low_4
     spare_47_low_3 spare_47_low_4

The detailed router worked over the whole block for 43 min 48 s at eight
threads, with 267, 102, 101 and 0 violations after its passes, and moved 53
nets beside the 19 (``spare/rerouted.py`` on the DEFs of 1.4 and of the
trial):

.. code-block:: text

   rerouted: 0 new nets, 72 nets of the start rerouted (19 edited, 53 moved by the router), 0 removed

The finish stage (``flow/7_finish.tcl``) then wrote the trial's DEF,
netlist, GDS and SPEF from the routed copy; it places and fills nothing.

The first attempt at this route was killed by the kernel for want of memory
while both sign-off runs of ``spares_2.rst`` ran beside it, and was started
again once they had passed their heaviest checks.

Slack at the 19 touched nets, from ``spare/rerouted_slack.tcl`` on 1.4 and
on the trial (flow constraints at 1v1, both corners in one session):

.. code-block:: text

   setup: 12 nets, worst 182.3 ps before and 169.9 ps after, change -20.3 ps (eco_status_saturated_n) to +4.3 ps (_37913_), 6 within 5 ps
   hold: 13 nets, worst 15.4 ps before and 21.5 ps after, change -2.4 ps (_37913_) to +13.2 ps (eco_status_saturated_d), 8 within 5 ps

The moved flop lies 16.4 um from its old place, so its wires are longer,
which costs setup and gains hold, and the scan link into it kept 1.3's hold
buffer, now the spare ``spare_43_hold_2``.

Checks
------

``make spare_trial`` ran the checks that judge a metal-only change, with
``--only``, so SIGNOFF PARTIAL is the verdict to expect: at 1v1 frozen,
equiv, rtl, timing, routing, DRC and LVS, at 1v0 the timing group, and the
scan shift through every chain of the trial's layout. (The make that began
the trial was stopped while its router ran on, since its recipe would then
have run the two grades one after the other; ``flow/7_finish.tcl`` and ``make -o
spare_trial_layout spare_trial`` of commit 15693c5, which runs them side by
side, finished it.)

.. code-block:: text

   frozen: base_layers, ports, pins, pin_order, outline: 0 changes each
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed   (1v1: setup +26.8 ps, hold +8.2 ps)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PARTIAL peel_cfo_spares_trial-1v1 (not signed off): 14 passed; not run: lock, design, bench, ...
   PASS  slack        36 of 36 items passed   (1v0: setup +117.2 ps, hold +8.2 ps)
   SIGNOFF PARTIAL peel_cfo_spares_trial-1v0 (not signed off): 8 passed; not run: lock, design, bench, ...
   chain 2 PASS length 1347 core_clk, 4105 of 4105 bits right, scan_out inverted, first mismatch none
   scan shift: PASS
   check_scan: PASS

The chain check on the trial's layout, with the list of flops off the
chains made of the spare flops less ``spare_31_flop_4`` and with
``retired_status_saturated_reg``, passed (run by hand, ``SCAN_DB`` and
``OFF_CHAIN`` as ``make spare_check_floorplan`` sets them):

.. code-block:: text

   PASS scan chain 2           1347 flops on core_clk
   PASS scan coverage          9928 of 10124 scan flops on a chain, 196 listed off the chains
   check_floorplan: PASS

``base_layers`` holds the same masters at the same places, fillers
included, so the trial placed, moved, resized and removed nothing. The
command's cell figures (1 added, 1 removed, 1 moved) follow names alone:
``retired_status_saturated_reg`` is a new name, ``spare_31_flop_4`` a name
gone, and ``status_saturated_reg`` a name at another place. Setup at 1v1
went from +27.7 to +26.8 ps on the block's worst path, which the fix does
not touch; hold went from +8.3 to +8.2 ps.

Steps that the flow could not do in metal alone:

- Timing repair. The flow's setup and hold repair (``repair_timing``)
  inserts, resizes and moves cells, so it cannot run on a metal-only fix;
  the trial needed none, and a hold miss would have to be mended by hand
  with a spare buffer through ``spare/select_fix.tcl``.
- The detailed router still works over the whole block and moves wires of
  nets that the fix did not touch (53 here). They stay in metal, but a fix
  on a real tape-out must accept them or route the touched nets apart.
- The retired flop keeps its clock pin on its leaf and so its clock power;
  cutting it would leave an unclocked register.
