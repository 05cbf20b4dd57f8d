Routing: pin access and the stacked banks
=========================================

The first detailed route (route-1) stopped before its first iteration:

.. code-block:: text

   [ERROR DRT-0074] No access point for PIN/s_axis_tdata[9].
   [ERROR DRT-0074] No access point for PIN/s_axis_tready.
   [ERROR DRT-0074] No access point for PIN/s_axis_tvalid.

The ``s_axis_`` pins are on M6, as the floorplan requires, and the router
found no access point for them as first placed. The next route used the pin
placement of commit 51bb84f, in which every pin is a stub of its layer's
width on one of its layer's tracks, 0.2 um into the die, and it got past pin
access. This record has only the error lines of route-1; its log was
overwritten by the next run.

The second route (route-2) converged to two violations, both M4 spacing
between a bank's read-data pin and the obstruction of the bank below it:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_front_end.lane\[3\]...u_macro net:u_front_end.lane\[1\]...read_data\[0\]
     bbox = (30.8800, 44.1600) - (30.9040, 44.2080) on Layer M4

The stacked banks abutted, so the lowest pin of the upper bank sat on the
edge of the lower bank's obstruction, and no route could reach it legally.
The run then stopped at fill (``DPL-0050 No fillers found for SLVTN``),
since the fill list held only LVT cells, and the routed database was lost.

Fixes for the next run: the banks of a column stand 0.96 um (20 M4 tracks)
apart, the fill list holds both flavours, and the routed database is saved
before fill.

Route-3 ran with these fixes and ended with no violation after 43 minutes of
detailed routing on four threads. The finish stage filled the rows (83,826
fill instances), wrote the GDS and extracted parasitics. With them the flow
reads +171.8 ps of setup slack at SS, and -52.3 ps of hold slack at FF, since
the flow has no hold repair after routing yet. The worst hold paths end on
scan inputs (SI), for example ``scan_in[4]`` at -33.6 ps, where the chains
join flops whose clocks arrive at different times.

.. list-table::
   :header-rows: 1

   * - Run
     - DRC
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - route-2
     - 2
     - not read
     - not read
   * - route-3
     - 0
     - +171.8
     - -52.3
