Hold repair at its cause: scan order, SRAM and port clocks
============================================================

Route-4, the layout of sign-off run 5, took 4,529 hold buffers after the
tree (10 ps margin, placement parasitics) and 5,621 after global route
(20 ps margin), about a sixth of its 64,753 cells. The hold endpoints
were classified before each repair by path class, the classes fixed at their
cause, and the global-route margin set from a measurement. The flow of
commit d149de6 then needed 1,891, 36 and 22 hold buffers in the three
repairs (sign-off run 6, ``signoff_3.rst``).

Classes before the change
-------------------------

``flow/hold_classes.tcl`` lists the endpoints below the repair's margin at
FF, before the repair, by the class of their worst path. Mean skew is the
launch minus the capture clock, with derates. On the placed database of
place-4, the tree of commit 3470be9 gave:

.. code-block:: text

   hold endpoints below 10 ps       count   worst (ps) mean skew (ps)
   scan shift                        1029        -50.9          -77.5
   scan enable                         15        -32.3         -306.2
   SRAM                               528        -66.6         -100.3
   port                               212        -36.8         -235.9
   functional, one leaf                 0            -              -
   functional, across leaves          129        -22.0          -87.4
   total                             1913

and at global route, after that repair, with the 20 ps margin:

.. code-block:: text

   hold endpoints below 20 ps       count   worst (ps) mean skew (ps)
   scan shift                        4903         -2.7          -60.2
   scan enable                          0            -              -
   SRAM                               309         -0.2          -92.0
   port                               212         -5.4         -198.9
   functional, one leaf                 1         19.7          -66.6
   functional, across leaves          242          9.0          -61.5
   total                             5667

Scan shift dominated. The chains followed one serpentine walk over the
core, so a link often joined a flop of an early leaf to one of a late leaf
(77 ps of skew on average), and a QN-to-SI link has no logic to absorb it.
The SRAMs ask 50 ps of hold at their inputs, and their clocks came 50 to
100 ps after the registers that drive them. Port paths count from the mean
clock arrival of the registers, which the 5% derate on the whole clock path
to the capture register makes 20 to 25 ps worse than the arrival itself.

Fixes
-----

- **Scan order.** The clock-tree stage stitches the chains again, leaf by
  leaf, with the leaves in bands of 6 ps of FF arrival from the latest to
  the earliest, and the nearest neighbour within a band and a leaf
  (``flow/scan_stitch.tcl``, ``5_cts_scan_chains.txt``). A link then stays
  in one leaf, or runs from a later clock to an earlier one, or within one
  band. The chains keep their lengths (501 and 7 x 1,346 or 1,347), and the
  floorplan and scan checks trace the new order.
- **SRAM clocks.** Each SRAM gets its clock buffer in the clock-tree stage,
  fed from the head of its leaf tree, and delay cells bring it to 15 ps
  ahead of the registers' mean at SS, inside the registers' spread. The
  table SRAMs hang on the table's gate and stay at its leaves' arrival.
- **Port registers.** Ungated registers that capture a ``core_clk`` input
  get heads of their own, balanced to 25 ps ahead of the latest leaf
  (186 registers in four tap cells). The rest of the port class is the 5%
  derate on the clock path of the reference register, which no tree
  removes.
- **Global-route margin.** On route-4, global-route and extracted hold slack
  were compared endpoint by endpoint (the same database, global route
  against the SPEF of ``6_eco_extract.tcl``):

  .. list-table::
     :header-rows: 1

     * - Endpoints
       - Count
       - Median
       - 90%
       - 95%
       - 99%
       - Most
     * - extracted slack below 20 ps
       - 1,061
       - -1.2
       - +2.3
       - +6.3
       - +13.3
       - +23.3
     * - extracted slack below 40 ps
       - 14,180
       - -1.4
       - +2.3
       - +7.0
       - +21.2
       -

  The figures are global-route minus extracted slack in ps, so positive
  means that global route was optimistic. The margin is now 7 ps, the 95th
  percentile of the wider set, and the ECO stage repairs the rest on
  extracted delays. The largest differences were SRAM inputs, whose clock
  wire global route estimates 30 ps short.

Trials
------

All trials ran the clock-tree stage and global route with its repair on
the placed database of the new placement (identical to the placed database
of sign-off run 6), at eight threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers after the tree
     - Hold buffers at global route
     - Register spread at SS (ps, estimate)
     - Kept
   * - cts-3, route-4
     - before
     - 4,529
     - 5,621 (20 ps margin)
     - 53.2
     -
   * - cts-J
     - chains by leaf, SRAM buffers from the leaf buffers' inputs, late SRAMs
       moved up one level
     - 2,617
     - 20
     - 67.7
     - chains
   * - cts-K
     - SRAM buffers from the leaf heads and delayed, port heads
     - 1,891
     - 36
     - 71.8
     - yes
   * - cts-L
     - leaf by leaf balance
     - stopped
     -
     - latest leaf 386.7 to 453.1 ps in one pass
     - no
   * - cts-M
     - cts-K and one delay cell for each leaf 36 ps or more ahead
     - 1,640
     -
     - 78.1
     - no

Moving a late SRAM's buffer up the tree in cts-J loaded the upper nets and
moved the latest register 17 ps later. Balancing leaf by leaf overshot,
since a delay cell in front of one leaf buffer takes well over its 24 ps
step. cts-M saved 251 buffers but widened the spread by 6 ps, and was not
kept.

Classes after the change (sign-off run 6)
-----------------------------------------

.. code-block:: text

   hold endpoints below 10 ps       count   worst (ps) mean skew (ps)
   scan shift                          61        -52.0          -84.0
   scan enable                         53        -44.1         -312.2
   SRAM                               369        -41.1          -63.9
   port                               210        -25.1         -228.1
   functional, one leaf                 0            -              -
   functional, across leaves          143        -21.8          -85.4
   total                              836

The worst scan-shift endpoint is now a chain head (``scan_in[1]`` to
``correct_word[14]_reg/SI``), a port path in effect. At global route only
38 endpoints were below the 7 ps margin (31 of them SRAM inputs, worst
-0.3 ps), and the ECO stage added 11 hold buffers in the functional mode,
where extraction read -4.2 ps, and 11 in the shift mode (-73.3 ps,
``scan_en`` into SE pins, as in run 5).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run 5
     - Sign-off run 6
   * - Hold buffers after the tree
     - 4,529
     - 1,891
   * - Hold buffers at global route
     - 5,621
     - 36
   * - Hold buffers in the ECO stage
     - 10
     - 22
   * - Cells in the final layout (``make vt_mix``)
     - 64,753
     - 56,579
   * - Cell area (sign-off)
     - 8,969 um2
     - 8,377 um2
   * - Power, workload at TT
     - 71.5 mW
     - 70.8 mW
   * - Setup WNS
     - +98.4 ps
     - +63.8 ps
   * - Hold WNS
     - +4.2 ps
     - +5.3 ps
   * - ``core_clk`` insertion at SS
     - 324.4 ps
     - 295.6 ps
   * - ``core_clk`` skew, SS / TT / FF
     - 78.4 / 59.0 / 47.5 ps
     - 64.0 / 50.8 / 43.6 ps

The hold buffers fell by a factor of 5.2, short of the tenfold aim. What is
left is mostly the port, scan-enable and SRAM classes below.

What was not done
-----------------

- The port and scan-enable classes keep their buffers: their budgets count
  from the mean arrival, and the derate of the reference register's whole
  clock path stands against them.
- The SRAM class still takes about 370 endpoints of repair: the model's
  50 ps hold is more than the skew budget can give.
