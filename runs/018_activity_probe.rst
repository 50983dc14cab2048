Run 018: the clock activity test against 27 changes of our own
===============================================================

After release 1.2 (run 017) we changed the RTL's clock gating and power
logic in 27 ways of our own that alter which edges happen, each in a copy of
the RTL, and ran the activity test's four runs on each without the block's
assertions, as the bad inputs run. The design, the layouts and sign-off's
results are those of run 017; only the test, its rules and its bad inputs
changed.

Findings
--------

Thirteen changes passed the test of release 1.2, and the bench with them.
Three of them break activity that the plan already stated, so the test
gained the rules (plan, Clock activity), at f191858 to 93019f4:

- lane results: a lane's result gate must pass an edge exactly eight edges
  after each group's last issued sample, live on the lane or not. A change
  that skipped lane 6's loads in its idle groups, and one that gave lane 7 a
  second load, had passed, since the result gate was held only to its own
  enable;
- bank ports: a bank's port 0 must only read in a Gram phase and only write
  outside it. A change that dropped the issue phase from the port 0 enables
  had read the banks outside the Gram phase (about 4,500 more port 0 edges on
  the workload) and passed;
- scan: the run with scan now also shifts for two edges in the first reset.

Both changes of the first two kinds are now bad inputs (bank_port0_read_idle,
lane_result_idle_hold) and fail with their rule's line.

Results
-------

At 93019f4 the four runs passed on the RTL and on both routed netlists, with
5 scan edges (7,110 scan checks on a netlist) and 2,176,160 lane results
checks on the workload, and ``make bad-inputs`` passed with its 13 activity
cases. The 27 changes against the test at 93019f4:

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - change
     - bench
     - activity test
   * - lag 1 buffer 0's port 1 without reset edges
     - pass
     - port edges
   * - reset term dropped from bank 3's port 0 enable
     - pass
     - gates (an unknown enable at the first edge), then port edges
   * - bank 0's port 0 closing edge from two cycles back
     - pass
     - port edges
   * - lag 0 buffer 0's reset edges one cycle past reset
     - pass
     - port edges
   * - bank 2's port 1 gate on port 0's enable
     - pass
     - port edges
   * - bank 1's port 1 test enable tied low
     - pass
     - scan
   * - bank 2's port 0 test enable ANDed with the core reset
     - pass
     - passes: no edge changes, since the gate's enable is high in reset
   * - lane 6's results held in its idle groups
     - pass
     - lane results (passed before)
   * - lane 7's results loaded a second time after idle accumulators
     - pass
     - lane results (passed before)
   * - lane 3's select and operand enables swapped
     - fail
     - lane stages
   * - lane 2's partial products also on the product stage's flag
     - pass
     - lane stages
   * - lane 4's result test enable tied low
     - pass
     - scan
   * - issue phase dropped from the bank port 0 enables
     - pass
     - bank ports (passed before)
   * - port 1 lane compare below 4 made at most 4
     - pass
     - passes at LANES = 8, where the compare can't change; at LANES = 6
       it fails the bank ports rule
   * - port 1 count compare made at most K
     - pass
     - bank ports
   * - the lanes' live flag one stage early
     - fail
     - lane stages
   * - the sequencer's live flags without reset
     - pass
     - gates
   * - builder pipeline gate one cycle longer
     - pass
     - passes
   * - committed configuration gate twice per commit
     - pass
     - passes
   * - tap store clocked on dropped taps
     - pass
     - passes
   * - configuration copy at the second tap
     - pass
     - passes
   * - broadcast store entry 61's test enable tied low
     - pass
     - scan
   * - broadcast store written one cycle late
     - pass
     - passes
   * - code gates decoded from four address bits
     - fail
     - the bench's errors only
   * - output buffer reads only for an address in range
     - pass
     - passes
   * - output buffer reads also open the pair being filled
     - pass
     - passes
   * - a new gate on the sequencer's read-data registers
     - pass
     - passes in the RTL view, which reads a fixed table of gates; the
       netlist view stops on a gate cell that the table lacks (not run for
       this change)

The landing checks (.ci/run) on a clean clone of 0696dfb, with HOME unset,
passed their 12 steps in 19 minutes.

What stays open
---------------

Ten changes still pass. One changes no edge. Seven move, add or remove edges
of gates that the plan gives no activity for beyond their own enables
(builder pipeline, committed configuration, tap store, configuration copy,
broadcast store) or of the output buffers' ports, whose accesses the plan
ties to the host's reads and the row writer's writes without a rule that the
test could hold. The bench catches none of them. The port 1 compare change
shows only at LANES = 6 and 7, where the activity test does not run, and the
new gate only in the netlist view. These are listed in the README's known
limits.

Not run: the changes on a netlist, the other eight bench runs as activity
runs (the tap store and configuration copy changes show in est_last, where
they also passed), and changes to the clock gate cell, the row writer and
the reset synchronizers.
