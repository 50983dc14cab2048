Run 003: the routed layout rebuilt from committed scripts
=========================================================

``make all`` on 8 threads from an empty build folder at e8d85d4, then
``signoff run signoff/smg.toml -j 6``. The build took 1 min 51 s to GDS.

Every sign-off figure equals run 002's (setup slack 0.60904 ns, hold slack
0.12399 ns, cell area 489,820 um2, 113.63 mW), so the committed scripts build
the layout of run 002 and its picture stands for this run too. The placement
of this run measured 446,391 um2 of standard cells, the figure from which the
outline was sized at RTL freeze.

.. code-block:: text

   OPEN  crossings    7 of 8 items passed
         fail reset/rst_core_n: rst_cfg_n to u_cfg_bridge.cfg_ack: stage 1 of 2 (u_cfg_bridge.cfg_ack)
         must feed one flip-flop of its own clock and nothing else, and feeds cfg_ack,
         u_cfg_bridge.addr_hold[0], u_cfg_bridge.addr_hold[1] and 39 more, ...
   OPEN  drc          3 of 4 items passed
         fail rule/npc.2: 2 of 'npc.2 : min. npc spacing ...' at (691.92, 417.28) in smg,
         (1058.54, 1236.50) in smg
   OPEN  record       0 of 1 items passed
   figures: ... die_area_um2=4.7875e+06 core_area_um2=4.698e+06 cell_area_um2=4.8982e+05
   power_mw=113.63 setup_slack_ns=0.60904 hold_slack_ns=0.12399 timed_endpoints=49314
   SIGNOFF OPEN smg (not signed off): 27 passed; open: crossings, drc, record

Diagnosis and what followed:

- crossings: the functional SDC left test_mode free, so the reset bypass
  muxes let the raw rst_cfg_n reach every clk_cfg register, and the check
  took the first of them for a synchronizer stage. The functional mode now
  holds test_mode at 0 (e15a9d5); crossings then passed 8 of 8 on this layout.
- drc: the two markers lie where an and2_0 abuts an o21ai on its left
  (and2_0 at x = 691.84 beside o21ai_1 ending there; and2_0 at 1058.46 beside
  o21ai_0), not at a tie cell as first written. Run 005 parts such pairs.
- mutants passed with three survivors, listed in the README.
