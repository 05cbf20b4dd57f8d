Functional ECO of release 1.3
=============================

Release 1.3 changes two rules of the core (START needs a stored capture,
STATUS bit 19 flags a clamped slope) on the layout of release 1.2. The RTL
change is ``eco/rtl.patch``, and ``eco/1_edit.tcl`` makes the same change
in the final database of 1.2 with 15 hand-placed cells. This record covers
the design of that edit and the two development runs that decided it,
eco-dev-1 and eco-dev-2, both at eight threads on the final database of
1.2 from the clean build of sign-off run 1v1-8 (SHA-256
``bc70970b1df9ebd37f068ab308b391f5b92ed3997cfd6d1aab2500637d54f236``,
which each ECO run writes to ``build/eco/flow/start.sha256``). The final
runs from clean builds are in ``signoff_6.rst``.

The patched RTL
---------------

The RTL was written so that the edit can reuse the nets of 1.2:

- ``accept_start`` gains ``& captured``. ``command_code[1]`` feeds nothing
  but ``accept_start`` in the RTL, so gating the one START-decode load of
  its register with ``captured`` changes exactly that term.
- The solver's flag ``saturated`` loads ``overflow || multiplier[29]`` at
  the slope step and has no reset. A solve without a slope step ends with
  ``no_fit`` or ``offset_only`` set, so the sequencer loads
  ``fit_saturated & ~fit_no_fit & ~fit_offset_only`` at ``solved`` into
  ``status_saturated``, which resets with the core. That is the rule of
  ``no_fit`` and ``offset_only`` without a clear at the solver's start.
- The flag rides the status handshake as bit 99 of the held word, which
  synthesis names ``u_ring_node.status_saturated_reg`` after the ring
  node's input, and the ring node keeps a copy that clears with either
  reset. The ECO configuration lists that register in the status
  handshake's crossing.

Synthesis of the patched RTL (``make eco_synth``, the flow's own script)
gives these four registers by these names and no other new register.

The edit
--------

``eco/1_edit.tcl`` names each net of 1.2 that it joins by its driver and
stops unless the registers behind the net are the expected ones, so a
database other than 1.2's fails at once. The nets were found in the cones
of the registers that load under the same conditions: the slope step's
select in the ``fit_slope`` registers, ``solved`` and the core reset in
``retune_word``, the take and the ring-side reset in ``copy_flags``, the
read select and the STATUS address decode in ``ring_out_data``.

.. list-table::
   :header-rows: 1

   * - Purpose
     - Cells
     - Function
   * - Logic
     - 11
     - OR2 on the START decode's load of ``command_code[1]``; AND2 and
       AOI22 for the solver's flag; OR3, AO21 and AOI21 for the status
       flag; INV into the held bit; AO21 and AOI21 for the ring copy; INV
       and AO31 into ``ring_out_data[19]``
   * - Scan flops
     - 4
     - SDFHx1 (RVT, as the flops around them), one per chain
   * - Hold buffers
     - 3
     - BUFx2, added by the hold pass
   * - Clock
     - 0
     - each flop joins an existing leaf net

Each register joins the leaf of the nearest flop that has the clock of a
reference register (the solver's gate, the free clock off the port heads,
the held word's gate, ``ring_clk``). The ring copy joins chain 0, and the
three ``core_clk`` flops go into three of the six shortest chains, each
ahead of the chain's flop nearest to it.

A trial of the edit put each flop between two flops of one leaf, so that
its scan links would need no hold repair. The solver's and the held
word's flops found such links 1.2 and 18.2 um away, but the status flop
had none nearer than 48.4 um in the chains left to it, so the trial was
not routed and the edit keeps the nearest flop; the hold pass buffers the
links that need it.

eco-dev-1
---------

The edit's session placed the 15 cells (largest move 6.9 um in
legalization), touched 44 nets and routed them with every other wire
kept. The router's first iterations read the whole die, as in the flow's
ECO stage (``eco_2.rst``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 444.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:20:47, elapsed time = 00:19:26

On the extraction of the edited layout the functional hold pass found two
endpoints under the flow's 12 ps margin, both scan links of new flops:
``status_saturated_reg`` into ``u_sequencer.table_write_data[81]_reg``
(-2.4 ps at FF, a free leaf into the data gate's leaf 42 ps later) and a
regression flop into ``u_ring_node.status_saturated_reg`` (+7.9 ps). It
inserted three buffers on those nets; the shift pass inserted none. The
flow's ECO routing stage then routed the five touched nets in 19 minutes.

Sign-off of eco-dev-1 failed on the netlist: three new nets had the names
of new cells (``eco_clamp_n``, ``eco_status_unclamped``,
``eco_status_clear``), so the written Verilog declared a wire and an
instance of one name.

.. code-block:: text

   ERROR: Cannot add cell `\eco_clamp_n' because a signal with the same name was already created

The three cells were renamed in the edit (``eco_no_clamp``,
``eco_status_no_clamp``, ``eco_status_zero``).

eco-dev-2
---------

eco-dev-2 renamed the three cells in the routed database of eco-dev-1 and
ran the finish stage again, so its layout is eco-dev-1's. Its sign-off at
grade 1v1 passed every check but ``record``, which has no row until a run
with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - 1.2 (run 1v1-8)
     - eco-dev-2
   * - Cells added, removed, moved, resized
     - at most 60, 0, 0, 100
     -
     - 18, 0, 0, 0
   * - Nets rerouted
     - at most 500
     -
     - 170
   * - Setup, every mode and corner
     - >= 0
     - +27.9 ps
     - +27.8 ps
   * - Hold, every mode and corner
     - >= 0
     - +8.0 ps
     - +7.9 ps
   * - Standard-cell power at 1v1
     - <= 31.76 mW
     - 30.35 mW
     - 30.35 mW
   * - Static IR drop
     - <= 2%
     - 1.43%
     - 1.43%
   * - ``core_clk`` insertion, SS / TT / FF
     - <= 350 ps
     - 328.0 / 256.0 / 217.1 ps
     - 328.5 / 256.3 / 217.4 ps
   * - ``core_clk`` skew, SS / TT / FF
     - <= 80 ps
     - 57.2 / 42.0 / 36.3 ps
     - 57.6 / 42.3 / 36.6 ps

The router rerouted 170 nets against the 49 that the edit and the hold
pass touched: it also moves the wires of neighbours. Equivalence with the
synthesized patched RTL, the RTL comparison, crossings, the frozen check
(ports, placement, pins, pin order, outline) and the bench on the final
netlist passed. The project's checks on the layout passed: scan shift
through all eight chains (``make eco_scan``), chains, clock-gate enables
and slice sites (``make eco_check_floorplan``), views against the layout
and flat timing (``make eco_check_views``), the LEF equal to 1.2's shape
for shape (``make eco_lef``, 418 pins, 545 shapes), insertion and skew
(``make eco_check_clock``), the Vt mix and the standard-cell power limit.

The worst paths through the added cells (``make eco_paths``) are the
status flop's scan link at FF, +17.8 ps of hold in both modes, and the
status flop's data input at SS, +186.9 ps of setup at 1v1.

The chain check on the ECO layout (``SCAN_DB``) was run once on a copy of
the layout with the scan input of ``fit_saturated_reg`` cut. It failed
chain 6 ("does not reach scan_out[6]"), the balance and the coverage.

Not checked
-----------

- Grade 1v0 was not signed off in development. Its runs are the final ones.
- The edit itself was run once in full; the second development run reused
  its routing and renamed three cells, so the renaming's effect on the
  router was not seen until the final runs.
