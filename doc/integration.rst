Integration notes
=================

Peel-CFO is delivered as one hard macro, ``peel_cfo``, of 199.584 x
126.360 um with its origin at the south-west corner, in two speed grades of
one layout: ``core_clk`` at 1,105.92 MHz (grade 1v0) or 1,228.80 MHz (grade
1v1). ``make views GRADE=1v1`` writes the views of a grade from the final
layout into ``build/views/1v1/`` (another folder with ``VIEWS=...``), and
``make check_views`` holds them to the layout and to flat timing. Only the
SDC files and the sign-off figures differ between the grades. The views and
the figures below come from the layout of release 1.2 (sign-off runs 1v1-8
and 1v0-8, views written by each run's ``make signoff``) unless another run
is named. Release 1.3, below, keeps that layout with 18 cells added,
release 1.4 keeps 1.3's with 1,568 spare cells added, and release 1.5 keeps
1.4's with three spares connected and 16 flops swapped in place, and
release 1.6 keeps 1.5's with 68 rectangles of M6 added to the supply nets.

The outline, the signal pins and the supply pins are those of release 1.0.
The LEF of release 1.2 equals the LEF of release 1.1 (sign-off run 1v1-7)
in its size, its 418 pins, VDD and VSS included, and every obstruction,
shape for shape (``scripts/compare_lef.py``), and the LEF of release 1.1
has the pins of release 1.0's. A chip built for release 1.1 takes release
1.2 with new timing and power views and nothing else.

Release 1.6
-----------

The GDS of releases 1.2 to 1.5 breaks the kit's rule M6.AUX.3 (M6 may not
bend) at the 68 supply via stacks under the M8 straps over the banks, where
the pads of the V5 and V6 cuts cross. Each stack gives four markers, 272 in
all (``make bends`` on the rebuilt layout of 1.2). Release 1.6 adds one M6
rectangle of 0.054 x 0.522 um over both pads of each of these stacks, on its
supply net, as a metal-only ECO on the final layout of 1.5. No cell, pin,
signal wire or via changes. Release 1.6 is signed off at both grades
(sign-off runs landing-1v1-1 and landing-1v0-1), with every recorded figure
equal to 1.5's, and its layout has no bend marker on M4 to M7 over the whole
die (``runs/landing_1.rst``).

``make landing_views GRADE=1v1`` writes its views into
``build/views/landing_1v1/``, and ``make landing_check_views`` holds them to
the layout and to flat timing. Against 1.5's views of the same grade, the
LEF, netlist, SDC files and scan chain list are equal byte for byte, each
Liberty view differs in its comment line alone and the SPEF in its date line
alone. A chip that holds 1.5 takes 1.6 with the new GDS and nothing else.

Release 1.5
-----------

Release 1.5 changes two rules that software sees, as an ECO on the final
layout of release 1.4:

- The core loads the configuration in the cycle in which it accepts a
  START. A START written while a run delivers its last output now runs on
  the configuration written with it. In 1.4 such a START could run on the
  previous configuration.
- STATUS shows ``capturing`` or ``captured`` in every cycle after a CAPTURE
  is accepted, and a CAPTURE or START is decided on the same state. In 1.4 a
  read could show neither flag for one cycle at each end of a capture.

No register, field or command changes. The 16 synchronizer stages are LVT again and
``dont_touch``, so that a metastable sample settles sooner.

The fix takes three spares of 1.4 (``spare_35_nand3_1``,
``spare_35_inv_2`` and ``spare_47_or2_1``), connects them in the metal
layers and swaps the synchronizer flops to ``SDFHx1_ASAP7_75t_L`` in place.
No cell was added, removed or moved, 65 nets have new wires, and no hold
buffer was needed. The LEF is the LEF of 1.4 shape for shape. A chip that holds 1.4 takes 1.5 with a new
netlist, GDS, SPEF and timing views, which ``make fix_views GRADE=1v1``
writes into ``build/views/fix_1v1/`` and ``make fix_check_views`` holds to
the layout. Ports, pins, registers, the scan chains and the scan chain file
are those of 1.4. Setup is +27.1 ps at 1v1 and +117.5 ps at 1v0 (1.4:
+27.7 and +118.1), and hold +8.1 ps at both (1.4: +8.3). ``core_clk``
insertion is 330.4, 256.8 and 217.6 ps at SS, TT and FF, and skew 59.1,
42.5 and 36.7 ps. The standard cells draw 30.55 mW at 1v1 and 27.74 mW at
1v0, and the static drop is 1.43% (VSS) and 1.41% (VDD) at 1v1 and 1.35%
and 1.33% at 1v0. These figures come from sign-off runs fix-1v1-1 and
fix-1v0-1 (``runs/fix_2.rst``).

Release 1.4
-----------

Release 1.4 is the function and the layout of release 1.3 with 1,568 spare
cells added as an ECO on 1.3's final database: 1,372 spare gates, buffers
and scan flops in 49 clusters over the core, and 196 TIELO cells that tie
their inputs (the specification, section Spare cells, gives the mix and the rules). No cell of 1.3
moved, was removed or was resized, no connection of 1.3 changed, and the
LEF is the LEF of 1.3 shape for shape. A chip that holds 1.3 takes 1.4 with
a new netlist, GDS, SPEF and timing views, which ``make spare_views
GRADE=1v1`` writes into ``build/views/spare_1v1/`` and ``make
spare_check_views`` holds to the layout. Ports, pins, registers, the scan
chains and the scan chain file are those of 1.3. The figures in this section
come from sign-off runs spares-1v1-1 and spares-1v0-1 (``runs/spares_2.rst``).

For the netlist and GDS, every added cell is named ``spare_`` with its
cluster's number. Spare inputs are on TIELO outputs and spare outputs are
open. The 196 spare flops (``SDFHx1_ASAP7_75t_R``) hang on 56 leaves of
``core_clk``, four at most on a leaf, and stay out of the scan chains. The
spares and ties are ``dont_touch``. The router laid new wires for 609 nets:
196 new tie nets, the 56 leaves, one net routed again after a router stop
and 356 nets of 1.3 beside them. No hold buffer was needed.

Timing, power and supply move by fractions of a ps and a few hundred uW.
Setup is +27.7 ps at 1v1 and +118.1 ps at 1v0 (1.3: +27.8 and +118.2), and
hold +8.3 ps at both (1.3: +7.9), on 1.3's worst paths. ``core_clk``
insertion is 330.3, 256.8 and 217.5 ps at SS, TT and FF, and skew 59.1,
42.6 and 36.8 ps, with the spare flops as sinks; the latest sink at SS is a
spare flop. The standard cells draw 30.55 mW at 1v1 and 27.74 mW at 1v0,
0.20 and 0.18 mW more than in 1.3 (the spare flops' clock pins, mostly) and
under the limits of 1.2, the total is 71.6 and 66.8 mW, and the static drop
is 1.43% (VSS) and 1.41% (VDD) at 1v1 and 1.35% and 1.33% at 1v0, as in
1.3. The timing views of 1.4 must replace those of 1.3, since they come
from the new netlist and SPEF.

A fix after tape-out takes spares in metal alone: ``spare/select_fix.tcl``
picks the nearest free spare of each kind that the fix needs and writes the
edit, and ``spare/metal_fix.tcl`` makes and routes it (``runs/spares_3.rst``
records a trial).

Release 1.3
-----------

Release 1.3 changes two rules of the function, as an ECO on the layout of
release 1.2. No cell of 1.2 moved or was removed, the LEF is the LEF of
1.2 shape for shape, and a chip that holds 1.2 takes 1.3 with a new
netlist, GDS, SPEF, timing views and scan chain file, which ``make
eco_views GRADE=1v1`` writes into ``build/views/eco_1v1/`` and ``make
eco_check_views`` holds to the ECO layout. The figures in this
section come from the sign-off runs of the ECO (eco-1v1-1 and eco-1v0-1, ``runs/signoff_6.rst``); the sections
after it describe release 1.2, and where 1.3 differs this section says so.

For software:

- START is accepted only when, besides no capture and no run in progress,
  a full capture is stored (``STATUS.captured`` is 1). Otherwise it is
  rejected like any other refused command: nothing runs and
  ``STATUS.rejected`` is set. After power-up, after a core reset and after
  a capture that a core reset cut short, software must issue CAPTURE before
  START. Release 1.2 ran such a START on whatever the banks held.
- ``STATUS`` bit 19 (``saturated``) reads 1 when the last solve clamped the
  slope A to 30 bits. It follows ``no_fit`` and ``offset_only``: the last
  solve's, the first solve's during the second pass of a two-pass run, and
  0 after a core reset. B cannot clamp unless A does, so it has no flag.
- The retune word, the candidate results and every other port and register
  bit are unchanged.

For the netlist and GDS, the ECO added 18 cells: four scan flops, 11 gates
and three hold buffers (``runs/signoff_6.rst`` lists them with their
functions). It resized none, and the router laid new wires for 170 nets,
the new ones included. Every other cell and wire is that of 1.2.

.. list-table::
   :header-rows: 1

   * - Added cells
     - Count
     - Function
   * - Logic
     - 11
     - the START decode's capture term (one OR2), the solver's clamp flag,
       STATUS.saturated in the core, bit 99 of the held status word, its
       copy in the ring node and bit 19 of a STATUS read
   * - Scan flops
     - 4
     - ``fit_saturated_reg``, ``status_saturated_reg`` and
       ``u_ring_node.status_saturated_reg`` on ``core_clk``,
       ``u_ring_node.copy_saturated_reg`` on ``ring_clk``
   * - Hold buffers
     - 3
     - on two scan links into and out of the new flops
   * - Clock
     - 0
     - each new flop hangs on an existing leaf net of its clock

The new flops joined four scan chains, one each, so four chains grew by
one flop and their ``scan_out`` polarity turned (an SDFH flop inverts what
follows it). The core chains are still at most one flop apart.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops (1.2)
     - Flops (1.3)
     - ``scan_out`` (1.3)
     - New flop, ahead of
   * - 0
     - ``ring_clk``
     - 501
     - 502
     - true
     - ``u_ring_node.copy_saturated_reg``, ahead of ``u_ring_node.copy_flags[10]_reg``
   * - 2
     - ``core_clk``
     - 1,346
     - 1,347
     - inverted
     - ``status_saturated_reg``, ahead of ``u_sequencer.table_write_data[81]_reg``
   * - 5
     - ``core_clk``
     - 1,346
     - 1,347
     - inverted
     - ``u_ring_node.status_saturated_reg``, ahead of ``u_back_end.u_regression.y[4]_reg``
   * - 6
     - ``core_clk``
     - 1,346
     - 1,347
     - inverted
     - ``fit_saturated_reg``, ahead of ``fit_slope[28]_reg``

Chains 1, 3 and 4 keep 1,346 flops and chain 7 1,347, with their 1.2
order. ``peel_cfo_scan_chains.txt`` of the 1.3 views gives every chain in
order, and ``make eco_scan`` shifted through all eight on the ECO layout.

Timing, power and supply move by fractions of a ps and a few uW. Setup is
+27.8 ps at 1v1 and +118.2 ps at 1v0 (1.2: +27.9 and +118.3), hold +7.9 ps
at both (1.2: +8.0), on the same worst paths. ``core_clk`` insertion is
328.5, 256.3 and 217.4 ps at SS, TT and FF, and skew 57.6, 42.3 and 36.6 ps,
with the SRAM pins and the new flops. The standard cells draw 30.35 mW at
1v1 and 27.56 mW at 1v0, 0.002 mW more than in 1.2 and under the limits of
1.2, the total is 71.4 and 66.6 mW, and the static drop is 1.43% (VSS) and
1.41% (VDD) at 1v1 and 1.35% and 1.33% at 1v0, as in 1.2. The supply
currents, 102 mA at 1v1 and 95 mA at 1v0, are unchanged. The new paths keep
at least 17.6 ps of hold at FF and 186.9 ps of setup at SS at 1v1
(``runs/eco_paths.txt``). The timing views of 1.3 must replace those of
1.2, since the output arcs come from the new netlist and SPEF, but their
figures differ by less than a ps (``make eco_check_views``).

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``peel_cfo.gds``
     - Layout, top cell ``peel_cfo``. The SRAM cells ``fakeram_256x64`` and
       ``fakeram7_128x64`` are empty, because the kit has no layout for them.
   * - ``peel_cfo.lef``
     - Abstract: outline, pins with their shapes, obstructions.
   * - ``peel_cfo_SS.lib``, ``peel_cfo_TT.lib``, ``peel_cfo_FF.lib``
     - Timing model of the functional mode at each corner, with the longest
       clock-to-output arcs (late library).
   * - ``peel_cfo_SS_min.lib``, ``peel_cfo_TT_min.lib``, ``peel_cfo_FF_min.lib``
     - The same model with the shortest clock-to-output arcs (early library).
   * - ``peel_cfo.v``
     - Final netlist, flat, with the tap, fill and decap cells.
   * - ``peel_cfo.spef``
     - Parasitics of the final routing. ASAP7 has one RC corner, which serves
       SS, TT and FF.
   * - ``peel_cfo_func.sdc``, ``peel_cfo_shift.sdc``
     - Constraints of each mode as the timer read them on the final layout.
   * - ``peel_cfo_scan_chains.txt``
     - Scan chain order.
   * - ``slice_place.tcl``, ``slice_map.tcl``, ``slice_map.txt``
     - Slice placement script, the script that builds the site map, and the
       site map.
   * - ``signoff.csv``
     - Figures of the last sign-off run.

Pins
----

Positions run along the edge from the south-west corner, as x on the north
and south edges and y on the east and west edges. Each signal pin is 0.2 um
deep, 0.024 um wide on M4 and M5 and 0.032 um wide on M6 and M7. The LEF has
the exact shape of every pin.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``core_clk``
     - north
     - M7
     - x 5.120 to 5.152
   * - ``core_rst_n``
     - north
     - M5
     - x 10.944 to 10.968
   * - ``ring_clk``
     - north
     - M5
     - x 70.512 to 70.536
   * - ``ring_in_data[47:0]``, ``ring_in_valid``
     - north
     - M5
     - x 71.088 to 99.480
   * - ``ring_out_data[47:0]``, ``ring_out_valid``
     - north
     - M5
     - x 100.080 to 128.472
   * - ``ring_rst_n``
     - north
     - M5
     - x 129.024 to 129.048
   * - ``s_axis_tdata[127:0]``, ``s_axis_tready``, ``s_axis_tvalid``
     - west
     - M6
     - y 8.256 to 57.056
   * - ``peak_data[31:0]``, ``peak_ready``, ``peak_valid``
     - west
     - M4
     - y 97.344 to 119.304
   * - ``cand_data[95:0]``, ``cand_ready``, ``cand_valid``
     - east
     - M4
     - y 26.592 to 94.920
   * - ``retune_ready``, ``retune_valid``, ``retune_word[31:0]``
     - east
     - M4
     - y 99.792 to 119.304
   * - ``scan_en``
     - south
     - M5
     - x 60.768 to 60.792
   * - ``scan_in[7:0]``
     - south
     - M5
     - x 63.744 to 84.648
   * - ``scan_out[7:0]``
     - south
     - M5
     - x 87.600 to 108.504
   * - ``test_mode``
     - south
     - M5
     - x 111.456 to 111.480
   * - ``VDD``, ``VSS``
     - all four
     - M8, M9
     - straps, see below

Signals inside the macro use M1 to M7, and the LEF obstructs these layers
over the whole macro. The chip may route over the macro on M8 and M9 between
the supply straps, at the layers' spacing from them. The VDD straps that
the finish stage adds on M8 over the SRAMs are no pins, and the LEF
obstructs each of them (13 shapes).

Supply
------

VDD and VSS are pins on the two top layers of the macro's grid, every strap
1.6 um wide and every pitch 21.6 um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - VSS straps
     - VDD straps
   * - M9
     - north-south, full height
     - left edges at x = 6.36 + 21.6 k um, k = 0 to 8
     - left edges at x = 8.36 + 21.6 k um, k = 0 to 8
   * - M8
     - east-west, full width
     - lower edges at y = 6.36 + 21.6 k um, k = 0 to 5
     - lower edges at y = 8.36 + 21.6 k um, k = 0 to 5

The chip's grid joins the M9 straps, from the Pad layer through V9 or by M9
straps on the same x positions that run on past the north and south edges.
The M8 straps can be joined past the east and west edges in the same way.
A chip strap on M8 or M9 that crosses the macro joins it only where it lies
on one of these positions.

Every M9 strap must be fed. Static IR drop inside the macro is limited to
2% of each rail by the specification, counted from the M9 straps with
2.5 mW for each active SRAM. The figures below are at TT with the
workload's power and every M9 strap held at the supply (sign-off runs
1v1-8 and 1v0-8). The worst node of both rails at both grades is the zoom
buffer SRAM ``buffer[1]``.

.. list-table::
   :header-rows: 1

   * - Grade
     - Power
     - Supply current at 0.7 V
     - VSS drop
     - VDD drop
   * - 1v0 (1,105.92 MHz)
     - 66.6 mW
     - 95 mA
     - 1.35% (9.4 mV)
     - 1.33% (9.3 mV)
   * - 1v1 (1,228.80 MHz)
     - 71.4 mW
     - 102 mA
     - 1.43% (10.0 mV)
     - 1.41% (9.8 mV)

Of the power at 1v1, the SRAMs take 41.0 mW, registers 13.4 mW, other logic
11.9 mW and the clock tree and gates 5.0 mW (leakage, 1.1 mW, is inside
these). The standard cells draw 30.3 mW at 1v1 and 27.6 mW at 1v0, 4.9 and
4.5 mW less than in release 1.1, from clock gates on idle registers, RVT
flops and an LVT clock tree (``runs/power_2.rst``). The SRAMs' share is the
specification's 2.5 mW each plus the SRAM model's clock-pin energy, and it
did not change, so no part of the change in total power rests on the SRAM
model. The IR drop did not move either: its worst node is at an SRAM. The
drops of the levels add, so the chip's grid must keep its own drop up to the
M9 straps within the chip's total budget less 2%; the macro's share is at
most 1.43%. Inside the macro, straps on M8 over every SRAM carry both
supplies down to the SRAM's grid. They are not pins, and the LEF gives them
as obstructions: 32 rectangles on M8 (13 in release 1.0), beside one
obstruction over the whole macro on each of M1 to M7.

Clocks
------

``core_clk`` (1,105.92 MHz at grade 1v0, 1,228.80 MHz at grade 1v1) enters
on M7 at the west end of the north edge, where the modem's clock spine
ends, and the macro's own tree starts at that pin. ``ring_clk`` (100 MHz) is asynchronous to ``core_clk``, and no timing
between the two is needed at the chip level.

The chip's tree must reach the ``core_clk`` pin earlier than its own
registers on the macro's interfaces by the macro's latency. The Liberty
views give that latency as the clock tree arcs of each clock pin (rising
edge, from the pin to the earliest and the latest register or SRAM clock
pin). The port budgets count from the mean arrival over the macro's
registers, which sign-off gives.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` earliest (ps)
     - ``core_clk`` latest (ps)
     - ``core_clk`` mean, sign-off (ps)
     - ``ring_clk`` earliest (ps)
     - ``ring_clk`` latest (ps)
   * - SS
     - 270.8
     - 328.0
     - 299.5
     - 112.5
     - 148.6
   * - TT
     - 214.0
     - 256.0
     - 233.4
     - 82.2
     - 115.1
   * - FF
     - 180.7
     - 217.1
     - 197.2
     - 64.9
     - 96.5

The earliest and latest figures are those of ``make check_clock`` on the
extracted layout (sign-off run 1v1-8, the same at 1v0), SRAM clock pins
included. The clock tree arcs of the 1.2 Liberty views were not compared
with them. The skew of ``core_clk`` over all its sinks, SRAM
clock pins included, is 57.2 ps at SS, 42.0 ps at TT and 36.3 ps at FF
against the limit of 80 ps, and its insertion is 328.0, 256.0 and 217.1 ps
against 350 ps, with a BUFx4_ASAP7_75t_L driving the pin (``make
check_clock`` in sign-off runs 1v1-8 and 1v0-8). The earliest sink at SS is
the candidate table's SRAM and the latest a ``table_write_data`` register
behind the sequencer's clock gate.

In the functional mode the 329 registers on the ``core_clk`` port paths lie
within 28.8 ps of the mean arrival at SS (20.0 ps at FF), against 5% of the
period (40.7 ps at 1v1). In the shift mode every scan flop on ``core_clk``
is a port register, and these lie within 28.8 ps of it at SS (sign-off run
1v1-8).

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted and
released at any time, alone or together. Each enters a two-flop synchronizer
of its own domain, and each must last at least 48 ns. ``s_axis_tready``,
``peak_ready``, ``cand_valid`` and ``retune_valid`` are low from the first
``core_clk`` edge that sees ``core_rst_n`` low through the synchronizer until
two edges after it rises, and ``ring_out_valid`` likewise on ``ring_clk``
(Peel-CFO interface, Resets). A core reset stops a capture or a run and
empties the candidate table, and the ring keeps its registers. A ring reset
returns the ring registers to their reset values and drops the ring words
that arrive during it, while a run in the core goes on. The specification
gives the whole behaviour.

Each reset pin has 40% of its domain's period as input delay (``core_rst_n``
361.7 ps at grade 1v0 and 325.5 ps at 1v1, ``ring_rst_n`` 4 ns), and its
path to the first synchronizer stage is bounded by one period of that clock
with no hold check.

Port budgets
------------

Every data port is registered next to its pin. The handshake outputs
``s_axis_tready``, ``peak_ready``, ``cand_valid``, ``retune_valid`` and
``ring_out_valid`` are each a register ANDed with the synchronized reset of
its domain, and the ready inputs ``cand_ready`` and ``retune_ready`` reach
their registers through a few gates of the handshake logic. The macro was
closed with these budgets, counted from the mean clock arrival, with a
BUFx4_ASAP7_75t_L driving each input and 5 fF on each output. The budgets
in ps are the same at both grades, so the chip's share, the rest of each
period, is 90.4 ps smaller at grade 1v1.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max (ps)
     - Output delay, max (ps)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tready``
     - ``core_clk``
     - 400
     - 400
   * - ``peak_data``, ``peak_valid``, ``peak_ready``
     - ``core_clk``
     - 450
     - 450
   * - ``cand_data``, ``cand_valid``, ``cand_ready``
     - ``core_clk``
     - 450
     - 450
   * - ``retune_word``, ``retune_valid``, ``retune_ready``
     - ``core_clk``
     - 490
     - 490
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     - 4,000
     - 4,000
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``ring_clk``
     - 4,000
     - 4,000
   * - ``scan_in[7:1]``, ``scan_out[7:1]``
     - ``core_clk``
     - 40% of the period (361.7 at 1v0, 325.5 at 1v1)
     - 40% of the period (361.7 at 1v0, 325.5 at 1v1)

Every minimum delay is 0. In the shift mode every port has 4 ns (40% of
10 ns) against the clock of the registers behind it, and ``scan_en`` is
timed against both clocks.

Timing views
------------

The Liberty views model the functional mode, with ``scan_en`` and
``test_mode`` at 0. Each corner is written in a session of its own from the
functional SDC, without its input drivers and output loads, so that the
chip's own drivers and loads are timed once.

- The setup and hold arcs of the inputs include the sign-off derates (5% on
  cells and nets, 10% on the SRAMs), which added up to 24.9 ps at SS, 19.0 ps
  at TT and 15.8 ps at FF to them. A timer derates no check arc of a model,
  so the chip adds nothing to these.
- The clock-to-output and clock tree arcs are nominal. The chip's own 5%
  cell derate, which sign-off sets on every instance, covers the paths
  inside the macro.
- Every clock-to-output table holds the flat timer's arrival at each load of
  the table. The late library holds the longest arrival and the early one
  the shortest, which is up to 128.7 ps lower at SS, 91.4 ps at TT and
  72.8 ps at FF (the reset mask of the handshake outputs). Both must be
  read, for example
  ``read_liberty -max peel_cfo_SS.lib`` and
  ``read_liberty -min peel_cfo_SS_min.lib``, or ``define_scene`` with
  ``-liberty_max`` and ``-liberty_min``. With the late library alone, hold at
  the chip's registers behind the outputs reads that much too good.

At every corner, 20 ports across the five interfaces were timed in a chip
wrapper with both libraries and the chip-level derates, and flat with the
netlist, the SPEF and the sign-off derates. Every arc agreed within 0.1 ps,
against the 2 ps that the check allows (views of both grades).

The SDC of each mode needs no Tcl of the project's own. A fresh OpenSTA
session with the kit's Liberty, ``peel_cfo.v``, ``peel_cfo.spef`` and either
SDC reads them without a message, leaves no endpoint unconstrained, and
gives setup and hold slack close to sign-off's at SS: 28.0 and 25.1 ps with
the SDC of grade 1v1, against 27.9 ps of setup in sign-off run 1v1-8, and
118.4 ps of setup at grade 1v0 against 118.3 ps in run 1v0-8.
The netlist keeps the tap, fill and decap cells, which have no Liberty and
are linked as black boxes without pins.

Test
----

Full scan with eight chains. ``test_mode`` is 1 during scan test and
``scan_en`` selects shift, and both must be 0 in functional use. Shift runs
at 100 MHz on both clocks. Every scan flop is an SDFH cell, whose only
output inverts, so a chain of odd length delivers its data inverted at
``scan_out`` when no inverter lies between its flops, as in every chain
below.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_out``
   * - 0
     - ``ring_clk``
     - 501
     - inverted
   * - 1 to 6
     - ``core_clk``
     - 1,346 each
     - true
   * - 7
     - ``core_clk``
     - 1,347
     - inverted

``peel_cfo_scan_chains.txt`` gives each chain with its clock and length,
then its flops in order from ``scan_in`` to ``scan_out``, under the names of
the netlist. The clock tree stage stitches the chains again by clock leaf
(``5_cts_scan_chains.txt``), so their lengths and order belong to one
layout. The lengths and ``scan_out`` polarity above are those of releases
1.1 and 1.2 alike; the order of the flops within the chains is new in 1.2,
and ``peel_cfo_scan_chains.txt`` of the 1.2 views gives it. ``make scan``
shifted through every chain in sign-off runs 1v1-8 and 1v0-8.

Slice placement
---------------

The stage registers of the mixer lanes and the rotator (4,524 flops) sit at
fixed sites. ``slice_map.txt`` lists each register with its site, and its
header names the core it was made for. ``slice_place.tcl``, sourced by the
placement stage, fixes every register at its site and stops when the map
was made for another core. On a new outline:

1. Set the outline in the floorplan section of ``flow/settings.tcl``.
2. ``make pdn`` builds the floorplan and the grid.
3. ``make slice_map`` runs ``slice_map.tcl``, which lays the arrays out from
   the new core and the macro positions and writes ``flow/slice_map.txt``.
   The new map is committed.
4. ``make place`` places the design around the fixed registers, and
   ``make check_floorplan`` holds each of them within 1 um of its site.

Not checked
-----------

- The DRC deck of the sign-off command examines 52 of the die's 260
  windows in a run. On the layout of release 1.6, sixteen draws (sign-off
  run landing-1v1-1 and seeds 1 to 15 of its drc check) passed and read at
  least 176 distinct windows. In the others, 84 or fewer, only the deck's
  bend rules of M4 to M7 ran, over the whole die, by ``make bends``; the
  other rules were not checked there. Releases 1.2 to 1.5 had one draw in
  each sign-off run.
- The SRAMs have no layout in the kit, so their cells in the GDS are empty,
  and their timing views are typical only. Figures that rest on them are
  estimates.
- The shift mode has no Liberty view. Its ports are timed flat, with the
  shift SDC, or against the budgets above.
- The comparison with flat timing covered 20 ports at each corner, at zero
  input slew and 5 fF. Other slews and loads rest on the tables.
- The LEF check compares pin shapes with the database and the GDS. Pin
  access from the chip's router was not tried. The comparison of the LEF
  with release 1.0's was run once on the views of sign-off run 1v1-7, and
  is not part of ``make check_views``.
- The static drop was computed with every M9 strap held at the supply. The
  chip's bumps and grid were not modelled.
