Sign-off run 1: the first routed layout
=======================================

The first whole ``signoff run signoff/peel_cfo.toml`` ran on the routed
layout of route-3 (flow of commit 704145e), 19:42 to 19:54 on ten cores. Its
verdict was SIGNOFF FAIL: 17 checks passed and 12 failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What the tool said
   * - lock, design, bench, coverage, mutants, size, placement, grid,
       macros, routing, lvs, electrical, corners, sdc, constrained,
       exceptions, goals
     - pass
     - mutants 28 of 30 and 20 of 20; coverage as in CI; bench
       ``candidate_cycles`` 550.48; routing clean
   * - gatesim, equiv, rtl, structure, crossings, power, ir
     - error
     - ``final.v:196089: ERROR: Cannot add cell `\clock_half_0' because a
       signal with the same name was already created``
   * - parasitics
     - fail
     - ``22 of 60257 loaded nets have no or partial parasitics:
       clock_head_1_1, clock_head_0_1, clock_head_2_1, clock_tap_3_1 ...``
   * - slack
     - fail
     - hold misses of up to 4.9 ps in ``func`` (26 endpoints at FF) and
       10.5 ps in ``shift`` at FF (77 endpoints, worst ``scan_en`` to an SE
       pin); setup passes, +54.8 ps
   * - clocks
     - fail
     - port skew 48.6 ps against 45.2 on two ``s_axis_`` registers of the
       capture writer; clock-pin slew 92 ps against 60 at TT on 20 pins
       (``lane[3].u_mixer.u_nco.loading_reg``)
   * - drc
     - fail
     - ``M6.W.2`` (4 markers) and ``V7.M7.EN.1`` (2 markers) at
       x = 2.46 and 7.86 um, y = 28.8 to 30.8 um, over the south-west
       bank; the deck ran on 52 of 260 windows
   * - record
     - error
     - ``runs/signoff.csv has no row for peel_cfo``

Diagnosis and fixes:

- Every buffer of the designed clock tree drove a net of its own name. The
  flow's Verilog writer kept both, and Yosys rejects the netlist, so every
  check that reads the final netlist stopped. The finish stage now renames
  such nets (``flow/7_finish.tcl``). The missing parasitics are on the same
  nets and are expected to follow; run 2 checks both.
- Hold: the flow has no hold repair after routing, and the small misses are
  on scan-in and scan-enable paths. A scripted ECO stage on the routed
  database is the fix; it is not written yet.
- Clock-pin slew at TT and the port skew of the capture writer's stream
  registers belong to the clock tree, which also misses the 350 ps insertion
  limit in the flow's estimate (``cts_1.rst``).
- DRC: the markers sit where the M6-M7-M8 supply vias stand beside the
  bank's M6 keep-out. The power grid must keep those via stacks off the bank
  edge; not yet done.
- record: no run is recorded while the layout still changes.

Figures of this run: setup slack 54.8 ps, hold slack -10.5 ps, cell area
8,599 um2, wire length 235,180 um, core 23,823 um2, die 25,213 um2.

Run 2 repeated the checks that had stopped, on the same routing with the
renamed nets (``--only parasitics,structure,crossings,rtl,equiv,gatesim,power,ir``):

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What the tool said
   * - parasitics, equiv, gatesim, power
     - pass
     - gatesim: every bench run on the synthesized and the final netlist from
       three random starts and all ones; equiv compared with the scan inputs
       at 0
   * - structure
     - fail, then pass
     - ``test_mode`` unread; listed under ``[[allow]]`` with its reason
   * - crossings
     - fail, then pass
     - 253 crossings without an entry; the handshakes, reset synchronizers
       and held data are now listed, and run 3 passes (11 of 11)
   * - ir
     - fail
     - ``drop/VDD: 2.6193 % (at most 2), 18.3 mV at ...buffer[1]...u_macro``;
       VSS 2.52%
   * - rtl
     - fail
     - ``570 of 9679 registers' next states differ from the RTL:
       fit_offset_only, fit_slope[0] ...``

The gate-level runs pass and equivalence with the synthesized netlist holds,
so the rtl failure lies between the RTL and the synthesized netlist as the
tool's random comparison sees it. The check's ``points.txt`` lists 226
registers that differ and 344 without a partner, among them ``fit_slope``
and ``fit_offset``, which the synthesized netlist names after the top-level
nets that they drive rather than after the RTL registers. Whether that
naming causes the differences is not yet checked. The IR drop
sits at the zoom buffers, whose 2.5 mW each meets only the M5 and M6 straps
over them. Every miss stands in ``signoff/pending``.
