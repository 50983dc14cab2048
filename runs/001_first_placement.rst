Run 001: first synthesis and placement
======================================

Commit 5ee27c5 with the core RTL of 6d5edeb, LANES = 8, ``make synth floorplan
place`` on 8 threads.

This was the first run of the full design on the planned floorplan, to count
cells and to see whether the RTL meets the clock at the slow corner before a
clock tree exists.

Cells
-----

Synthesis gave 33,119 cells (8 macros, 8,696 registers, 372,000 um2 of
standard cells). A second synthesis that kept the module hierarchy split them
as follows (about 1% off the flat count).

.. list-table::
   :header-rows: 1

   * - instance
     - cells
   * - g_lane[0..7].u_lane
     - 2,108 each, 16,864 in all
   * - u_builder
     - 7,861
   * - u_bcast
     - 2,373
   * - u_regs
     - 2,252
   * - u_row_writer
     - 1,480
   * - u_est_in
     - 1,314
   * - u_sequencer
     - 787
   * - u_read_port
     - 392
   * - u_cfg_bridge
     - 206

Placement, with every flop swapped for its scan flop and the repair of slew
and capacitance, gave 36,670 cells, close to the planned 37,000, so LANES
stays at 8. Trial syntheses at the other lane counts gave 30,533 cells at
LANES = 7 and 28,357 at LANES = 6.

Timing and congestion
---------------------

At ss_100C_1v60 with ideal clocks, 5% OCV, 10% on the SRAM views and 0.37 ns
setup uncertainty, setup WNS was +0.195 ns with no failing endpoint and hold
WNS +0.283 ns. The five worst endpoints were all inside the lanes, in the
second multiplier stage and in the accumulator loop, and were logic rather than
wire:

.. code-block:: text

   g_lane[6].product_im[18]   +0.195
   g_lane[0].main_i[25]       +0.224
   g_lane[0].product_im[19]   +0.244

Global routing ended with no overflow. Layer usage was met1 9.0%, met2 11.3%,
met3 19.0% and met4 6.6%, and the worst spot was 113% at the south edge of
u_lag0_buf1. Utilization, counted as standard-cell area plus macro area over
core area, was 45.98% (446,642 + 1,713,352 over 4,698,006 um2).

Changes that followed
---------------------

- The read port's registers sat 0.8 to 1.5 mm from their east pins, pulled
  towards the four output buffers. A soft guide of 230 x 720 um at the
  northeast corner brought them to within 210 to 300 um.
- A design-wide slew limit of 0.5 ns added 13,400 buffers, so the constraints
  now set 1.5 ns, the cells' own limit, and the run-time copy of the SRAM views
  keeps those views' 0.5 ns default on their address and mask pins.
- The placer put all eight lanes in the north band and left the east half of
  the south band empty. With timing met and no overflow we kept that for now.

.. image:: 001_placement.png
   :width: 600

Not checked in this run: scan chains (not stitched), clock tree, routing.
