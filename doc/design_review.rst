Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second reading of the plan against
the requirements added the cases in the second table. Release 1.1 changed the
clocking for power, and its plan had the same review (third table). A reading
of release 1.0's repository added the fourth, the survivors of sign-off's
mutant check in release 1.1's power logic the fifth, the plan's spare
cells of release 1.3 the sixth, release 1.4's metal-only change the seventh,
the faster speed grade's plan the eighth, and release 1.5's register handshake
the last.
Each row gives the failing case, its severity, the fix that the plan or the specification took,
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


Spare cell review
-----------------

The plan's section Spare cells was reviewed by a reviewer who had no part in
it, with the requirements and the built layout. The cases were a change of
four gates and two flip-flops in lane 7, in the sequencer and in the read
port of each revision, from the nearest spares, and their effect on skew,
hold and power. Every figure is an estimate from the cell tables on lumped
loads over the routed layout's extraction; no change was routed or
simulated. Lane 7's cluster supplies the whole change, but its multiplier
paths can't take one. The sequencer's change comes from builder1 or
sequencer1, with 2.8 ns of slack. readeast serves the read port in both
revisions, and readnorth only with gates. No case moves the domain's skew
(0.506 ns), and each costs 10 to 20 uW.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The reach of 400 um was said to cost about 0.1 ns at the slow corner. The
       cell tables at 80 fF give 0.46 to 1.27 ns for the gates and 1.99 ns for
       xor2_1, whose 2.5 ns slew breaks the 1.5 ns limit.
     - major
     - The plan gives each kind's delay at the reach load, a reach of about 250
       um for the exclusive-OR cells, and the slack a spare path needs (about
       1.3 ns), naming the paths that can and can't take one.
     - the reviewer's table runs of each spare kind at 80 fF; no timed change
       was routed
   * - 2
     - The mix was said to take the 2x drive wherever the library has one, yet
       carries xor2_1 and xnor2_1; sdfrtp_1 was counted as 1,054 flops, which is
       every sdfrtp size.
     - minor
     - Wording and counts corrected (909 sdfrtp_1 of 1,054 flops with reset).
     - a cell count of the routed netlist
   * - 3
     - The sequencer's two clusters stand in the halves of its 2 mm datapath,
       247 and 323 um from its control registers, and its north band has none of
       its own.
     - major
     - Not changed in release 1.3, since it would move the clusters and call for
       a new layout and sign-off. The plan states the distances, that builder1
       (164 um) is nearest to the control, and that the lane clusters serve the
       north band. Grouping a unit's registers (such as two-means) in place of
       the median split is the fix for a later base.
     - open; the reach check holds every cell within 400 um of some cluster
   * - 4
     - Lanes 0 to 3 interleave, so their clusters stand within 50 um of each
       other, and lane 2's and lane 3's registers reach 880 to 940 um from their
       own cluster.
     - minor
     - The plan says that a change in a lane takes the nearest lane cluster; the
       reach still holds through the others (89 to 148 um median).
     - the floorplan check's reach item
   * - 5
     - The nearest leaf net to lane 7's cluster is a gate copy (the result gate,
       and the accumulator gate at 12 um). Joining a spare flop there takes on
       that gate's enable and makes it the copy's seventh sink.
     - major
     - The plan picks the leaf by the enable first (ungated, or the gate of the
       registers the new one works with), then by distance among leaves below
       their fanout limits.
     - open until the metal-only change, which the clock activity test then runs
       on
   * - 6
     - Two spare flops on lane 7's nearest ungated leaf (clock_leaf_82,
       clkbuf_4) raise its typical slew from 0.099 to 0.164 ns and its delay by
       75 ps, and on clock_leaf_83 the hold at its sinks falls to about 0.13 ns.
       The clock report alone would pass this.
     - major
     - The plan holds a hookup to sign-off's clock slew and to fast-corner hold
       on the leaf's sinks and the new flops with the 0.15 ns margin, beside the
       clock report, and notes that since release 1.3 the lightly loaded leaves
       are the weakest cells.
     - open until the metal-only change; the estimates are the reviewer's table
       runs
   * - 7
     - readnorth's flops have no read-port clock leaf within 200 um, and either
       nearby leaf would break 150 ps of slew. The plan placed the cluster where
       the pins are, which is 41 to 244 um from them.
     - major
     - The plan states readnorth's use (logic at the north pins) and that read-
       port flops come from readeast, at most 160 um from the read port's
       registers in both revisions.
     - the reviewer's hookup estimates; the revision keeps all 595 spares (make
       eco-checks)
   * - 8
     - Hold on a new flop's own paths is below the 0.15 ns margin (about 0.05 to
       0.14 ns), and the mix holds no delay cell.
     - minor
     - The plan names buf_2 and buf_4 (0.12 to 0.15 ns at the fast corner) as
       hold delays. A delay cell in the mix waits for a later base, as in row 3.
     - open
   * - 9
     - The reach was held only at placement: on the routed base a scan port
       buffer moved by repair stands 402 um from a cluster.
     - minor
     - The plan says that 392 um is at placement and gives the routed figure.
     - the floorplan check at placement; the routed figure is not checked
   * - 10
     - The plan's routed shares (1.53% and 1.16%) were from an earlier build.
     - minor
     - The plan quotes release 1.3's (1.54% and 1.17%, run 020).
     - the final stage's summary
   * - 11
     - The plan moved a target in a bank channel to the channel's mouth, which
       the stage does not do, and left out the 300 um window search.
     - minor
     - The plan describes what the stage does: the nearest free window by its
       centre within 300 um, channels counted as taken, and a stage failure
       without a window.
     - the stage's failure message, seen when the search was 100 um (run 019)
   * - 12
     - The plan said sign-off's configuration finds the spares, but it has no
       entry for them, and no sign-off had run with spares.
     - minor
     - The plan says sign-off needs none. Its structure, equivalence, LVS and
       bench checks pass with the spares.
     - runs 019 and 020
   * - 13
     - The plan did not say how a used spare is treated: the floorplan check
       would fail it, the final stage pass it, and the comparison with the base
       would count it.
     - minor
     - The plan says the metal-only change will give the checks its list of used
       spares, list them in its comparison with the base, and state the lost
       scan coverage.
     - open until the metal-only change
   * - 14
     - The reset hookup named no net and no timing check.
     - minor
     - The plan names the domain's active-low reset buffer nets after the test-
       mode select (14 to 100 um from the unit clusters) and asks for recovery
       and removal in both modes.
     - open until the metal-only change
   * - 15
     - The power of joining the spare clocks counted the flops only (0.3 mW).
     - minor
     - With their branches they would cost 0.5 to 1.0 mW, and one change of two
       flops 10 to 20 uW; the clocks stay tied.
     - sign-off power of release 1.3 (run 020)
   * - 16
     - Four gates of one kind can't come from one cluster, which holds one of
       each two-input kind.
     - minor
     - The plan names substitutes (a21oi_2 with a low tie, and2_2 with inv_2)
       and the re-tying of freed inputs.
     - review only


Metal-only change review
------------------------

The plan's section Metal-only change, the RTL patch and the change's script
were reviewed by a reviewer who had no part in them, with the requirements,
the change request and both changed layouts as built. We ran the clock
report on both changed layouts and on 1.3's I/O revision, timed both changed
databases in func and shift modes on their extracted routes at the slow and
fast corners (and the 1.3 databases for comparison), timed the clock pins at
the typical corner, and ran the antenna check. We evaluated the changed
netlist's bit 4 read value and STATUS decode at every address, compared each
changed layout with its 1.3 layout section by section, and counted the routing
tracks along the new wires. The simulator ran the patched testbench's
core_reset and test_mode_reset runs on the patched RTL, and a short run of the
read port alone. We read the change's logs, the floorplan check, the scan
shift runs and the sign-off reports of run 021, but did not repeat them.
Nothing was rebuilt, and we ran no sign-off, DRC, LVS, power, equivalence or
gate-level simulation of our own.

.. list-table::
   :header-rows: 1
   :widths: 4 10 36 8 26 16

   * - #
     - case
     - finding
     - severity
     - fix
     - covered by
   * - 1
     - flag timing
     - The flag's path to rdata_hold[4] takes 5.90 ns at the slow corner and
       has 5.44 ns of slack with OCV and the 0.37 ns uncertainty, on both
       revisions. At the fast corner the flag's D keeps 0.289 ns of hold slack
       on its own loop, 0.378 ns from read_pin and release_pin and 0.441 ns
       from rd_set_ready, and rdata_hold[4] keeps 1.70 ns through the new OR
       input.
     - note
     - None needed. No path of the change is below the 0.15 ns margin.
     - the reviewer's timing runs; sign-off's slack check (run 021)
   * - 2
     - STATUS decode
     - The plan gives 3.08 ns as the STATUS decode's slack against its 10 ns
       crossing bound. The decode's own path, through the new and2_2, has
       4.88 ns. The 3.08 ns path is bit 4's code read (addr_hold[0] to the
       nand4_1 that drives the old read value, then the new or2_2). It had
       4.56 ns in 1.3, and the or2_2 now takes 1.15 ns at that gate's 0.81 ns
       slew. It is now the worst setup path in shift mode, where 1.3's worst
       had 4.00 ns.
     - minor
     - Taken: the plan names both paths and the slack that the code read lost.
     - the reviewer's timing runs, both revisions
   * - 3
     - read value
     - In the changed netlist the decode net is high for address 0x12 alone (1
       of 64), the new bit 4 read value follows the RTL at all 64 addresses
       (the reserved ones read 0), and rdata_hold[4] loads the read value on a
       read and holds otherwise, so it changes only on a read. The script
       itself only checks that the read terms share one net.
     - note
     - None needed for this netlist. The plan says that the decode's function
       rests on the equivalence check.
     - the reviewer's evaluation of the netlist's cones; sign-off's
       equivalence check (run 021)
   * - 4
     - equivalence target
     - The project's own equivalence of the changed base against the change's
       RTL stopped twice without a verdict, after 1,680 s and 720 s of its
       3,600 s budget, and has not run on the changed I/O revision. Sign-off's
       equivalence check passes on both (8,781 of 8,781 next states).
     - minor
     - Taken: the target was removed. The change's function rests on
       sign-off's equivalence check with the change's synthesized RTL.
     - sign-off's equivalence check (runs 021 and 022)
   * - 5
     - setting edge
     - A read or release sampled at edge T with no set held sets the flag at
       edge T+1, because the pin register holds the command only after T. A run
       of the patched read port alone shows it (sampled at edge 4, flag high
       from edge 5). A STATUS read carried out at T+1 thus returns 0, where the
       specification's wording (set at the edge that samples rd_en) asks for 1.
       A read or release at the edge at which rd_set_ready rises does not set
       the flag, as asked.
     - minor
     - Taken the other way: the RTL patch and the script now set the flag from
       rd_en, rd_release and rd_set_ready's next value, taken at the D pins of
       the pin registers and of rd_set_ready, so it sets at the sampling edge
       as the specification says.
     - sign-off's equivalence and rtl checks on the revised RTL (run 022). The
       testbench accepts any value the flag took while a STATUS request was
       open, so it still can't see a shift of one edge.
   * - 6
     - clock leaf
     - At the typical corner the slew at clock_leaf_196's sinks goes from 69.3
       to 78.1 ps (80.7 ps with the maximum extraction rules), against 150 ps.
       At the slow corner it goes from 0.111 to 0.124 ns and the sinks arrive
       16 ps later. The clock report gives clk_core 3.346 ns of insertion in
       all four layouts, and skew from 0.506 to 0.503 ns on the base and from
       0.503 to 0.500 ns on the I/O revision.
     - note
     - None needed. This closes row 6 of the spare cell review for this
       change.
     - the clock report and a typical-corner run, both the reviewer's;
       sign-off's clock slew check (run 021)
   * - 7
     - clock figures
     - The plan quotes only the leaf's slow-corner slew, not the typical figure
       that sign-off's rule asks for, and sets the I/O revision's 0.500 ns
       against the base's 1.3 skew of 0.506 ns instead of its own 0.503 ns.
       Neither changed revision's build holds a clock report yet.
     - minor
     - Taken: the plan gives 78 ps at the typical corner and each revision's
       own 1.3 skew.
     - the change's clock report (make fix-clock-report, in make signoff)
   * - 8
     - core reset
     - The flag's reset is read_pin's, after the test-mode select. Recovery and
       removal have 6.01 and 1.70 ns in func and 21.78 and 1.70 ns in shift,
       within 3 ps on the I/O revision. A read in the first cycle after a core
       reset sets the flag, and one at the edge that releases the synchronizer
       does not. The patched core_reset run (which now holds the flag's steps,
       a reset with a set held among them) and test_mode_reset pass.
     - note
     - None needed.
     - core_reset and test_mode_reset on the patched RTL; the reviewer's timing
       runs in both modes
   * - 9
     - scan chain
     - Chain 6 runs raw_word[4], the flag, raw_word[5] and holds 1,236 flops.
       Chains 0 to 5 keep 1,235 and chain 7 keeps 119, in both revisions. In
       shift mode at the fast corner the flag's scan input has 0.329 ns of hold
       slack and raw_word[5]'s 0.246 ns (0.273 ns in 1.3).
     - note
     - None needed.
     - the scan shift runs of both changed netlists and their bad input with
       the flag out of the chain; the reviewer's shift-mode runs
   * - 10
     - scan wording
     - The section Spare cells said that the change would state that its new
       registers are outside the chains and have no scan coverage. The flag is
       in chain 6.
     - minor
     - The section now says that a spare flip-flop that becomes a register
       joins the nearest chain.
     - review only
   * - 11
     - long wires
     - The seven hops are 427 to 726 um long and 4,304 um in all, against
       3,573 um between the two clusters. They run down met4 east of the north
       row and of bank 3, west along the south band below the bank row, then
       up to spread14 (636 um) and back down to the bridge (317 um), which adds
       about 300 um. Only the first hop crosses the band between the macro
       rows, east of both rows. Along each long segment at most 59% of the
       routing cell's tracks are taken, against 89% on met3 in the lanes' band.
     - note
     - None needed. The detour is well inside the path's 5.44 ns of slack.
     - the reviewer's track count on both changed layouts
   * - 12
     - congestion report
     - The change's congestion report holds the base's four old markers,
       because the incremental global route stored none of its own. Two nets
       with detailed wires had no global route, so the check on global routes
       timed them without wire load. The run shows nothing of the change's
       congestion.
     - minor
     - Taken in part after release 1.4. A check of the routed layouts (make
       tracks-fix) measures every gcell edge that a changed net crosses
       against the global router's capacity. It finds at most 84% of met4's
       free width, against 90%, on the STATUS decode net, as in 1.3. The
       change's script still times its global routes as before, so the two
       nets without a global route get no wire load there.
     - make tracks-fix in make fix-checks, and its bad inputs (run 023)
   * - 13
     - antennas and layers
     - The router ended with 0 violations and the antenna check gives 0 on
       both changed layouts. The global route had found 6 antenna violations
       and mended them with 8 jumpers on 6 nets, which the plan does not say.
       Cells, pins and power wires equal 1.3's, no signal wire is on met5, and
       exactly the 32 listed nets differ.
     - minor
     - Taken: the plan says that the global router mended the long nets'
       antenna violations with jumpers (4 violations and 6 jumpers after the
       change of row 5).
     - the reviewer's antenna check and layout comparison; sign-off's antenna,
       DRC and LVS checks (runs 021 and 022)
   * - 14
     - spare reach
     - readeast now has no inv_2, nand2_2, o21ai_2 or buf_4, and the bridge no
       and2_2 or or2_2. The read port's next gates of those kinds come from
       readnorth, 222 to 488 um (median 370 um) from its 102 registers, partly
       beyond the 400 um reach. Six further clusters lose their only buf_4,
       sequencer1 and builder0 among them. A mux2_2 (set_n ? flag : 1) could
       have replaced the second inv_2 and the nand2_2.
     - minor
     - Not changed, since the change meets its timing. The plan and the
       README's Known limits list what is left in readeast, the bridge and the
       six clusters.
     - open
   * - 15
     - script queries
     - The script accepts the decode when at least eight read terms give one
       net, where the plan says all nine, and nothing checks what the net
       decodes (row 3).
     - minor
     - Taken in part: the script still takes the net when every term gives it
       and at least eight terms exist, and now also fails unless the net's
       cone reads exactly the six held address bits. Its function rests on
       the equivalence check.
     - the script's own query (runs 021 and 022)

Rows 1, 6, 8, 9 and 11 give the figures of the reviewed layouts, before the
change of row 5. That change moved three taps at the read port and left the
cells, the repeaters and the clock leaf as they were; the plan gives the
figures of the final layouts (run 022).

Speed grade review
------------------

The plan's section Speed grades was reviewed by a reviewer who had no part in
it, with the requirements, the request for the faster grade and run 025's
timing. We recomputed every stage budget from run 025's class reports, timed
both release 1.4 layouts with sign-off's slow-corner extraction and the
faster grade's constraints in openroad, split sign-off's per-instance power
by cell type and by place, and read the RTL, the constraints, the
specification's limits and the synthesis trial's reports. We ran no
sign-off, simulation, synthesis or layout of our own.

.. list-table::
   :header-rows: 1
   :widths: 4 10 36 8 26 16

   * - #
     - case
     - finding
     - severity
     - fix
     - covered by
   * - 1
     - north read-port outputs with the tree's insertion
     - rd_set_ready keeps +0.343 ns at 10.172 ns in the I/O revision, with its
       register launched 0.198 ns before the mean arrival. The plan allowed
       the register's leaf within 0.2 ns of the mean, and a launch 0.2 ns
       after it leaves -0.055 ns. Its two clkbuf_1 repeaters (1.39 ns) are
       the base's, not the revision's, and also carry rd_set_ready's loads
       inside the block (6 at its output, 5 after the first repeater).
     - major
     - The new base's RTL gives rd_set_ready a register of its own for the
       pin, loaded at the same edge, so that it drives only the output
       buffer and the next scan flop. The revision keeps at least 0.3 ns.
     - smg_eco_fast's sign-off slack at rd_set_ready
   * - 2
     - power at 81.92 MHz after the faster grade's cells
     - The plan's arithmetic was right (1.36 - 1.0 - 0.3 = 0.06 mW) but the
       budget was not enough. It left out the repair that the trial's
       netlist will need (synthesis's total negative slack -290.8 ns against
       -177.3 ns for release 1.4, with repair buffers at 5.00 mW), the
       0.09 to 0.6 mW by which layouts have moved between releases, and a
       row writer stage of 52 flops (0.20 mW), which would leave -0.14 mW.
     - major
     - The new base holds a lane's multipliers still when it is not live,
       from the start: each lane gets its own copy of the broadcast side
       register, loaded behind its operand gate. Every new register is
       gated, and the row writer's change is a gated register of the
       rounding constant (row 4).
     - smg's and smg_fast's sign-off power on the new base
   * - 3
     - read port address copies
     - Each output pair's two macros stand 1,283 um apart, so a copy of the
       address registers cannot sit beside both. A copy far from the port
       moves about 2.5 mm onto the revision's rd_addr input path, which has
       2.74 ns from the pin. The class meets at +0.468 ns without it.
     - minor
     - Dropped from the plan.
     - smg_eco_fast's slack at rd_addr and the SRAM address pins
   * - 4
     - row writer
     - The register after the main plus edge add already exists (add_sum_i
       and add_sum_q). The +0.046 ns path runs from out_shift through the
       decode of the rounding constant.
     - minor
     - The rounding constant gets a gated register, loaded with the set's
       configuration.
     - smg_fast's sign-off slack
   * - 5
     - crossing figures
     - The plan's 4.77 / 7.85 ns took clk_cfg's launch latency (0.933 ns) off
       both figures, but a bound set with -ignore_clock_latency does not
       count it. The worst crossing is 5.71 ns of logic against 8.78 ns at
       the 10.0 ns bound and 7.78 ns at 9.0 ns. The slacks were right.
     - minor
     - The plan gives 5.71 / 8.78 ns. The class report now prints each
       worst path's logic from its launching pin, and run 025 was rerun.
     - make grade-timing
   * - 6
     - shift mode
     - The crossing bounds are in the constraints that the shift mode also
       reads, where such a bound is the only reported setup path. At 9.0 ns
       it keeps +2.07 ns instead of +3.07 ns, so the shift mode's
       constraints do change.
     - minor
     - The plan says so.
     - smg_fast's and smg's shift slack
   * - 7
     - hold
     - The plan said hold keeps the 0.15 ns margin at every endpoint. On
       sign-off's extraction 3,263 endpoints are under 0.15 ns at ff, the
       worst at +0.129 ns (functional) and +0.101 ns (shift).
     - minor
     - The plan calls 0.15 ns the repair target on the flow's own
       extraction and gives sign-off's figures.
     - smg_fast's and smg_eco_fast's hold at ff
   * - 8
     - sign-off configurations
     - The specification's limits bind clk_core to a period of 12.207 ns at
       most, and the first matching entry binds, so they never hold smg_fast
       to 10.172 ns. The configurations' power goal is 100 mW, where the
       faster grade's is 120 mW.
     - minor
     - smg_fast and smg_eco_fast get a design file whose clk_core period
       and target are 10.172 ns, and a goal of 120 mW. A limits entry at
       10.172 ns belongs in the specification's limits and is left to them.
     - signoff validate and the two configurations' runs
   * - 9
     - clock tree claims
     - clk_core's tree is the flow's own, whose skew bound is 0.6 ns, not the
       tree builder's 0.3 ns, and nothing in it could put the broadcast side
       registers on earlier leaves.
     - minor
     - Both claims removed. The per-lane side registers (row 2) start the
       worst stage inside the lane instead.
     - the clock report on the new base
   * - 10
     - a core reset in mid-traffic and an access after each reset, at
       10.172 ns
     - The plan cited run 024 for the testbench at both periods before run
       024 had landed. The reset logic itself holds: the synchronizers and
       the handshake count edges, the core is out of reset within 3 core
       edges (30.5 ns), and the reset and handshake bounds keep +8.5 ns.
     - minor
     - Run 024 lands with the plan and names the core_reset,
       core_reset_cfg, cfg_reset and test_mode_reset runs at both periods.
     - run 024; CI's bench at both periods
   * - 11
     - SRAM figures
     - The SRAM slacks (+0.93 ns read data, +0.468 ns inputs) and the power
       figures rest on typical-only SRAM views and were not marked as
       estimates.
     - minor
     - Marked as estimates.
     - none needed

Cases worked with no fault beyond the rows above: the stage budgets, which
match the plan's within 0.01 ns, and no change adds a register on either
fixed-latency path; the worst stage, the lanes' partial products at
-1.708 ns (the builder's sums follow at -1.702 ns); the SRAM read data,
which lose exactly half of the 2.035 ns, and the SRAM inputs, +0.468 ns
setup and +0.155 ns hold; the clock-gate enables, +0.350 ns at the enable
and +0.301 ns at the test enable; the shift mode at 40 ns, +3.073 ns setup
and +0.101 ns hold; and the ports table, whose every slack at 10.172 ns is
the slack at 12.207 ns less 2.035 ns. The failing paths' wires take 0.003 to
0.061 ns and the north pin is no farther from rd_set_ready's register than
the east one (456 against 474 um), so no macro or pin move is called for.
The accumulator loop's own add (main_i back to main_i) is at -0.684 ns
today, so it needs the carry networks as well as the registered selects;
the plan says so.

Register handshake review
-------------------------

The register handshake's behaviour across a core reset was changed for
release 1.5 (plan, Clocks, resets and crossings). The first form of the
change, in which the core raised a ready level once the register port had
answered it, was reviewed by a reviewer who had no part in it. The reviewer
worked the cases edge by edge at clock ratios from 5/40 to 100/10 MHz
(clk_core/clk_cfg) and wrote a directed sweep of the bridge and the register
block, with a model of the synchronizers' first flop that resolves to either
value near an edge. The final form, with the core reset mark, was then
reviewed the same way by a second reviewer, who extended the sweep with
delays on the reset paths and second and third core resets at random gaps.
Neither ran sign-off, static timing of a netlist or a gate-level simulation.
The sweep was then rewritten as the handshake bench (``make
bench-handshake``, run 029), which runs in make signoff and CI. The rows
below name it where it covers a case.

.. list-table::
   :header-rows: 1
   :widths: 4 10 36 8 26 16

   * - #
     - case
     - finding
     - severity
     - fix
     - covered by
   * - 1
     - a short core reset around a write (81.92/40 MHz, reset from 78.1 to
       95.6 ns)
     - The core carried out a write of CODE5, and the register port
       completed it at the second clk_cfg edge after the fall with the
       result from before the reset. The core, out of reset, took the
       request level that was still high as a new request and wrote CODE5
       again, so it read 0x0877666f instead of 0. With clk_cfg at 10 MHz it
       happened for resets of up to about 13 clk_core periods, and a COMMIT
       was repeated in the same way.
     - critical
     - The core reset mark: rst_core_n sets it at once, the register port
       withdraws any open request while its copy shows it and clears it only
       with no request open, and the core carries out no request until its
       own copy reads clear.
     - core_reset_cfg at both periods, both simulators (run 026); the
       handshake bench's issue case, which the RTL before the mark fails at
       four of six clock pairs (run 029)
   * - 2
     - a second core reset soon after the first, or a core reset soon after a
       register port reset (first form)
     - The register port's answer stayed high after the core was ready
       again. A second reset in that window let the core take the stale
       answer as fresh and carry one request out twice: 275 of 1,650 trials
       at 81.92/40 MHz and 6,803 of 26,400 at 100/10 MHz.
     - major
     - The final form replaces the answer with the mark, which only the
       register port clears, and only from a sample of its copy taken after
       its last clear and its own reset.
     - directed sweep, 0 errors (run 026); the handshake bench's double and
       cfg_core cases, whose bad case (the clear without the sample rule)
       fails with a double execution (run 029)
   * - 3
     - completion at the third clk_cfg edge after the fall
     - The reset's assertion takes up to 10 ns to reach the register port,
       so a completion on the acknowledge from before the reset can
       register at the third edge, not only the first two. No request was
       carried out twice in 400 such trials.
     - major
     - The interface specification names the third edge and its cause.
       The locked bench's own window, which starts at the third edge,
       holds in its zero-delay simulation.
     - directed sweep with delays on the reset paths; the handshake bench,
       which fails on an early completion after the third edge
   * - 4
     - back-to-back requests with a slow clk_core
     - The latency sentence did not cover a request raised as soon as
       cfg_ack falls, which also waits for the core to drop its last
       acknowledge (1,100 ns measured at 5/40 MHz against 700 ns stated).
       The figures also leave out the crossings' own delays.
     - major
     - The interface specification adds the wait, up to 3 clk_core plus 3
       clk_cfg cycles after the last cfg_ack, and says the figures exclude
       the crossing delays.
     - directed latency measurement
   * - 5
     - when the mark clears (final form)
     - The register port tries a clear at every third edge while the flag
       shows the mark, also while rst_core_n is still low, so the clear
       takes effect one to three edges after the rise, not at the first.
     - major
     - The interface specification gives the one to three edges, and the
       power-up sequence (a request at the eighth clk_cfg edge after
       rst_cfg_n rises at the earliest, the sixth in test mode).
     - directed sweep, 600 trials each; the handshake bench's
       clear_release case
   * - 6
     - register port reset with clk_core slow or stopped
     - A request that the core has already sampled can be carried out after
       the next one has started, and the next one can complete on its
       acknowledge. With clk_core stopped through the reset, a request level
       that the core caught for one cycle is carried out twice once clk_core
       runs again (20 of 20 trials; the core logic is release 1.4's).
     - minor
     - rst_cfg_n is held low while clk_core gives four rising edges
       (interface specification, Resets; integration notes). A request that
       the host still holds when the reset ends is taken as a new one.
     - directed sweep with legal resets, 0 errors at seven ratios
   * - 7
     - rst_core_n into clk_cfg
     - rst_core_n now sets a clk_cfg register that is not a synchronizer
       chain, which sign-off's reset scheme does not accept, and the set's
       arc to the mark's output is not timed.
     - minor
     - The mark is listed among the crossings in the plan and in the
       sign-off configurations (scheme other, so it is printed as not
       verified), and the constraints say the reset pins' bound reaches the
       set pin only. The mark path check times the whole path on each
       layout with set arcs turned on (row 9).
     - sign-off's crossings check; core_reset_cfg; handshake bench; mark
       path check
   * - 8
     - test-mode edge counts and wording
     - The first start after a register port reset is at the third clk_cfg
       edge in test mode, not the fifth, and the core-side edge counts in the
       text could be one edge late.
     - minor
     - The interface specification gives the test-mode figure and no longer
       counts the core's edges.
     - directed sweep
   * - 9
     - test-mode core reset and the mark's path (final form, run 029)
     - In test mode the core leaves reset with its pin. If the mark's set
       reaches the core's synchronizer later than the core's first clk_core
       edge after the release, the core reads the mark clear for a cycle and
       carries a request out twice in one epoch. The handshake bench shows
       it with 8 ns from the pin to the mark and 10 ns from the mark to the
       core against a 10 ns reset (33 of 400 trials).
     - minor
     - Not changed in the RTL or the constraints. The mark path check
       requires the path within the reset pins' 10 ns bound on each layout:
       2.640 ns at ss on both revisions of release 1.5. The flow is not
       held to it.
     - mark path check, whose 2 ns bad case fails; the handshake bench's
       listed miss

Cases worked with no fault beyond the rows above: a core reset before the
core has seen the request (withdrawn and carried out once after the clear);
starts in the two edges after a fall (withdrawn before the core could act);
a set released at an edge at which the mark is being cleared (either value
is safe, about 20,000 such events); both resets at power-up in either order;
single core resets of 10 to 110 ns at every offset in a write; and random
requests with legal resets of either domain at nine ratios in both modes.
The handshake bench, like the sweeps before it, models metastability only as
a random choice at the first flop and a random settling of the mark. It
leaves out the reset synchronizers' metastability, a stopped clock, rst_cfg_n
below four clk_core edges, gate delays, and crossing delays in test mode.
