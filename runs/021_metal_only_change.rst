Run 021: the metal-only change, first routed trials
===================================================

Release 1.4 adds STATUS bit 4, unheld_access, to both 1.3 revisions in metal
only (plan, Metal-only change). The ECO script ``eco/smg_fix.tcl`` runs on
each revision's 1.3 final database, rebuilt here from eaa3924's flow (main's
base DEF equals a clean build of eaa3924 byte for byte, see run 022). All
trials are ``make fix`` at 6 or 8 threads and take 9 to 14 s a revision.

.. image:: 021_metal_only_change.png
   :width: 600

The picture shows the changed base with only the change's 32 nets and the
used spares drawn beside the macros. The flag's output leaves the read port
at the northeast corner, runs down the channel east of the response banks and
along the south side of the bank row, and reaches the west block without
crossing the band between the macro rows.

Trials
------

- Trial 1 stopped at its first edit: the used spares and their tie nets are
  dont_touch, so disconnecting a pin failed (ODB-0370). The script now lifts
  dont_touch for each edit and sets it again.
- Trial 2 routed both revisions but failed while writing the scan chains. The
  walk from each scan output stopped at the inverter pairs and hold delay
  cells (clkdlybuf4s) that repair had put in the chains, and found 5 to 1,235
  flops. The walk now passes buffers, inverters and delay cells, and gives
  chain 6 as 1,236 flops and the others as the stitching stage reported them.
- Trial 3 signed off the layout groups but the flag, an sdfrtp_1, drove the
  546 um wire to the first repeater itself, with a 0.954 ns slew at the slow
  corner, 0.82 ns more clock-to-output than the same flop at a local load.
  The script now takes the flag's own cluster's buf_4 as the first repeater.
  The flag's output slew fell to 0.203 ns and the path's slack rose from
  4.99 to 5.44 ns.
- The change's first bench had 13 runs, and sign-off's design check allows
  12. The directed sequence now runs at the end of the core_reset run, which
  also needed its set counts taken from its own first set.
- The design review (Metal-only change review, row 5) found that the flag
  set one edge after the edge that sampled the access, since it read the pin
  registers' outputs. The RTL patch and the script now take rd_en, rd_release
  and rd_set_ready's next value at the D pins of those registers, so the flag
  sets at the sampling edge. The cells, repeaters and leaf stayed the same;
  the flag's D now has 3.82 ns of setup slack from the ports on the base and
  3.19 ns on the I/O revision, and the same 0.289 ns of hold slack.

Result
------

The last trial, after the review, gives on both revisions:

.. code-block:: text

   fix: STATUS decode _01491_ found in 9 read terms; read value bit 4 _26358_
   fix: flag spare_readeast_sdfrtp_1_0 in cluster readeast, clock clock_leaf_196 (7 sinks before, 11 um away)
   fix: scan chain u_read_port.raw_word\[4\]$_DFF_P_ -> spare_readeast_sdfrtp_1_0 -> u_read_port.raw_word\[5\]$_DFF_P_
   fix: repeaters readeast -> spread08 (546 um) -> spread04 (605 um) -> sequencer1 (673 um) -> builder0 (689 um) -> spread13 (409 um) -> spread14 (642 um) -> bridge (584 um)
   fix: 14 spares used, 32 nets changed
   fix: on global routes, setup 0.037 ns, hold 0.045 ns, 0 slew, capacitance or fanout violations
   spares_used 14
   nets_changed 32
   cells_changed 0
   router_violations 0
   antenna_violations 0

The worst setup and hold on global routes (0.037 and 0.045 ns) are the
base's own paths estimated on guides; the new paths had 3.07 ns or more of
setup slack and 0.29 ns or more of hold slack there. A comparison of the
NETS and SPECIALNETS sections of the 1.3 DEF and the changed DEF, done by
hand in this run, found exactly the 32 listed nets different and every other
net, the supply nets included, equal. Sign-off's frozen check counts
nets_rerouted = 32 too.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 base
     - changed base
     - changed I/O revision
   * - flag to rdata_hold[4], setup slack, ss (ns)
     - -
     - +5.43
     - +5.42
   * - new paths, hold slack, ff (ns)
     - -
     - +0.246 (raw_word[5] scan input) and up
     - the same
   * - clk_core insertion, skew, own report (ns)
     - 3.346, 0.506 (I/O revision 0.503)
     - 3.346, 0.503
     - 3.346, 0.501 (0.500 before the review)
   * - clk_core skew, sign-off (ns)
     - 0.482
     - 0.480
     - 0.477
   * - clock slew, sign-off, typical (ps)
     - 132.6
     - 132.6
     - 132.6
   * - nets rerouted, DRC, antennas
     - -
     - 32, 0, 0
     - 32, 0, 0
   * - power (mW), IR drop
     - 98.64, 0.39%
     - 98.64, 0.39%
     - 98.64, 0.39%

The sign-off figures in the table come from whole runs of both new
configurations at 1466c88, before the review, with the 13-run bench, which failed only the design check's run
count and the missing record (30 checks passed in each). The worst setup and hold over every
mode and corner are 1.3's, +0.327 and +0.101 ns: the change's paths are not
among the worst.

Testbench against faults
------------------------

The change's testbench was written from the change's text apart from the RTL
patch. Before it joined the core_reset run, its directed run was run by hand
on scratch copies of the patched RTL and model with one fault each, against
the flag as it then was (set one edge after sampling). Each ended in BENCH
FAIL, at the step given:

.. list-table::
   :header-rows: 1

   * - fault
     - first failing step
   * - ``& ~rd_set_ready`` dropped (RTL)
     - unheld_access 1 after reads and a release on a held set
   * - the rd_en term dropped
     - unheld_access 0 after reads with no set held
   * - the rd_release term dropped
     - unheld_access 0 after a release with no set held
   * - no hold, the flag follows its condition
     - unheld_access 0 after reads with no set held
   * - reset value 1
     - unheld_access 1 after the first reset
   * - bit 4 tied to 0 in STATUS
     - unheld_access 0 after reads with no set held
   * - the condition one cycle late on rd_set_ready
     - unheld_access 1 after a read at the edge where rd_set_ready rose
   * - model, the held test inverted
     - the model's own expectation after reads
   * - model, the rise edge not counted as held
     - the model's own expectation at the rise edge
   * - model, not cleared by a core reset
     - the model's own expectation after a core reset

After the sequence moved into the core_reset run, the first fault again made
8 of the 12 runs fail on STATUS bit 4 (``make fix-bench`` on an edited copy).
On the final RTL, which sets the flag at the sampling edge, two faults were
run the same way: with ``& ~ready_next`` dropped, 8 of 12 runs fail (STATUS
unheld_access 1, expected 0), and with rd_set_ready in place of its next
value, the core_reset run fails (unheld_access 1 after a read at the edge
where rd_set_ready rose). Sign-off's random mutant draw took none of the
change's lines.

