Power grid for grade 1v1: straps of both nets over the SRAMs
============================================================

Grade 1v1 runs ``core_clk`` at 1,228.80 MHz on the layout of release 1.0.
On the layout of sign-off run 6 the workload draws 76.06 mW at 1v1 against
70.83 mW at 1v0, and the static drop on VSS went over the limit:

.. code-block:: text

   signoff run signoff/peel_cfo.toml -D grade=1v1 --only power,ir -j 4
   PASS  power        4 of 4 items passed, 235 s
   FAIL  ir           1 of 2 items passed, 473 s
           fail drop/VSS: 2.003 % (at most 2), 14 mV at u_front_end.u_zoom_buffers.buffer[1].u_buffer.u_macro (143.372, 12.576)

VDD read 1.482% (10.4 mV at the lane 2 bank). The same command at 1v0 gave
run 6's figures again (VSS 1.89%, VDD 1.40%). Each SRAM draws its Liberty
power and 2.5 mW, so a zoom buffer takes 5.9 mW (8.5 mA) at 1v1. Sign-off
holds every M9 strap at the supply and models an SRAM as one node, joined
to the middle of each of its M4 rails.

Cause
-----

The potential of every grid node was rebuilt from the check's own files.
``ir/VSS.current.csv`` gives the current of each segment and
``write_pg_spice`` on the same database gives its resistance. Since every
sink draws the same way, the potential of a node is the least sum of I R
along a path to an M9 strap. This gave the reported worst node to 0.01 mV.
The highest potential on each layer over ``buffer[1]`` at 1v1:

.. list-table::
   :header-rows: 1

   * - Layer
     - Run-6 grid (mV)
     - ir-5 (mV)
   * - M8
     - 5.20
     - 3.16
   * - M7
     - 11.03
     - 4.62
   * - M6
     - 11.54
     - 5.38
   * - M5
     - 13.56
     - 9.11
   * - SRAM node
     - 14.02
     - 10.00

- VSS met M8 over the zoom buffers at one core strap only (y 6.36 to
  7.96 um), at their south end. The finish stage added M8 straps over the
  SRAMs for VDD alone, two over each zoom buffer. The VSS current of the
  north part ran down the two 0.544 um M7 straps for up to 12 um (6 mV),
  then along that M8 strap for up to 10 um to the M9 strap at x 135.96 um
  (5 mV). The M9 strap east of ``buffer[1]`` lay outside the script's 5 um
  reach.
- The two zoom buffers abut at x 135.012 um, and pdngen left no M5 or M7
  strap of either macro grid in their overlapping halos. The M9 VSS strap
  above the joint has no riser below it (x 129.8 to 141.1 um).
- The banks came next (12.86 mV at lane 1, 12.58 mV at lane 3). Their
  current runs up to 10.8 um along the 0.12 um M5 straps to the stacks at
  the VSS crossings (6.3 mV). The finish stage puts a bank stack only where
  no routed M6 or M7 wire lies near, and the stream and read-data wires on
  M6 leave no such place for VSS over lane 2.
- Then two SRAM clock buffers (BUFx12f) at the east end of one rail pair in
  the bank channel (12.35 mV at ``clock_sram_1``, 28.24, 33.48). They sit
  4.8 um from the channel's only M5 pair, and the M1 and M2 followpins
  drop 6.6 mV over that length.

``pdn_3_vss.png`` shows the VSS drop at 1v1 of the run-6 grid (top) and of
ir-5 (bottom), 0 to 14 mV from blue to dark red, each SRAM filled with its
node's drop.

Fix
---

- Both nets get M8 straps over each SRAM by the rule that VDD had: a strap
  wherever the risers lie more than 5 um from a crossing of that net, VDD
  first, each 0.4 um clear of the M8 shapes beside it. A strap reaches every
  M9 strap of its net within half the M9 pitch (10.8 um) of the SRAM, so a
  zoom buffer is fed from both sides.
- The straps are drawn in the power grid stage (``flow/sram_straps.tcl``,
  sourced by ``flow/3_pdn.tcl``) instead of the finish stage, so every bank
  gets its stacks and the router keeps its wires clear of them. Each bank
  now has three VDD and two VSS straps.
- One more M5 pair runs along the core height in the bank channel, 0.34 um
  inside the row ends of the east column (x 28.224 to 28.536 um).

A finish-stage version that kept only the stack's own M6 and M7 pads
(0.08 um beyond them) clear of signal wires still found no place for a VSS
strap over lane 2, so it was not measured.

Results
-------

Each variant was built on a copy of the run-6 database. Its supply wires
and pins were removed and the grid was drawn again by the changed scripts,
with the signal routing kept, then ``signoff --only power,ir`` ran on it at
both grades. The unchanged scripts redrew the run-6 grid shape for shape and
read 2.003% on VSS at 1v1 again. Power was 70.83 mW at 1v0 and 76.06 mW at
1v1 in every case.

.. list-table::
   :header-rows: 1

   * - Grid
     - 1v0 VDD
     - 1v0 VSS
     - 1v1 VDD
     - 1v1 VSS
     - Worst place at 1v1
   * - run 6
     - 1.40% (9.79 mV)
     - 1.89% (13.2 mV)
     - 1.48% (10.4 mV)
     - 2.00% (14.0 mV), fail
     - ``buffer[1]``, VSS
   * - ir-4: finish-stage straps of both nets
     - 1.40% (9.79 mV)
     - 1.58% (11.1 mV)
     - 1.48% (10.4 mV)
     - 1.75% (12.3 mV)
     - ``clock_sram_1``, VSS
   * - ir-5: straps in the grid stage, fed from both sides, channel pair
     - 1.33% (9.29 mV)
     - 1.35% (9.44 mV)
     - 1.41% (9.84 mV)
     - 1.43% (10.0 mV)
     - ``buffer[1]``, VSS

In ir-4 the lane 2 bank still had no VSS strap (11.7 mV) and the channel
buffers limited VSS. ir-5 is the change committed. At 1v1 its banks read
6.0 to 6.7 mV on either net, the channel buffers 4.8 mV, and ``buffer[1]``
remains the worst on both nets. Of its 10 mV, 4.6 mV lie between the M6
straps and the SRAM node (macro grid M5 straps and the SRAM's M4 rails) and
3.2 mV in M8.

Tracks
------

Counted on the grid-stage database of the run-6 floorplan, as tracks that a
wire of minimum width could no longer use beside the supply shapes:

.. list-table::
   :header-rows: 1

   * - Change
     - Tracks
   * - M8 straps over the 128x64 SRAMs
     - none, they land on the M7 straps by V7 only
   * - Stacks over the banks (five rows a bank)
     - M6 across each bank 98 or 99 of 656, against 44 before. M7 none new,
       the stacks stand on the columns of the core crossings.
   * - M5 pair in the bank channel
     - 9 of the channel's 166 M5 tracks, along the core height

In run 6 the signal wires used 30 to 95 M6 tracks across a bank and 132 M5
tracks in the channel. Laid over the run-6 routing, the new shapes touch
wires of 191 signal nets in the channel (M3 and M4 at the pair's via stacks,
M5 at the pair) and 23 over the banks (M6 at the stacks). In the flow they
exist before placement, so that is the wiring the router must place
elsewhere.

Supply pins
-----------

The grid stage run on the run-6 floorplan took 14 s, added 32 straps and
gave the same 271 PDN-0110 warnings as before. Its VDD and VSS pins equal
those of release 1.0 shape for shape. ``flow/8_views.tcl`` on the ir-5
database wrote a LEF whose 418 pins, VDD and VSS included (46 rectangles
each on M8 and M9), are identical to release 1.0's. The M8 obstructions
grew from 13 to 32 shapes, none touching a pin (nearest 1.69 um). Sign-off's
``grid`` and ``macros`` checks passed on the ir-5 database.

Not checked
-----------

- The flow was not run. Placement, routing, DRC and timing with the new
  stacks and the channel pair are unknown, in particular routing in the
  bank channel with 9 fewer M5 tracks.
- The kit's DRC deck did not see the new M8 straps. They use the vias of the
  release's finish straps, which passed in the 52 windows checked in run 6.
- The figures rest on 2.5 mW per SRAM and on typical-only SRAM views, so
  they are estimates. A layout built for 1v1 will draw more than run 6.
- The integration notes give the obstruction count and the drop of run 6.
  Both change with the views of the next layout.
