Testbench of release 1.3 and checks of the patched RTL
======================================================

Release 1.3 changes two rules of the core (``eco/rtl.patch``). A START is
accepted only when a full capture is stored (``STATUS.captured`` is 1), and
STATUS bit 19 (``saturated``) reads 1 when the last solve clamped the slope A.
The testbench of 1.3 is ``eco/tb.patch``, which ``make eco_sources`` applies
with the other patches to the copy under ``build/eco/src``. The locked bench
of 1.2 stays in ``tb/`` and is still the bench of ``make ports`` and of the
port comparison below.

Testbench changes
-----------------

The new tests are written from *Peel-CFO interface*, sections STATUS and
Commands, and from *Peel-CFO specification*, sections Regression and Run
sequence. A ``+test`` plusarg may now name several tests, which run in order,
so the ECO design files keep twelve runs: ``+test=start_rules,zero_capture
+seed=3`` and ``+test=few_peaks,saturation +seed=4`` replace the runs of
``zero_capture`` and ``few_peaks``.

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
     - Case
   * - ``start_power_up``
     - START after power-up, with two peaks in the table
     - ``pass2``
   * - ``start_core_reset``
     - START after a core reset that follows a full capture
     - ``pass2``
   * - ``start_cut_capture``
     - START after a capture that a core reset cuts short at 256 beats
     - ``pass2``
   * - ``start_captured`` (control)
     - START after a full capture runs, results bit-exact
     - ``pass2``
   * - ``saturation_high``
     - A clamped to 2^29 - 1, ``saturated`` reads 1
     - ``saturate``
   * - ``saturation_low``
     - A clamped to -2^29 and B to 2^31 - 1, ``saturated`` reads 1
     - ``saturate_low``
   * - ``saturation_none`` (control)
     - a full fit that clamps nothing reads 0
     - ``peaks2``
   * - ``saturation_edge``
     - A clamped to 2^29 - 1 and to -2^29 from bit 29 of the solve's
       quotient alone (slopes of +1.50 and -1.54 * 2^29 before the clamp),
       ``saturated`` reads 1 after each
     - ``saturate_edge``, ``saturate_edge_low``
   * - ``saturation_cleared``
     - a no-fit solve and an offset-only solve after a clamped one read 0
     - ``saturate``, ``peaks0``, ``saturate_low``, ``peaks1``
   * - ``saturation_two_pass``
     - two passes whose first solve clamps: 1 is read during the run, 0 after it
     - ``saturate_first``
   * - ``saturation_resets``
     - after a clamped fit a ring reset leaves the flag and a core reset clears it
     - ``saturate``

A refused START must leave ``peak_ready`` high, send no retune word or result,
keep the table count, passes, flags, RETUNE and OFFSET, and set ``rejected``,
which the next CLEAR clears. The group ``start_rules`` runs the four START
tests in the order of the table, and ``saturation`` runs ``saturation_high``,
``saturation_none``, ``saturation_low``, ``saturation_edge``,
``saturation_cleared``, ``saturation_resets`` and ``saturation_two_pass``.
``saturation_edge`` and its two cases joined the bench after the final builds
of release 1.3 had begun (``eco_clamp_1.rst``).

Every run now compares bit 19 with line 3 of ``expect_retune.hex``, which the
cases of 1.3 carry, and a set flag must come with a slope of -2^29 or
2^29 - 1. The register mask of STATUS in the ring master grows to bits 19:0,
and the read-only check of ``ring_traffic`` takes bits 31:20 as unused. The
cases are read from the ``tests/`` folder beside the bench's own ``tb/``
(the ``__FILE__`` macro), so that the patched bench reads the patched cases
(``+cases=`` still overrides it).

The locked bench fails on the patched RTL in three runs at its first read of a
saturated fit, because its mask takes bit 19 as unused:

.. code-block:: text

   FAIL  bench        13 of 16 items passed, 23 s
     fail run/test=tones,seed=2: BENCH FAIL 8161.977 ns ring: returned data differs: sent node 1
       read addr 0x20 served 0 rsv 0 data 0x7ab7d575, expected data 0x7ab7d575, got node 1  read addr 0x20
       served 1 rsv 0 data 0x00090004
     fail run/test=ring_traffic,seed=10: ...
     fail run/test=stream,seed=12: ...

Benches that START after a core reset
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Bench
     - START after a core reset with no new capture
     - Change
   * - ``tb/`` (the locked tests)
     - only the random commands of ``both_resets``, after power-up and after each reset of both domains
     - each random round writes CAPTURE first, so that its random STARTs still run
   * - ``tests/reset_edges``
     - every run: after the three early core resets, after the capture that ``core_capture`` cuts short, and after each later core reset
     - ``start_run`` captures first
   * - ``tb/scan``
     - no command, resets held, shift only
     - none
   * - ``tests/clock_gates``
     - no, ``capture_and_start`` captures before each START
     - none
   * - ``tests/xprop``
     - no, one capture and one START after power-up
     - none
   * - ``tests/latency``
     - no START (front end alone)
     - none
   * - ``tests/ports``
     - no stimulus (monitor)
     - new monitor of START decisions for the port comparison
   * - ``tests/power``
     - no stimulus (the locked ``workload`` run captures first)
     - none

Without the change the reset-edge bench fails on the patched RTL, since its
first run after ``core_capture`` is refused:

.. code-block:: text

   RESET_EDGES FAIL stimulus run not started, last STATUS 00000140 at 70048.110 ns
   check_reset_edges: FAIL 8 of 17 cases, 15 stimulus faults

New tests on both RTLs
----------------------

The patched bench was built with Verilator 5.046 once on ``rtl/`` and once on
``build/eco/src/rtl``, with the X settings of the sign-off bench and the kit's
``fakeram_256x64`` with its write corrected, and ran each test alone:

.. code-block:: text

   $ verilator --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique \
       -Wno-fatal -Wno-lint -Wno-style --top-module peel_cfo_tb --Mdir <obj> -o bench \
       tests/xprop/ICGx1_ASAP7_75t_L.sv <fakeram_256x64.v> tb/macros/fakeram7_128x64.sv <rtl>/*.sv \
       build/eco/src/tb/peel_tb_*.sv build/eco/src/tb/peel_cfo_tb.sv
   $ <obj>/bench +verilator+seed+1 +test=<test> +seed=3 +cases=build/eco/src/tests/cases +period_ns=0.9042

Each new test fails on the RTL of 1.2 at both periods (0.9042 and 0.8138 ns),
and the two controls pass on both RTLs. Every test passes on the patched RTL
at both periods.

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of 1.2
     - Patched RTL
     - First failure on 1.2 (0.9042 ns)
   * - ``start_power_up``
     - FAIL
     - PASS
     - 1015.644 ns: peak_ready low while no run is in progress
   * - ``start_core_reset``
     - FAIL
     - PASS
     - 2274.916 ns: peak_ready low while no run is in progress
   * - ``start_cut_capture``
     - FAIL
     - PASS
     - 1695.452 ns: peak_ready low while no run is in progress
   * - ``start_captured``
     - PASS
     - PASS
     -
   * - ``saturation_high``
     - FAIL
     - PASS
     - 7221.221 ns: saturate check: expected saturated 1, STATUS 0x00010004
   * - ``saturation_low``
     - FAIL
     - PASS
     - 7221.221 ns: saturate_low check: expected saturated 1, STATUS 0x00010004
   * - ``saturation_none``
     - PASS
     - PASS
     -
   * - ``saturation_cleared``
     - FAIL
     - PASS
     - 7221.221 ns: saturate check: expected saturated 1, STATUS 0x00010004
   * - ``saturation_two_pass``
     - FAIL
     - PASS
     - 12411.221 ns: saturated never read 1 during the run, although its first solve clamped the slope
   * - ``saturation_resets``
     - FAIL
     - PASS
     - 7221.221 ns: saturate check: expected saturated 1, STATUS 0x00010004

On 1.2 the flag never reads 1, so ``saturation_cleared`` and
``saturation_resets`` fail at the clamped fit that they start from, and their
clearing steps alone would pass there. Of the twelve runs of the ECO design
files, five fail on 1.2 (``tones``, both new groups, ``ring_traffic`` and
``stream`` on the flag, and ``start_rules`` on its first START) and all pass
on the patched RTL.

The ``saturation`` group also ran on copies of the patched RTL with one
change each in the new logic:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - STATUS flag not masked by ``no_fit``
     - FAIL at ``peaks0`` after ``saturate``
   * - STATUS flag not masked by ``offset_only``
     - FAIL at ``peaks1`` after ``saturate_low``
   * - STATUS flag loaded at the last solve only
     - FAIL, 1 never read during ``saturate_first``
   * - solve flag from ``multiplier[29]`` alone
     - FAIL at ``saturate``
   * - solve flag from ``overflow`` alone
     - PASS

The last one survives because every case that clamps has a raw slope of at
least 2^30 in magnitude (``saturate`` 1.06 * 2^30, ``saturate_first``
1.45 * 2^30, the others larger), so no case reaches the clamp through
``multiplier[29]`` alone. The clamp of the slope value itself in 1.2 has the
same gap. These runs predate the cases ``saturate_edge`` and
``saturate_edge_low``, whose raw slopes lie between 2^29 and 2^30 in
magnitude, and the test ``saturation_edge`` that runs them; with them the
group fails on that copy (``eco_clamp_1.rst``).

Sign-off runs
-------------

.. code-block:: text

   $ make eco_sources
   $ signoff run signoff/peel_cfo_eco.toml -D grade=1v0 --only lock,design,bench --out build/signoff/eco_bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 18 s
   PASS  bench        16 of 16 items passed, 68 s
   $ signoff run signoff/peel_cfo_eco.toml -D grade=1v1 --only lock,design,bench --out build/signoff/eco_bench_1v1
   PASS  bench        16 of 16 items passed, 66 s
   $ signoff run signoff/peel_cfo_eco.toml -D grade=1v0 --only mutants,coverage -j 6 --out build/signoff/eco_mutants
   PASS  coverage     3 of 3 items passed, 67 s
   PASS  mutants      2 of 2 items passed, 230 s

The twelve runs take 3.5 s of simulation at 1v0 and 3.7 s at 1v1, the longest
being ``workload`` (169,114 ``core_clk`` cycles at 1v0, 170,607 at 1v1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - 1.2 (run 1v0-8)
     - 1.3, patched RTL
   * - Lines
     - 90%
     - pass
     - 99.9% (1,201 of 1,202)
   * - Branches
     - 90%
     - pass
     - 98.9% (630 of 637)
   * - Mutants, whole draw
     - 26 of 30
     - 28 of 30
     - 28 of 30
   * - Mutants, control draw
     - 14 of 20
     - 19 of 20
     - 19 of 20

The draw of the patched RTL holds the same three survivors as 1.2, in files
that the ECO does not change:

- 18, the reset of the peak interpolation's ``done`` lost. In reset its next
  value is ``linear_done || flat``, both reset registers, so it is 0 from the
  second edge of any reset on and no port shows it in any cycle, as in 1.2.
- 20, the test enable of the vector CORDIC's clock gate stuck at 1.
  ``make eco_gates`` catches it on a copy with ``.test_enable (1'b1)`` on
  ``u_vector_gate``: 19,760 gate faults, the first "edge passed with the
  enable, the reset and scan_en low".
- 103, lane 1's decimator loading its dumped sums at every edge of its gate.
  ``make eco_gates`` catches it on a copy whose decimator takes ``last ||
  LANE == 1`` as its load condition, in lane 1 only: 373 gate faults, "the
  register changed at an edge without its load".

Port comparison with 1.2
------------------------

``make eco_ports`` (``scripts/check_eco_ports.sh``) runs
``scripts/check_ports.sh`` with ``rtl/`` as the reference and the patched RTL
as the new side. It builds the locked bench with the port monitor of
``tests/ports`` and a second monitor, ``peel_start_monitor`` from the patched
tests, which writes each START that the sequencer decodes with ``running``,
``capturing``, ``captured`` and the decision. The runs are the twelve of
``design.json`` at both periods, with ``+max_errors=1000000``, because the
locked bench stops at its first error and fails every read of a saturated fit
(above). In place of the equality of ``make ports``,
``scripts/explain_eco_ports.py`` judges each run:

- A difference in ``ring_out_data`` alone, where the words differ only in bit
  19 of the data, the patched word has it set and is a served read of STATUS
  (node 1, address 0x20), is the new flag.
- A START that the reference accepts with ``captured`` 0 and the patched RTL
  refuses in the same edge opens a window, provided the first difference
  after it is ``peak_ready``, low in the reference and high in the patched RTL
  within two edges. The bench reacts to what it sees from then on, so every
  later difference of the run, and a trace that ends first, is put down to
  that START.
- Anything else fails the run, as do unequal START states, missing or short
  traces and a patched run that fails with equal ports.

Every differing edge goes to ``differences.txt`` in the run's folder with its
explanation. ``make ports`` keeps its behaviour and passed again on ``rtl/``
against 5082366 (24 runs, ``check_ports: PASS 24 runs equal to rtl/ of
5082366``).

.. code-block:: text

   $ make eco_ports
   1v0 test=tones,seed=2: compared 29207 core_clk and 2640 ring_clk edges from core_clk edge 138, ...
     NOTE the locked bench ends with BENCH FAIL 14 errors in test tones on the new RTL, first: BENCH FAIL
       8161.977 ns ring: returned data differs: ... got node 1  read addr 0x20 served 1 rsv 0 data 0x00090004
     EXPLAINED STATUS bit 19 (saturated) in 14 served reads of STATUS: 155 core_clk and 14 ring_clk edges,
       first at core_clk edge 9019 (8152.724 ns)
   1v1 test=both_resets,seed=9,verilator+rand+reset+2,verilator+seed+3: compared 132038 core_clk and ...
     NOTE the reference trace ends first, after 132038 core_clk edges, and the other has 11970 edges more
     EXPLAINED START refused for want of a capture at core_clk edge 1587 (1291.411 ns), peak_ready differs
       from edge 1588 on: 130022 core_clk and 10585 ring_clk edges follow from it, in cand_data cand_valid
       peak_ready retune_valid retune_word ring_out_data ring_out_valid s_axis_tready
   compared 1544276 core_clk and 132559 ring_clk edges in 24 runs, at least 1000 and 50 in each
   check_ports: PASS 24 runs, every difference from rtl explained

.. list-table::
   :header-rows: 1

   * - Runs
     - Differing edges and their explanation
   * - ``tones`` (1v0, 1v1)
     - bit 19 in 14 and 15 reads of STATUS: 155 ``core_clk`` and 14 ``ring_clk`` edges (1v0), 184 and 15 (1v1)
   * - ``ring_traffic`` (1v0, 1v1)
     - bit 19 in 1 read: 11 and 1 edges (1v0), 13 and 1 (1v1)
   * - ``stream`` (1v0, 1v1)
     - bit 19 in 15 and 14 reads: 167 and 15 edges (1v0), 172 and 14 (1v1)
   * - ``both_resets`` (1v1)
     - a random START at ``core_clk`` edge 1587, right after power-up, refused: the rest of the run
   * - the other 17
     - none

A read word stays on ``ring_out_data`` until the next word, so the
``core_clk`` edges in between differ as well. At 1v0 every random START of
``both_resets`` came while a capture was in
progress or with a capture stored, so both RTLs decided alike.

Bad inputs
----------

A copy of the patched RTL with a third change, CLEAR also needing a stored
capture, fails four runs (``core_reset`` and ``both_resets`` at both
periods):

.. code-block:: text

   $ make eco_ports ECO_PORTS_OPTIONS="-r <copy> -o <folder>"
   1v0 test=both_resets,seed=9,verilator+rand+reset+2,verilator+seed+3: compared 127006 core_clk and ...
     DIFF ring_out_data first at core_clk edge 596 (538.332 ns): 122000000000 in the reference,
       122000000340 in the new RTL
     ...
     137813 compared edges differ without an explanation
   check_ports: FAIL 4 of 24 runs differ or could not be compared, see <folder>/runs

With ``-m cand_valid`` (one more flop on ``cand_valid`` in the patched copy)
23 of 24 runs fail. The one that passes is ``both_resets`` at 1v1, whose
refused START at edge 1587 comes before the first result, so the delayed port
falls inside its window.

Checks of the patched RTL
-------------------------

The four-state, latency, reset-edge and clock-gate scripts take ``RTL_DIR``
and ``BENCH_SOURCES`` (the folder that holds ``tb/`` and ``tests/``), and
``eco/checks.mk`` runs them on ``build/eco/src`` into ``build/eco/verif``.
Without the variables they build exactly what they built for 1.2, and each
passed again that way.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco_xprop``
     - PASS, 7,446 ``core_clk`` and 673 ``ring_clk`` edges, 8,115 edge checks
   * - ``make eco_latency``
     - PASS, 20 cycles against 21
   * - ``make eco_reset_edges``
     - PASS, 17 of 17 cases
   * - ``make eco_gates``
     - PASS, every gate checked in reset, in shift, at work and while idle
   * - ``make eco_ports``
     - PASS, 24 runs

Not checked
-----------

- After a refused START the rest of that run is put down to it and not
  compared, which leaves ``both_resets`` at 1v1 compared up to edge 1,587 of
  132,038. A third change that shows only later in that run is seen in the
  other runs or not at all.
- No case clamps the slope through ``multiplier[29]`` alone (above).
- The scan shift of the ECO layout is not part of this record.
