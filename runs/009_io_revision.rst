Run 009: the I/O revision signed off
====================================

``make eco eco-checks views-smg_eco`` after the base of run 008, at 4ff15e5, in a
clean clone with its own build folder, then ``signoff run
signoff/smg_eco.toml -j 7 --record``, beside run 008. Sign-off took 24 min.

.. image:: 009_northeast_corner.png
   :width: 600

The northeast corner, 400 by 300 um, of the base (left) and the revision
(right). The read port's 50 nets now leave northward to pins on met2 between
x 2,568.41 and 2,771.27 um instead of eastward.

What the script did
-------------------

``eco/smg_eco.tcl`` read the base's final database, moved the 50 pins,
removed their nets' wires and routed those nets again. On global routes the
worst setup slack was +0.136 ns and hold +0.150 ns, with no slew, capacitance
or fanout violation, so no repair ran. The router left no violation, no
antenna violation and no npc.2 conflict. The script took 22 s.

The router first traded two fill cells for antenna diodes of its own while
rerouting, in a trial of the script before it locked the cells around routing. The
script now locks every cell of the base around legalization and routing, and
the router then closed the antennas with 12 jumpers.

The repair branch was tried once on a copy of the constraints with 9.6 ns of
output budget: it changed 12 cells, 3 of them new buffers, and the outputs
went from -0.254 ns to +0.169 ns. Without ``-few_cells`` the same repair
resized 1,608 cells.

Frozen figures
--------------

============================== ==================
figure                         revision
============================== ==================
cells added                    0
cells removed                  0
cells resized                  0
cells moved                    0
share of the 37,977 base cells 0% (at most 5%)
nets routed again              51
fill, taps, decap changed      0
============================== ==================

.. code-block:: text

   PASS  frozen       8 of 8 items passed
         pass logic: 0 changes
         pass clock_tree: 0 changes
         pass pins: 0 changes
         pass pin_order: 0 changes
         pass placement: 0 changes
         pass layer/met5: 0 changes
         note: pins: frozen.except allows 50 changes
   PASS  goals        4 of 4 items passed
         pass eco_cell_share: 0 (at most 0.05)
   PASS  rebuilt      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   figures: ... setup_slack_ns=0.25478 hold_slack_ns=0.07274 ... exceptions=23 eco_cell_share=0
   SIGNOFF PASS smg_eco: 31 passed; not applicable: levels, faults, record

The project's own checks of the revision (``make check-eco``):

.. code-block:: text

   check_eco PASS budgets     34 inputs at 6.1 ns or more, 38 outputs at 6.7 ns or more on clk_core, from 22 port delays
   check_eco PASS read_pins   50 pins on the north edge within 265 um of its east end, rd_set_codes[4] to rd_en eastward as on the east edge
   check_eco PASS other_pins  118 other signal pins with the base's layers and boxes
   check_eco PASS supply      109991 supply wires, vias and pin shapes as in the base
   check_eco PASS cells       37977 base cells without fill, taps and decap, 88 of them diodes: 0 added (0 diodes), 0 resized, 0 moved (0 both), 0 removed, 0.00% of 5%; ...
   check_eco PASS clock       insertion mean/max and skew within 5 ps of the base: clk_cfg 0.897/0.900/0.008 ns, clk_core 2.998/3.214/0.510 ns

Worst paths at the moved pins
-----------------------------

At ss_100C_1v60, each layout against its own budgets (base 5.5 and 4.9 ns,
revision 6.1 and 6.7 ns), from the router's timer on sign-off's parasitics of
runs 008 and 009 with the same constraints as sign-off.

=============== ============================================== ========= =============
group           worst path                                     base (ns) revision (ns)
=============== ============================================== ========= =============
read outputs    u_read_port.rd_set_codes[3] to rd_set_codes[3] +4.48     +2.89
read inputs     rd_addr[4] to u_read_port.addr_pin[4]          +4.12     +3.53
estimate inputs est_data[0] to u_est_in.data_pin[0]            +4.50     +3.30
=============== ============================================== ========= =============

The inputs lost exactly the budget's rise (0.6 and 1.2 ns). The outputs lost
1.59 ns against a rise of 1.8 ns: rd_set_codes sat at the south end of the east
pins and is now nearer its register. Sign-off's own figure for the same output
path is +4.70 ns in the base and +2.93 ns in the revision. The two timers
differ by 0.22 ns on the base's output path and by 0.03 ns on the revision's;
we did not find the cause, and both pass with margin. Everything away from
the read port, the worst setup (+0.255 ns) and hold (+0.073 ns) paths
included, is the base's.
