=====================================================
r00 Channelizer multipliers against the cell budget
=====================================================

The first channelizer computed the eight complex-by-real products of a sample with sixteen 16 x 14 bit multipliers in
parallel. Unit synthesis (Yosys, slow Liberty, ``abc -D 8138``) gave:

.. code-block:: text

   channelizer (6 macros included)   25,836 cells   1,447 flops   worst setup slack +1.60 ns

The kit has no full-adder cell, so each multiplier costs about 1,300 cells, and the channelizer alone was 78% of the
33,000-cell estimate of the whole block. Samples arrive at most once every four clk_core cycles, so the products were
moved onto four multipliers shared over the four cycles of the sample slot, with the operands and partial sums behind
clock gates that open only during the slot. The sum is exact before rounding, so the output did not change by a bit in the
unit benches (spacing of exactly 4, random 4 to 9, coefficient reads and writes during streaming, chained into fft64).

================  ==========  ========  ===========  ==========
Channelizer       Cells       Flops     Clock gates  Setup WNS
================  ==========  ========  ===========  ==========
16 multipliers    25,830      1,447     8            +1.60 ns
4 multipliers     7,535       943       11           +1.29 ns
================  ==========  ========  ===========  ==========

The latency from sample to branch output rose from 6 to 10 cycles, which nothing depends on. The scheme relies on the
minimum sample spacing of four cycles that the specification states.
