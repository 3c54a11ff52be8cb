=============================================
r01, r02 First placement at SORT_DEPTH 16
=============================================

The first run of the flow placed the design with the stock global placement, not timing-driven, and no repair. Mode w
missed setup by 2.99 ns (worst slack -2.99 ns at the slow corner, ideal clocks). The report of that run was not kept;
the figure is the one its timing stage printed.

The worst paths ran through chains of ``sg13g2_buf_1`` fanout buffers that synthesis left in the candidate_out word select
and the power_unit gain-table read, each net driving dozens of loads. Placement was made timing-driven and followed by one
``repair_timing`` pass in mode w (the buffers resized and rebuffered by load). The rerun met setup in all three modes:

======  =============  =============  ======================================
Mode    Setup WNS      Hold WNS       Worst setup endpoint
======  =============  =============  ======================================
w       +0.54 ns       -0.56 ns       ``u_channelizer/high[20]/D``
n       +2.07 ns       -0.56 ns       ``u_candidate_out/word_index[3]/D``
shift   +6.83 ns       +0.23 ns       ``u_clock_mux/enable_w_meta/D``
======  =============  =============  ======================================

Die 2,172.00 x 1,277.64 um (1.700:1), 52.04% utilization at the floorplan. The hold misses are at SRAM data inputs
(``u_history_3/A_DIN[27]`` needs 0.91 ns), left for hold repair after the clock tree. Not checked in this run: clock tree,
routing, hold repair.
