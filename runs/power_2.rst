Release 1.2: standard-cell power recovery
=========================================

Release 1.2 recovers standard-cell power at both grades with the LEF, the
ports, the function and the cycle behaviour of release 1.1. The changes
follow the plan of ``power_1.rst``: clock gates on data registers that are
clocked while they have nothing to load, RVT flops where setup allows, and
an LVT clock tree below the heads. The limit is 90% of the standard-cell
power of release 1.1 (``power_mw`` less ``macro_power_mw`` of the sign-off
power check, locked workload, TT): 31.7616 mW at 1v1 and 28.8210 mW at 1v0
(``flow/power_limits.txt``, held by ``make power_limit``).

Changes
-------

Seventeen clock gates were added in the RTL (26 in all). Each enable is the
OR of the load conditions of the registers behind the gate, with the reset
where a register behind it is cleared, and ``scan_en`` opens it. The port
registers of ``cand_data`` and ``retune_word`` stay on the free clock, since
the tree launches them from the early port heads.

=================================================  =====  ======================================
gate                                               flops  enable
=================================================  =====  ======================================
sequencer data words (``u_data_gate``)             511    command taken, pass prepared, launch,
                                                          fetch data, correction done, result or
                                                          peak stored
lanes' candidate word and dumped sums, x4          312    ``cand_start | last``
solver (``u_solver_gate``, off the free clock)     493    reset, solver start, busy, done
capture writer beat and bank words                 201    ready while storing, either half word
peak interpolation data                            166    magnitude valid, scanned, measured,
                                                          linear done, flat peak
raster snap                                        128    reset, start, not idle, done
status handshake held word                         99     ``start``
channels' high samples, x4                         128    bank output valid
zoom buffers' write registers                      53     ``cand_start``, a lane's write
fine bin's candidate and read address registers    40     ``cand_start``, zoom read
back end's tail word and side                      33     ``bin_valid``
=================================================  =====  ======================================

The ECO stage moves a flop to RVT when its paths from ``QN`` keep 70 ps and
its path into ``D`` 25 ps of setup at SS on the extracted wires. The clock
tree builder's buffers are LVT; the trunk, taps, heads, SRAM buffers and
clock gates stay SLVT.

Share of edges that each gate passes
------------------------------------

From the RTL on the locked workload at 1v1 (``make gate_duty GRADE=1v1``):

.. code-block:: text

   DUTY u_status_source.gate.u_held_gate 2313 of 170608 edges, 0.0136
   DUTY u_sequencer.u_data_gate 1029 of 170608 edges, 0.0060
   DUTY u_front_end.u_capture_writer.u_data_gate 18555 of 170608 edges, 0.1088
   DUTY u_front_end.u_zoom_buffers.u_write_gate 16640 of 170608 edges, 0.0975
   DUTY u_front_end.lane[0].u_channel.u_high_gate 65536 of 170608 edges, 0.3841
   DUTY u_front_end.lane[0].u_mixer.u_clock_gate 136829 of 170608 edges, 0.8020
   DUTY u_front_end.lane[0].u_mixer.u_hold_gate 4352 of 170608 edges, 0.0255
   DUTY u_back_end.u_fine_bin.u_candidate_gate 16640 of 170608 edges, 0.0975
   DUTY u_back_end.u_fine_bin.u_rotator_gate 138365 of 170608 edges, 0.8110
   DUTY u_back_end.u_tail_gate 2048 of 170608 edges, 0.0120
   DUTY u_back_end.u_peak.u_data_gate 2816 of 170608 edges, 0.0165
   DUTY u_back_end.u_snap.u_snap_gate 37757 of 170608 edges, 0.2213
   DUTY u_back_end.u_regression.u_regression_gate 86561 of 170608 edges, 0.5074
   DUTY u_back_end.u_regression.u_solver_gate 6811 of 170608 edges, 0.0399

Lanes 1 to 3 match lane 0 within 0.5%. The regression kept its own gate;
the solver had it in 51% of the cycles and works in 4%.

Estimate at the tree stage
--------------------------

The project's own estimate (``make power_estimate``, ``power_estimate_1.rst``)
simulates the tree-stage netlist on the workload and reads its toggles into
OpenROAD's power engine on placement parasitics. It is an estimate, and it
has neither hold buffers nor RVT flops, which come later in the flow.

==================  ====================  ====================
mW at 1v1           1.1 (``5_cts.odb``)   1.2 (``5_cts.odb``)
==================  ====================  ====================
standard cells      35.210                30.953
clock network       7.052                 5.250
registers           16.248                13.721
combinational       11.910                11.982
==================  ====================  ====================

The 1.2 database is that of the first clean build (commit df90ec0). The
final builds' tree stage differs from it by one removed leaf buffer and the
repair after it (2,363 hold buffers against 2,376); the estimate was not run
again on it. The
estimate gave 4.26 mW less before the ECO stage, against 3.53 mW needed,
so the builds went on to sign-off.

Sign-off
--------

Both grades were signed off on one layout, built clean from commit aee7c39
(sign-off runs 1v1-8 and 1v0-8, ``signoff_5.rst``). The power check ran
the locked workload at each grade's period at TT, as in 1.1.

.. list-table::
   :header-rows: 1

   * - mW
     - 1.1, 1v1 (run 1v1-7)
     - 1.2, 1v1 (run 1v1-8)
     - 1.1, 1v0 (run 1v0-7)
     - 1.2, 1v0 (run 1v0-8)
   * - ``power_mw``
     - 76.316
     - 71.374
     - 71.059
     - 66.593
   * - ``macro_power_mw``
     - 41.026
     - 41.025
     - 39.036
     - 39.035
   * - standard cells
     - 35.291
     - 30.349 (-14.0%)
     - 32.023
     - 27.558 (-13.9%)
   * - limit of 1.2 (``make power_limit``)
     - 
     - 31.762, PASS by 1.413
     - 
     - 28.821, PASS by 1.263
   * - clock tree and gates
     - 6.839
     - 5.039
     - 6.193
     - 4.567
   * - registers
     - 16.650
     - 13.426
     - 15.106
     - 12.192
   * - other logic
     - 11.802
     - 11.884
     - 10.724
     - 10.799
   * - standard cells, internal / switching / leakage
     - 23.991 / 11.216 / 0.083
     - 19.954 / 10.347 / 0.047
     - 21.759 / 10.181 / 0.083
     - 18.113 / 9.397 / 0.047

By unit, from the power check's per-instance file of each run
(``scripts/power_table.py``, the same split as ``power_1.rst``; the whole
tables are ``power_2_1v1.txt`` and ``power_2_1v0.txt``):

=================================  =======  =======  =======  =======  =======  =======
unit, mW                           1.1 1v1  1.2 1v1  change   1.1 1v0  1.2 1v0  change
=================================  =======  =======  =======  =======  =======  =======
clock tree                         6.822    5.002    -1.820   6.178    4.534    -1.644
mixer lanes 0 to 3                 18.287   17.558   -0.729   16.611   15.948   -0.663
fine-bin rotator and accumulators  4.460    4.237    -0.223   4.051    3.848    -0.203
port registers                     1.066    0.361    -0.705   0.961    0.326    -0.635
regression                         0.916    0.540    -0.376   0.833    0.491    -0.342
sequencer and candidate table      0.600    0.245    -0.355   0.540    0.221    -0.319
capture writer                     0.352    0.080    -0.272   0.317    0.073    -0.244
peak interpolation                 0.202    0.020    -0.182   0.182    0.018    -0.164
raster snap                        0.259    0.085    -0.174   0.234    0.077    -0.157
capture channels                   0.898    0.765    -0.133   0.812    0.692    -0.120
zoom buffers                       0.103    0.036    -0.067   0.093    0.032    -0.061
vectoring CORDIC                   0.213    0.205    -0.008   0.194    0.186    -0.008
crossings and ring node            0.103    0.100    -0.003   0.101    0.098    -0.003
repair buffers                     0.724    0.727    +0.003   0.658    0.661    +0.003
hold buffers, all classes          0.267    0.349    +0.082   0.242    0.314    +0.072
clock gates                        0.016    0.036    +0.020   0.015    0.033    +0.018
linear CORDIC                      0.003    0.003    0.000    0.003    0.003    0.000
total                              35.291   30.349   -4.942   32.023   27.558   -4.465
=================================  =======  =======  =======  =======  =======  =======

The SRAM model's share moved by 0.001 mW, so no part of the saving or of
the total's change rests on the SRAM model. The total fell by 4.942 mW at
1v1 and 4.466 mW at 1v0, all of it in the standard cells.

Each change's saving
--------------------

``make flavour_power`` (whose totals leave out the specification's fixed
20 mW for the SRAMs, as the per-instance file does) set the RVT flops of each run's database back to
LVT, then the tree's LVT buffers back to SLVT, and read the power again
with the run's own parasitics and activity:

.. code-block:: text

   run 1v1-8: FLAVOUR signed-off 51.373 mW; 9923 flops back to LVT 51.975 mW (+0.602); 625 tree buffers back to SLVT 52.580 mW (+0.604)
   run 1v0-8: FLAVOUR signed-off 46.592 mW; 9923 flops back to LVT 47.141 mW (+0.549); 625 tree buffers back to SLVT 47.690 mW (+0.549)

.. list-table::
   :header-rows: 1

   * - change
     - saving at 1v1, mW
     - saving at 1v0, mW
     - how it was found
   * - RVT flops (9,923 of 9,924 in the ECO stage)
     - 0.602
     - 0.549
     - flops set back to LVT on run 1v1-8's and 1v0-8's database
   * - LVT clock tree below the heads (625 buffers)
     - 0.604
     - 0.549
     - buffers set back to SLVT on the same databases
   * - 17 clock gates, with the added hold buffers and gates
     - 3.736
     - 3.367
     - the rest of the change in the power check's own figure

By unit at 1v1, with the gates and the RVT flops together, the port
registers (mostly the sequencer's configuration and lane words and the
status handshake's held word) gave 0.71 mW, the regression (the solver)
0.38 mW, the sequencer's table words 0.36 mW, the capture writer 0.27 mW,
the peak interpolation and the snap 0.18 and 0.17 mW, and the four lanes
0.73 mW, their candidate words and dumped sums and their RVT flops. The plan of ``power_1.rst`` had
put the gates at 3.25 mW, the RVT flops at 0.55 mW and the tree at 0.35
mW. The tree's buffers gained more than their seventh of internal power
because the gates took the leaves of the idle flops as well.

Hold buffers grew from 2,177 to 2,559 (2,363 after the tree, 149 at
global route, 47 in the ECO stage): scan links 92 to 154, ports 545 to
657, SRAM pins 321 to 343 and other 1,219 to 1,405. The gated leaves start
behind a clock gate and, with the LVT tree, arrive later than the free
leaves and the early port heads: the capture writer's 128 beat registers,
which capture ``s_axis_tdata``, left the early port heads for the writer's
gate, and the first flops of some chains (``result_gscn``,
``u_snap.distance``) sit on gated leaves next to their ``scan_in`` pins.
The classes were not traced to single buffers. They draw 0.35 mW at 1v1,
0.08 mW more than in 1.1.

What was not done or not checked
--------------------------------

- No SRAM clock gate was added, so nothing of the saving rests on the SRAM
  model. ``macro_power_mw`` moved by less than 0.01 mW at both grades.
- The estimate was not calibrated at 1v0.
- Glitch power is in neither figure, since both simulations have no delays.
