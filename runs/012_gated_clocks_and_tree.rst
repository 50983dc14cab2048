Run 012: gated clocks and the clock tree rework, trials to a passing tree
=========================================================================

``make all`` on 8 threads in the main checkout, between bb84e22 (plan) and
8473c5b (8x leaves again), each trial with the clock report on the routed
layout (``scripts/clock_report.tcl``, slow corner, the kit's maximum
extraction rules). Trials 1 to 4 ran on the RTL without the closing edges
(review of the power release, finding 1), the later ones on 32fa677's RTL.
The scripts of the failed trials were changed in place and are not committed
one by one; the table says what each changed.

Power after the RTL change
--------------------------

Trial 4 (spokes from the placement, 8x taps, 4x leaves, no closing edges) was
measured with ``signoff run signoff/smg.toml --only power``: 98.20 mW. The
SRAM views fell from 20.49 to 9.99 mW, flip-flops from 15.82 to 13.06 mW and
clock buffers from 11.11 to 7.48 mW, while the clock gates rose from 2.47 to
5.87 mW, since 1,427 gate copies now drive the lane stages.

Clock tree trials
-----------------

With the lane stages gated, 7,529 of the 8,661 clk_core sinks sit behind
1,254 gate copies, and the spokes placed by the old coordinates and sizes
no longer balanced. Spokes now move to the centroid of the leaf drivers they
serve (Lloyd's iteration from the planned places); what was left to find was
how to size the spokes and taps so that their arrivals meet.

== ========================================================== ======== =========
#  change                                                     max (ns) skew (ns)
== ========================================================== ======== =========
1  spokes by query, 8x taps, 4x leaves                        3.270    0.625
2  leaves 1x to 4x by register count, south hub at its spokes 3.474    0.696
3  spoke cells chosen on placement estimates                  3.287    0.647
4  spoke cells chosen on global routes (tree stage)           3.291    0.495
5  trial 4 on the RTL with closing edges (placement moved)    3.436    0.788
6  spokes given equal shares of leaf drivers                  3.639    0.746
7  spoke and tap cell pairs, aimed at the mean                3.423    0.651
8  pairs chosen by the earliest and latest arrival            3.357    0.601
9  every spoke aimed at the latest spoke's arrival            3.759    0.716
10 the bound taken with the strongest cells everywhere        3.596    0.683
11 second pass aimed at the latest spoke's middle             3.632    0.698
12 a sixth middle-band spoke (m6)                             3.338    0.622
13 taps over 400 um instead of 600 um                         3.444    0.798
14 each tap sized to the median tap delay, then the spokes    3.417    0.664
15 taps from 8x and 16x only                                  3.322    0.664
16 sizing moved to the route stage, on its global routes      3.309    0.659
17 estimates with the kit's maximum extraction rules          3.334    0.654
18 gates over up to 10 registers                              3.235    0.614
19 spokes from 1x, taps from 4x (run 013's layout)            3.250    0.594
20 8x leaves and gates over six registers (run 014's layout)  3.404    0.556
== ========================================================== ======== =========

What decided it:

- On placement estimates a west spoke looked balanced and ran 0.18 ns early
  when routed (trial 3), so sizing moved onto global routes, and in the end
  into the route stage, whose global routes the detailed routes follow.
- Aiming the slow middle-band spokes anywhere but the mean raised insertion
  past 3.5 ns (trials 9 to 11): those spokes are far from the pin and can't be
  made faster, so the others are held to the mean.
- A weak tap over an uneven group spreads its arrivals by up to 0.3 ns (trials
  7 and 14), so each tap is sized for its own load first, and spokes are
  judged by their earliest and latest leaf driver, not by the mean.
- A sixth middle-band spoke and fewer leaf drivers (trials 12 and 18) took
  load off the spokes that ran late.
- Run 013's sign-off then failed the clock-pin slew limit (150 ps at the
  typical corner) under 4x leaves over 14 registers and gates over 10, so
  trial 20 returned to 8x leaves and gates over six registers, and the sizing
  in the route stage kept the skew at 0.556 ns.

Trial 13 and the equal-share assignment (6) were undone. The shorter tap span
split the groups unevenly, and equal shares moved spokes away from their
registers (the read port's spoke ended in the middle band).
