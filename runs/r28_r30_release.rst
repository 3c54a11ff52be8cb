============================================
r28 to r30: antenna split, skew, release 1.2
============================================

Runs r28 to r30 are ``make signoff`` from fresh clones with an empty ``build/`` at the default eight threads. r28
(commit 147c69f, the review's spare additions) stopped in its detailed route when the machine's session ended and gave
no result. r29 (commit 331b62e) adds the antenna split below. r30 (commit 24a9a2c) adds the clock changes that r29's
skew asked for, and is the release run of release 1.2.

Antenna split
=============

The diodes that ``repair_antennas`` adds after detailed routing stand beside the violating gate, but the router may join
them to the net above the violating layer, and then they protect nothing on it. That was r27's one failure
(``u_channelizer/_00186_``, 311.52 against 200 on Metal2 after three diode rounds, its diodes joined through short Metal3
hops). Each route stage now follows its diode rounds with up to two split rounds: a pin that the checker still reports
gets an ``sg13g2_buf_4`` halfway between it and the net's driver, with every other cell locked while it is legalized,
and only the two split nets lose their wires and are routed again. The gate then collects at most about half of the run,
at a larger gate area (0.31 um2 against 0.23 at a scan flop's D), and the buffer's output diffusion protects the other
half. A stage stops if a violation is left, and the final stage writes nothing while one is left.

On a copy of r27's ECO block the split cleared the net in one round:

::

    [INFO ANT-0002] Found 1 net violations.
    Antenna split: u_channelizer/_00186_ at u_channelizer/multiplier_coefficient\[41\]$_DFF_P_/D by antenna_split_1 at 1134.7075 793.723 um
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The detailed route of that round took 11 min in a new session, and its passes (38, 31, 31, 0) show the router's view of
the clock trunks that a new session on a routed block always gives (``r26_r27_post_route_eco.rst``), so the trial's
database was judged only by its antenna check. The final stage, given r27's ECO block, stopped with "antenna violations
in the final block" and wrote no database. In r29 and r30 the diode rounds left no violation (route: 18 nets, then 0;
ECO: 35, 3, then 0), so no split was made and the sign-off's antenna check passes.

r29: clk_core skew
==================

r29 gives SIGNOFF PASS with 28 checks, and every own check passes but the clock check
(``excerpts/signoff_r29.txt``, ``excerpts/clock_check_r29.txt``):

::

    mode corner  sinks  min_ns  mean_ns  insertion_ns  skew_ns  cfg_mean_ns  tree_slew_ns
    w    slow     7257   2.038    2.300         2.660    0.622        2.420         0.194
    miss: w slow: clk_core skew 0.622 ns over 0.6
    miss: n slow: clk_core skew 0.622 ns over 0.6

The sign-off's own clock check passes, since it judges port skew and clock-pin slew, not the specification's 0.6 ns over
every clk_core sink. Both ends of the spread are outliers. The thirteen latest sinks (2.597 to 2.660 ns) are the
channelizer's ``hold_branch``, ``sum_low_q[24]`` to ``[29]``, ``sum_high_q[23]`` and ``coefficient_hold[4]``, and every
one has a clock edge of 154 to 194 ps at the slow corner, against 38 to 137 ps below them. The ECO split a clock buffer
only above 190 ps, and found one. The earliest sink is ``u_history_3``'s clock pin at 2.038 ns. The ECO held SRAM clock
pins only to the earliest register (2.055 ns in its own view, where the pin stood at 2.065), while its early-leaf step
delays leaves below the first percentile less 20 ps (2.072 ns), so the pin kept its place and the whole-block reroute
moved it 27 ps earlier.

The fix (commit d2fb54e): the ECO splits a clock buffer when a register's clock pin sees more than 150 ps at the slow
corner, and holds each SRAM clock pin to the early-leaf floor. Both act on the ECO's extraction ahead of its repairs.
