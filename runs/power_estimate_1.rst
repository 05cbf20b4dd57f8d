Power estimate of a placed or tree-stage database
=================================================

``make power_estimate`` gives the standard-cell power of a placed or
tree-stage database on the locked workload. This estimate is the
project's own and not the sign-off power check. It rests on the toggle
counts of a gate-level simulation of the database's netlist and on wires
estimated from placement. It was calibrated on release 1.1's tree-stage
database at grade 1v1 against run 1v1-7, and it gives the standard-cell
power within 0.3% of that run.

.. code-block:: sh

   make power_estimate GRADE=1v1 DATABASE=<odb> OUT=<folder>

Method
------

- OpenROAD writes the database's netlist without tap, fill and decap cells.
- Yosys builds the cell models from the typical Liberty functions. The
  project's clock gate model stands in for ``ICGx1`` (LVT and SLVT names).
  The 256x64 SRAM model is a copy of the kit's with its write corrected.
- Verilator builds the locked bench on that netlist with toggle coverage
  (``--coverage-toggle``) under a small top and main of the project's. The main
  keeps the counts per instance (``forcePerInstance``), since the coverage
  file otherwise adds up all instances of a cell into one count. The bench
  files and the SRAM models are left out of the count. The simulation runs
  ``+test=workload`` at the grade's period and must end with
  ``BENCH PASS``. The top prints the length of the run.
- Each bit of a cell's port has two points in ``coverage.dat``, one per
  edge. Their sum over the length of the run is the pin's toggle rate. The
  duty is taken as 0.5.
- OpenROAD reads the TT Liberty of all three Vt and the SRAM views, the
  database and ``constraints/func.sdc`` at the grade's period. Clocks are
  propagated when the database has clock nets. The wire values are those
  of the flow, and the parasitics are estimated from placement.
- Each signal pin of a cell gets its own rate with
  ``sta::set_power_pin_activity``, the engine of ``set_power_activity
  -pins``. An SRAM pin has no count and takes the count of another pin on
  its net. Input ports take their own count.
- The session then checks, pin by pin, that the power engine uses the
  simulation's rate. It fails when fewer than 99% of the signal pins do,
  when any register's clock pin does not, or when the coverage file is
  missing or holds a line that it cannot parse. It reports the total, the
  macros and the standard cells (clock network, registers, combinational),
  writes ``instances.tsv`` (instance, cell, internal, switching, leakage,
  total in W) and ``registers.tsv``, and gives the rate of each clock gate
  and of the registers behind it.

A run on 5_cts.odb of release 1.1 takes about 7 minutes on four threads
(427 s, 457 s on 4_place.odb): netlist and models 0.5 minutes, the
Verilator build 4.5, the simulation 1 and the power session 1. The
coverage file is 68 MB and the peak memory 2.3 GB.

Calibration
-----------

Release 1.1's databases at grade 1v1 (core_clk 813.8 ps) on the workload
(138.875 us, 170,607 core cycles, ``candidate_cycles 550.48``), against
run 1v1-7 (routed, extracted):

.. list-table::
   :header-rows: 1

   * - mW
     - Run 1v1-7
     - Estimate, 5_cts.odb
     - Difference
     - Estimate, 4_place.odb
   * - total
     - 76.316
     - 56.178
     - see macros
     - 50.654
   * - macros
     - 41.026
     - 20.968
     - -20.058
     - 20.968
   * - standard cells
     - 35.291
     - 35.210
     - -0.081 (-0.2%)
     - 29.686
   * - clock network
     - 6.839
     - 7.052
     - +0.213 (+3.1%)
     - 1.573
   * - registers
     - 16.650
     - 16.248
     - -0.402 (-2.4%)
     - 16.453
   * - combinational
     - 11.802
     - 11.910
     - +0.108 (+0.9%)
     - 11.660

- The macros differ by the fixed 20.0 mW (2.5 mW on each of the eight
  SRAMs) that the power check adds and the estimate leaves out. The SRAM
  model's own share is 20.968 mW against 21.026.
- The tree-stage database has no hold buffers, no slew repair on
  extracted wires and no routed wires. The estimate puts more power in the
  clock network and less in the registers than the routed run. The sums
  nearly cancel, so a comparison between two estimates is sounder than one
  against a sign-off figure.
- Before the tree (4_place.odb) the clocks are ideal, so the clock
  network holds no tree buffers and the clock nets carry no estimated wire.
  Its 1.573 mW is far below a routed figure and is good only for comparing
  two placements. Registers and combinational logic land within 1.2% of
  the run.

Gated clocks
------------

Every register clock pin takes the simulation's rate. The gates' rates at
5_cts.odb, in clock edges per core_clk cycle, equal those of all the
registers behind each gate:

.. list-table::
   :header-rows: 1

   * - Clock gate
     - Rate
     - Registers
   * - ``u_front_end.lane[0..3].u_mixer``
     - 0.802 to 0.806
     - 1,107 to 1,110 each
   * - ``u_back_end.u_fine_bin`` (rotator)
     - 0.811
     - 1,314
   * - ``u_back_end.u_regression``
     - 0.507
     - 1,160
   * - ``u_back_end.u_vector``
     - 0.196
     - 331
   * - ``u_back_end.u_peak.u_linear``
     - 0.027
     - 58
   * - ``u_sequencer.u_table``
     - 0.007
     - 108

The candidate port registers (``cand_data``, behind no gate) run at 1.000.

Annotation
----------

At 5_cts.odb, 194,611 of 195,559 signal pins (99.52%) run at the
simulation's rate, 1,032 of them through their net. The rest are the SRAMs'
read data: the power engine ignores a rate set on an SRAM output pin and
on the loads of that net, and gives them none. The estimate therefore
leaves out the internal power of those 436 cell inputs, and 76 read data
bits drive nothing. On the ungated part of the tree the engine reports
the SDC clock as the source of the rate, which equals the simulation's.

What failed
-----------

Verilator 5.046 could not write a SAIF or VCD of this bench:

.. list-table::
   :header-rows: 1

   * - Trace configuration
     - Result
   * - ``tracing_off -file`` on every bench file
     - builds and passes, but the SAIF holds no signal, since the DUT's
       instance inherits the setting of the line that instantiates it
   * - whole design traced
     - ``%Error: Internal Error: tb/peel_cfo_tb.sv:1070:7:
       ../V3Localize.cpp:210: AstVarRef not under function``
   * - bench lines off around the DUT's instance (``-lines``)
     - the same internal error
   * - the same, and also ``scan_in`` of the netlist off
     - the same internal error
   * - bench lines off and ``-fno-localize``
     - ``Verilator internal fault`` (status 139)
   * - bench files off and ``tracing_on -scope power_trace.bench.dut*``
     - builds and passes, but the SAIF is empty

Toggle coverage needs no trace and did not meet the error. Its first run
wrote one count per cell model and port, added up over all instances
(hierarchy ``power_trace.bench.dut.u_*_gate.u_cell``, 14,267 lines), which
is why the main sets ``forcePerInstance``.

Failure on bad input
--------------------

The first run on 4_place.odb failed as it should:

.. code-block:: text

   annotated: 182231 of 190093 signal pins at the simulation's rate (95.86%),
     1032 of them through their net, the rest unknown 948 user 6914
   Error: power_estimate.tcl, 200 power_estimate: only 182231 of 190093
     signal pins are at the simulation's rate
   power_estimate: FAIL

The 6,914 pins were the gated clock nets. Before the tree each is one net
to as many as 1,315 registers, with a slew of 3.8 to 4.5 ns, and the power
engine caps a pin's rate by its slew (lane 0's gate fell from 1.97e9 to
3.65e8 transitions per second). The session now gives the pins of those
nets a slew of 50 ps when the database has no tree, and the rerun above
passed with every register clock pin at its gate's rate.

The coverage file of the 5_cts.odb run was also cut to its first 150,000
lines. The session stopped with ``annotated: 149668 of 195559 signal pins
at the simulation's rate (76.53%)`` and ``only 149668 of 195559 signal pins
are at the simulation's rate`` (status 1).

Left out
--------

- The simulation has no delays, so glitches are not counted. Duty is 0.5
  on every data pin.
- 4_place.odb is estimated with ideal clocks. Only the tree stage and
  later carry a clock network that can be compared with sign-off.
- Grade 1v0 was not calibrated.
