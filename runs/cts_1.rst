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
flow estimates; the sign-off clock check has not run on them. cts-2 is the
designed structure of the specification: a trunk of four buffers over 166 um
from the pin at (5.1, 123.2) to the middle of the sinks at (113.8, 65.9), an
H-tree to eight taps on a 4 x 2 grid, one head cell on every leaf (nine clock
gates and eight head buffers), and leaf trees by the tree builder. Its 166 um
trunk alone is close to the pin-to-tap budget, so the next run needs faster
trunk buffers (SLVT, as the specification allows) or fewer levels below the
taps; neither has been tried yet.
