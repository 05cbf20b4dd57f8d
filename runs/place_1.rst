Placement: the shift enable in the functional timing
=====================================================

The first placement of the full netlist (run trial-l4) reported a worst
setup slack of -4,424 ps and a TNS of -36.9 us, all on paths from
``scan_en``:

.. code-block:: text

   Startpoint: scan_en (input port clocked by ring_clk)
   Endpoint: u_back_end.u_vector.entry_x[5][4]_reg
     4000.0 4000.0 v input external delay
     ...  28 buffers of the enable's repair tree ...
            5275.2   data arrival time
             850.9   data required time
           -4424.4   slack (VIOLATED)

The flow times the functional mode with ``scan_en`` freed, so that repair
builds a tree for it and the shift paths get hold repair. Its 4 ns shift
budget was then timed against the 904.2 ps core clock, which no tree can
meet and which no mode of the block requires: in ``func`` the enable is 0 by
case analysis, and in ``shift`` both clocks run at 10 ns.

Fix: the flow's timing setup (``flow/timing.tcl``) cuts setup from
``scan_en`` and ``test_mode`` in the functional view and keeps their hold. A
fan-out limit of 24 makes repair build trees for the enable and for the
CORDIC direction bits. Setup in shift mode is left to the sign-off run, which
times ``shift`` with its own SDC.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
   * - trial-l4
     - -4,424
     - -36,865,012
   * - place-2
     - +75.0
     - 0

With the enable out of the way, the worst remaining path is a port path
(``cand_valid``, +88.5 ps in place-3). The CORDIC stages were not among the
ten worst paths.
