Run 024: the testbench at both clock ratios
===========================================

The faster grade runs clk_core at 10.172 ns, and clk_cfg stays at 25 ns
(plan, Speed grades). We ran the testbench at that period on the base
sources (rtl/, model/, tb/) and on the changed ones (build/fix/src after
``make fix-sources``). Every run passed except commit_phases, on both
sources. This run mends that run's stimulus, goes through the rest of the
bench for assumptions about the clock ratio, and adds ``make bench-fast`` and
``make fix-bench-fast``. No RTL, design file or layout changes.

The failure
-----------

With the bench as it was, ``make bench-verilator SIM_PERIOD=10.172`` gave 11
passed and commit_phases failed, with two errors:

.. code-block:: text

   %Error: smg_tb.sv:1199: Assertion failed in smg_tb.test_commit_phases: bench: commit of Y did not complete during the taps of A (tap 0)
   47 commits: 0 during taps, 23 during a build, 37 during a Gram phase, 3 within 60 cycles before a publication, 35 during a read-out
   %Error: smg_tb.sv:1239: Assertion failed in smg_tb.test_commit_phases: bench: the commits did not reach every phase of a set
   commit_phases: 2 error(s) at 99.9 us

The run commits configuration Y while set A's 32 taps stream in, one a
cycle, and checks that the commit has completed (cfg_ack seen and dropped)
before A's last tap. It started the commit 10 clk_core cycles after A's
first tap, which left 20 cycles for the write. A register access takes about
two clk_cfg and three clk_core cycles each way, nearly the same time in ns at
either period, so in clk_core cycles it grows as the period shrinks: 16 to 19
cycles at 12.207 ns and 17 to 22 at 10.172 ns. Counted by the new bench with
the old wait put back, the commit took 21 cycles and completed with A's 32nd
tap. The commits of sets C to E, started by the same
10-cycle wait, missed their taps as well, so the run's coverage check failed
too.

The fix
-------

The check is unchanged. The stimulus now follows the clocks:

- cfg_access counts the clk_core cycles from its call to its return, and
  commit_phases keeps the longest of the 17 writes of Y's registers made just
  before set A. The commit starts ``(31 - longest) / 2`` cycles after A's
  first tap (at least 1, so that A's configuration copy has passed). A write
  as long as the longest then leaves as many of A's cycles free after it as
  before it, counted from the copy. The lead is 6 cycles at 12.207 ns and 4 at 10.172 ns.
- Sets C to E start their commit loop with the same lead. The paused loop
  waits on an event rather than polling at clk_cfg falling edges, so its
  first commit starts at that lead and not up to a clk_cfg cycle later.
- The loop commits after every second access, writing a code and CONFIG in
  turn, where it used to write both. Three accesses take up to 66 cycles at
  10.172 ns, longer than the 60-cycle window before a publication that the
  coverage check counts. With the old loop only one publication had a
  commit in that window at 10.283 ns. Two accesses fit with room at both
  periods, so each of the three publications made while the loop runs gets
  one.

The patch eco/fix/tb.patch has the same lines as before, with its hunks
moved to the new line numbers, and applies to the new tb/smg_tb.sv without
offset or fuzz.

Commit timing across the range
------------------------------

commit_phases alone, the same figures in Verilator and in ``make bench``'s
simulator, and the same on both sources:

.. list-table::
   :header-rows: 1

   * - clk_core (ns)
     - writes of Y, longest (cycles)
     - lead (cycles)
     - commit of Y (cycles)
     - completed at tap
     - commits during taps
     - commits within 60 cycles before a publication (Verilator, simulator)
   * - 10.172
     - 22
     - 4
     - 17
     - 22
     - 4
     - 4, 4
   * - 10.6
     - 21
     - 5
     - 17
     - 23
     - 4
     - 5, 4
   * - 11.0
     - 21
     - 5
     - 18
     - 24
     - 4
     - 6, 6
   * - 11.5
     - 20
     - 5
     - 19
     - 25
     - 4
     - 6, 6
   * - 12.207
     - 19
     - 6
     - 16
     - 23
     - 4
     - 6, 5

A finer sweep in the simulator, 111 periods from 10.172 to 12.207 ns in
steps of 0.0185 ns, passed on both sources. The commit of Y completed at tap
21 to 26, so at least 5 of A's taps were left, and each run had 4 commits
during taps and 3 to 6 within 60 cycles before a publication. The longest write of Y is not a
strict bound (at 11.116 ns it was 18 cycles and the commit took 19), which the
taps to spare on either side absorb.

The check still fails where it must. The bench with its old lead of 10
cycles put back passes at 12.207 ns (tap 27) and fails at 10.172 ns (tap 0).
We also moved the configuration copy in a scratch copy of the RTL from the
first tap to tap k, a fault that only a commit landing in the core before
tap k can show, for k = 1, 4, 8 to 16, 20, 24, 28 and 31:

.. list-table::
   :header-rows: 1

   * - stimulus
     - faults caught
   * - old bench, 12.207 ns
     - k = 15 and above
   * - new bench, 12.207 ns
     - k = 11 and above
   * - new bench, 10.172 ns
     - k = 10 and above

Each caught fault failed with ``rd_set_codes 6 at the rise ..., expected
16``, set A having taken Y. The earlier commit catches more of them.

Other assumptions about the ratio
---------------------------------

Line numbers are those of the new tb/smg_tb.sv, and of the patched copy for
the change's own lines.

.. list-table::
   :header-rows: 1

   * - place
     - assumption
     - now
   * - tb/smg_tb.sv:1219, 1249
     - commit 10 cycles after a first tap completes within 20 cycles
     - lead from the longest write, as above
   * - tb/smg_tb.sv:1165
     - paused commit loop polls at clk_cfg falling edges
     - waits on an event, so the lead holds
   * - tb/smg_tb.sv:1173, 1264
     - three accesses fit in the 60 cycles before a publication
     - one access between commits
   * - tb/smg_tb.sv:170
     - clk_cfg 3.7002 ns after clk_core's start
     - holds: clk_core's edges lie on a 0.5 ps grid at any period, rounded
       to 1 ps, and clk_cfg's 0.2 ps off it
   * - tb/smg_tb.sv:965, 975, 1667
     - resets change 1.3 ns after a rising edge or 0.7 ns after a falling one
     - holds: inside a half period of 5.086 ns
   * - tb/smg_tb.sv:1000
     - test-mode pulse of a third of the period, from 1.3 ns after a rise
     - holds: ends 4.69 ns after the rise at 10.172 ns, before the falling
       edge, for any period above 7.8 ns
   * - tb/smg_tb.sv:70
     - a request times out after 400 clk_cfg cycles
     - holds: its clk_core part only gets shorter
   * - tb/smg_tb.sv:1902
     - watchdog of 600 us (2,000 us for the two reset runs)
     - holds: the longest runs end at 183 us (workload) and 1,101 us (the
       change's core_reset) at 12.207 ns, 153 and 932 us at 10.172 ns
   * - tb/smg_tb.sv:1618, 1623
     - reset offsets swept over one write in clk_core cycles
     - holds: measured in the run (18 cycles at 12.207 ns, 21 at 10.172 ns),
       and every outcome is met at both
   * - tb/smg_tb.sv:1699, 1706
     - register port resets end before two sets are released
     - holds: the resets end at edge 1,306 at 10.172 ns (1,137 at
       12.207 ns) and the second release comes at edge 6,647 (6,592)
   * - tb/smg_tb.sv:1104
     - STATUS busy read 200 cycles into a K = 16 Gram phase
     - holds: a read of about 20 cycles, deep inside a phase of 2,448
   * - tb/smg_tb.sv:636 to 646
     - the window where cfg_ack must not rise, in clk_cfg edges
     - holds: the specification counts it in clk_cfg edges
   * - tb/smg_tb.sv:1858, 1859
     - core resets 4 and 9 cycles after a request in test mode
     - holds: either outcome is accepted
   * - tb/smg_tb.sv:1055, 1635
     - resets held for 2 to 5 clk_cfg cycles plus clk_core cycles
     - holds: both synchronizers see them at either ratio
   * - ``core_cycles(10)`` after each commit
     - the commit is in effect after the wait
     - holds: it is in effect before cfg_ack rises, so the wait is slack
   * - build/fix/src/tb/smg_tb.sv:585, 660 to 664
     - the core leaves reset at the third clk_core edge
     - holds: counted in clk_core edges
   * - build/fix/src/tb/smg_tb.sv:749, 773
     - a STATUS read may return any flag value taken while it is open
     - holds: the window follows the request however long it is
   * - model/smg_model.sv and its patch
     - none
     - no time or clock in the model
   * - tests/smg_clock_activity_tb.sv:182 to 221
     - samples 0.1 ns before and 1 ns after each edge, from +period_ns
     - holds: the bench drives nothing in those windows at either period
   * - tests/smg_xcheck_tb.sv:60 to 84
     - clk_core half period fixed at 6.1035 ns, at 1 ps precision, so in fact
       12.208 ns
     - reads +period_ns and uses the bench's edge grid, and ``make xcheck``
       passes the period
   * - tests/smg_scan_shift_tb.sv:7
     - both clocks at 40 ns
     - left: the shift mode keeps its tester clocks at both grades

Results
-------

Every run at both periods, on both sources, in both simulators. The faster
period in Verilator was first ``make bench-fast`` with a build of its own,
and ``make bench-verilator SIM_PERIOD=10.172`` on the 12.207 ns build gave
the same 12 passes. Since the period is a plusarg, ``make bench-fast`` now
runs the bench-verilator build, and CI runs it and ``make fix-bench-fast``. Times are each run's own, in
seconds.

.. list-table:: Base sources
   :header-rows: 1

   * - run
     - Verilator 12.207
     - Verilator 10.172
     - simulator 12.207
     - simulator 10.172
   * - workload
     - pass, 0.5
     - pass, 0.5
     - pass, 0.8
     - pass, 0.8
   * - code_counts
     - pass, 0.2
     - pass, 0.3
     - pass, 0.3
     - pass, 0.3
   * - stalls, seed 3
     - pass, 0.3
     - pass, 0.3
     - pass, 0.6
     - pass, 0.6
   * - commit_phases
     - pass, 0.3
     - pass, 0.3
     - pass, 0.5
     - pass, 0.5
   * - full_scale
     - pass, 0.1
     - pass, 0.1
     - pass, 0.2
     - pass, 0.2
   * - late_tap_all_entries
     - pass, 0.2
     - pass, 0.3
     - pass, 0.3
     - pass, 0.4
   * - release
     - pass, 0.2
     - pass, 0.2
     - pass, 0.3
     - pass, 0.4
   * - core_reset
     - pass, 1.4
     - pass, 1.3
     - pass, 1.0
     - pass, 1.1
   * - core_reset_cfg
     - pass, 0.1
     - pass, 0.1
     - pass, 0.2
     - pass, 0.2
   * - cfg_reset
     - pass, 0.3
     - pass, 0.2
     - pass, 0.4
     - pass, 0.4
   * - est_last
     - pass, 0.2
     - pass, 0.2
     - pass, 0.3
     - pass, 0.3
   * - test_mode_reset
     - pass, 1.3
     - pass, 1.2
     - pass, 1.1
     - pass, 0.9

.. list-table:: Changed sources
   :header-rows: 1

   * - run
     - Verilator 12.207
     - Verilator 10.172
     - simulator 12.207
     - simulator 10.172
   * - workload
     - pass, 0.8
     - pass, 0.5
     - pass, 0.7
     - pass, 0.8
   * - code_counts
     - pass, 0.2
     - pass, 0.2
     - pass, 0.3
     - pass, 0.4
   * - stalls, seed 3
     - pass, 0.6
     - pass, 0.3
     - pass, 0.7
     - pass, 0.9
   * - commit_phases
     - pass, 0.4
     - pass, 0.3
     - pass, 0.4
     - pass, 0.7
   * - full_scale
     - pass, 0.1
     - pass, 0.1
     - pass, 0.2
     - pass, 0.3
   * - late_tap_all_entries
     - pass, 0.5
     - pass, 0.3
     - pass, 0.6
     - pass, 0.7
   * - release
     - pass, 0.4
     - pass, 0.2
     - pass, 0.3
     - pass, 0.5
   * - core_reset
     - pass, 2.0
     - pass, 1.5
     - pass, 1.2
     - pass, 1.5
   * - core_reset_cfg
     - pass, 0.1
     - pass, 0.1
     - pass, 0.2
     - pass, 0.3
   * - cfg_reset
     - pass, 0.2
     - pass, 0.2
     - pass, 0.5
     - pass, 0.6
   * - est_last
     - pass, 0.2
     - pass, 0.2
     - pass, 0.4
     - pass, 0.3
   * - test_mode_reset
     - pass, 1.4
     - pass, 1.2
     - pass, 1.0
     - pass, 1.2

The workload printed ``FIGURE cycles_per_set 2704`` in all eight columns. The
figure counts clk_core cycles and does not depend on the ratio. The Verilator
builds took 3 min 50 s (base, 12.207 ns) and 3 min 43 s (base,
``bench-fast``) at 4 jobs, and 8 min 9 s and 8 min 55 s for the changed
sources on a busier machine. The twelve runs take 5 to 9 s.

Alongside, at both periods and on both sources: ``make xcheck`` passed (61
checks, none unknown) and its case without an output reset failed, as it
must. The clock activity test passed its four runs on the RTL and on the
routed netlists of smg and smg_fix. ``make bench-lanes`` on the base
sources at 10.172 ns gave 3,556 and 3,370 cycles a set at LANES = 6 and 7,
the figures of the specification.

``make bench-fast`` fails before building when it cannot read one clk_core
period from the faster grade's constraints (``make fast-period``). We saw
the first form fail for a missing file, a file without a clk_core clock, one
with two and one whose period is a variable, and the present one for an
empty file and one with two:

.. code-block:: text

   fast-period: no single clk_core period in /tmp/work/two.sdc
   make: *** [Makefile:315: fast-period] Error 1

Sign-off's function checks
--------------------------

With the changed testbench, ``signoff run signoff/NAME.toml --only
design,bench,gatesim,coverage,mutants --out build/func/NAME`` on all four
configurations, two at a time, at 0e42aed with the layouts unchanged. Each
ended in SIGNOFF PARTIAL with every check run passing:

.. code-block:: text

   smg          design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 2 of 2, gatesim 24 of 24
   smg_eco      design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 2 of 2, gatesim 24 of 24
   smg_fix      design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 2 of 2, gatesim 24 of 24
   smg_eco_fix  design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 2 of 2, gatesim 24 of 24

   mutants: 93.333 % (at least 85), 28 of 30 caught; control 90 % (at least 70), 18 of 20 caught

The draw catches as many as before, with the same four survivors (README).
Sign-off's bench runs at design.json's 12.207 ns; no configuration runs it
at 10.172 ns yet (plan, Speed grades, Sign-off).

Commands
--------

.. code-block:: sh

   make -s bench-verilator SIM_BUILD=/tmp/tbh/base SIM_JOBS=4
   make -s bench-verilator SIM_BUILD=/tmp/tbh/base SIM_JOBS=4 SIM_PERIOD=10.172
   make -s bench-fast SIM_BUILD=/tmp/tbh/base SIM_JOBS=4
   make -s fix-bench-verilator FIX_SIM_BUILD=/tmp/tbh/fix SIM_JOBS=4
   make -s fix-bench-verilator FIX_SIM_BUILD=/tmp/tbh/fix SIM_JOBS=4 SIM_PERIOD=10.172
   make -s fix-bench-fast FIX_SIM_BUILD=/tmp/tbh/fix SIM_JOBS=4
   make -s bench SIM_BUILD=/tmp/tbh/poppy_base_12207
   make -s bench SIM_BUILD=/tmp/tbh/poppy_base_10172 SIM_PERIOD=10.172
   make -s fix-bench FIX_SIM_BUILD=/tmp/tbh/poppy_fix_12207
   make -s fix-bench FIX_SIM_BUILD=/tmp/tbh/poppy_fix_10172 SIM_PERIOD=10.172
   make -s xcheck SIM_BUILD=/tmp/tbh/xcheck_base_$period SIM_PERIOD=$period
   make -s activity-rtl SIM_BUILD=/tmp/tbh/act_base_$period SIM_PERIOD=$period
   make -s activity-netlist SIM_BUILD=/tmp/tbh/actn_base_$period SIM_PERIOD=$period
   make -s bench-lanes SIM_BUILD=/tmp/tbh/lanes_10.172 SIM_PERIOD=10.172

The changed sources' xcheck and clock activity runs took the same targets
with the copies' file list, include folder and bench files, as
eco/fix_checks.mk passes them. ``FIX_SIM_BUILD`` is new in eco/fix.mk, so
that the change's bench can build outside build/fix/tb. The sweeps ran the
built Verilator benches and the simulator on commit_phases alone with
``+period_ns``.

Not run
-------

- Sign-off's checks at 10.172 ns, which need a configuration of their own.
  The faults above were run by hand on commit_phases alone.
- The I/O revisions' netlists (smg_eco, smg_eco_fix) in the clock activity
  test at 10.172 ns, and the scan shift, whose clocks do not change with the
  grade.
- The two simulators agree on every verdict and on the commit of Y, but not
  on the commit loop's counts (106 and 125 commits at 12.207 ns). They
  differed in the same way before this change (80 and 55), and we have not
  found where their timing parts.
