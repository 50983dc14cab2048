Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second reading of the plan against
the requirements added the cases in the second table. Release 1.1 changed the
clocking for power, and its plan had the same review (third table). A reading
of release 1.0's repository added the fourth, and the survivors of sign-off's
mutant check in release 1.1's power logic the last. Each row gives the
failing case, its severity, the fix that the plan or the specification took,
and the test or run that covers it. Testbench runs are named by their +test
argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With six or seven lanes, each wired to one bank port, row 2's first lag 0
       group needs codes 6 and 7 from port 1 of banks 2 and 3, where no lane
       sits. Scheduling around it gives a Gram phase of about 4,400 cycles and
       about 4,690 a set.
     - critical
     - Every lane reaches its port of all four banks through a four-way select.
       A group of consecutive columns holds at most two codes of a bank, so
       the Gram phase is about 3,110 cycles at seven lanes and 3,300 at six.
     - workload, and the lane-count runs at LANES = 6 and 7
   * - 2
     - Set N is in its Gram phase when set N+1's first tap arrives, and the host
       commits a new code count for set N+2. With one pending and one active
       configuration, either set N loses rows or set N+1 is built with the
       wrong codes.
     - critical
     - Each set copies the committed configuration at its first tap. Its code
       count and output shift travel with it to the output buffer and to
       rd_set_codes.
     - commit_phases
   * - 3
     - A response of Q = -512, conjugated on a 20-bit bus, wraps to -512, and a
       stored Q of -32768 mirrored to the lower triangle reads -32768.
     - critical
     - The builder saturates to -511..511 and the row writer to
       -32767..32767. The broadcast carries b[r] as stored and the lane puts
       the conjugate into the signs of its products.
     - full_scale
   * - 4
     - With only h[15] = 1 and code 0 all +1, G(0,0) must be 16, but the main
       accumulator holds 1 and the edge accumulator 15, and nothing added them.
     - major
     - The row writer adds main and edge outside the accumulator loop.
     - late_tap
   * - 5
     - Mirroring was stated for every block, but lag 1 is not Hermitian: with
       code 0 all +1 and code 1 = -1 then fifteen +1, L1(0,1) = 13 and
       L1(1,0) = 15.
     - minor
     - Only the lag 0 and edge blocks are mirrored. Lag 1 is stored whole.
     - all_entries
   * - 6
     - After a core reset the downstream keeps reading pair 0 while the row
       writer refills it, and a late release toggles the pointer with no set
       held.
     - major
     - A held-set flag, cleared by reset. With no set held, rd_en makes no
       access and returns 0, and rd_release is ignored. A fall of
       rd_set_ready without a release is an abort.
     - core_reset, release
   * - 7
     - The core raises its acknowledge, the bridge's first synchronizer stage
       captures it, and rst_core_n asserts. The bridge then completes a read
       with cleared data while the core is in reset.
     - major
     - The read data is held in a register with no reset, and a core-in-reset
       flag on clk_cfg blocks completion during a core reset. The second review
       changed how the flag is built (case 3 below).
     - core_reset_cfg
   * - 8
     - The locked read-port and estimate budgets bind first, so an I/O revision
       constraint file left at 5.5 ns would pass the sign-off constraint check
       while missing its own 6.1 ns.
     - major
     - The I/O revision's constraints state 6.1 ns and 6.7 ns, and a short own
       check fails unless they state at least those budgets.
     - budgets item of make check-eco, in CI; it fails on the base's constraints
       (make eco-bad-inputs)
   * - 9
     - Clock insertion from the southwest pin to the northeast read port, about
       4.1 mm of wire at the slow corner: repeaters every 0.5 mm give about
       4.4 ns, every 1 mm about 3.4 ns, and a clock gate in series adds 0.5 ns.
     - major
     - A placed trunk of strong buffers about 1 mm apart, at most two stages
       below it, clock gates as leaf drivers. Insertion is estimated on the
       floorplan before the outline is frozen.
     - trunk estimate on the placed floorplan, then the clock tree run
   * - 10
     - The north row flush with the die edge leaves the output macros' port 1
       pins on their top edges under a full-height met4 obstruction, so their
       tie-offs cannot be routed.
     - minor
     - The die is the core plus 10 um on every side.
     - routed layout with no open, and LVS

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With est_valid and est_ready both registered at the pin, set B's first
       tap can transfer one cycle after set A's last, before A is built, and
       overwrite A's codes.
     - critical
     - est_ready is computed from the taps stored, the tap seen in the input
       register and the transfer that may happen at the current edge. Near
       the end of a set the last taps are taken one at a time, and no tap is
       taken while the slot is full.
     - commit_phases
   * - 2
     - rd_set_ready after a release was undefined. If it stays high while the
       other buffer is full, an engine waiting for a new rise hangs.
     - major
     - rd_set_ready falls at the edge after the release is sampled and stays
       low for at least one cycle before the next set is published. Reads in
       between return 0.
     - release
   * - 3
     - An asynchronous core-in-reset flag, cleared or set just before a
       clk_cfg edge, can make the request flop see a completion while the
       cfg_ack flop does not, and the request is lost.
     - major
     - The flag is a two-flop synchronizer of rst_core_n on clk_cfg with no
       asynchronous effect on clk_cfg logic. One registered completion drives
       cfg_ack, the request release and the read-data capture, so a
       completion already registered finishes.
     - core_reset_cfg, and the crossing check for the synchronizer structure
   * - 4
     - A core reset after ten taps leaves the source sending the other 22, which
       a tap counter joins to the next set and every later set is shifted.
       est_last had no function.
     - major
     - est_last on any tap but the 32nd discards the partial set. A 32nd tap
       without est_last discards the set and every tap through the next
       est_last.
     - est_last, core_reset
   * - 5
     - A clk_cfg reset just before the core samples a write changes the held
       address and data under it, so the core writes mixed data or another
       register.
     - major
     - The bridge's held write enable, address and data have no reset and load
       only while no request is open and the core has dropped the last one.
       A write is carried out completely or not at all.
     - cfg_reset
   * - 6
     - After a core reset the first tap copies a configuration that software
       has not yet written, and a code count of 0 had no defined outcome.
     - major
     - est_ready stays low after a core reset until a configuration with a
       code count of 1 to 16 is committed. A commit with any other count is
       ignored and reported in STATUS.
     - core_reset, est_last

Power release review
--------------------

Release 1.1 gates the SRAM clocks and the lane stages and resizes the clock
tree, so the changed plan was reviewed the same way, by a reviewer who had no
part in it and got only the requirements and the changed plan. The reviewer
worked the gate enables against the SRAM's setup at ss and hold at ff, the two
fixed latencies, the first access after each reset and a reset in mid-traffic,
scan shift and capture through the gated clocks, the mode changes, the lane
flags for K = 1, 5, 9, 16 at LANES = 6, 7, 8, the tree's limits and the power
estimate. All eight findings were taken into the plan before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The macros' control logic keeps a port's word line on while its clock
       is low after an access, until an edge samples the chip select high. A
       gated port stays open: at K = 16 and eight lanes the set's last group
       reads word 231 on port 1 of every bank, and the next build writes word
       231 through port 0 while that row is still open on port 1. A reset in
       mid-Gram leaves ports open the same way, and the output buffers' unused
       port 1 (clock tied low since release 1.0) keeps whatever select it
       powered up with. No timing or sign-off check models the word line.
     - critical
     - Each SRAM gate also passes the edge after an access (enable or enable
       of the cycle before) and every edge in reset, so each access is
       followed by one edge with the chip select high. The output buffers'
       port 1 gets a gate that passes edges only in reset.
     - assertions port0_closing_edge, port1_closing_edge and reset_edges in
       both macro wrappers, in every testbench run on RTL; seen to fail with
       the closing edge removed (run 014)
   * - 2
     - Read literally, the plan put each lane's live flags inside the gated
       stages. At K = 5 lane 4 goes idle with its flags held at 1, so four of
       its five stages clock through the idle group and almost all of the
       saving is lost.
     - major
     - The four flag flops run on the ungated clock and reset low, like the
       tags. Only the stage registers sit behind the gates.
     - the lane RTL; the flip-flops' power fell from 15.82 to 12.88 mW (run
       014)
   * - 3
     - Smaller taps and leaves were argued on insertion only. From the views,
       the branch types move apart by 0.08 to 0.10 ns, against 0.09 ns of skew
       headroom at run 008.
     - major
     - The spoke cells are chosen per spoke by the tree script on global
       routes, and the clock report decides each run. A run that failed the
       skew limit (0.625 to 0.696 ns) was not taken.
     - clock report of every trial (run 012); sign-off's clock check, with
       the clock-pin slew limit that failed run 013, in run 014
   * - 4
     - The parts of the power estimate were off both ways: the output buffers
       save 7.6 to 8.1 mW, not 6.6, idle ports 1.8 mW, not 1.0, and the new
       gates cost about 0.95 mW, left out.
     - minor
     - The estimate in the plan was restated, and the figure that counts is
       sign-off's power on the workload.
     - sign-off power, 98.89 mW (run 014)
   * - 5
     - An idle lane's multipliers still follow the broadcast, which the lanes
       share, so they switch in a Gram phase.
     - minor
     - The plan's text was corrected. The broadcast is not gated per lane.
     - none needed
   * - 6
     - The gate enables named only the Gram reads and the read port, and the
       edge labels mixed the register's edge with the macro's.
     - minor
     - The plan names every access (builder and row writer writes too) and
       the edge of the enable register and of the macro.
     - every testbench run; read latency checked by the release and
       all_entries runs
   * - 7
     - The SRAM views are typical only, so the checks at the macro pins at ss
       and ff are estimates, now with the gated clock in them.
     - minor
     - The plan marks them as estimates. Hold repair keeps 0.15 ns of margin
       at every endpoint.
     - hold at the SRAM inputs at ff on sign-off's parasitics, worst
       +0.148 ns (run 014)
   * - 8
     - The grid estimate assumed 40 mW of logic, where release 1.0 drew 64 mW
       beside the SRAMs.
     - minor
     - The estimate takes release 1.0's measured 112 mW (62 mA): 6 and 18 mV.
     - sign-off static IR, 0.39% (7.11 mV) at 98.89 mW (run 014)

Review of release 1.0
---------------------

A reading of release 1.0's repository found six faults in the flow and its
records. Each was fixed in release 1.1's rebuild.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The Makefile edits three kit views for the flow (the antenna diode's
       gate area, gate area on the SRAM inputs, the SRAM views' slew limit)
       with no written reason.
     - minor
     - Each rule gives its reason, and the plan (Kit views in the flow) says
       what each changes in the flow's antenna and slew figures against
       sign-off's.
     - the rules; sign-off's antenna and electrical checks, run 014
   * - 2
     - The README listed the die-area goal's tolerance as a known limit, which
       is no limit of the design.
     - minor
     - Removed.
     - README
   * - 3
     - On rd_set_codes[3] the router's timer read +4.48 ns and sign-off
       +4.70 ns on the same parasitics.
     - major
     - The cause is the output delay's reference pin, which the router times
       as a capture clock (early arrival and path credit for setup) and
       sign-off by its late arrival. The flow stays 0.22 ns pessimistic at
       the output ports, which keep over 2 ns of slack. Two other
       differences were closed: the final stage had timed without wires,
       and estimates now use the kit's maximum extraction rules.
     - tools notes, section on the router's timer; run 014
   * - 4
     - The floorplan check and the clock report ran in OpenROAD, not in the
       router.
     - minor
     - The floorplan check runs in the router. The clock report stays in
       OpenROAD, whose extraction agreed better with sign-off's (skew 0.556
       against 0.530 ns, the router's 0.581 ns).
     - make check-floorplan and its bad inputs; tools notes
   * - 5
     - The base route stage parted only and2_0 from o21ai for npc.2, while
       the I/O revision searched every pair of neighbours.
     - minor
     - Both call one search on the cells' layouts (flow/npc_pairs.py).
     - run 014 (5 cells parted), the implant_spacing bad input
   * - 6
     - Sign-off counted 23 exceptions for the revision and 15 for the base,
       with the same endpoints, because the revision's constraints sourced a
       copy of the common file.
     - minor
     - The revision's constraints source the committed common file by the
       path that the shift mode resolves to.
     - run 015

Power logic survivors
---------------------

Sign-off's mutant check notes four survivors in release 1.1's power logic
(runs 013 to 016). Its bench drives and reads the ports only, and each of the
four changes only the clocks inside the block, never a port, so no check at
the ports was found for any of them and the testbench is unchanged. Release
1.2 adds the clock activity test (plan, Clock activity). A copy of the RTL
with each survivor's change, and with a change of the same kind at another
instance, runs in ``make bad-inputs`` without the block's own assertions,
and each fails the test. Sign-off's mutant check still notes the four as
survivors and passes with them (28 of 30 and 18 of 20), since its bench sees
only the ports.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Survivor 10: the test enable of lane 1's accumulator gate inverted, so
       the gate stays open in functional operation and closes in scan shift.
     - minor
     - The clock activity test's gates and lane stages rules.
     - bad inputs lane_gate_test_enable (workload, lane stages),
       lane_gate_test_enable_lane5 (lane 5's product gate) and
       lane_gate_test_enable_scan (scan rule, with scan_en high)
   * - 2
     - Survivor 17: code count bit 4 stuck at 1 in the lanes' live compare, so
       every lane is live for K below 16 (at K = 16 the change has no effect).
     - minor
     - The lane stages rule, with K and c0 read from the sequencer's
       registers rather than from the lanes' live flags.
     - bad input lane_live_count (code_counts, K = 1 and 5); bank_port_count
       breaks the bank ports rule with a port enabled for column K
   * - 3
     - Survivor 96: bank 2's port 0 loses its closing edge, so the port stays
       selected after an access. The SRAM model does not show it, and the
       wrapper's assertion that catches it does not run with mutants.
     - major
     - The port select rule models the chip select as the macro registers it
       at the port's own edges.
     - bad inputs sram_closing_edge (workload, port select),
       buffer_closing_edge (a 512-word buffer's port 0) and
       bank_port1_closing_edge (port 1 of bank 1)
   * - 4
     - Survivor 99: lane 0's first live flag without reset, so its operand
       stage is clocked at the first edges of a core reset that meets a live
       sample, and from an unknown enable at the first reset after power-up.
     - minor
     - The lane stages rule holds every stage closed in reset and clears the
       expected edges at a reset.
     - bad inputs lane_live_reset (core_reset, lane stages) and
       lane_live_reset_lane6 (lane 6's accumulator flag);
       lane_live_reset_high breaks the quiet start rule
