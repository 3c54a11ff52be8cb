====
Runs
====

The table below lists the runs that decided something, in order. Slack figures are at the slow corner (1.08 V, 125 C) in
mode w with 5% derates and the specification's uncertainty, ideal clocks and placement parasitics, from the project's own
timing stage (``make placed``). No run has reached the clock tree or routing yet, so overflow and DRC count are not measured.
Area is the standard-cell area at the floorplan (scan flops, ties and clock gates included; the nine macros add 533,224 um2).

======  ==========================  ==============  =========  ========  =============  ========  =========  ============
Run     Change                      Stage reached   WNS (ns)   TNS (ns)  Hold WNS (ns)  Overflow  DRC count  Area (um2)
======  ==========================  ==============  =========  ========  =============  ========  =========  ============
r00     channelizer, unit only      unit synthesis  +1.60      0         n/a            n/a       n/a        n/a
r01     first flow, SORT_DEPTH 16   placement       -2.99      n/a       n/a            n/a       n/a        845,338
r02     timing-driven placement     placement       +0.54      0         -0.56          n/a       n/a        845,338
r03     SORT_DEPTH 8                placement       +0.15      0         -0.62          n/a       n/a        792,305
r04     repair margin 0.3 ns        placement       +0.38      0         -0.62          n/a       n/a        792,305
======  ==========================  ==============  =========  ========  =============  ========  =========  ============

Each run's record:

- ``r00_channelizer_sharing.rst``: the channelizer's sixteen parallel multipliers and the cell budget.
- ``r01_r02_first_placement.rst``: the first placement and the timing-driven rerun.
- ``r03_r04_sort_depth.rst``: setting ``SORT_DEPTH`` from the first synthesis, and the repair margin that followed.

Short report excerpts are in ``excerpts/``. The hold misses are all at SRAM data inputs, whose hold time (about 0.9 ns at the
slow corner) is met by hold repair after the clock tree is built. That stage has not been run.
