Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - 001
     - 5ee27c5
     - placement, ideal clocks
     - +0.195
     - 0
     - +0.283
     - 0
     - not run
     - 446,642
   * - 002
     - ae4c040, scripts in edit
     - routed, GDS, whole sign-off
     - +0.609
     - 0
     - +0.124
     - 0
     - 2 (npc.2)
     - 489,820
   * - 003
     - e8d85d4
     - rebuilt to GDS, whole sign-off OPEN (crossings, drc, record)
     - +0.609
     - 0
     - +0.124
     - 0
     - 2 (npc.2)
     - 489,820
   * - 004
     - 0b59910
     - frozen outline, whole sign-off OPEN (drc, record)
     - +0.255
     - 0
     - +0.077
     - 3 (met1, one global routing cell)
     - 8 (npc.2)
     - 476,920
   * - 005
     - bc3c075
     - whole sign-off FAIL (drc)
     - +0.255
     - 0
     - +0.077
     - 3 (met1, one global routing cell)
     - 1 (npc.2)
     - 476,920
   * - 006
     - 0144a99
     - whole sign-off PASS, figures recorded
     - +0.255
     - 0
     - +0.077
     - 3 (met1, one global routing cell)
     - 0
     - 476,920
   * - 007
     - 0894e1d
     - whole sign-off PASS, record compared
     - +0.255
     - 0
     - +0.077
     - 3 (met1, one global routing cell)
     - 0
     - 476,920
   * - 008
     - 4ff15e5
     - die at the origin, placed again; whole sign-off PASS, figures recorded
     - +0.255
     - 0
     - +0.073
     - 2 (two global routing cell edges)
     - 0
     - 475,895
   * - 009
     - 4ff15e5
     - I/O revision by ECO on run 008; whole sign-off PASS, figures recorded
     - +0.255
     - 0
     - +0.073
     - not reported by the incremental route
     - 0
     - 475,895
   * - 010
     - 378d91d
     - release bars of both revisions on runs 008 and 009: SIGNOFF PASS twice
     - +0.255
     - 0
     - +0.073
     - as runs 008 and 009
     - 0
     - 475,895

   * - 011
     - 8d2a100
     - release 1.0's layout, sign-off power and IR only: 112.14 mW
     - +0.255
     - 0
     - +0.073
     - as run 008
     - 0
     - 475,895
   * - 012
     - bb84e22 to 8473c5b, scripts in edit
     - twenty clock tree trials to GDS and the clock report; two met the
       limits, trial 4 measured at 98.20 mW
     - not run by sign-off
     - not kept
     - not kept
     - not kept
     - 0 (every trial routed)
     - not kept
   * - 013
     - 25ea929
     - whole sign-off FAIL (clocks: clock-pin slew 192 ps at tt), stopped
       in DRC; 95.20 mW
     - slack check passed, figures not kept
     - 0
     - passed
     - not kept
     - not reached
     - not kept
   * - 014
     - 70cb319
     - release 1.1 base, whole sign-off PASS, figures recorded; 98.89 mW
     - +0.249
     - 0
     - +0.078
     - 3 to 5 edges
     - 0
     - 486,962

   * - 015
     - 7163de9
     - I/O revision by ECO on run 014; whole sign-off PASS, figures recorded
     - +0.249
     - 0
     - +0.078
     - not reported by the incremental route
     - 0
     - 486,962
   * - 016
     - c285d5d, 4481945
     - release bars of both revisions: SIGNOFF PASS at each; make signoff
       from a clean clone reproduced runs 014 and 015
     - +0.249
     - 0
     - +0.078
     - as runs 014 and 015
     - 0
     - 486,962
   * - 017
     - 0fb4ba0, 4c791db
     - clock activity test on the RTL and both netlists, its bad inputs; the
       folded scripts rebuild release 1.1's layouts exactly; release bars of
       both revisions and make signoff from a clean clone: SIGNOFF PASS
     - +0.249
     - 0
     - +0.078
     - as runs 014 and 015
     - 0
     - 486,962
   * - 018
     - 93019f4
     - clock activity test against 27 own changes of the power logic; rules
       for lane results and bank port reads and writes added
     - +0.249
     - 0
     - +0.078
     - as runs 014 and 015
     - 0
     - 486,962
   * - 019
     - 143e8dd to 8b8e168
     - spare cells placed and routed; whole sign-off of the first placement
       passed all but rebuilt and record; tree sizing and route repair
       changed after it
     - +0.630
     - 0
     - +0.098
     - 4 (4 global routing cells)
     - 0
     - 499,040
   * - 020
     - 33336cd
     - release 1.3: both revisions SIGNOFF PASS with --record, then the
       release bars and make signoff from a clean clone
     - +0.327
     - 0
     - +0.101
     - 4 (4 global routing cells)
     - 0
     - 493,661
   * - 021
     - 1466c88
     - metal-only change on both revisions, routed, whole sign-off (design
       check failed on 13 bench runs, no record)
     - +0.327
     - 0
     - +0.101
     - 0 on the 32 rerouted nets
     - 0
     - 493,661
   * - 022
     - 2ff79b2
     - release 1.4: both changed revisions SIGNOFF PASS with --record, then
       the release bars and make signoff from a clean clone
     - +0.327
     - 0
     - +0.101
     - 0 on the 32 rerouted nets
     - 0
     - 493,661

   * - 023
     - a185aa3
     - check of release 1.4's routed layouts: tracks along the 32 rerouted
       nets, worst 84% of met4 against 90%; no new layout
     - +0.327
     - 0
     - +0.101
     - 0 on the 32 rerouted nets
     - 0
     - 493,661

   * - 025
     - 9b84df7
     - release 1.4's routed revisions timed at the faster grade, 10.172 ns,
       with sign-off's extraction; 650 endpoints fail in the lanes and the
       builder; no new layout
     - -1.708
     - -478.5
     - +0.101
     - release 1.4's
     - 0
     - 493,661

   * - 026
     - 27efec1, 0d305cc
     - the testbench on the RTL with the register handshake mend; no layout
     - -
     - -
     - -
     - -
     - -
     - -
   * - 027
     - 27efec1 to f231398, in edit
     - first layouts of release 1.5; the floorplan check, shift-mode removal,
       clock-pin slew and the I/O revision's frozen placement failed in turn
     - +0.227
     - 0
     - -0.038 (shift removal), then +0.109
     - 3 (3 gcell edges)
     - not run
     - 491,605
   * - 028
     - e973d60
     - release 1.5: both revisions' full sign-off with --record (crossings
       failed on the mark's reset entry, then passed alone), the release
       bars and make signoff from a clean clone
     - +0.299
     - 0
     - +0.125
     - 3 (3 gcell edges)
     - 0
     - 491,605
   * - 029
     - b4039cc, ceffdbb
     - release 1.5's bars again on run 028's layouts: --release at b4039cc,
       make signoff from a clean clone; the handshake bench and the mark path
       check
     - +0.299
     - 0
     - +0.125
     - 3 (3 gcell edges)
     - 0
     - 491,605
Overflow is the global router's final count; detailed routing left no
violation in any run. WNS and hold are sign-off's worst over modes and corners
from run 003 on, except run 025's, which are read at the faster grade's period
by the project's timing script on sign-off's extraction. Each run that decided something has a record beside this
table: 001, 002, 003 (rebuild), 004 (frozen outline and the clock tree), 005
(implant spacing), 006 (signed off), 007 (signed off with the bench that
catches every drawn mutant), 008 (die at the origin), 009 (the I/O
revision), 010 (release 1.0), 011 (release 1.0's power by class), 012 (the
clock tree trials of release 1.1), 013 (clock-pin slew), 014 (release 1.1
base), 015 (its I/O revision), 016 (release 1.1), 017 (release 1.2, the
clock activity test), 018 (the activity test against changes of our own),
019 (spare cells and the clock tree sizing), 020 (release 1.3), 021 (the
metal-only change's trials), 022 (release 1.4), 023 (tracks along the
changed nets), 024 (the testbench at both clock ratios), 025 (release 1.4
at the faster grade), 026 (the register handshake across a short core
reset), 027 (the first layouts of release 1.5), 028 (release 1.5) and 029
(release 1.5's bars, the handshake bench and the mark path).
