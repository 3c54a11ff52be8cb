=================================================
r03, r04 SORT_DEPTH from the first synthesis
=================================================

The first synthesis in OpenROAD-flow-scripts (slow, typical and fast Liberty, 8.138 ns) counted 40,291 logic cells at
``SORT_DEPTH`` 16, with 2,220 buffers counted apart (``excerpts/cells_sort_depth_16.txt``). The estimate is 33,000, and every
step of ``SORT_DEPTH`` moves the count towards it only downwards, so the depth was set to the smallest accepted value, 8:

==============  ========  ======  ========  =============  ================
SORT_DEPTH      Cells     Flops   Buffers   sorter cells   candidate_out
==============  ========  ======  ========  =============  ================
16              40,291    7,798   2,220     8,087          1,814
8               37,834    7,261   1,991     6,460          984
==============  ========  ======  ========  =============  ================

The first placement at depth 8 (r03) kept setup but with less room in w:

.. code-block:: text

   worst slack max 0.15
   u_fft64/f_valid -> u_power_unit/read_gain mux, a21oi_1 driving 8 loads, 1.4 ns slew

Placement repair works only on negative slack, so it had left this path alone. r04 runs ``repair_timing`` with a 0.3 ns
setup margin, which gave +0.38 ns in w, +1.96 ns in n and +6.80 ns in shift (``excerpts/timing_place_sort_depth_8.txt``).
Die 2,133.60 x 1,254.96 um (1.700:1), core 2,098.08 x 1,217.16 um, 51.91% utilization at the floorplan
(``excerpts/floorplan_sort_depth_8.txt``). Hold still misses by 0.62 ns (TNS -76.52 ns), all at SRAM data inputs, for hold
repair after the clock tree.
