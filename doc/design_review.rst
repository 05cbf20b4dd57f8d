Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below is a case that fails on the plan
as first written, with its severity, the fix now in the specification, and the
test or run that covers it. A second reading of the plan added S1 to S3.
Row E1 is the functional change of release 1.3, made as an ECO on the layout
of release 1.2. Rows P1 to P5 are the hazards of the spare cells of release
1.4, added as an ECO on the layout of 1.3. Rows F1 to F3 are faults of
release 1.4 that release 1.5 fixes as an ECO on the layout of 1.4.

Each cover names the run in which it passed, or says that it has not run.
Sign-off run 5 is the whole sign-off of the frozen RTL and its layout, and
ended in SIGNOFF PASS with 28 checks passed. It ran every bench run on the
RTL and, as gate-level simulation, on the synthesized and the final netlist
from random starts. It also ran coverage, mutants, timing of both modes at
every corner, crossings and the clock checks. The project's latency,
floorplan and clock checks passed on the same RTL and layout. Trial synthesis
has its own runs, trial-l4 and trial-l2.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The listed mixer stages add up to 22 registers from the bank address to
       the decimator input, against a limit of 21 and a schedule built on 20.
     - serious
     - Cycle 0 is the edge that loads the bank address. The half select sits
       before the read register, and the transport register also does the
       quadrant pre-rotation: 20 cycles, one spare.
     - latency check (20 cycles) on the RTL of sign-off run 5; bench run
       ``workload`` in sign-off run 5 (bit-exact results depend on the
       schedule)
   * - R2
     - The fine-bin engine runs one slot behind the lanes, so a pass is 129
       slots plus the tail: 581 cycles per candidate at a 576-cycle slot.
     - serious
     - A 32-cycle slot gap (544 cycles at four lanes) and ``candidate_cycles``
       counted as the pass's cycles over its candidates, fill included.
     - ``FIGURE candidate_cycles`` of run ``workload`` against the goal of
       576: 550.48 in sign-off run 5
   * - R3
     - Eight bins at -4 to +3 eighths miss the outer neighbour of an edge peak
       for a quarter of all tones, and equal magnitudes make the
       interpolation's denominator zero.
     - serious
     - A side bit moves the window to -5..+2 or -2..+5 eighths, the peak is
       picked among the six interior bins, and a denominator that is not
       positive gives no peak.
     - runs ``tones`` (plus and minus 0.45 of a bin, and the edge case) and
       ``zero_capture``, on the RTL and both netlists in sign-off run 5
   * - R4
     - With one candidate, one frequency or no weight the solve divides 0 by 0,
       and the result corrects every second-pass NCO word.
     - serious
     - No weight gives no fit and skips pass 2. A determinant below S0 * S0
       fits the offset alone.
     - runs ``few_peaks`` (0, 1 and 2 peaks) and ``zero_capture``, on the
       RTL and both netlists in sign-off run 5
   * - R5
     - A unit whose clock gate is off at the reset edge keeps stale valid bits
       and counters.
     - serious
     - Every clock gate is enabled while its domain's reset is asserted.
     - runs ``idle_regression`` and ``both_resets`` (random start), and
       gate-level simulation from random states, in sign-off run 5. These
       runs cannot see the reset term of a gate, because each gate is also
       on while its unit holds a valid bit or a running count, so sign-off
       run 5 lists the mutant that drops the term from the regression's gate
       as a survivor. The clock-gate bench in ``tests/clock_gates/`` checks
       the rule itself at all nine gates (every ``core_clk`` edge passes
       while the core reset or ``scan_en`` is high). It is not part of a
       recorded run.
   * - R6
     - ``scan_en`` held by case analysis in both modes leaves its transitions
       untimed, and sign-off fails an enable that is constant in every mode.
     - serious
     - In ``shift`` only ``test_mode`` is set by case analysis, and
       ``scan_en`` is a timed input.
     - sign-off timing in mode ``shift`` at both corners, passed in sign-off
       run 5
   * - R7
     - A core reset while the ring captures status clears the held data inside
       the capture window, and a short reset can leave a stale acknowledge
       that completes the next request early.
     - serious
     - Four-phase handshake, held data without reset loaded only while request
       and acknowledge are low, each reset carried to the far side, and a
       minimum reset of 48 ns.
     - runs ``core_reset``, ``ring_reset`` and ``both_resets``, and the
       crossings check, in sign-off run 5
   * - R8
     - A trunk that runs east from the northwest pin and drops spines on its
       way gives about 165 ps of skew against 80.
     - serious
     - An unbranched trunk to the centre of the sinks, then a balanced H-tree
       with matched short branches and one head cell on every leaf.
     - insertion and skew check on the layout of sign-off run 5 (324.4 ps,
       78.4 ps skew at SS), and the clocks check of sign-off run 5
   * - R9
     - Two lanes give about 1,056 cycles per candidate against the locked 576,
       and the lane row no longer fits the smaller outline.
     - serious
     - With two lanes the goal takes the sheet's own figure for two lanes,
       1,088, and the floorplan is drawn again and reviewed before RTL freeze.
     - trial synthesis runs trial-l4 and trial-l2. The RTL stays at four
       lanes, so the two-lane case has not been built.
   * - R10
     - A 129th peak before the start wraps the table pointer onto entry 0.
     - minor
     - ``peak_ready`` handling at the 128-entry limit (now as in S2).
     - run ``overflow`` in sign-off run 5
   * - R11
     - Over the bank columns only M6 runs east-west, and the bands overfill
       the estimated core.
     - minor
     - M6 tracks over the banks kept free of straps, ``s_axis_`` pins on M6
       with their registers in the channel, band sizes derived from the
       outline and a fit check.
     - global-route overflow 0 in run place-4; the floorplan check on the
       layout of sign-off run 5 and that run's routing check
   * - R12
     - The locked cell ceiling of 100,000 admits 150,000 logic cells.
     - minor
     - None. Synthesis settings alone move the count by half, and trial
       synthesis measures placed instances against the 50,000 estimate.
     - trial synthesis run trial-l4 (53,955 placed cells); 54,284
       synthesized cells in sign-off run 5
   * - S1
     - After two passes the retune word may carry only the error left after
       the first correction, so the reference clock stays off by the whole
       first estimate.
     - serious
     - Second-pass residuals are taken against the uncorrected clock, so the
       second solve gives the total error and offset.
     - run ``workload`` (two passes; the model's fit of a known clock error)
       in sign-off run 5
   * - S2
     - Surplus peaks held at the port after the table fills enter the next
       run's table as its first candidates.
     - serious
     - Outside a run ``peak_ready`` stays high, and surplus peaks are accepted,
       discarded and flagged as overflow.
     - run ``overflow`` in sign-off run 5
   * - S3
     - A beat held at the stream port while ``s_axis_tready`` is low becomes
       the first beat of the next capture, after a gap.
     - serious
     - ``s_axis_tready`` is high outside a capture (except in reset), those
       beats are discarded, and a capture stores the beats accepted after its
       command.
     - run ``stream`` in sign-off run 5
   * - E1
     - After a core reset, or a capture that a core reset cut short, START
       runs on the banks' old or power-up contents, and the reference-clock
       control applies the retune word that it gives. A slope clamped to 30
       bits leaves as an ordinary retune word, and software cannot tell.
     - serious
     - START is accepted only while a full capture is stored
       (``STATUS.captured``), and is rejected otherwise. STATUS bit 19
       (``saturated``) shows that the last solve clamped A. B needs no flag,
       since it cannot clamp unless A does.
     - the model's own check, passed on the patched sources (the command
       rules, and the flag in each solve of cases ``saturate``,
       ``saturate_low``, ``saturate_first``, ``peaks2`` and ``pass2``). The
       bench runs of the ECO configuration have not run in a sign-off run
       yet.
   * - P1
     - A spare flop with its clock pin tied is a register without a clock,
       which the sign-off's timing fails as unclocked.
     - serious
     - Spare flops hang on leaves of ``core_clk`` (two at most on a leaf, no
       port head) with D, SI and SE tied low. A register that a fix retires
       keeps its clock pin on its leaf.
     - sign-off runs spares-1v1-1 and spares-1v0-1 (crossings' clocked
       registers, unconstrained endpoints and clocks, with 196 spare flops on
       56 leaves), ``make spare_check_clock`` (``runs/spares_2.rst``)
   * - P2
     - Spare flops, and flops that a later fix retires, are scan flops on no
       chain. The chain check counts every scan flop on a chain, so it fails,
       and a check that skipped every flop off a chain would miss a real one
       that a fix dropped.
     - moderate
     - The chain check takes a named list of flops that stay off the chains
       and still fails on any other scan flop off a chain, on a listed name
       that is no scan flop and on a listed flop found on a chain.
     - ``make spare_check_floorplan`` on the layout of 1.4 (196 listed off
       the chains), seen to fail without the list and with a flop of chain 2
       in it (``runs/spares_2.rst``)
   * - P3
     - Hold repair under a frozen netlist. A hold buffer moves a sink of 1.3
       to a new net, which ``[frozen]`` netlist reports, and repair over the
       whole block would change cells of 1.3.
     - moderate
     - The hold passes repair only on a miss of the sign-off's own measure
       (no margin), opened only on the nets of 1.3 whose wires moved, with
       buffers alone. The netlist stays in ``[frozen]`` while no buffer is
       needed.
     - hold passes of 1.4: worst hold 12.4 ps in both modes, no repair;
       ``[frozen]`` netlist passed in spares-1v1-1 and spares-1v0-1
       (``runs/spares_1.rst``, ``runs/spares_2.rst``)
   * - P4
     - odb refuses to connect or disconnect a pin of a ``dont_touch`` cell
       (ODB-0370), so a metal-only edit cannot use a marked spare.
     - moderate
     - The metal-only edit clears the mark on each spare that it takes and
       sets it on each cell that it retires.
     - the trial of a metal-only fix on a copy of the layout of 1.4
       (``runs/spares_3.rst``)
   * - P5
     - Machine time of the build chain. 1.2's rebuild from a clean checkout
       took 3 h 33 min on this machine, so a clean build of 1.4, which also
       rebuilds the ECO of 1.3 and the spares on it, does not fit a working
       session beside its checks.
     - serious
     - Stages rerun on a change of their inputs' content, so a kept build
       reruns nothing. make checks the rebuilt final databases of 1.2 and 1.3
       against their recorded digests before the spares, and stops with the
       stage's remedy on a difference.
     - ``scripts/check_digests.sh`` in the build of 1.4, seen to fail on a
       wrong database; no clean ``make signoff`` of 1.4 has run
       (``runs/spares_1.rst``)
   * - F1
     - A START that the command sink takes in the last cycle of a run, as
       the last output is accepted, runs on the previous configuration: the
       configuration loaded on ``command_take & ~running`` while the START
       was accepted one edge later, once ``running`` had fallen.
     - serious
     - The configuration loads on ``accept_start``, from the held command
       word, which stays until the acknowledge returns, and the data clock
       gate passes that edge.
     - bench test ``late_start`` (run ``start_rules,zero_capture,late_start``),
       which moves the release of the old run's last output by one core edge
       a try across the take, and the bound check ``make fix_commands`` on
       every run of both grades; both fail on the RTL of 1.4
       (``runs/fix_1.rst``)
   * - F2
     - STATUS shows neither ``capturing`` nor ``captured`` for one cycle after
       a CAPTURE is accepted and for one cycle at the end of a capture, since
       the two flags live in two modules one edge apart; a CAPTURE in the
       last cycle is accepted while STATUS shows none in progress.
     - moderate
     - STATUS bit 0 and the CAPTURE and START decode read one term,
       ``capture_start | capturing | capturing_last``.
     - bench test ``capture_flags`` (run ``stream,capture_flags``), a STATUS
       read in every free ring cycle across some 200 captures whose end
       moves by one core cycle each; it fails on the RTL of 1.4. The gap at
       the start of a capture cannot be reached by a snapshot in simulation
       (``runs/fix_1.rst``).
   * - F3
     - The ECO stage moves the 16 synchronizer stages to RVT with the other
       flops, on setup slack alone, which says nothing of the time a first
       stage has to resolve a metastable sample.
     - moderate
     - The ECO of 1.5 swaps the 16 stages back to LVT of the same footprint
       and marks them ``dont_touch``.
     - ``make fix_sync_flavour`` on the layout of 1.5 (16 LVT and
       ``dont_touch``), seen to fail on 1.2's layout; ``[frozen]``
       base_layers in fix-1v1-1 and fix-1v0-1 allows changes on those 16
       flops alone (``runs/fix_2.rst``)
