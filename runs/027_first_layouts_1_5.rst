Run 027: first layouts of release 1.5
=====================================

Release 1.5 lays the base out again from the RTL with STATUS bit 4 and the
register handshake mend (run 026), and makes the I/O revision from it with
its script. The outline, macros, pin sides and pin order are release 1.4's.
This run covers the layouts that failed a check and what each changed. The
handshake in these layouts is the first form of the mend, with the core's
ready level, which the design review then replaced (design review, Register
handshake review); the layout that was signed off is run 028's.

Spare cells
-----------

The first ``make all`` stopped at the floorplan check:

.. code-block:: text

   check_floorplan FAIL spare_clusters   36 clusters (20 of units, 16 spread), planned 35; missing: ; incomplete:

The spread clusters follow the placement until every logic bin is within the
400 um reach, and this placement needed one more. The planned count went to
36 for these layouts. On the final RTL's placement the reach takes 35 again
(run 028), and the count is back at 35.

Removal in shift mode
---------------------

Sign-off's timing group (``--only slack``) then failed in shift mode:

.. code-block:: text

   fail removal/shift/ss_100C_1v60: -0.03785 ns (at least 0), rst_cfg_n to u_cfg_bridge.req_pin$_DFF_PP0_/RESET_B; 3 of 1060 endpoints miss, by 0.1107 ns in all
   fail removal/shift/tt_025C_1v80: -0.010879 ns (at least 0), ...
   fail removal/shift/ff_n40C_1v95: -0.008445 ns (at least 0), ...

In test mode rst_cfg_n reaches every clk_cfg register through the test-mode
select, and three bridge registers stood beside the pin (req_pin and two
cfg_rdata bits, through a mux2_1 and one buffer, 0.79 ns). The flow times only
the functional mode, where that path is disabled. The clock tree stage already
put a delay cell after each reset pin's buffer for the synchronizer's own
flip-flops; it now feeds the select too (and, with the final RTL, the core
reset mark). After that the group passed 48 of 48 items, setup +0.227 ns and
hold +0.109 ns.

Clock slew and the I/O revision's placement
-------------------------------------------

Full sign-off runs of both revisions were stopped after these results, before
the design rule check had finished:

.. code-block:: text

   smg      FAIL  clocks  14 of 16 items passed
            fail slew/func/tt_025C_1v80: 177.08 ps (at most 150), u_sequencer.bank_en1[0]$_DFF_PP0_/CLK; 3 of 8769 pins over
   smg_eco  FAIL  frozen  7 of 8 items passed
            fail placement: 4 changes: g_lane[6].u_lane.acc_valid$_DFF_PP0_ (was 1368.5 1270.24 MX, is 1368.04 1270.24 MX), ...

Every other check that finished passed in both: lock, rebuilt, design, size,
structure, equiv, crossings, coverage, bench, placement, parasitics,
electrical, corners, slack, macros, exceptions, constrained, sdc, routing,
power, gatesim, mutants, ir, rtl and lvs.

- The three registers over 150 ps sat under clock_leaf_56, a 2x leaf buffer.
  The route stage had held its output pin to the worst 8x leaf's slew, 0.233
  ns on global routes, while its registers read 0.279 ns extracted at
  ss_100C_1v60. Across all 8,857 register clock pins the typical slew was
  0.56 to 0.67 of the slow corner's. The stage now reads the slew at a leaf's
  registers and holds it within 0.22 ns. On the same netlist (a trial build)
  the clock group then passed 16 of 16 and the slack group 48 of 48, setup
  +0.286 ns.
- The I/O revision's script found setup at -0.218 ns on global routes and
  repaired: 19 cells added, 18 resized, and 4 of the resized ones moved,
  which the frozen placement does not allow. On run 028's base it found
  +0.157 ns and four slew and capacitance violations, and its repair added 15
  buffers and resized 9 cells in place, with none moved.

Route stage figures
-------------------

The route stage now measures setup and hold just before it decides on
repair, after the clock tree's cells are sized. On these layouts it read
-0.368 ns setup and +0.076 ns hold there, so both repairs ran.
