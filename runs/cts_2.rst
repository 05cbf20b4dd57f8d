Clock tree: estimate against extraction, and the tree's fixes
==============================================================

Run cts-2 read 350 to 404 ps of ``core_clk`` insertion at SS after the tree,
over the 350 ps limit. The flow estimates every clock wire with the M5
resistance of 19.3 ohm/um (``set_wire_rc -clock -layer M5``), while the trunk
and the H-tree are routed with double width and spacing on M4 to M7. The
routed database of that flow (route-3) was therefore extracted and timed at
SS without the 5% derate, registers only:

.. list-table::
   :header-rows: 1

   * - Point of the tree
     - Estimate after the tree (ps)
     - Extracted after routing (ps)
   * - input of the half buffers
     - 144 to 154
     - 98 to 100
   * - input of the taps
     - 188 to 205
     - 131 to 135
   * - registers, earliest to latest
     - 340 to 391
     - 264 to 327
   * - registers, median
     - 357
     - 281

The routed tree meets the 350 ps limit with 23 ps to spare, and the estimate
after the tree is 50 to 65 ps pessimistic, most of it on the trunk. The
clock-pin slew that sign-off reported (92 ps at TT against 60) came from two
leaves: one register of the lane 3 NCO (``loading_reg``) on a leaf buffer
90 um away from it, and the table gate's leaf that also drives an SRAM clock
pin (88 ps at SS).

Before extraction the tree was tried on the placed database of the same
flow. Latency is the flow's own estimate after the tree, before balancing:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Latest register (ps)
     - Kept
   * - cts-A
     - clock gates in SLVT
     - 396.5
     - yes
   * - cts-B
     - larger leaf buffers
     - 402.7
     - no
   * - cts-C
     - a copy of each clock gate per tap cell
     - 407.8
     - no
   * - cts-D
     - trunk buffers spaced evenly, at most 90 um apart (3 in place of 4)
     - 385.6
     - yes
   * - cts-E, cts-F
     - clusters of 60 and 100 registers
     - 391.8, 407.3
     - no
   * - cts-G, cts-H
     - leaf trees without their root buffer, clock gate x3 or x5
     - 382.2, 379.0
     - no

Copies of the clock gates lowered the mean but moved the latest register
later, since the taps then drive more gates. Removing the root buffers gained
only 3 to 6 ps over cts-D and was not kept. Larger clusters made the leaves
slower.

The flow now keeps cts-A and cts-D, moves a register whose leaf buffer is
more than 35 um away to the nearest leaf buffer of the same tree, and gives
the leaf buffer that takes an SRAM clock pin the BUFx16f size. The tree
builder's nets are also named apart from their buffers (``clock_half_0_net``),
since a net that shares an instance's name lost its parasitics in the SPEF.
