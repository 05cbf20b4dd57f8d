Release 1.4: start database, estimate and first edit of the spares
====================================================================

Start database
--------------

The spares go on the final database of release 1.3 as make rebuilds it. The
build folder kept from the clean builds of commit 8b309f9
(``signoff_7.rst``), which had rebuilt 1.2 byte for byte and were stopped in
the ECO's routing stage, was taken up again in a clone of commit 003f1e5,
whose rtl/, flow/, constraints/ and eco/ are those of 8b309f9. make's
stamps found every stage of 1.2 and the ECO's edit current and ran the ECO's
extraction, hold passes, routing and finish (16:04 to 16:58, eight threads,
beside the estimate below). The hold passes added three buffers, as in
every build of 1.3, and the route touched five nets.

Only the prefix ``8db53b4e`` of 1.3's digest had been kept. The rebuilt
database has SHA-256
``8db53b4e6d61503531351a76272bb3f9573bd2b5447206d4a16e86c5e6499aa1``, which
starts with it, and ``spare/digests.txt`` now keeps the whole digest beside
1.2's. ``scripts/check_digests.sh`` compares both before the spare edit and
stops make with the remedy when either differs; it was seen to fail on a
wrong database (1.2's given as 1.3's):

.. code-block:: text

   check_digests: release 1.2 build/flow/7_finish.odb SHA-256 bc70970b1df9...d54f236 as recorded
   check_digests: FAIL the rebuilt final database of release 1.3 (build/flow/7_finish.odb) has SHA-256
   bc70970b1df9...d54f236, not the recorded 8db53b4e. Going on from it needs its own sign-off as release 1.3 ...

The rebuilt database was then signed off once with 1.3's own configuration,
at both grades (``signoff run signoff/peel_cfo_eco.toml -D grade=...``,
runs eco-1v1-2 and eco-1v0-2, without ``--record``), and its figures were
compared with the rows ``peel_cfo_eco-1v1`` and ``peel_cfo_eco-1v0`` of
``signoff.csv``. Both runs passed, and the five figures are those of the
rows to the digits that the file keeps (six significant digits):

.. code-block:: text

   SIGNOFF PASS peel_cfo_eco-1v1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS peel_cfo_eco-1v0: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Row 1v1
     - eco-1v1-2
     - Row 1v0
     - eco-1v0-2
   * - synth_cells
     - 54370
     - 54370
     - 54370
     - 54370
   * - cell_area_um2
     - 8478.17
     - 8478.16794
     - 8478.17
     - 8478.16794
   * - wire_length_um
     - 244937
     - 244937.083
     - 244937
     - 244937.083
   * - setup_slack_ns
     - 0.027783
     - 0.027783
     - 0.118183
     - 0.118183
   * - hold_slack_ns
     - 0.007906
     - 0.007906
     - 0.007906
     - 0.007906

The project's own checks of 1.3 were not run again on these bytes; they
passed on the same database in ``signoff_6.rst``.

Estimate from one cluster
-------------------------

The edit of one cluster (cluster 20, in the middle of the core beside the
lanes) ran on the final database of 1.2 from 16:19 to 17:41 at four
threads, since 1.3's was still being rebuilt; the two differ by 18 cells
far from that cluster. It placed 28 spares and four ties, joined four spare
flops to two leaves of ``core_clk`` and touched six nets. The router moved
134 more nets of the start. ``spare/rerouted.py`` against the start's DEF:

.. code-block:: text

   rerouted: 4 new nets, 136 nets of the start rerouted (2 edited, 134 moved by the router), 0 removed

Of the 134, 11 lie within 10 um of the cluster, 37 within 10 to 50 um and
86 farther, most of these clock nets upstream of the two leaves
(``clknet_0_...`` and the clock heads) and data nets along the leaves'
paths. The router's counts were 201 violations after the first pass, 169
after the next two (M1 and M2 spacing and shorts, the new cells' pins
against the old wires) and none after the fourth. A cluster therefore costs
its four tie nets and about 50 nearby nets, and each rerouted leaf up to
about 40 more, part of them shared with other leaves of the same branch.
For 49 clusters on 123 leaves that is well over the goal of 3,000.

First whole edit
----------------

The first whole edit (commit dfe093d) ran from 17:00 and placed 49
clusters, 1,372 spares and 196 ties, with the 196 spare flops on 123
leaves (at most two a leaf), and touched 319 nets. The router began with
1,445 violations and had 622 left in its third pass when it stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_back_end.u_regression.u_solve.is_divide_reg/D does not have access point
   Error: 1_spares.tcl, 346 DRT-1231

The flop lies 2.7 um from a spare flop of cluster 37. Its net was not
touched; the router had ripped its old wires up to clear a violation and
found no access point for the pin. This is the ECO trap that the sign-off
command's notes describe for untouched nets, and their remedy is to route
such a net again from its guide.

Changes for the second edit (commit fb7dff9):

- the net of ``is_divide_reg/D`` loses its wires with the touched nets;
- every spare and tie keeps one free site on each side during legalization,
  so that its pins stay clear of the wires at its neighbours' pins;
- a leaf takes up to four spare flops, and a leaf that already took one is
  preferred within 5 um more, so that 56 leaves are routed again, not 123.

The yardstick check still passes with these placements (worst point
``_53123_``, exactly one cluster's mix within 25 um).

Second whole edit
-----------------

The second edit ran from 17:49 to 18:38 (the detailed router 43 min 51 s at
eight threads, beside the two sign-off runs of 1.3), with the same 49
clusters, 1,372 spares and 196 ties, the 196 spare flops on 56 leaves, and
253 nets touched: 196 tie nets, 56 leaves and the net of ``is_divide_reg/D``.
The router's counts by pass were 1,566, 650, 619, 74, 1 and 0 violations,
and it passed the point where the first edit had stopped. Against the DEF of
1.3:

.. code-block:: text

   rerouted: 196 new nets, 413 nets of the start rerouted (57 edited, 356 moved by the router), 0 removed

609 nets in all, where the one-cluster estimate had given about 4,900: the
far nets that one cluster moved were not repeated for every cluster. The
padding and the shared leaves were not run apart, so their share in this is
not known.

The hold passes found no miss of the sign-off's measure and added nothing:

.. code-block:: text

   spare hold func: worst hold slack 12.4 ps
   spare hold func: no repair
   spare hold shift: worst hold slack 12.4 ps
   spare hold shift: no repair

The flow's ECO stage then found no touched net and placed the fill again
(its log counts the 84,784 fillers of the hold passes' database as added
cells, since it compares every instance). The finish stage wrote the final
database at 18:47, SHA-256
``be6b944945cc6b814f1051e5ab01c672d219626d03b7f14e8af9886e2cdb6e38``.
