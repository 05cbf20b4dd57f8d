Standard-cell power of release 1.1 by unit and by kind
=======================================================

The standard-cell power of release 1.1 is split here at both grades by unit
and by kind, from the power check of sign-off runs 1v1-7 and 1v0-7: its
per-instance file (``power/instances.tsv``, TT, the locked workload), the
pin activity it was computed with (``activity/activity.tcl``) and the
connectivity of the routed database that both grades share. Nothing in the
design was changed for this record.

Sign-off figures
----------------

The power check's own figures split as follows. The SRAM share is the
specification's fixed 2.5 mW on each of the eight macros plus the model's
dynamic power, which is what the per-instance file lists for the macros.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - 1v1 (run 1v1-7)
     - 1v0 (run 1v0-7)
   * - ``power_mw``
     - 76.316
     - 71.059
   * - ``macro_power_mw``
     - 41.026
     - 39.036
   * - of which fixed, 8 x 2.5
     - 20.000
     - 20.000
   * - of which the SRAM model (per-instance file)
     - 21.026
     - 19.036
   * - standard cells (``power_mw`` less ``macro_power_mw``)
     - 35.291
     - 32.023
   * - registers (``sequential_power_mw``)
     - 16.650
     - 15.106
   * - other logic (``combinational_power_mw``)
     - 11.802
     - 10.724
   * - clock tree and gates (``clock_power_mw``)
     - 6.839
     - 6.193
   * - limit for release 1.2, 90% of the standard cells
     - 31.762
     - 28.821

The three parts add up to the standard-cell figure at both grades, so the
split of 35.2 mW into registers 16.6, other logic 11.8 and clock tree 6.8
at 1v1 is confirmed. The limits of release 1.2 are therefore 31.76 mW at
1v1 and 28.82 mW at 1v0.

Method
------

``scripts/power_table.py`` reads the three files of a sign-off run and a
connectivity dump that ``scripts/power_netlist.tcl`` writes from the routed
database with ``openroad``. It assigns every standard cell to one row:

- Registers go to their unit by hierarchical name. The flattened netlist
  names a register that drives a module port after the parent's net, so
  the top-level registers (``cand_data``, ``status_held``, ``config_*``,
  ``*_word``, ``result_*``, ``correct_*``, ``fit_*``, the handshake
  registers) form the row "port registers", even where the RTL puts them
  in the raster snap, the peak interpolation or the regression. Top-level
  registers of the ring domain (``command_*``, ``ring_out_*``) and the
  reset synchronizers' second stages go with the crossings and ring node.
- Cells named ``clkbuf*`` and ``clock_*`` are the clock tree, ``ICG*`` cells
  the clock gates, ``hold*`` the hold buffers and ``place*``, ``input*``,
  ``output*``, ``fanout*``, ``wire*`` and ``load_slew*`` the repair buffers.
- An unnamed cell (``_NNNN_``) goes to the unit of the registers, clock
  gates, SRAMs and output ports that it feeds through combinational cells.
  Each endpoint casts one vote, and the unit with most votes takes the cell
  (ties go to the unit with more flops). All 42,132 unnamed cells reach an
  endpoint, and 843 of them feed more than one unit.
- A hold buffer is classed by the ends of its chain of hold and repair
  buffers: a flop's ``SI`` pin makes a scan link, a top-level port at
  either end makes a port chain, an SRAM pin an SRAM chain, and anything
  else is "other", in that order of precedence.

Per unit, "gated" counts the flops with a clock gate between them and the
clock port (traced through the clock nets). The work share is an estimate.
For a unit whose flops are mostly gated it is the mean ratio of their
``CLK`` toggle rate to the clock port's. For the others it is the share of
cycles in which the unit's busiest register group changes: each group's
share is taken as twice the mean ``QN`` toggles per cycle of its bits,
because a bit of new data changes at half the loads, at least the share of
its busiest bit and at most 1. This assumes that the groups of a unit load
in the same cycles, so it is a lower estimate of the share of cycles in
which any of its flops changes. A free-running counter (the sequencer's
``slot_cycle``, the channels' ``read_count``, the ring node) makes the
share 1.

Grade 1v1
---------

=================================  =====  =====  =====  ===============  ===========  ============  ==========  ========  ========  ======
unit                               cells  flops  gated  work share       internal mW  switching mW  leakage mW  total mW  flops mW  share
=================================  =====  =====  =====  ===============  ===========  ============  ==========  ========  ========  ======
clock tree                         606                                   3.222        3.583         0.017       6.822               19.3%
mixer lane 2                       6732   1109   1109   0.805 (clock)    3.199        1.389         0.008       4.595     2.437     13.0%
mixer lane 3                       6872   1110   1110   0.807 (clock)    3.206        1.373         0.008       4.586     2.434     13.0%
mixer lane 1                       6758   1108   1108   0.804 (clock)    3.191        1.356         0.008       4.555     2.412     12.9%
mixer lane 0                       6752   1107   1107   0.802 (clock)    3.182        1.361         0.008       4.551     2.401     12.9%
fine-bin rotator and accumulators  7296   1401   1313   0.811 (clock)    3.313        1.139         0.008       4.460     2.638     12.6%
port registers                     3000   751    97     0.087 (toggles)  1.054        0.008         0.004       1.066     1.054     3.0%
regression                         5252   1063   1063   0.507 (clock)    0.862        0.047         0.007       0.916     0.854     2.6%
capture channels                   1079   340           1.000 (toggles)  0.717        0.179         0.001       0.898     0.710     2.5%
repair buffers                     2092                                  0.140        0.581         0.003       0.724               2.1%
sequencer and candidate table      1834   475    108    1.000 (toggles)  0.573        0.024         0.002       0.600     0.584     1.7%
capture writer                     672    214           0.106 (toggles)  0.340        0.010         0.001       0.352     0.345     1.0%
raster snap                        1060   150           0.216 (toggles)  0.245        0.013         0.001       0.259     0.236     0.7%
vectoring CORDIC                   1348   332    332    0.198 (clock)    0.170        0.042         0.002       0.213     0.161     0.6%
hold buffers, ports                545                                   0.140        0.063         0.000       0.203               0.6%
peak interpolation                 880    150    16     0.014 (toggles)  0.198        0.002         0.001       0.202     0.197     0.6%
zoom buffers                       382    61            0.096 (toggles)  0.096        0.007         0.000       0.103     0.092     0.3%
crossings and ring node            1833   511           1.000 (toggles)  0.088        0.012         0.003       0.103     0.093     0.3%
hold buffers, other                1219                                  0.028        0.011         0.001       0.039               0.1%
clock gates                        9                                     0.012        0.004         0.000       0.016               0.0%
hold buffers, SRAM pins            321                                   0.006        0.008         0.000       0.014               0.0%
hold buffers, scan links           92                                    0.007        0.004         0.000       0.011               0.0%
linear CORDIC                      306    42     42     0.027 (clock)    0.002        0.000         0.000       0.003     0.002     0.0%
total                              56940  9924   7405                    23.991       11.216        0.083       35.291    16.650    100.0%
=================================  =====  =====  =====  ===============  ===========  ============  ==========  ========  ========  ======

.. code-block:: text

   check: cells 35.291 mW, report power_mw 76.316 less macro_power_mw 41.026 = 35.291 mW, difference +0.0000 mW: PASS
   macros in the per-instance file 21.026 mW, rows left out of the database 0.0000 mW
   unnamed cells 42132: 42132 reach an endpoint, 843 of them feed more than one unit

Grade 1v0
---------

=================================  =====  =====  =====  ===============  ===========  ============  ==========  ========  ========  ======
unit                               cells  flops  gated  work share       internal mW  switching mW  leakage mW  total mW  flops mW  share
=================================  =====  =====  =====  ===============  ===========  ============  ==========  ========  ========  ======
clock tree                         606                                   2.915        3.246         0.017       6.178               19.3%
mixer lane 2                       6732   1109   1109   0.812 (clock)    2.905        1.262         0.008       4.174     2.213     13.0%
mixer lane 3                       6872   1110   1110   0.814 (clock)    2.911        1.247         0.008       4.166     2.210     13.0%
mixer lane 1                       6758   1108   1108   0.811 (clock)    2.898        1.232         0.008       4.137     2.190     12.9%
mixer lane 0                       6752   1107   1107   0.809 (clock)    2.890        1.236         0.008       4.134     2.181     12.9%
fine-bin rotator and accumulators  7296   1401   1313   0.818 (clock)    3.008        1.035         0.008       4.051     2.395     12.6%
port registers                     3000   751    97     0.087 (toggles)  0.950        0.007         0.004       0.961     0.950     3.0%
regression                         5252   1063   1063   0.512 (clock)    0.783        0.043         0.007       0.833     0.776     2.6%
capture channels                   1079   340           1.000 (toggles)  0.648        0.163         0.001       0.812     0.641     2.5%
repair buffers                     2092                                  0.127        0.529         0.003       0.658               2.1%
sequencer and candidate table      1834   475    108    1.000 (toggles)  0.516        0.022         0.002       0.540     0.526     1.7%
capture writer                     672    214           0.107 (toggles)  0.306        0.009         0.001       0.317     0.311     1.0%
raster snap                        1060   150           0.218 (toggles)  0.220        0.012         0.001       0.234     0.213     0.7%
vectoring CORDIC                   1348   332    332    0.199 (clock)    0.154        0.038         0.002       0.194     0.146     0.6%
hold buffers, ports                545                                   0.126        0.056         0.000       0.183               0.6%
peak interpolation                 880    150    16     0.014 (toggles)  0.178        0.002         0.001       0.182     0.178     0.6%
crossings and ring node            1833   511           1.000 (toggles)  0.087        0.012         0.003       0.101     0.091     0.3%
zoom buffers                       382    61            0.097 (toggles)  0.086        0.006         0.000       0.093     0.082     0.3%
hold buffers, other                1219                                  0.025        0.010         0.001       0.036               0.1%
clock gates                        9                                     0.011        0.004         0.000       0.015               0.0%
hold buffers, SRAM pins            321                                   0.005        0.007         0.000       0.013               0.0%
hold buffers, scan links           92                                    0.007        0.004         0.000       0.010               0.0%
linear CORDIC                      306    42     42     0.027 (clock)    0.002        0.000         0.000       0.003     0.002     0.0%
total                              56940  9924   7405                    21.759       10.181        0.083       32.023    15.106    100.0%
=================================  =====  =====  =====  ===============  ===========  ============  ==========  ========  ========  ======

.. code-block:: text

   check: cells 32.023 mW, report power_mw 71.059 less macro_power_mw 39.036 = 32.023 mW, difference +0.0000 mW: PASS
   macros in the per-instance file 19.036 mW, rows left out of the database 0.0000 mW
   unnamed cells 42132: 42132 reach an endpoint, 843 of them feed more than one unit

Both grades share one layout, and the two connectivity dumps are the same
file. Every row keeps its share of the total to within 0.1 percentage
point between the grades, so the plan below holds for both.

Hold buffers by class
---------------------

Both grades have the same 2,177 hold buffers. Power at 1v1:

==========  =======  ========
class       buffers  total mW
==========  =======  ========
scan links  92       0.011
ports       545      0.203
SRAM pins   321      0.014
other       1219     0.039
total       2177     0.267
==========  =======  ========

and at 1v0:

==========  =======  ========
class       buffers  total mW
==========  =======  ========
scan links  92       0.010
ports       545      0.183
SRAM pins   321      0.013
other       1219     0.036
total       2177     0.242
==========  =======  ========

Only 92 hold buffers sit on scan links, and they draw 0.011 mW. Of the
9,924 ``SI`` pins, 9,851 are driven straight from the previous flop, 63 by
a hold buffer and 10 by other buffers. The largest class by power is the
545 buffers on the input ports (sample stream, coarse peaks and ring
input), 0.20 mW, since they carry the ports' own activity. In all, the hold buffers draw 0.27 mW, 0.8% of the standard
cells, so restitching the chains cannot recover much.

Clock tree
----------

By cell type at 1v1 (``ICGx1`` is the row of clock gates):

====================  =====  ========
cell                  cells  total mW
====================  =====  ========
BUFx8_ASAP7_75t_SL    388    4.371
BUFx12_ASAP7_75t_SL   143    1.812
BUFx12f_ASAP7_75t_SL  24     0.339
BUFx16f_ASAP7_75t_SL  10     0.209
BUFx2_ASAP7_75t_L     41     0.091
ICGx1_ASAP7_75t_SL    9      0.016
total                 615    6.839
====================  =====  ========

By the name of the stage at 1v1:

===============  =====  ===========  ============  ========
buffers          cells  internal mW  switching mW  total mW
===============  =====  ===========  ============  ========
clkbuf_leaf      388    1.717        2.644         4.371
clkbuf branches  143    1.126        0.680         1.812
clock_sram       8      0.048        0.106         0.154
clock_tap        8      0.113        0.036         0.150
clock_delay      41     0.053        0.038         0.091
clock_head       8      0.070        0.015         0.085
clock_half       2      0.023        0.037         0.060
clock_trunk      3      0.027        0.023         0.050
clock_port       5      0.044        0.005         0.049
===============  =====  ===========  ============  ========

At 1v0 the tree and the gates draw 6.193 mW. The 388 leaf buffers (all
``BUFx8``) take 4.37 mW, two thirds of the tree, and most of it is the
switching power of the flop clock pins and leaf wires that they drive.
The flop clock pins' own internal power is counted with the registers.

Registers
---------

``runs/power_1_registers.txt`` lists the 40 register groups of 1v1 that
draw the most, with their ``CLK`` ratio and ``QN`` toggles per cycle. The
flops of every unit draw 16.65 mW at 1v1, and most of it is clock pin
power that is drawn whether or not the data changes. With ``--top
100000`` the same listing sums 1,663 ungated flops whose ``QN`` changes in
fewer than 1% of the cycles to 1.93 mW, led by the port registers (607
flops, 0.91 mW), the sequencer (304 flops, 0.44 mW, mostly
``table_write_data``), the peak interpolation (134 flops, 0.20 mW) and the
capture writer (86 flops, 0.13 mW). The capture writer's ``beat_data``
changes in about 11% of the cycles by the estimate, against 2.8% of the
cycles with an accepted beat, because it follows the stream while no
sample is kept.

The four mixer lanes and the fine-bin rotator are gated already and have
their clock in about 80% of the cycles. Together they draw 22.7 mW, 64% of
the standard cells, and 12.3 mW of it in their flops.

Plan per contributor
--------------------

The target is 3.53 mW less at 1v1 and 3.20 mW less at 1v0. The table
above puts most of the recoverable power in flops that are clocked while
they have nothing to load, and in the clock pins and leaf wires behind
them. A clocked flop that holds its value draws about 1.45 uW at 1v1, and
its share of the leaf buffers and wires about 0.44 uW more. Each change's
saving is estimated as its flops times 1.89 uW times the share of the
workload's edges that it takes away. The share of edges that each gate
passes comes from the RTL on the locked workload (``make gate_duty
GRADE=1v1``, a count of every gate's enable in the simulation).

=================================  =====  ============  =============  ==========
change                             flops  edges before  edges after    saving mW
=================================  =====  ============  =============  ==========
sequencer data words               511    1.000         0.006          0.96
lanes: candidate word, dumped sums 312    0.80          0.026          0.46
solver, off the regression's gate  493    0.507         0.040          0.44
capture writer beat and bank word  201    1.000         0.109          0.34
peak interpolation data            166    1.000         0.017          0.31
raster snap                        128    1.000         0.221          0.19
status handshake held word         99     1.000         0.014          0.18
channels' high samples             128    1.000         0.384          0.15
zoom buffers' write registers      53     1.000         0.098          0.09
fine bin's candidate registers     40     1.000         0.098          0.07
back end's tail registers          33     1.000         0.012          0.06
flops with setup margin to RVT     9917                                0.55
clock tree below the heads to LVT  531                                 0.35
total                                                                  4.15
=================================  =====  ============  =============  ==========

- The port registers that launch ``cand_data`` and ``retune_word`` stay on
  the free clock, since the tree launches them from the early port heads
  that the output budgets need. The sequencer's other wide words (the
  configuration, the lane and engine words, the fetch and correction
  words, ``table_write_data``) load on 0.6% of the edges and take one gate.
- The regression and the CORDICs are gated already. The solver, though,
  had the regression's clock in 51% of the cycles and works in 4%, so it
  takes a gate of its own off the free clock.
- The mixer lanes and the fine-bin rotator work in every cycle that their
  gates pass. Only the lanes' candidate word and dumped sums load rarely.
- RVT flops draw less clock power than LVT. On the routed layout of 1.1,
  9,917 of the 9,924 flops kept 70 ps of setup from ``QN`` and 25 ps into
  ``D`` at SS, and the power check's own inputs gave 0.70 mW less at TT
  with all of them RVT (``report_power`` on the run's database,
  parasitics and activity). The gated flops will save less of it.
- An LVT ``BUFx8`` takes about 14% less energy a clock edge than the SLVT
  one at TT, and is about 9 ps slower at SS.
- Hold buffers draw 0.27 mW in all, and restitching cannot recover much.
  The 188 hold buffers more than trial 1v1-b were not traced further.
- The ring node, the capture channels' read registers and the mixer and
  rotator datapaths work in every cycle that they are clocked.

Checks
------

The script prints the check of its total against ``power_mw`` less
``macro_power_mw`` and exits with status 1 when they differ by more than
0.1%. It also stops with a failure when an input is missing, a line of any
input does not parse, the connectivity dump has no ``END`` line, a report
figure is missing, a flop's clock does not trace back to a clock port, or a
flop has no ``CLK`` or ``QN`` activity. It was seen to fail on bad inputs:

.. code-block:: text

   # report.json with power_mw raised by 0.5 mW (exit status 1)
   check: cells 35.291 mW, report power_mw 76.816 less macro_power_mw 41.026 = 35.791 mW, difference -0.5000 mW: FAIL
   # report.json without macro_power_mw (exit status 1)
   power_table: FAIL, missing_report.json has no figure macro_power_mw
   # connectivity dump cut at 150,000 lines (exit status 1)
   power_table: FAIL, cut.conn is cut short (no END line)

What the record does not cover: the work share is an estimate from toggle
rates and not a count of cycles from the simulation, and the attribution of
shared logic by majority moves some decoders and muxes to the larger of
the units they serve. The power figures themselves are those of the power
check and are not estimates.

Generator
---------

``BUILD`` is the build folder of the grade's sign-off run. The
connectivity file is written from ``BUILD/signoff/peel_cfo-1v1/layout/final.odb``
when it does not exist yet.

.. code-block:: text

   python3 scripts/power_table.py $BUILD/signoff/peel_cfo-1v1 --label 1v1 \
       --connectivity $BUILD/power/connectivity.txt \
       --table runs/power_1_1v1.txt --registers runs/power_1_registers.txt
   python3 scripts/power_table.py $BUILD/signoff/peel_cfo-1v0 --label 1v0 \
       --connectivity $BUILD/power/connectivity.txt --table runs/power_1_1v0.txt
