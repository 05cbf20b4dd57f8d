Frozen outline
==============

The RTL is frozen at the commit that adds this record. The floorplan stage
sizes the core from the frozen netlist after the scan swap, at 52%
utilization (standard cells and macros over the core) and 1.6:1, with a
margin of eight rows between core and die:

.. code-block:: text

   outline: cells 8138.7 um2, macros 4253.6 um2, utilization 0.520
   outline: core 195.264 x 122.040 um (23830.0 um2, aspect 1.600), die 199.584 x 126.360 um (25219.4 um2)

.. list-table::
   :header-rows: 1

   * -
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 195.264
     - 122.040
     - 23,830.0
   * - Die
     - 199.584
     - 126.360
     - 25,219.4

The width is a whole number of placement sites (0.054 um) and the height a
whole number of rows (0.27 um). The slice site map (``flow/slice_map.txt``)
was generated again from this floorplan. The trial netlist had given a core
of 195.210 x 122.040 um; the difference comes from the synthesis changes of
``rtl_1.rst``.
