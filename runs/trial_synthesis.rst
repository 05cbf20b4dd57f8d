Trial synthesis and the lane count
==================================

The lane rule sets ``LANES`` (2 or 4) to come nearest 50,000 placed
instances. The full RTL was synthesized at both lane counts with the project's
flow (``make synth``, and ``make synth LANES=2 BUILD=build/trial_l2``) and
placed the four-lane netlist (``make place``). Placed instances are counted as
the sign-off tool counts ``placed_cells``: standard cells after placement and
timing repair, without taps, fill or macros.

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesized cells
     - Of which buffers and ties
     - Flops
     - Cell area (um2)
     - Placed cells
   * - 4
     - 54,109
     - 2,191
     - 9,939
     - 7,412
     - 53,955 (measured, ``4_place.odb``)
   * - 2
     - 39,697
     - 1,819
     - 7,558
     - 5,408
     - about 39,600 (estimate, same placement ratio)

Four lanes come within 3,955 of the estimate and two lanes within about
10,400, so ``LANES`` stays at 4, as planned. The throughput goal therefore
stays at 576 cycles per candidate, and the floorplan of four lane bands
stands.

The count keeps growing after placement. The clock tree and hold repair of
the first tree run brought the four-lane block to 59,107 placed cells. Had the
rule been applied at that stage, two lanes (about 43,000) would have come
nearer. It is applied at placement, where trial synthesis ends, and note the
growth here. Both figures stay far below the locked ceiling of 100,000 cells.

The two-lane figure rests on synthesis only: no two-lane netlist was
placed, since its floorplan and slice map are not drawn.
