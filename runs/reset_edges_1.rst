Reset edges of the handshake ports
==================================

The five handshake outputs (``s_axis_tready``, ``peak_ready``, ``cand_valid``,
``retune_valid`` and ``ring_out_valid``) are masked at the top level by the
synchronized reset of their own domain. *Peel-CFO interface*, section Resets,
gives the edges. F is the first edge of the domain's clock that samples
the reset pin low and R the first that samples it high again. The port must be
low on every edge from F+2 to R+1, and R+2 is the first edge that accepts a
transfer. For the ring, a word taken at R+2 leaves two edges later, so with a
word on every edge ``ring_out_valid`` is low from F+2 to R+3 and high at R+4.

``scripts/check_reset_edges.sh`` builds ``tests/reset_edges`` with Icarus 13
and runs 17 cases. Core reset alone (idle at three phases and lengths up to
500 ns, mid-capture, mid-run, retune word held, result held), ring reset alone
(idle at two phases, result held), both together (three cases) and four
overlaps (core first or ring first, the first one released first or last).
Beats and a peak are offered on every edge and a ring word arrives on every
ring edge, a read of STATUS among every four. Every edge of the window, from
three ring edges before the first assertion to eight core edges (six ring
edges) after R+2, is compared with the expected level. A port of the other
domain must keep its level through the whole case. The run takes about 5 s on
one thread for 21.2 us of simulated time.

Result on the RTL
-----------------

The check fails on the RTL of commit 4aba215. ``s_axis_tready`` opens at R+3
in each of the 14 cases with a core reset. Every other port falls and rises on
the stated edges.

.. code-block:: text

   case core_idle_early (core 48.0 ns, at core_clk edge +0.10 ns): s_axis_tready falls F+2 rises R+3 FAIL(1),
     peak_ready falls F+2 rises R+2 ok, cand_valid low throughout ok, retune_valid low throughout ok,
     ring_out_valid follows ring_in_valid ok: FAIL
   case ring_idle_early (ring 48.0 ns, at ring_clk edge +0.50 ns): s_axis_tready high throughout ok,
     peak_ready high throughout ok, cand_valid low throughout ok, retune_valid low throughout ok,
     ring_out_valid falls F+2 rises R+4 ok: PASS
   RESET_EDGES FAIL core_idle_early s_axis_tready edge R+2 (1398.940 ns): 0, expected 1 (high after the reset)
   check_reset_edges: FAIL 14 of 17 cases, 0 stimulus faults

The cause is the reset value of the ready register in ``peel_capture_writer``.
It resets to 0 and first loads 1 at R+2, the first edge that sees the reset
released, so the pin is high from R+3 on. ``peak_ready`` resets to 1 and is
held low by the mask alone, so it opens at R+2. No beat is lost, because the
source holds it one cycle longer, but the port differs from both the Resets
section and the Sample stream section, which has ``s_axis_tready`` high
whenever the reset is released after its synchronizer.

The ready register of ``peel_capture_writer`` now resets to 1, which is the
interface's behaviour, and the check passes all 17 cases on the changed RTL,
as does the four-state check. The register is masked at the pin while the
synchronized reset is low, and with ``storing`` low it keeps loading 1, so
only the edge R+2 changes. The results stay bit-exact (the locked bench passes,
see the run table).

.. code-block:: text

   -      s_axis_tready <= 1'b0;
   +      s_axis_tready <= 1'b1;

Bad inputs
----------

Each bad input is a copy of ``rtl/`` with one edit, read through
``scripts/check_reset_edges.sh -r``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cases passed
     - Failing lines
     - Exit status
   * - ``rtl/`` of 4aba215
     - 3 of 17
     - ``s_axis_tready edge R+2: 0, expected 1 (high after the reset)`` in 14 cases
     - 1
   * - copy, ready of the capture writer reset to 1
     - 17 of 17
     - none, ``check_reset_edges: PASS``
     - 0
   * - copy, ``peak_ready`` masked by the synchronized reset delayed one
       more ``core_clk`` edge
     - 3 of 17
     - ``peak_ready edge F+2: 1, expected 0 in reset`` and
       ``peak_ready edge R+2: 0, expected 1 (high after the reset)``, 21 lines in
       14 cases, besides the ``s_axis_tready`` lines
     - 1
   * - copy, ``ring_out_valid`` not masked
     - 0 of 17
     - ``ring_out_valid edge F+2: 1, expected 0 in reset`` in the 10 cases
       with a ring reset, besides the ``s_axis_tready`` lines
     - 1
   * - copy, the ring node flips bit 0 of every word that it passes
     - 0 of 17
     - ``ring_out_valid ... word 200000000082, the word 200000000083 of two
       edges before passed unchanged``
     - 1

The script also failed, as it must, without ``iverilog`` on the path, without
``FLOW_HOME``, on an empty RTL folder, on RTL that does not compile, and on a
testbench with one case renamed (``no line for case core_idle_middle``).

Not checked
-----------

- Where the document leaves the level open, only the absence of a high level
  is checked. ``cand_valid`` and ``retune_valid`` have nothing to send after
  a core reset, since it abandons the run. ``peak_ready`` is low anyway at F
  in a run, and ``s_axis_tready`` may be low at F and F+1 after a stored beat.
  ``ring_out_valid`` is low at R+2 and R+3 because the words of R and R+1
  arrive before the node accepts.
- The pins change at least 50 ps away from every clock edge, and the
  simulation has no metastability. In silicon, F and R can each come one edge
  later than the edge that first sees the pin.
- Resets shorter than 48 ns, the flops' random start state and the netlists
  were not run. ``cand_data``, ``retune_word`` and the data of ring reads
  were not compared.
