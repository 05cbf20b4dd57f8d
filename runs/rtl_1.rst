RTL comparison: register arrays and recoded state machines
===========================================================

Sign-off's ``rtl`` check failed in runs signoff-2 and rtl-1 (``--only rtl``
on the placed design of the same flow):

.. code-block:: text

   fail registers: 570 of 9679 registers' next states differ from the RTL:
     fit_offset_only, fit_slope[0], fit_slope[10], ...
   note: 311 registers of the RTL have no partner: ...u_solve.step_x_source[0], ...
   note: 290 registers of the final netlist have no partner: _96866_, _96867_,
     u_back_end.u_fine_bin.ring_x[0][114]_reg, ...

The check's ``points.txt`` showed two causes.

- Register arrays. ``x_ring`` and ``p_ring`` of the regression solver
  (8 x 16 bits) and ``ring_x`` and ``ring_y`` of the fine-bin engine
  (7 x 24 bits) are unpacked arrays. Synthesis turned each into a memory,
  merged its words into one wide word and mapped that to flops, so the
  netlist named them ``x_ring[0][100]_reg`` where the RTL has
  ``x_ring[6][4]``. The check reads the RTL with the words kept apart, so no
  bit found its partner.
- Recoded state machines. Yosys's FSM pass recoded the solver's
  ``step_action`` and ``step_x_source`` to one-hot, which left registers on
  both sides without a partner. Every register that they steer (the solver's
  multiplier, determinant, operands, and the fit results behind it) then
  differed in the random comparison.

Both are naming and encoding only. The gate-level runs and the equivalence
of the final with the synthesized netlist passed on the same layout.

Fix (``flow/1_synth.tcl``): the register arrays are mapped to flops word by
word right after elaboration, before any memory pass, and synthesis runs
with ``-nofsm``, so that every state register keeps the RTL's encoding.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Differ
     - RTL without partner
     - Netlist without partner
     - Verdict
   * - rtl-1
     - flow of commit 6b21104
     - 570
     - 311
     - 290
     - fail
   * - rtl-2
     - arrays mapped early
     - 755
     - 31
     - 8
     - fail
   * - rtl-3
     - arrays mapped early, ``-nofsm``
     - 0
     - 0
     - 0
     - pass (165 s)

rtl-3 notes that one of 30,688 compare points,
``u_back_end.u_peak.u_linear.divisor[17]``, rests on 20,000 random cycles
rather than a proof. The synthesized area moves from 11,538 to 11,543 um2
(macros included), and the frozen outline follows from this netlist
(``outline.rst``).
