Integration notes
=================

Peel-CFO is delivered as one hard macro, ``peel_cfo``, with its GDS, LEF,
Liberty views at the slow, typical and fast corners, the final netlist, SPEF
and the SDC of each mode. ``make views`` builds them from a clean checkout.
This note lists what the chip level must provide and what it can rely on.

Clocks and resets
-----------------

- ``core_clk`` enters at the northwest corner of the macro, where the modem's
  clock spine ends. The macro's own tree starts at that pin, and its
  insertion delay is at most 350 ps at the slow corner. The chip's tree must
  balance against the latency that the Liberty view gives.
- ``ring_clk`` is the register ring's 100 MHz clock and is asynchronous to
  ``core_clk``. No timing between the two is needed at the chip level.
- ``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted and
  released asynchronously. Each must last at least 48 ns.

Ports
-----

Every data port is registered next to its pin. The handshake outputs
``s_axis_tready``, ``peak_ready``, ``cand_valid``, ``retune_valid`` and
``ring_out_valid`` are each a register ANDed with the synchronized reset of
its domain, so that no transfer completes in reset. The ready inputs
``cand_ready`` and ``retune_ready`` reach their registers through a few gates
of the handshake logic. The budgets that the macro was closed with are the
chip's share of each interface:

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Input and output delay, from the mean clock arrival
   * - ``s_axis_``
     - west, south half, on M6
     - 400 ps
   * - ``peak_``
     - west, north half
     - 450 ps
   * - ``cand_``
     - east
     - 450 ps
   * - ``retune_``
     - east
     - 490 ps
   * - ``ring_in_``, ``ring_out_``
     - north
     - 4 ns on ``ring_clk``
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - 40% of the period

Each input is assumed to be driven by a BUFx4_ASAP7_75t_L, and each output
to see 5 fF. A larger load needs a buffer at the chip level.

The macro is node 1 of the register ring. Words for other nodes pass it with
two ``ring_clk`` cycles of latency.

Power
-----

- Supplies are VDD and VSS, on M8 and M9 straps that the chip's grid must
  reach from above or join at the macro's edge.
- The macro's static IR-drop limit is 2% of each rail, measured from its own
  pins with 2.5 mW for each active SRAM. In a hierarchy the drops of the
  levels add, so the chip's grid must keep its own share below the chip's
  total budget minus this 2%.

Test
----

- Eight scan chains: chain 0 on ``ring_clk`` and chains 1 to 7 on
  ``core_clk``. ``test_mode`` is 1 during scan test, and ``scan_en`` selects
  shift. Both must be 0 in functional use.
- Shift runs at 100 MHz on both clocks.

Routing
-------

Signals inside the macro use M1 to M7, and M8 and M9 carry only the power
straps and the supply pins. The LEF obstructs every layer over the whole
macro, so the chip routes around it.

Timing views
------------

The Liberty views are written one corner to a session, from the functional
SDC without its driving cells. They carry no OCV derate, so their input
setup and hold arcs read 12 to 24 ps better than flat timing with the 5%
derates. Boundary hold should be closed flat, with the delivered netlist and
SPEF, or with that margin.
