Testbench of release 1.5 and checks of its RTL
==============================================

Release 1.5 fixes two faults of the sequencer of 1.4 (``fix/rtl.patch``, on
1.3's patched copy):

- The configuration registers loaded on ``command_take & ~running``, one
  edge before the START that carried them was accepted on
  ``command_pending & ~running``. A START taken in the cycle in which a run
  delivered its last output found ``running`` still high, so the registers
  kept the previous configuration, and the START was accepted at the next
  edge and ran on it. They now load on ``accept_start`` from the held
  command word, which the ring holds until the acknowledge returns, and the
  sequencer's data clock gate passes that edge.
- STATUS bit 0 was the capture writer's ``capturing``, which rises one edge
  after ``captured`` clears and falls one edge before ``captured`` sets, so a
  snapshot taken in either cycle showed neither flag. STATUS bit 0 and the
  CAPTURE and START decode now read ``capture_start | capturing |
  capturing_last``.

The bench of 1.5 is ``fix/tb.patch`` with ``fix/tests.patch`` (two cases
and a bound check), applied after the patches of 1.3 by ``make
fix_sources``. The sign-off command allows twelve bench runs, so the two
tests join runs of 1.3: ``+test=start_rules,zero_capture,late_start
+seed=3`` and ``+test=stream,capture_flags +seed=12``.

New tests
---------

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
     - Cases
   * - ``late_start``
     - An old run on configuration A (one pass, no peak or one peak) waits
       with its retune word on offer. The ring writes configuration B (the
       FR2 band, two passes) and START, and a peak waits on ``peak_ready``.
       The old run's last output is released from 4 edges before to 3 edges
       after the core edge at which the sink takes the START, one edge a
       try. A START taken during the run must be rejected, and one that runs
       must give B's results, RETUNE, OFFSET and two passes. The test fails
       if no try hits the old run's last cycle (``peak_ready`` high for one
       cycle between the runs).
     - ``late_start_old``, ``late_start_new``
   * - ``capture_flags``
     - A STATUS read in every free ring cycle across 225 captures at 1v1
       (201 at 1v0), each of whose first beat comes one core cycle later
       than the last, so that the end of a capture sweeps three snapshot
       periods. Every read after the CAPTURE must show bit 0 or bit 2.
     - none
   * - ``make fix_commands``
     - A check bound into the sequencer, over all 24 runs of both grades'
       design files: the held command word is unchanged from the take to
       the decode, and after an accepted START the configuration is the one
       sent with it.
     - all

A snapshot is taken two core edges after a ring edge, and the cycle after
an accepted CAPTURE falls four core edges after one, so no snapshot in
simulation can fall in the first gap; ``capture_flags`` reaches only the
gap at the end. On 1.4 it caught that gap in every seed and period tried
(10 runs, 2 to 4 captures each).

On the RTL of 1.4
-----------------

The bench of 1.5 on 1.3's patched RTL (``build/eco/src/rtl``) fails both
new runs, and every other run passes:

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 79 s
   fail run/test=start_rules,zero_capture,late_start,seed=3: BENCH FAIL 64358.503 ns results:
        candidate 0 differs (expected/got): gscn 216/330 residual -258013867/-761170 weight 5583/5559
   fail run/test=stream,capture_flags,seed=12: BENCH FAIL 124495.419 ns capture 79 of 225:
        STATUS read with neither capturing nor captured: STATUS 0x00090000

The result that came out is configuration A's, with STATUS passes 1. The
bound check fails on the same RTL at the first such START:

.. code-block:: text

   %Error: 61774.867 ns: configuration after an accepted START is 0x071eeaa..., not the one sent with it, 0x78f7555...

On the RTL of 1.5
-----------------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 106 s          (1v1)
   PASS  bench        16 of 16 items passed, 102 s          (1v0)
   figures: bench_candidate_cycles=550.48
   check_commands: PASS 24 runs, 1447 commands taken, 139 STARTs accepted

.. list-table::
   :header-rows: 1

   * - Check on the RTL of 1.5
     - Result
   * - ``make fix_xprop``
     - XPROP PASS
   * - ``make fix_latency``
     - 20 cycles, limit 21, PASS
   * - ``make fix_reset_edges``
     - PASS
   * - ``make fix_gates``
     - GATES PASS
   * - ``make fix_clamp_edge``
     - PASS
   * - ``make fix_model``
     - 72 passed, 0 failed (the two new cases regenerated and replayed)
   * - ``make fix_commands``
     - PASS, 24 runs
   * - ``make fix_ports``
     - PASS, 24 runs, every difference from 1.2 explained
   * - mutants and coverage (1v1)
     - PASS: lines 99.917%, branches 99.058%, 28 of 30 mutants caught,
       19 of 20 in control logic

The clock-gate bench lists each gate's loads. Its line for the
sequencer's data gate now names ``accept_start`` where it named
``command_take & ~running`` (``fix/tests.patch``). Without it ``make
fix_gates`` failed with two edges passed with no register to load.

The port comparison runs the locked bench on ``rtl/`` and on the RTL of
1.5. Its judge explains the two changes of 1.3 and, with
``--capture-busy``, a served STATUS read whose only difference is bit 0 set
where 1.2 shows neither capture flag. One such read occurs, in the 1v0 run
of ``stream``:

.. code-block:: text

   EXPLAINED STATUS bit 0 (capturing) in 1 served reads of STATUS that show neither flag in the
   reference: 11 core_clk and 1 ring_clk edges, first at core_clk edge 2065 (1866.308 ns)
   check_ports: PASS 24 runs, every difference from rtl explained

Without the option the same comparison failed on that read (``check_ports:
FAIL 1 of 24 runs``). With the option it fails on a copy of the RTL of 1.5
whose bit 0 also reads ``captured``, which sets bit 0 in reads where 1.2
shows ``captured``:

.. code-block:: text

   1v1 test=stream,seed=12: FAIL
   check_ports: FAIL 23 of 24 runs differ or could not be compared

The three surviving mutants are those of 1.2 and 1.3 (18, 20 and 104), in
files that 1.5 does not change.

Not run
-------

- Mutants, coverage and gate-level simulation at 1v0.
- ``make fix_commands`` on the RTL of 1.4 through make; the failure above
  came from a direct build of the same bench and check.
- The gap at the start of a capture, which no snapshot reaches in
  simulation.
