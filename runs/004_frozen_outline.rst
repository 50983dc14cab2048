Run 004: the outline fixed at RTL freeze, and a whole sign-off
===============================================================

``make all views`` on 8 threads at 0b59910 (with the functional mode holding
test_mode low from e15a9d5), then ``signoff run signoff/smg.toml -j 8``.
Synthesis to GDS took 2 min.

.. image:: 004_clock_tree.png
   :width: 600

The core grew to 6,024 sites by 637 rows (2,771.04 x 1,732.64 um) from the
placed cell area of run 003. Placement measured 44.96% utilization as the plan
counts it (445,245 um2 of cells) and no overflow.

Clock tree. On the new outline the hand-placed trunk first gave clk_core
3.527 ns of insertion and 0.733 ns of skew in the own clock report: the
south spoke at (1,120, 220) drove 20 taps and its registers came 0.3 ns after
those of spokes with 10 to 12; the east middle spoke, weakened for the old
outline, was now late too; and one SRAM clock pin (u_resp_bank2 port 1) sat
alone on a tap and came 0.55 ns before the latest register. The south band
got a third spoke, the east middle spoke its full size again, and tap groups
of fewer than three leaf drivers now join their nearest tap. The report then
read 3.158 ns and 0.508 ns.

Tried and dropped on the way, each judged on the routed layout's clock report:

- resizing taps to the latest tap's mean arrival on the placement's estimate,
  then again on global routes or extracted wires with the changed nets
  routed again: rerouting the spoke nets moved every tap below them, and skew
  ended between 0.77 and 1.1 ns;
- spokes at the centres of equal shares of the leaf drivers: 0.98 ns, with
  the spokes far from their hub 0.6 ns late.

Leaving and2_0 out of synthesis, against the npc.2 markers of run 003, moved
the middle band's registers and raised skew to 0.65 ns, as did padding it at
every legalization (0.82 ns). The hand-placed spokes are tuned to this
placement, which is why the markers are mended after routing instead.

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   OPEN  drc          3 of 4 items passed
         fail rule/npc.2: 8 of 'npc.2 : min. npc spacing, should be manually merged if less than :
         0.27um' at (1724.16, 1138.52) in smg, (860.12, 202.90) in smg, (787.44, 428.14) in smg and 5 more
   OPEN  record       0 of 1 items passed
   figures: die_area_um2=4.8917e+06 core_area_um2=4.8012e+06 cell_area_um2=4.7692e+05
   wire_length_um=2.3887e+06 power_mw=112.42 setup_slack_ns=0.25514 hold_slack_ns=0.077498
   SIGNOFF OPEN smg (not signed off): 28 passed; open: drc, record

Worst setup path: u_bcast.bcast_north[1] to g_lane[7].u_lane.term_qi[18],
+0.255 ns at ss in func, the operand broadcast that the requirements name as a
risk. Worst hold: +0.077 ns at ff in shift. Sign-off's clock_skew_ns read
0.485 ns over the registers; IR drop 0.44% (7.95 mV) at 112.4 mW.

All 8 npc.2 markers lie where an and2_0 abuts an o21ai on its left. Run 005
parts each such pair after routing.
