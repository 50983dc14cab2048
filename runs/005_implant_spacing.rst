Run 005: parting and2_0 from o21ai after routing
================================================

The layout of run 004 with the route stage's implant spacing repair of
bc3c075: after detailed routing, each and2_0 that abuts an o21ai on its left
gets a site of padding, the placement is legalized again and the moved cells'
nets are routed again (8 cells, 24 nets). ``make all views`` on 8 threads, then
``signoff run signoff/smg.toml -j 8 --record``. The own clock report did not
change (clk_core 3.158 ns, 0.508 ns skew), nor did any timing figure beyond
0.1 ps.

.. code-block:: text

   FAIL  drc          3 of 4 items passed
         fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if
         less than : 0.27um' at (860.12, 202.90) in smg
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL smg (not signed off): 28 passed; failed: drc

Seven of the eight markers went. The one left stands between an and2_0 at
857.90 to 860.20 um and an o21ai_0 at 860.20 to 862.04 um, both mirrored (MY):
the and2_0 is on the left, but mirrored its unmirrored left edge is the one
that meets the o21ai. The repair of 0144a99 takes an and2_0 that abuts an
o21ai on either side and pads it on both (13 cells, 40 nets). The
runs/signoff.csv written by this run was replaced by run 006's.
