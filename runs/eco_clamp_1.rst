Clamped slope below 2^30
========================

The solve of release 1.3 divides an * 2^30 by det (an = S0 T1 - S1 T0) into a
30-bit quotient and sets ``saturated`` at its slope step from
``overflow || multiplier[29]`` in ``peel_regression_solve``. ``overflow`` is
set when the dividend reaches det, which is a quotient of 2^30 or more, and
bit 29 of the quotient covers the range [2^29, 2^30). A negative dividend is
divided inverted, so its quotient is -A - 1 for a slope A before the clamp.

Every case that clamped the slope had a quotient of 2^30 or more, so the
second term was never needed by a test. A copy of the patched RTL whose flag
is ``overflow`` alone passes the saturation and tones runs of the ECO bench
(below). The case ``saturate_edge`` was added to ``eco/tests.patch``, generated
by ``model/make_cases.py`` like the other cases of 1.3. It holds the two
cells of ``saturate`` with their own offsets 2.1 kHz apart instead of 3 kHz,
so that its slope clamps from bit 29 alone.

.. list-table:: Slope before the clamp, from the patched model
   :header-rows: 1

   * - Case
     - Solve
     - A before the clamp
     - In units of 2^29
     - ``overflow``
   * - ``saturate``
     - 1
     - +1,139,668,170
     - +2.12
     - 1
   * - ``tones``
     - 1
     - -3,382,843,553
     - -6.30
     - 1
   * - ``fr2``
     - 1
     - -13,377,435,565
     - -24.92
     - 1
   * - ``saturate_low``
     - 1
     - -10,271,051,479,765
     - -19,131
     - 1
   * - ``saturate_first``
     - 1
     - -1,553,185,715
     - -2.89
     - 1
   * - ``saturate_edge``
     - 1
     - +804,716,975
     - +1.50
     - 0

``saturate_edge`` runs one pass with a full fit. A clamps to 2^29 - 1 (RETUNE
0x1fffffff), B is -533,459 steps (-15.3 kHz at LO) and is not clamped, and
line 3 of ``expect_retune.hex`` is 00080000. The model check passes with the
new case (66 passed, 0 failed), and the other cases regenerate byte for byte.

Check
-----

``make eco_clamp_edge`` runs ``scripts/check_clamp_edge.sh`` on the patched
sources. It replays the case through the patched model and stops unless the
last solve clamps with a quotient in [2^29, 2^30) and the case file carries
bit 19. It then builds the patched bench with Verilator as the sign-off bench
does and runs ``+test=saturation_high +clamp_high=saturate_edge`` at the
core_clk period of the 1v0 grade (0.9042 ns). That test compares STATUS bit
19 after the run with the case file, and also fails when the case file does
not give a clamped slope with bit 19 set. A missing bench, a failed build or a run that does
not end with ``BENCH PASS`` fails the check.

.. code-block:: text

   make eco_clamp_edge
   sed -i 's/saturated <= overflow || multiplier\[29\];/saturated <= overflow;/' mutant/rtl/peel_regression_solve.sv
   RTL_DIR=mutant/rtl BENCH_SOURCES=patched bash scripts/check_clamp_edge.sh -o output_folder

Results
-------

The runs used a copy of the sources with the new patch applied, and the make
target was run with ``ECO_BUILD`` set to a folder of its own.

.. list-table::
   :header-rows: 1

   * - RTL
     - Run
     - Result
   * - patched
     - ``make eco_clamp_edge``
     - PASS, STATUS bit 19 read 1
   * - patched, flag from ``overflow`` alone
     - ``scripts/check_clamp_edge.sh``
     - FAIL, bit 19 read 0
   * - patched, flag from ``overflow`` alone
     - ``+test=saturation +seed=4``
     - BENCH PASS
   * - patched, flag from ``overflow`` alone
     - ``+test=tones +seed=2``
     - BENCH PASS
   * - patched, flag from ``overflow`` alone
     - ``+test=tones +case=saturate_edge``
     - BENCH FAIL, bit 19 read 0
   * - patched, syntax error in ``peel_regression_solve``
     - ``scripts/check_clamp_edge.sh``
     - FAIL, Verilator stops

.. code-block:: text

   raw slope 804716975 (+1.4989 * 2^29), quotient 804716975, clamped to 536870911
   passes 1 no_fit False offset_only False saturated True, case file STATUS 0x00080000
   CASE PASS
   INFO test saturation_high seed 1: 7.430 us simulated, 8218 core cycles, 35 ring words checked
   BENCH PASS
   PASS

.. code-block:: text

   BENCH FAIL 7224.497 ns saturate_edge check: no_fit/offset_only/saturated after the run: expected
     no_fit 0 offset_only 0 saturated 1, STATUS 0x00010004 (capturing 0 running 0 captured 1 overflow 0
     no_fit 0 offset_only 0 rejected 0 core_reset 0 peaks 0 passes 1 pending 0 saturated 0)
   BENCH FAIL 1 errors in test saturation_high
   FAIL

The Verilator build takes about 9.5 minutes on two cores, and the run itself
well under a second.

Not checked
-----------

At this change:

- The period of the 1v1 grade (0.8138 ns) was not run.
- The target joined ``eco_checks`` and CI in the same commit, but the
  sign-off bench runs of the ECO design files did not include the case, so
  the sign-off mutants of the ECO configuration did not see it.
- No case clamped a negative slope from bit 29 alone (quotient -A - 1 in
  [2^29, 2^30)).

``eco_clamp_2.rst`` closes all three.
