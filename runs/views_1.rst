Hand-off views of sign-off run 5
================================

Run views-1 wrote the views of the signed-off layout (sign-off run 5, the
flow of commit a632893) with ``flow/8_views.tcl`` and held them to the
layout with ``scripts/check_views.sh``. The views that ``make views`` wrote
before this run had faults in the Liberty models and in the LEF, and each
was fixed in the view script. The check then passed, and it failed on the
old views and on a LEF and an SDC that were spoiled on purpose.

Liberty: derates
----------------

``write_timing_model`` leaves out ``set_timing_derate``. Three FF models
written from one session, with the constraints' derates, with none and with
0.5 and 1.5, were the same file. A chip-level timer derates the delay arcs
of a model like those of any cell, but no check arc, so the input setup and
hold arcs read 5 to 26 ps better than flat timing.

The view script now times every setup and hold arc of the model again from
a plain input delay at its port, once with the derates and once without,
and adds the loss of slack to the arc::

    views: 888 setup and hold arcs derated, by up to 26.1 ps     (SS)
    views: 888 setup and hold arcs derated, by up to 19.5 ps     (TT)
    views: 888 setup and hold arcs derated, by up to 15.9 ps     (FF)

Liberty: clock to output
------------------------

The clock-to-output arcs had three faults.

- The model counts the SDC's output load into every arc, on top of the load
  of the table's index. At ``cand_data[0]`` at SS, the arc read 460.7 ps at
  5 fF where flat timing gave 447.1 ps. The loads are now removed before
  the model is written, as the input drivers already were.
- Even so, the tables missed flat timing by up to 9 ps on the ring outputs
  (FF, at 1.44 and 23 fF), and the model gave each output its wire
  capacitance inside the block (2.1 fF at ``s_axis_tready``), which the
  chip's timer adds to the load again. Every table entry is now measured by
  the timer at its load, with the SPEF read again after each change of load,
  and the outputs' capacitance is 0.
- The model has one table for each output, the longest path, which OpenSTA
  takes for hold too. The shortest clock-to-output lies up to 131.5 ps
  below the longest at SS, because the handshake outputs pass a reset mask
  after their registers, so the old models made hold behind
  ``s_axis_tready`` 122.6 ps too good. A second timing group with the shortest
  arrival was ignored by OpenSTA, which showed both arcs with the first
  one's delays. The script therefore writes an early library for each
  corner (``peel_cfo_SS_min.lib`` and so on) that differs only in these
  tables, to be read with ``read_liberty -min``.

::

    views: 189 clock-to-output arcs measured at 7 loads, up to 29.3 ps from the model's, shortest up to 131.5 ps below the longest   (SS)
    views: 189 clock-to-output arcs measured at 7 loads, up to 21.9 ps from the model's, shortest up to 89.9 ps below the longest    (TT)
    views: 189 clock-to-output arcs measured at 7 loads, up to 19.8 ps from the model's, shortest up to 70.6 ps below the longest    (FF)

Liberty against flat timing
---------------------------

``scripts/compare_views.tcl`` times 20 ports of the five interfaces in two
fresh OpenSTA sessions at each corner: the model in a wrapper with both of
its libraries and the chip-level derates (5% on cells and nets), and the
netlist with its SPEF and all the sign-off derates. Both have ideal inputs,
zero port delays, 5 fF on the outputs and no uncertainty. Setup and hold are
the arcs at the input pin, and clock to output counts from the clock's edge
at ``core_clk`` or ``ring_clk``, in ps. The check allows 2 ps.

Largest difference, Liberty less flat, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Arc
     - Before (views of the old script)
     - After (views-1)
   * - SS
     - input setup
     - -26.1 (``s_axis_tvalid``)
     - 0.0
   * - SS
     - input hold
     - -21.4 (``cand_ready``)
     - 0.0
   * - SS
     - clock to output, longest
     - +15.5 (``retune_word[0]``)
     - -0.1
   * - SS
     - clock to output, shortest
     - +122.6 (``s_axis_tready``)
     - 0.0
   * - TT
     - input setup
     - -19.5 (``s_axis_tvalid``)
     - 0.0
   * - TT
     - input hold
     - -16.4 (``s_axis_tdata[127]``)
     - 0.0
   * - TT
     - clock to output, longest
     - +10.0 (``retune_word[0]``)
     - -0.1
   * - TT
     - clock to output, shortest
     - +86.7 (``cand_valid``)
     - -0.1
   * - FF
     - input setup
     - -15.9 (``s_axis_tvalid``)
     - 0.0
   * - FF
     - input hold
     - -13.5 (``s_axis_tdata[127]``)
     - 0.0
   * - FF
     - clock to output, longest
     - +7.0 (``retune_word[0]``)
     - -0.1
   * - FF
     - clock to output, shortest
     - +67.9 (``cand_valid``)
     - -0.1

Before, every one of the 120 arcs was off by more than 2 ps
(``compare: 120 of 120 arcs compared, 120 beyond 2.0 ps``). A negative input
figure and a positive shortest clock-to-output are optimistic at the chip
level. The arcs of views-1:

=====================  =========================  ==========  ==========  ==========  ==========  ==========  ==========
Port                   Arc                        SS Liberty     SS flat  TT Liberty     TT flat  FF Liberty     FF flat
=====================  =========================  ==========  ==========  ==========  ==========  ==========  ==========
``s_axis_tdata[0]``    setup                           -65.9       -65.9       -72.6       -72.6       -75.3       -75.3
``s_axis_tdata[0]``    hold                            147.4       147.4       130.2       130.2       124.7       124.7
``s_axis_tdata[127]``  setup                           -21.0       -21.0       -41.5       -41.5       -52.0       -52.0
``s_axis_tdata[127]``  hold                            109.7       109.7       103.7       103.7       103.7       103.7
``s_axis_tvalid``      setup                            56.4        56.4        18.8        18.8        -2.6        -2.6
``s_axis_tvalid``      hold                            172.4       172.4       146.1       146.1       131.6       131.6
``s_axis_tready``      clock to output, longest        588.9       589.0       431.0       431.1       345.1       345.2
``s_axis_tready``      clock to output, shortest       408.0       408.0       307.9       308.0       251.4       251.5
``peak_data[0]``       setup                           -88.2       -88.2       -85.8       -85.8       -83.0       -83.0
``peak_data[0]``       hold                            165.9       165.9       142.5       142.5       132.3       132.3
``peak_data[31]``      setup                           -80.2       -80.2       -83.1       -83.1       -81.9       -81.9
``peak_data[31]``      hold                            159.9       159.9       142.5       142.5       132.4       132.4
``peak_valid``         setup                           -97.3       -97.3       -90.6       -90.6       -87.7       -87.7
``peak_valid``         hold                            174.4       174.4       146.1       146.1       137.1       137.1
``peak_ready``         clock to output, longest        566.0       566.0       412.5       412.5       329.6       329.6
``peak_ready``         clock to output, shortest       425.8       425.8       319.8       319.8       260.8       260.8
``cand_data[0]``       clock to output, longest        469.4       469.4       354.5       354.5       293.2       293.2
``cand_data[0]``       clock to output, shortest       401.9       401.9       307.0       307.0       253.3       253.3
``cand_data[95]``      clock to output, longest        472.7       472.8       353.4       353.4       288.3       288.3
``cand_data[95]``      clock to output, shortest       405.7       405.7       307.1       307.1       250.9       250.9
``cand_valid``         clock to output, longest        608.1       608.1       452.8       452.8       367.3       367.3
``cand_valid``         clock to output, shortest       427.5       427.5       321.5       321.5       262.2       262.2
``cand_ready``         setup                            14.3        14.3       -11.4       -11.4       -27.1       -27.1
``cand_ready``         hold                            149.8       149.8       131.3       131.3       121.5       121.5
``retune_word[0]``     clock to output, longest        497.9       497.9       370.5       370.5       300.4       300.4
``retune_word[0]``     clock to output, shortest       423.5       423.5       319.9       319.9       260.5       260.5
``retune_word[31]``    clock to output, longest        494.5       494.5       368.6       368.6       299.8       299.8
``retune_word[31]``    clock to output, shortest       423.7       423.7       319.6       319.6       260.4       260.4
``retune_valid``       clock to output, longest        547.6       547.6       413.4       413.4       339.2       339.2
``retune_valid``       clock to output, shortest       462.0       462.0       345.1       345.1       279.1       279.1
``retune_ready``       setup                           -80.0       -80.0       -79.3       -79.3       -79.4       -79.4
``retune_ready``       hold                            175.3       175.3       150.8       150.8       137.8       137.8
``ring_in_data[0]``    setup                            23.6        23.6        10.4        10.4         4.4         4.4
``ring_in_data[0]``    hold                             21.7        21.7        24.9        24.9        25.3        25.3
``ring_in_valid``      setup                            89.4        89.4        51.9        51.9        31.5        31.5
``ring_in_valid``      hold                            -29.1       -29.1        -7.5        -7.5         4.3         4.3
``ring_out_data[47]``  clock to output, longest        228.6       228.6       171.1       171.1       139.2       139.2
``ring_out_data[47]``  clock to output, shortest       195.1       195.1       147.6       147.6       120.3       120.3
``ring_out_valid``     clock to output, longest        293.9       293.9       215.0       215.0       171.2       171.2
``ring_out_valid``     clock to output, shortest       198.4       198.4       148.7       148.7       120.4       120.4
=====================  =========================  ==========  ==========  ==========  ==========  ==========  ==========

The clock tree arcs of the models, from the pin to the earliest and latest
sink on a rising edge: ``core_clk`` 229.5 to 316.4 ps at SS, 185.8 to 251.2
at TT and 162.0 to 215.9 at FF, ``ring_clk`` 82.4 to 107.1, 63.9 to 87.0 and
53.7 to 76.3.

LEF
---

The old abstract obstructed every layer over the whole block, M8 and M9
and their supply pins included, and wrote ``core_clk`` and ``ring_clk`` as
signal pins. It now obstructs M1 to M7 over the block, and on M8 only the
VDD straps that the finish stage adds over the SRAMs (12 shapes), which are
no pins. The pins of a clock net are clock pins. The new pin check on the
old abstract::

    check_views_pins: pin core_clk has use SIGNAL in the LEF and CLOCK in the database
    check_views_pins: pin ring_clk has use SIGNAL in the LEF and CLOCK in the database
    check_views_pins: 36 pin shapes on M8 lie under an obstruction
    check_views_pins: 54 pin shapes on M9 lie under an obstruction
    check_views_pins: FAIL

On views-1 it holds 418 pins to the database, to the six Liberty models and
to the GDS::

    check_views_pins: M8 36 pin and 12 obstruction shapes
    check_views_pins: M9 54 pin and 0 obstruction shapes
    check_views_pins: PASS
    check_views_gds: 418 pins with 506 LEF rectangles against 506 pin shapes and 420 labels of .../peel_cfo.gds
    check_views_gds: PASS

With ``cand_data[5]`` moved 0.72 um north in a copy of the LEF::

    check_views_pins: pin cand_data[5]: LEF {M4 199384 30816 199584 30840}, database {M4 199384 30096 199584 30120}
    check_views_pins: FAIL
    check_views_gds: GDS pin shape on M4 at (199384, 30096, 199584, 30120) is in no LEF pin
    check_views_gds: label cand_data[5] on M4 at 199484 30108 lies on no pin
    check_views_gds: FAIL

SDC in a fresh session
----------------------

``scripts/check_views_sdc.tcl`` reads the kit's SS Liberty, the netlist, the
SPEF and the written SDC of one mode in ``sta``, with no file of the
project's own. Every message while the SPEF and the SDC are read fails the
check, as does a loaded net without parasitics or a black box with pins::

    check_views_sdc: func mode, clocks core_clk, ring_clk, worst setup slack 97.5 ps, worst hold slack 19.7 ps
    check_views_sdc: 77 drivers without parasitics, 0 of them on a loaded net
    check_views_sdc: shift mode, clocks core_clk, ring_clk, worst setup slack 423.5 ps, worst hold slack 19.7 ps

``check_setup`` reported nothing in either mode. Sign-off run 5 gave 98.4 ps
of setup and 19.7 ps of hold at SS in the functional mode, and 423.5 ps and
19.7 ps in the shift mode. The 0.9 ps of setup between the two was not
traced. The sign-off command reads its own copies of the kit's flop views. The 77 drivers without parasitics are unread SRAM
output bits and ``test_mode``. The 15 masters without Liberty are the tap,
fill and decap cells. With one reference pin of the functional SDC renamed::

    Warning 363: peel_cfo_func.sdc line 16, pin 'lane_word[4]_reg_old/CLK' not found.
    Error 130: peel_cfo_func.sdc line 16, pin  not found.
    sdc func: status 1, 2 messages, see .../sdc_func.log

Not checked
-----------

- The views were written by hand-run commands equal to the new rules of
  ``make views``, since the rules are not yet in the Makefile. Each corner
  took about 5 minutes on 4 threads.
- The comparison covers 20 ports at zero input slew and 5 fF. The output
  transition tables are still the model's own.
- The shift mode has no model.
- The SRAM views are typical only, so every figure here that passes through
  an SRAM is an estimate.

Views of sign-off run 6 (views-2)
---------------------------------

Run views-2 wrote the views of sign-off run 6 (the flow of commit d149de6)
with the view script and the rules of ``make views`` as they stand after
views-1. The view script reported::

    views: 888 setup and hold arcs derated, by up to 24.1 ps     (SS)
    views: 888 setup and hold arcs derated, by up to 18.2 ps     (TT)
    views: 888 setup and hold arcs derated, by up to 15.2 ps     (FF)
    views: 189 clock-to-output arcs measured at 7 loads, up to 28.6 ps from the model's, shortest up to 181.3 ps below the longest   (SS)
    views: 189 clock-to-output arcs measured at 7 loads, up to 21.0 ps from the model's, shortest up to 119.4 ps below the longest   (TT)
    views: 189 clock-to-output arcs measured at 7 loads, up to 18.4 ps from the model's, shortest up to 92.5 ps below the longest    (FF)
    views: 13 supply shapes on M8 obstructed outside the pins

The largest spread between the longest and the shortest clock to output is
still that of the handshake outputs behind the reset mask, on a falling
edge: ``s_axis_tready`` at SS and TT, ``cand_valid`` at FF.

In the ``make signoff`` of run 6 the check did not run. While make wrote
the SS library, a second run of the view script wrote the TT and FF
libraries into the same folder, and make found each late library there
without its early one::

    build/views/peel_cfo_TT_min.lib was not written with build/views/peel_cfo_TT.lib
    make[1]: *** [Makefile:145: build/views/peel_cfo_TT_min.lib] Error 1
    build/views/peel_cfo_FF_min.lib was not written with build/views/peel_cfo_FF.lib
    make[1]: *** [Makefile:145: build/views/peel_cfo_FF_min.lib] Error 1
    make[1]: Target 'check_views' not remade because of errors.

``make signoff`` therefore ended with an error, although the sign-off
command itself passed. The TT and FF libraries of views-2 are those of the
second run, from the same database and script. When every view was
written, ``make check_views`` ran on the folder and passed::

    check_views_pins: M8 36 pin and 13 obstruction shapes
    check_views_pins: M9 54 pin and 0 obstruction shapes
    check_views_pins: PASS
    check_views_gds: 418 pins with 506 LEF rectangles against 506 pin shapes and 420 labels of build/views/peel_cfo.gds
    check_views_gds: PASS
    check_views_sdc: func mode, clocks core_clk, ring_clk, worst setup slack 63.6 ps, worst hold slack 20.2 ps
    check_views_sdc: 77 drivers without parasitics, 0 of them on a loaded net
    check_views_sdc: shift mode, clocks core_clk, ring_clk, worst setup slack 388.5 ps, worst hold slack 20.2 ps
    check_views_sdc: 77 drivers without parasitics, 0 of them on a loaded net
    compare: 120 of 120 arcs compared, 0 beyond 2.0 ps
    check_views: PASS

The views folder was then emptied, and ``make check_views`` wrote every
view again by itself, one session at a time, and passed with the same
lines. The six Liberty files, the LEF and both SDC files were byte for byte
the same as those above.

The pin table that the check writes from the LEF is the same as that of
views-1, so the outline and every pin shape of run 6 are those of run 5.
The LEF obstructs one more supply shape on M8. Of the straps that the
finish stage adds over the SRAMs, the one at y 21.86 um now lies one M6
pitch (0.54 um) lower, and a new one lies at y 46.272 um, both from x 29.96
to 53.16 um. The new strap was not traced further.

Sign-off run 6 gave +63.8 ps of setup (at ``cand_valid``) and +20.2 ps of
hold at SS in the functional mode, and +388.5 ps and +20.2 ps in the shift
mode. The fresh session reads 0.2 ps less setup in the functional mode,
which was not traced.

Largest difference, Liberty less flat, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Arc
     - views-1
     - views-2
   * - SS
     - input setup
     - 0.0
     - 0.0
   * - SS
     - input hold
     - 0.0
     - 0.0
   * - SS
     - clock to output, longest
     - -0.1
     - -0.1
   * - SS
     - clock to output, shortest
     - 0.0
     - -0.1
   * - TT
     - input setup
     - 0.0
     - 0.0
   * - TT
     - input hold
     - 0.0
     - 0.0
   * - TT
     - clock to output, longest
     - -0.1
     - -0.1
   * - TT
     - clock to output, shortest
     - -0.1
     - 0.0
   * - FF
     - input setup
     - 0.0
     - 0.0
   * - FF
     - input hold
     - 0.0
     - 0.0
   * - FF
     - clock to output, longest
     - -0.1
     - 0.0
   * - FF
     - clock to output, shortest
     - -0.1
     - 0.0

The clock tree arcs of the views-2 models, from the pin to the earliest and
latest sink on a rising edge: ``core_clk`` 215.3 to 287.6 ps at SS, 176.2
to 233.3 at TT and 156.2 to 205.0 at FF, ``ring_clk`` 83.3 to 102.0, 64.5
to 82.2 and 54.3 to 71.5.

Not checked in views-2:

- The ``make signoff`` of run 6 did not reach the check, as shown above.
  The verdict comes from ``make check_views`` on the same views.
- The comparison covers the same 20 ports at zero input slew and 5 fF, and
  every figure that passes through an SRAM is still an estimate.
