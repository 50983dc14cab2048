Integration notes
=================

jalance-smg (top module smg) is one flat sky130hd block that builds the first
block row of the joint-detection system matrix for a TD-SCDMA handset modem.
It holds eight SRAM macros, runs its core on clk_core at 81.92 MHz and its
register port on clk_cfg at 40 MHz, and has 168 signal pins and one supply
pair. Its behaviour at the ports is given in the interface specification.

The views are written by ``make views`` from the routed layout that the flow
builds; run 006 signed that layout off (the run records). The items under Open
items below apply to them.

Hand-off views
--------------

``make views`` writes the views into build/views/ from the routed database of
the flow's final stage. Each timing corner is written in a session of its own,
because with both corners loaded the fast model would take the slow corner's
clock-to-output and hide hold misses at the top. The target also checks that
each view is present and not empty, and that every port of a timing model has
an arc, test_mode aside, which the functional mode holds at 0.

========================= =====================================================
file                      contents and use
========================= =====================================================
smg.gds                   layout merged with the kit's cells and the SRAM
                          macros, for the top's GDS and DRC
smg.lef                   abstract with outline, pins, supply pins and
                          obstructions, for placing and routing the top
smg.v                     routed netlist with the scan chains stitched, without
                          fill cells and supply pins, for simulation and flat
                          timing
smg.sdc                   the functional mode's constraints, port budgets
                          referred to registers chosen on the slow corner's
                          parasitics, for flat timing with smg.v and a SPEF
smg_pins.csv              pin order: each signal pin's edge, layer and centre,
                          by edge and in order along it
smg_ss_100C_1v60.lib,     timing models of the functional mode, one a corner,
smg_ff_n40C_1v95.lib      for timing the top with the block as one cell
smg_ss_100C_1v60.spef,    parasitics extracted with the kit's maximum and
smg_ff_n40C_1v95.spef     minimum rules, for flat timing
========================= =====================================================

The GDS carries the pin shapes on the drawing datatype as well as the pin
datatype, because the design rule deck reads metal on the drawing datatype
only.

Outline
-------

=================================== ========== =========== ===========
item                                width (um) height (um) area (um2)
=================================== ========== =========== ===========
core, 6,024 sites x 637 rows        2,771.04   1,732.64    4,801,215
die, core plus 10 um on every side  2,791.04   1,752.64    4,891,688
=================================== ========== =========== ===========

The die's lower left corner lies at (0.12, 0.88) um in the layout's
coordinates, and the core's at (10.12, 10.88) um, on the 0.46 um site and
2.72 um row grid counted from (0, 0). The LEF has no ORIGIN statement, which leaves
its origin at the layout's (0, 0), and it states ``FOREIGN smg 0 0`` and
``SIZE 2791.16 BY 1753.52``. Its box therefore reaches from (0, 0) to the die's
upper right corner and includes a strip 0.12 um wide on the west and 0.88 um
high on the south that lies outside the die. Pins, obstructions and the GDS
share this frame. Note that a top which abuts or spaces the block by its LEF
size has to allow for these strips.

The LEF blocks nwell, pwell, li1 and met1 to met5 over the whole die, so the
top routes nothing across the block.

Pins
----

Signal pins are 4.08 um apart and are placed by interface, in the order of
the flow's pin settings, buses from bit 0 upwards. Positions are pin centres
in the LEF's frame. The met3 pins are 0.8 x 0.3 um at the west and east edges,
the met2 pins 0.14 x 0.49 um at the south edge.

=============== ===== ================= ==================== ======================================
edge            layer group             first to last (um)   pins, in order
=============== ===== ================= ==================== ======================================
west, upwards   met3  clocks and resets y 22.98 to 35.22     clk_core, clk_cfg, rst_core_n,
                                                             rst_cfg_n
west            met3  estimate stream   y 70.58 to 160.34    est_valid, est_data[0] to [19],
                                                             est_last, est_ready
west            met3  register port     y 190.94 to 484.70   cfg_req, cfg_we, cfg_addr[0] to [5],
                                                             cfg_wdata[0] to [31], cfg_ack,
                                                             cfg_rdata[0] to [31]
east, downwards met3  read port         y 1,723.66 to        rd_en, rd_addr[0] to [9], rd_release,
                                        1,523.74             rd_data[0] to [31], rd_set_ready,
                                                             rd_set_codes[0] to [4]
south           met2  test              x 50.03 to 2,514.25  test_mode, scan_en, then each chain's
                                                             scan_in and scan_out side by side
                                                             (see Test)
=============== ===== ================= ==================== ======================================

Both clock pins sit at the southwest corner, where the clock trees start, and
the top should bring its clocks in there.

The north edge has no pins. The last 235 um of it, at the northeast corner,
are kept free for the I/O revision, which moves the read port's pins there
(the plan, section Floorplan). On the current outline 265 um are free at that
corner. The top's routing to the read port will change with that revision.

Power
-----

The supply nets are VDD (1.8 V) and VSS. The SRAMs' vccd1 and vssd1 are joined
to them inside the block. The grid has met1 rails under the cells, met4 straps
(1.6 um wide, 54.4 um pitch) running north and south, and met5 straps (1.6 um
wide, 27.2 um pitch) running east and west across the whole die, over the
macros, where they join the macros' met4 supply pins.

The supply pins are the ends of the met5 straps on the west and east edges,
1.6 x 1.6 um each, with VDD and VSS alternating 13.6 um apart:

===== ================= ============================
net   pins on each edge centres, y (um)
===== ================= ============================
VSS   64                24.48 + 27.2 k, k = 0 to 63
VDD   63                38.08 + 27.2 k, k = 0 to 62
===== ================= ============================

The grid is fed only at these ends, so the top must connect each of them on
both edges, with met5 straps at the same positions that stop at the block's
edge. Sign-off takes each strap end as a source.

The specification allows a static drop of 3% a rail (54 mV). The grid was
planned at 49 mA, with each SRAM counted at 6 mW and the logic at 40 mW. The
middle of a strap then drops about 5 mV under an even load and 16 mV if the
bank row's current all met mid-die (the plan, section Power grid). Sign-off's
static analysis in run 006 gave 0.44% (7.95 mV) at 112.4 mW, with ideal sources
at the strap ends. The drop of the top's grid up to the strap ends comes on
top of that.

Signals are routed on met1 to met4 only, the clock trees on met3 and met4.
met4 is shared by signals and the grid's straps, and met5 holds only the grid.

Clocks and resets
-----------------

======== ===================== ===========
clock    functional            scan shift
======== ===================== ===========
clk_core 12.207 ns (81.92 MHz) 40 ns
clk_cfg  25 ns (40 MHz)        40 ns
======== ===================== ===========

Both clocks carry 0.37 ns of setup and 0.05 ns of hold uncertainty in the
block's constraints. clk_core and clk_cfg are asynchronous. The only paths
between them are the register port's handshake, which the block synchronizes
with two flops on each side and bounds at 10 ns. The top needs no phase or
frequency relation between the two clocks.

Insertion and skew from the project's clock report (``make clock-report``) on
the routed layout of run 004, at ss_100C_1v60 with the block's derates and
the kit's maximum RC rules, SRAM clock pins included:

======== ===== =================== ================== =========
clock    sinks mean insertion (ns) max insertion (ns) skew (ns)
======== ===== =================== ================== =========
clk_core 8,589 2.927               3.158              0.508
clk_cfg  119   0.881               0.885              0.007
======== ===== =================== ================== =========

The limits are 3.5 ns of insertion and 0.6 ns of skew. The timing models give
the tree's latency at the clock pins without derate and without a driver. At
ss_100C_1v60 with an ideal edge that is 2.35 to 2.86 ns (rising) for clk_core
and 0.59 to 0.60 ns for clk_cfg.

Each reset is active low, asserted asynchronously and released through a
two-flop synchronizer in its own clock. rst_core_n also feeds the
core-in-reset flag, a two-flop synchronizer on clk_cfg. For the top this
means:

- In functional operation the resets need no timing against either clock at
  the pins. Inside, assertion reaches the registers within 10 ns of the pin.
- The models show rst_core_n with setup checks against both clocks and
  rst_cfg_n against clk_cfg. The top should time them as asynchronous inputs.
- A core reset alone drops rd_set_ready without a release, and the downstream
  must treat that as an abort (the interface specification, section Resets).
- With test_mode high the synchronizers are bypassed and the resets follow the
  pins, timed in shift mode like the other inputs.

Port timing
-----------

Budgets are the time outside the block. An input budget is the latest arrival
at the pin after the clock edge, and an output budget is what the outside path
to its capturing register may take before the next edge. The minimum budgets
are 0 ns. The block was timed with sky130_fd_sc_hd__buf_4 driving each input and
20 fF on each output.

================================== ======== ========== ===========
interface                          clock    input (ns) output (ns)
================================== ======== ========== ===========
estimate stream                    clk_core 4.9        4.9
read port                          clk_core 5.5        4.9
register port                      clk_cfg  12.0       12.0
scan_en, test_mode, chains 0 to 6  clk_core 3.66 (30%) 3.66 (30%)
chain 7                            clk_cfg  7.5 (30%)  7.5 (30%)
================================== ======== ========== ===========

In the shift mode scan_en and test_mode are held at 1, both clock pins carry
the tester clock at 40 ns (25 MHz), and each port has 30% of that period
(12 ns) outside. The views cover the functional mode only. Shift timing at the
top is done flat or against the block's shift constraints.

The budgets count from the mean clock arrival at the block's registers, not
from the clock pin. They hold as given where the top's registers at the other
end see their clock about as late as the block's mean insertion, so the top's
tree should be balanced to the latency in the models. A top register clocked
earlier gains input time, loses as much on outputs and has to cover the
inputs' hold values, about 1.9 ns at ss_100C_1v60 (est_valid).

What integration must apply with the models:

- The setup and hold values and the clock-to-output arcs are taken at the
  clock pin and include the block's clock insertion (est_valid setup about
  -1.5 ns, est_ready clock-to-output 4.24 ns at ss_100C_1v60). The top sets
  no clock latency for the block's tree.
- The clock-to-output arcs and clock tree latencies carry no on-chip variation
  derate, so the top applies its own. The setup and hold values at the inputs
  were written with the block's derates (5% on cells and nets, 10% on the
  SRAMs) already in them.
- The models leave out path exceptions given with -to or -through. At the
  ports that is the 10 ns bound on scan_en to the clk_cfg registers, which the
  models show as plain setup and hold checks against clk_cfg. The models may
  be too tight there. The clock crossings inside are seen only in flat timing
  with smg.sdc.
- The SRAMs have a typical view only, which serves both corners and is derated
  by 10% in the constraints. Paths through them are estimates at either
  corner.
- No arc includes a driving cell, and the top times its own drivers.

Test
----

Every flip-flop is a scan flip-flop, 8,696 in eight chains. Chain 7 holds the
clk_cfg registers and chains 0 to 6 the clk_core registers. No chain mixes the
two domains. The chains are stitched by location after global placement.
scan_en selects the scan inputs and opens the clock gates through their test
enable. test_mode hands the resets to their pins. In functional operation
both are held low, and scan_out shows the last flop of each chain.

The flop counts below are from the flow's stitching report (the place stage's
reports/scan_chains.txt under the build folder) of run 004. Positions are x of
the pin centres on the south edge.

===== ======== ============== =============== =====
chain clock    scan_in x (um) scan_out x (um) flops
===== ======== ============== =============== =====
0     clk_core 410.21         414.35          1,226
1     clk_core 760.27         763.95          1,225
2     clk_core 1,110.33       1,114.01        1,225
3     clk_core 1,459.93       1,464.07        1,226
4     clk_core 1,809.99       1,814.13        1,225
5     clk_core 2,160.05       2,164.19        1,225
6     clk_core 2,510.11       2,514.25        1,225
7     clk_cfg  90.05          94.19           119
===== ======== ============== =============== =====

test_mode is at x 50.03 um and scan_en at 54.17 um.

Open items
----------

- The I/O revision has not been started. It moves the read port's pins to the
  north edge and brings larger budgets with it (6.1 ns and 6.7 ns; the design
  review, finding 8).
- Views. The models cover the functional mode at two corners, carry no derate
  on their clock-to-output arcs, leave out exceptions given with -to or
  -through, and rest on typical SRAM views.
- The die's lower left corner is not at the origin (section Outline).
