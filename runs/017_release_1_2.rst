Run 017: release 1.2, the clock activity test
=============================================

Release 1.2 is release 1.1's design with the clock activity test (plan,
Clock activity) and two flow scripts folded without changing their outputs.
The RTL, constraints, floorplan and layouts are release 1.1's. Sign-off's
mutant check notes four survivors in the power logic of release 1.1 (runs
013 to 016). Each changes only the clocks inside the block, so we found no
check at the ports for any of them, and the testbench and model are
unchanged.

Clock activity
--------------

``make activity`` and the revision's ``make eco-checks`` at 0fb4ba0 ran the
four runs on the RTL, on the base's routed netlist and on the revision's.
Every run passed, with the bench's own checks:

.. code-block:: text

   activity_probes: RTL: 177 gate cells, 16 SRAM ports
   PASS rtl workload            2.8 s  ACTIVITY PASS
   PASS rtl code_counts         1.3 s  ACTIVITY PASS
   PASS rtl core_reset          5.9 s  ACTIVITY PASS
   PASS rtl test_mode_reset     7.7 s  ACTIVITY PASS
   activity_probes: netlist build/flow/final/smg.v: 1406 gate cells, 16 SRAM ports
   PASS netlist workload           32.7 s  ACTIVITY PASS
   PASS netlist code_counts         9.9 s  ACTIVITY PASS
   PASS netlist core_reset         36.6 s  ACTIVITY PASS
   PASS netlist test_mode_reset    31.8 s  ACTIVITY PASS
   activity_probes: netlist build/eco/final/smg.v: 1406 gate cells, 16 SRAM ports
   PASS netlist workload           33.4 s  ACTIVITY PASS
   PASS netlist code_counts         8.9 s  ACTIVITY PASS
   PASS netlist core_reset         45.5 s  ACTIVITY PASS
   PASS netlist test_mode_reset    33.6 s  ACTIVITY PASS

Every gate cell, SRAM pin and sequencer register that the test reads was
reached by name in both netlists, the clock tree's 1,229 copies of the 177
gate cells included. Checks made on the base's netlist (the revision's gave
the same counts):

.. list-table::
   :header-rows: 1

   * - rule
     - workload
     - code_counts
     - core_reset
     - test_mode_reset
   * - edges judged
     - 15,008
     - 5,436
     - 78,586
     - 72,858 (3 with scan_en high)
   * - samples issued
     - 12,240
     - 3,000
     - 5,436
     - 3,746
   * - gates
     - 21,101,248
     - 7,643,016
     - 110,491,916
     - 102,434,130
   * - scan
     - 0
     - 0
     - 0
     - 4,266
   * - port edges, port select
     - 240,128
     - 86,976
     - 1,257,376
     - 1,165,680
   * - lane stages
     - 5,778,080
     - 2,092,860
     - 30,255,610
     - 28,049,175
   * - bank ports
     - 120,064
     - 43,488
     - 628,688
     - 582,840
   * - quiet start
     - 251,427
     - 180,851
     - 26,373,369
     - 26,111,917

No rule had a violation in any run of any view.

Activity on the workload
------------------------

Edges of each gate class from the end of the first core reset to the end of
the workload (14,996 cycles). The RTL and both netlists counted the same
edges; a netlist has more cells for a gate where the clock tree copied it.
These are the activities that release 1.1's power figures of 98.89 mW rest
on.

.. list-table::
   :header-rows: 1

   * - gate class
     - gates
     - cells in the netlist
     - edges
     - enabled
     - gated off
   * - bank port 0
     - 4
     - 4
     - 50,300
     - 83.9%
     - 16.1%
   * - bank port 1
     - 4
     - 4
     - 35,560
     - 59.3%
     - 40.7%
   * - output buffer port 0
     - 4
     - 4
     - 6,775
     - 11.3%
     - 88.7%
   * - output buffer port 1
     - 4
     - 4
     - 0
     - 0.0%
     - 100.0%
   * - lane select
     - 8
     - 32
     - 80,560
     - 67.2%
     - 32.8%
   * - lane operand
     - 8
     - 41
     - 80,560
     - 67.2%
     - 32.8%
   * - lane partial products
     - 8
     - 106
     - 80,560
     - 67.2%
     - 32.8%
   * - lane product
     - 8
     - 62
     - 80,560
     - 67.2%
     - 32.8%
   * - lane accumulators
     - 8
     - 144
     - 80,560
     - 67.2%
     - 32.8%
   * - lane result
     - 8
     - 145
     - 2,240
     - 1.9%
     - 98.1%
   * - tap store
     - 32
     - 132
     - 160
     - 0.03%
     - 99.97%
   * - configuration copy
     - 1
     - 93
     - 5
     - 0.03%
     - 99.97%
   * - pending codes
     - 16
     - 98
     - 16
     - 0.01%
     - 99.99%
   * - committed configuration
     - 1
     - 88
     - 1
     - 0.01%
     - 99.99%
   * - broadcast store
     - 62
     - 248
     - 4,960
     - 0.5%
     - 99.5%
   * - builder pipeline
     - 1
     - 201
     - 1,260
     - 8.4%
     - 91.6%

Each lane stage's edges equal the lane's live samples: lane 0 is live in all
12,240 issued samples and lane 7 in 7,900 (64.5%), since the last column
group of a row leaves its upper lanes idle. A bank port's
edges are its accesses plus one closing edge after each run of them, for
example 11,620 accesses and 11,660 edges at bank 0's port 0, and 1,024 and
1,090 at the lag 1 buffer 1's port 0. The output buffers' port 1 had no edge
after the first reset.

Bad inputs
----------

``make bad-inputs`` at 0fb4ba0 passed: each edited copy of the RTL ran one
run without the block's assertions and failed with its rule's line, and the
netlist with a gate cell renamed stopped the probe writer.

.. list-table::
   :header-rows: 1
   :widths: 22 36 12 30

   * - case
     - change
     - run
     - first line of the rule it breaks
   * - lane_gate_test_enable
     - survivor 10: test enable of lane 1's accumulator gate inverted
     - workload
     - lane stages: lane 1 accumulator stage has an edge at edge 1, where
       the lane's sample is not live
   * - lane_live_count
     - survivor 17: bit 4 of K stuck at 1 in the lanes' live compare
     - code_counts
     - lane stages: lane 1 select stage has an edge at edge 467, where the
       lane's sample is not live
   * - sram_closing_edge
     - survivor 96: closing edge of bank 2's port 0 removed
     - workload
     - port select: u_resp_bank2 port 0 is still selected after edge 640
   * - lane_live_reset
     - survivor 99: lane 0's first live flag without reset
     - core_reset
     - lane stages: lane 0 operand stage has an edge at edge 3313 (the
       reset in the Gram phase)
   * - lane_gate_test_enable_lane5
     - test enable of lane 5's product gate inverted
     - workload
     - lane stages: lane 5 product stage has an edge at edge 1
   * - buffer_closing_edge
     - closing edge of the lag 0 buffer 1's port 0 (512 words) removed
     - workload
     - port select: u_lag0_buf1 port 0 is still selected after edge 3434
   * - bank_port1_closing_edge
     - closing edge of bank 1's port 1 removed
     - workload
     - port select: u_resp_bank1 port 1 is still selected after edge 1071
   * - lane_live_reset_lane6
     - lane 6's last live flag without reset
     - core_reset
     - lane stages: lane 6 accumulator stage has an edge at edge 3313
   * - lane_gate_test_enable_scan
     - survivor 10's change, run with scan_en high first
     - test_mode_reset
     - scan: g_lane[1].u_lane.u_acc_gate.u_cell has an unknown clock at edge
       1 with scan_en high
   * - bank_port_count
     - bank ports' port 0 enabled for column K as well
     - code_counts
     - bank ports: u_resp_bank1 port 0 is accessed at edge 465 for column 1,
       with K = 1
   * - lane_live_reset_high
     - the first live flag of every lane resets high
     - workload
     - quiet start: lane 0 operand stage has an edge at edge 13, after a core
       reset and before the first issued sample
   * - activity_unnamed_gate
     - the synthesized netlist with bank 2's port 0 gate cell renamed
     - probe writer
     - unreachable gate u_resp_bank2.u_clk0_gate.u_cell: not in the netlist

Every change but the last changes only the clocks inside the block. Survivor
17's change has no effect at K = 16, so its case runs the code counts. Under
scan_en high, the inverted test enable leaves the gate to its enable, which
has no reset and is unknown before the first reset, so the scan rule sees an
unknown clock.

Layouts
-------

The two folds (one procedure for the route stage's tap and spoke sizing, one
for the closing extraction of the final stage and of the I/O revision) and
the move of the extraction's timer option into the router's settings redid
the flow from placement on. The final DEFs and netlists of both revisions are
identical (cmp) to those of release 1.1, built at 4481945 in a clean clone in
this run, and so is the synthesized netlist. The clock report read clk_core
3.404 ns and 0.556 ns, clk_cfg 0.933 ns and 0.017 ns, and the revision's
own checks passed (0 failed of 6), as in run 014 and 015.

Release bars
------------

``signoff run signoff/smg.toml --release`` and ``signoff run
signoff/smg_eco.toml --release`` in the main checkout at 4c791db, the
release commit, which adds this record's first part to 0fb4ba0:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed
   figures: bench_cycles_per_set=2704 synth_cells=33230 ... power_mw=98.891 period_ns=12.207 setup_slack_ns=0.24884 hold_slack_ns=0.07798 ... exceptions=15
   SIGNOFF PASS smg: 31 passed; not applicable: frozen, levels, faults
   PASS  record       17 of 17 items passed
   figures: ... power_mw=98.888 ... setup_slack_ns=0.24884 hold_slack_ns=0.07798 ... exceptions=15 ... eco_cell_share=0
   SIGNOFF PASS smg_eco: 32 passed; not applicable: levels, faults

The mutant check passed as before, with the same four survivors noted
(28 of 30 caught over all modules, 18 of 20 in control logic, as in run
014). signoff/pending is gone, so nothing stood open.

Clean rebuild
-------------

``make signoff`` at 4c791db in a fresh clone, with an empty build folder and
an empty HOME, took 97 minutes, beside the two ``--release`` runs and
the landing checks. It rebuilt both layouts from synthesis, ran
the project's own checks (floorplan check, bad inputs with the twelve
activity cases, equivalence, the lane counts, the four-state reset check,
scan shift through every chain, the clock activity test on the RTL and both
netlists, views with the model check, the revision's checks and their bad
inputs), all of which passed, and then both sign-off configurations:

.. code-block:: text

   clock_report PASS clk_core   8661 pins  insertion mean 3.140 max 3.404 ns  skew 0.556 ns  (limits 3.50, 0.60)
   check_eco: 0 failed of 6
   SIGNOFF PASS smg: 31 passed; not applicable: frozen, levels, faults
   figures: synth_cells=33230 cell_area_um2=4.8696e+05 power_mw=98.891 setup_slack_ns=0.24884 hold_slack_ns=0.07798 exceptions=15
   SIGNOFF PASS smg_eco: 32 passed; not applicable: levels, faults
   figures: power_mw=98.888 setup_slack_ns=0.24884 hold_slack_ns=0.07798 exceptions=15 eco_cell_share=0

The synthesized netlist, the placed, clock-tree and routed DEFs, and the final
DEFs and netlists of both revisions are identical (cmp) to those of release
1.1 built at 4481945 in a clean clone in this run, and the figures equal runs
014 and 015 and the README's. Release 1.0 at 378d91d was also rebuilt in a
clean clone through its I/O revision (make all eco, 6.4 minutes), and its
clock report read 3.214 ns and 0.510 ns for clk_core, as in run 008. The layout
pictures of runs 014 and 015 stand for this run, whose DEFs are the same.

The landing checks (.ci/run) on a clean clone of 4c791db, with HOME unset so
that the script made an empty one, passed their 12 steps in 19 minutes, the
clock activity step included.

Not checked
-----------

- The word line itself. The port select rule models the chip select as the
  macro registers it, which is the condition the closing edge rests on.
- The activity test at LANES = 6 and 7, which only the bench's throughput
  runs cover.
- Which lanes are live is read from the sequencer's phase, c0 and K
  registers, so a fault in those registers would move the expectation too.
