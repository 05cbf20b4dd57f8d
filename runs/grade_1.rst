Grade 1v1 at 813.8 ps: setup endpoints by cause
===============================================

Grade 1v1 runs ``core_clk`` at 1,228.80 MHz (813.8 ps), 90.4 ps less than
release 1.0. The flow of release 1.0 (commit e9b05ec) first ran with only
the period changed, through placement and the tree and then to the end
(trial 1v1-a), and listed the setup endpoints by cause before changing
anything. ``flow/setup_classes.tcl`` sorts each endpoint below a margin at
SS by its worst path: from the synchronized reset (to ports, to clock-gate
enables, to registers), into a clock-gate enable, from a ready input, other
ports, SRAM pins, and the datapath by unit.

Classes of the flow of release 1.0
----------------------------------

At placement, with ideal clocks, only two paths kept less than 60 ps:

.. code-block:: text

   setup endpoints below 60 ps            count   worst (ps)
   reset to ports                             2         32.3
   ready inputs                               2         45.7
   total                                      4
   worst reset to ports: 32.3 ps from core_reset_n_reg/QN to retune_valid
   worst ready inputs: 45.7 ps from cand_ready to u_sequencer.stream_outstanding[1]_reg/D

After the tree and its repair (placement parasitics, propagated clocks), the
endpoints below 30 ps were:

.. code-block:: text

   setup endpoints below 30 ps            count   worst (ps)
   reset to ports                             3         -6.2
   reset to clock-gate enables                1         26.0
   ready inputs                               2         26.6
   total                                      6
   worst reset to ports: -6.2 ps from core_reset_n_reg/QN to retune_valid
   worst reset to clock-gate enables: 26.0 ps from core_reset_n_reg/QN to u_back_end.u_peak.u_linear.u_linear_gate.u_cell/ENA
   worst ready inputs: 26.6 ps from cand_ready to u_sequencer.stream_outstanding[0]_reg/D

Every other class (clock-gate enables, other ports, SRAM paths, and the
datapath of the mixer lanes, the fine-bin rotator, the vectoring and linear
CORDICs, the raster snap and the regression) had no endpoint below 30 ps.
The tree's repair used SLVT for 562 of 56,591 cells (1.0%), so the datapath
needed no more of the SLVT budget. The classes before the tree's repair were
not written in this trial; the stage writes them since (see below).

Causes and plan
---------------

- **Reset to ports.** The flow report's worst path shows the cause. The
  synchronized reset register sat on a leaf whose clock came 24 ps after the
  registers' mean (385.9 against 361.8 ps), and the output budgets count
  from the mean. Its fan-out to the mask was one buffer, so the path was
  clock-to-output, a buffer, the mask gate, a buffer and the output buffer.
  The plan was to put the registers that launch a ``core_clk`` output port,
  the synchronized reset among them, on the port heads, which the tree
  balance keeps 25 ps ahead of the latest leaf. Copies of the
  synchronizer's last stage were weighed and left out, since the fan-out
  was not the cost.
- **Ready inputs.** ``cand_ready`` reaches the sequencer's stream count
  through a few gates, and its register was on an early port head, which is
  there for the hold budget of plain capture registers. The plan was to keep
  a register on an ordinary head when its input path has less than the
  advance and 40 ps at placement.
- **Reset to clock-gate enables.** One gate at +26.0 ps after repair. No
  change, watched in the next trial.
- **Datapath, SRAM and other ports.** No change.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Tree, before repair
     - Tree, after repair
     - Global route
     - Extracted (ECO stage)
   * - 1v1-a
     - flow of e9b05ec at 813.8 ps
     - not written
     - WNS +2.3 ps, reset to ports -6.2 ps
     - WNS +0.4 ps
     - setup +26.1 ps, hold -1.9 ps before the ECO
   * - 1v1-b1
     - output-launch registers on port heads
     - ready inputs -15.6 ps, all else above 30 ps
     - WNS +2.3 ps (ready inputs)
     - not run
     - not run
   * - 1v1-b
     - and slow input registers on ordinary heads
     - ready inputs +10.3 ps, other ports +29.0 ps, all else above 30 ps
     - WNS +10.3 ps
     - WNS +26.2 ps
     - setup +53.5 ps, hold -5.5 ps before the ECO

Trial 1v1-b1 took the tree stage alone from the placement of 1v1-a. In
1v1-b two input registers stayed on ordinary heads and 314 registers took
the port heads. Hold buffers were 1,922, 36 and 17 in the three repairs of
1v1-a and 1,921, 32 and 23 in 1v1-b.

The sign-off command on the final layout of 1v1-a at grade 1v1 (with
``--only`` the layout and timing checks, since that layout predates the
capture writer's change) passed every timing check, setup +32.8 ps and hold
+6.0 ps, and failed only on static IR drop, 2.0031% on VSS at the zoom
buffer ``buffer[1]``. That miss and its fix are in ``pdn_3.rst``. The
layout of 1v1-b was not run through the sign-off command.

The flow of commit 0a1b086 carries both changes. The stage writes the
classes before and after the tree's repair (``5_cts_setup_classes_before.txt``
and ``5_cts_setup_classes.txt``), and ``make setup_classes`` reads them from
any saved stage.
