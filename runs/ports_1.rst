Port equivalence with release 1.1
=================================

Release 1.2 must show at its ports, in every cycle, what release 1.1 shows.
``scripts/check_ports.sh`` (``make ports``) compares the two RTLs on every run
of the locked testbench. It extracts ``rtl/`` of the reference commit
(5082366 unless ``-c`` says otherwise) with ``git archive``, copies the new
RTL (``rtl/`` unless ``-r`` says otherwise), and builds the testbench twice
with Verilator 5.046 (``--binary --timing -j 4``, the same X settings as the
sign-off bench). The kit's ``fakeram_256x64`` model gets its write corrected,
as in the clock-gate bench. A monitor, ``tests/ports/peel_port_monitor.sv``,
is bound into ``peel_cfo`` and writes every output port at every rising edge
of ``core_clk`` and of ``ring_clk`` to a trace, with the edge number, time and
clock name. Each line holds the values that a receiving flop samples at that
edge.

The runs are the twelve plusargs entries of the design files, which cover
every test of the testbench (``workload``, ``tones``, ``zero_capture``,
``few_peaks``, ``overflow``, ``backpressure``, ``core_reset``,
``ring_reset``, ``both_resets``, ``ring_traffic``, ``idle_regression``,
``stream``). Each runs at the period of grade 1v0 (0.9042 ns) and of grade
1v1 (0.8138 ns), passed as ``+period_ns`` last, as the sign-off command does
from each design file. That gives 24 runs on each RTL, four at a time.

First reset
-----------

The state before the first reset is random in the ``both_resets`` run and
arbitrary in the others, so those edges are written to the trace but not
compared. Comparison starts at the third ``core_clk`` edge after the third
``ring_clk`` edge at which both reset pins are high. Each reset synchronizer
has two flops, so ``ring_reset_n`` is high after two ``ring_clk`` edges. The
core reset crosses into the ring domain through two more flops, and its
first edge can come before the core's own synchronizer has released, which
takes the third ``ring_clk`` edge. The ring reset then crosses into the core
domain through two ``core_clk`` flops, and the third ``core_clk`` edge is the
first at which every flop behind a reset acts on released resets. The check
prints, for every run, the edge where comparison starts and the edges
skipped before it. When the traces already differ before that point, it
names the first difference in a note and does not count it.

A run passes when both simulations end with ``BENCH PASS``, both traces are
complete (header, start mark and end mark), every compared line is equal,
and at least 1,000 ``core_clk`` and 50 ``ring_clk`` edges were compared
(``-n`` sets the first, the second is a twentieth of it). A failure to
build, to run, to read a trace line or to find a run prints its reason and
``check_ports: FAIL``, with exit status 1.

Result on the RTL of 1.1
------------------------

The RTL of the working tree equals that of 5082366 at the time of this run
(commit 4f9df81 changes no RTL file), and the check passes. It takes about
3.5 minutes, most of it the two builds. The traces take 270 MB in the output
folder.

.. code-block:: text

   $ make ports PORTS_OPTIONS="-o <folder> -r <rtl/ of 4f9df81>"
   reference: rtl/ of 5082366, 29 files
   note: the new RTL equals the reference
   periods: 1v0 0.9042 ns, 1v1 0.8138 ns
   runs: 12 at each grade, tests workload tones zero_capture few_peaks overflow backpressure
     core_reset ring_reset ring_traffic idle_regression stream both_resets
   1v0 test=workload: compared 168975 core_clk and 15275 ring_clk edges from core_clk edge 141,
     ring_clk edge 12, 127.012 ns, skipped 140 core_clk and 12 ring_clk edges before the end of the first reset
   1v0 test=both_resets,seed=9,verilator+rand+reset+2,verilator+seed+3: compared 127006 core_clk and
     11481 ring_clk edges from core_clk edge 78, ring_clk edge 7, 70.060 ns, skipped 77 core_clk and
     7 ring_clk edges before the end of the first reset
   1v1 test=workload: compared 170453 core_clk and 13875 ring_clk edges from core_clk edge 156, ...
   compared 1544276 core_clk and 132559 ring_clk edges in 24 runs, at least 1000 and 50 in each
   check_ports: PASS 24 runs equal to rtl/ of 5082366

.. list-table::
   :header-rows: 1

   * - Run
     - ``core_clk`` edges, 1v0
     - ``ring_clk`` edges, 1v0
     - ``core_clk`` edges, 1v1
     - ``ring_clk`` edges, 1v1
   * - ``workload``
     - 168,975
     - 15,275
     - 170,453
     - 13,875
   * - ``tones``
     - 29,207
     - 2,640
     - 29,704
     - 2,418
   * - ``zero_capture``
     - 5,236
     - 473
     - 5,441
     - 443
   * - ``few_peaks``
     - 19,152
     - 1,731
     - 19,606
     - 1,596
   * - ``overflow``
     - 84,894
     - 7,674
     - 85,196
     - 6,935
   * - ``backpressure``
     - 43,267
     - 3,911
     - 43,635
     - 3,552
   * - ``core_reset``
     - 122,482
     - 11,072
     - 131,707
     - 10,721
   * - ``ring_reset``
     - 40,336
     - 3,646
     - 41,669
     - 3,392
   * - ``both_resets``
     - 127,006
     - 11,481
     - 132,038
     - 10,748
   * - ``ring_traffic``
     - 28,533
     - 2,579
     - 28,930
     - 2,355
   * - ``idle_regression``
     - 56,796
     - 5,134
     - 57,333
     - 4,666
   * - ``stream``
     - 36,231
     - 3,275
     - 36,449
     - 2,967

Bad inputs
----------

``-m PORT`` passes one handshake output of the new copy of ``peel_cfo.sv``
through one more flop of its own clock, by ``sed`` in the output folder. It
ran on ``cand_valid`` and on ``s_axis_tready``. Both fail in all 24 runs
and name the port and its first differing edge.

.. code-block:: text

   $ make ports PORTS_OPTIONS="-o <folder> -r <rtl/ of 4f9df81> -m cand_valid"
   mutation: cand_valid delayed by one core_clk edge in the new copy
   354:  always_ff @(posedge core_clk) cand_valid_delayed <= cand_valid_register & core_reset_n;
   1v0 test=workload: compared 168975 core_clk and 15275 ring_clk edges from core_clk edge 141, ...
     DIFF cand_valid first at core_clk edge 168082 (151945.676 ns): 1 in the reference, 0 in the new RTL
     279 compared edges differ
   1v0 test=workload: FAIL
   1v0 test=zero_capture,seed=3: ...
     DIFF cand_valid first at core_clk edge 5037 (4552.996 ns): 1 in the reference, 0 in the new RTL
   ...
   check_ports: FAIL 24 of 24 runs differ or could not be compared, see <folder>/runs
   make: *** [Makefile:224: ports] Error 1

   $ make ports PORTS_OPTIONS="-o <folder> -r <rtl/ of 4f9df81> -m s_axis_tready"
   1v0 test=workload: compared 853 core_clk and 77 ring_clk edges from core_clk edge 141, ...
     FAULT the new trace ends first, after 853 core_clk edges, and the other has 183320 edges more
     DIFF s_axis_tready first at core_clk edge 992 (896.316 ns): 0 in the reference, 1 in the new RTL
     note: the traces differ before the end of the first reset (not compared), first s_axis_tready
       at core_clk edge 114 (102.604 ns): 1 in the reference, 0 in the new RTL
     new run did not end with BENCH PASS
     853 core_clk edges compared, fewer than 1000
   1v0 test=both_resets,seed=9,verilator+rand+reset+2,verilator+seed+3: ...
     DIFF ring_out_data first at core_clk edge 78 (70.060 ns): 14a4ccdf4204 in the reference, 99ec9690d4b4 in the new RTL
     DIFF s_axis_tready first at core_clk edge 912 (823.996 ns): 0 in the reference, 1 in the new RTL
     note: the traces differ before the end of the first reset (not compared), first s_axis_tready
       at core_clk edge 1 (0.452 ns): 1 in the reference, 0 in the new RTL
   check_ports: FAIL 24 of 24 runs differ or could not be compared, see <folder>/runs

The testbench itself passes 18 of the 24 runs with ``cand_valid`` delayed,
and fails only ``backpressure`` and ``ring_traffic`` at both grades and
``core_reset`` at 1v1. Why the others pass was not traced. The port
check catches the change in every run. The delayed ``s_axis_tready`` fails every
run of the testbench as well.

The script also failed, as it must, with a commit that the repository does
not hold (``commit deadbeef is not in this repository``), without
``FLOW_HOME``, with an empty RTL folder, and with ``-m scan_out``. Before
the trace format was fixed, a monitor that wrote two blanks in place of the
empty prefix made every trace line unreadable, and the check failed all 24
runs with ``trace line not read`` and ``0 core_clk edges compared``.

Not checked
-----------

- The ports are sampled at rising edges only, so a glitch between edges, or
  a level that differs only at the falling edge, is not seen.
- Scan shift is not run, because the testbench holds ``scan_en`` low.
- The testbench draws its stimulus from one random sequence and reacts to
  the ports, so a difference before the end of the first reset can change
  what it drives afterwards. With ``s_axis_tready`` delayed, the new flop
  starts at another random value, and the ``both_resets`` run names the
  difference at ``core_clk`` edge 1 in a note and then differs in
  ``ring_out_data`` from the first compared edge, because the ring traffic
  drawn afterwards differs. An RTL whose ports differ only before the
  first reset can therefore fail this run, and the note shows where it
  started.
- The traces come from one simulator. Races between the two RTLs' flops
  and the testbench are resolved the same way in both builds.
