Run 002: routed layout and the first whole sign-off
===================================================

``make`` on 8 threads, then ``signoff run signoff/smg.toml``, on a layout
built while the back-end stages were still being edited. The stages were
committed afterwards in ae4c040, and the layout has not been rebuilt from that
commit, so it may differ from what the committed scripts give.

The layout went through scan stitching, the clock tree, routing on met1 to
met4 and the GDS merge with no router or antenna violation. Sign-off timed
every mode and corner with setup slack +0.609 ns and hold slack +0.124 ns, and
passed lvs, routing, grid, slack, clocks, constrained, equiv, rtl, bench,
coverage and mutants.

.. code-block:: text

   FAIL  crossings    unlisted/func: 3291 crossings with no [[crossing]] entry
   FAIL  gatesim      smg_tb.sv:607: Assertion failed in smg_tb.core_slot: scan_out 0d at edge 4
   FAIL  drc          rule/npc.2: 2 markers at (691.92, 417.28), (1058.54, 1236.50)
   FAIL  electrical   slew: 99 pins over, worst u_resp_bank2.u_macro/addr1[0] 0.3518 ns (at most 0.04)

What followed:

- The testbench held scan_out low, which the stitched chains do not. The
  check was removed and the interface notes say why. A partial run then passed
  gatesim (24 of 24), power (113.6 mW) and ir (0.43%).
- The configuration got its crossing entries and the SRAM address and mask
  pins as macro pins. electrical then passed 19 of 19, and crossings 7 of 8;
  the reset entry still fails on u_cfg_bridge.cfg_ack (pending).
- The two npc.2 markers are still open.

Not checked after the changes: a whole run on one layout, so record is open.
