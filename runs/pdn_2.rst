Power grid: via stacks over the banks and the drop at the zoom buffers
=======================================================================

Sign-off run 1 found six DRC markers and run 2 a static drop above the
limit, both in the power grid of ``flow/3_pdn.tcl``.

DRC markers
-----------

.. code-block:: text

   M6.W.2 : Max. vertical width of M6 : 640nm            (4 markers)
   V7.M7.EN.1 : Min. enclosure of V7 by M7 on at least two opposite sides : 11nm   (2 markers)

All six sit at x = 2.46 and 7.86 um over the south-west bank, where the
bank grid joins its M5 straps to the M8 straps through stacked vias (M6 is
kept free of straps over the banks for the stream and read-data wires).
Reading the shapes of the floorplan database showed why. Each stack took the
full 1.6 um height of the M8 strap, so its M6 landing was 1.536 um tall
against the 0.64 um limit, and its V7 array had 21 rows of cuts while the
V6 array below had 20, which left the end cuts of V7 with no enclosure on
M7. The deck ran on 52 of 260 windows in run 1, so the same stacks over the
other banks were not looked at, but they are drawn alike.

Fix: the M5 to M8 connection of the bank grid takes at most seven rows of
cuts (``-max_rows 7``). The M6 landing is now 0.522 um tall, and the V6 and
V7 arrays have the same seven rows, each end cut enclosed by 11 nm of M7.

Static drop at the zoom buffers
-------------------------------

.. code-block:: text

   drop/VDD: 2.6193 % (at most 2), 18.3 mV at ...buffer[1]...u_macro
   drop/VSS: 2.52 %

The 128x64 SRAMs (zoom buffers and candidate table) each draw 2.5 mW through
their M4 rails, the macro grid's M5 straps and the core grid's M6 straps
over them. Only one M7 strap of each net crossed each macro (M7 pitch
21.6 um), so the current ran along the M6 straps for up to 10.8 um to reach
M7. The grid over these macros now has its own M7 straps at the M6 pitch of
5.4 um, joined to M6 and to M8. Over the two zoom buffers this raises the
VDD connections between M6 and M7 from 4 to 20 and between M7 and M8 from 1
to 5 (counted on the floorplan database).

The drop after this change is measured by the next sign-off run; an own
estimate with OpenROAD's analyzer modelled each macro as one node and gave
no usable figure, so none is given here.

M8 straps over the SRAMs
------------------------

With the M7 straps, sign-off run 4 read 2.097% (14.7 mV) on VDD at
``buffer[1]``, whose M7 straps still met M8 at one VDD strap only, 10 um
from their far end. ``flow/finish_straps.tcl``, run by the finish stage,
adds a VDD strap on M8 over each SRAM wherever its risers (M7 straps over a
128x64 SRAM, M5-to-M8 via stacks over a bank) are more than 5 um from a VDD
crossing, joined to them and to the nearby M9 straps with the grid's own vias.
Trials on the layout of run 4, with ``signoff run --only
ir,drc,grid,routing,lvs``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Straps
     - VDD drop
     - Routing and LVS
   * - ir-1
     - over the 128x64 SRAMs only (6)
     - 2.032%, 14.2 mV at the lane 1 bank
     - pass
   * - ir-2
     - also over the banks, every place (18)
     - pass
     - fail: 24 M6 shorts between new via stacks and stream and read-data wires
   * - ir-3
     - as ir-2, but a bank stack only where no M6 or M7 signal wire lies
       within 0.35 um, the strap moved by up to six M6 pitches to find room (12)
     - pass: 1.89%, 13.2 mV at the worst point
     - pass, and DRC pass (52 of 260 windows)

Over the banks M6 carries the stream and read-data wires, so the stacks
must keep clear of them; the script reads the routed wires segment by
segment and skips a stack that would touch one.
