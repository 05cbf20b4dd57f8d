Release 1.3: clean builds of commit 8b309f9, stopped before the ECO's sign-off
==============================================================================

The first final builds of release 1.3 (``signoff_6.rst``) ran from commit
adf0a32. Two test additions came after them: the check of a slope clamped
below 2^30 (``make eco_clamp_edge``, commit 69404fc, ``eco_clamp_1.rst``)
and the negative edge case with the bench test ``saturation_edge`` in the
sign-off run ``few_peaks,saturation`` (commit 8b309f9, ``eco_clamp_2.rst``).
Neither changes the RTL, the flow or the layout, but both change what
``make signoff`` runs, so two clean builds of 8b309f9 were started. They
rebuilt and signed off release 1.2 and were stopped during the ECO's routing stage, before
the ECO's sign-off, since they could not end within the working time: on this
machine the part of 1.2 alone took 3 h 33 min, where each build of
``signoff_6.rst`` had ended the whole ``make signoff``, the ECO included,
in 3 h 12 min. Release 1.3 therefore stays signed off by eco-1v1-1
and eco-1v0-1 of commit adf0a32 (``signoff_6.rst``), and the test additions
ran in no whole ``make signoff`` of the ECO.

Each grade had its own ``make signoff GRADE=... SIGNOFF_FLAGS=--record
THREADS=8``, in a clone of its own beside the working checkout with an empty
build folder, so that the lock was compared in every run; the ECO
configuration's ``--release`` run was to follow in the same clone. The runs are
signoff-1v1-10 and signoff-1v0-10 for the rebuild of 1.2. Both builds ran
side by side from 10:31, with a CI run of the same code at the lowest
priority beside them for their first 43 minutes.

Rebuild of release 1.2
----------------------

Both builds wrote the final database of 1.2 with SHA-256
``bc70970b1df9ebd37f068ab308b391f5b92ed3997cfd6d1aab2500637d54f236``, the
same bytes as every earlier clean build of it. Both sign-off runs ended in
SIGNOFF PASS with 28 checks, ``--record`` wrote the rows ``peel_cfo-1v1``
and ``peel_cfo-1v0`` of ``signoff.csv`` again without a change, and every
project check of 1.2 passed:

.. code-block:: text

   SIGNOFF PASS peel_cfo-1v1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS peel_cfo-1v0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check_power: PASS grade 1v1: standard-cell power 30.3488 mW, 1.4128 mW under the limit
   check_power: PASS grade 1v0: standard-cell power 27.5575 mW, 1.2635 mW under the limit
   XPROP PASS, GATES PASS, check_reset_edges: PASS, check_floorplan: PASS, check_scan: PASS
   check_ports: PASS 24 runs equal to rtl/ of 5082366
   core_clk at SS: 9431 sinks with 8 SRAM, insertion 328.0 ps against 350, skew 57.2 ps against 80: PASS
   core_clk at TT: 9431 sinks with 8 SRAM, insertion 256.0 ps against 350, skew 42.0 ps against 80: PASS
   core_clk at FF: 9431 sinks with 8 SRAM, insertion 217.1 ps against 350, skew 36.3 ps against 80: PASS
   check_views: PASS, check_vt_mix: PASS

The part of 1.2 took 10:31 to 14:04 in both builds: synthesis to
placement 10 minutes, the tree 5, routing 71, the flow's ECO stage 74 with
its extraction and hold passes, finish 4, the sign-off run 23 and the
project checks 26.

The ECO
-------

The ECO's edit (``eco/1_edit.tcl``) began at 14:04 in both builds. Up to the
stop, both made the same choices as the builds of ``signoff_6.rst``: the
edit added 15 cells and touched 44 nets, the functional hold pass added
three buffers and the shift pass none, and the two grades' databases after
the hold passes were the same bytes. Both were then in the ECO's routing
stage (from 14:56). No final ECO database of these builds was written, so
none was signed off or compared with eco-1v1-1's, and no release run was
made.

Not checked
-----------

- The ECO's layout, sign-off, project checks and release runs at commit
  8b309f9. Its test additions ran in ``eco_clamp_2.rst`` (sign-off bench of
  both grades, mutants and coverage of the ECO configuration, ``make
  eco_model``, ``make eco_clamp_edge``) and in CI on fbffd5e, which has the
  same code.

- The DRC deck of the sign-off command examined 52 of the die's 260
  windows, as for 1.2 and ``signoff_6.rst``.
- The hold buffers of 1.2 (2,559) were not traced to single buffers; the
  ECO added three of its own.
- The frozen table keeps the ports, placement, pins, pin order and outline;
  the clock tree and the wires outside the rerouted nets were not held by
  it.
