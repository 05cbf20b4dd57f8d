Clock tree: insertion over the limit
====================================

The flow builds the ``core_clk`` tree from the placed database
(``flow/5_cts.tcl``) and prints the latency of every register at SS with
global-route parasitics. Two runs:

.. code-block:: text

   cts-1: clock latency after repair: core_clk at SS over 9438 registers:
          304.3 to 386.1 ps, mean 357.6, spread 81.8
   cts-2: clock latency after repair: core_clk at SS over 9438 registers:
          350.2 to 403.7 ps, mean 370.3, spread 53.5

The spread came down from 81.8 ps to 53.5 ps, inside the 80 ps skew limit,
but the latest register now sees 404 ps against the insertion limit of
350 ps, and the mean moved up with it. The specification's budget is 200 ps
from the pin to the taps and 150 ps of leaf; the balancing that pulled the
early registers up also delayed the whole tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion (ps)
     - Spread (ps)
     - WNS (ps)
     - Hold WNS (ps)
   * - cts-1
     - 304 to 386
     - 81.8
     - +73.4
     - +9.7
   * - cts-2
     - 350 to 404
     - 53.5
     - +8.7
     - +2.0

Both runs miss the insertion limit, and cts-1 also the skew limit. These are
flow estimates; the sign-off clock check has not run on them. The designed
trunk and H-tree of the specification, with SLVT trunk buffers where the
budget needs them, is the next step.
