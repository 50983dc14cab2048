Integration notes
=================

jalance-smg (top module smg) is one flat sky130hd block that builds the first
block row of the joint-detection system matrix for a TD-SCDMA handset modem.
It holds eight SRAM macros, runs its core on clk_core at 81.92 MHz and its
register port on clk_cfg at 40 MHz, and has 168 signal pins and one supply
pair. Its behaviour at the ports is given in the interface specification.

The block ships in two revisions with the same cell name, smg. The base has
the read port on the east edge. The I/O revision (smg_eco) moves the read
port's 50 pins to the north edge, for a top floorplan that places the
factorization engine north of the block, and takes larger budgets there. It
is the base's routed layout with those pins moved and their nets routed again
(section I/O revision). Everything below applies to both unless that section
says otherwise. Release 1.5 signed both off in runs 028 and 029 (the run
records), with the pins, outline and grid of every release since 1.0.

Hand-off views
--------------

``make views`` writes the base's views into build/views/smg/ from the routed
database of the flow's final stage, and ``make views-smg_eco`` the revision's
into build/views/smg_eco/. Each timing corner is written in a session of its
own, because with both corners loaded the fast model would take the slow
corner's clock-to-output and hide hold misses at the top. The target checks
that each view is present and not empty, that every port of a timing model has
an arc (test_mode aside, which the functional mode holds at 0), and compares
every port arc of each model with the block's own timing at that corner
(section Port timing).

The LEF, the Liberty models, the pin order and both SDC files are also
committed under views/smg/ and views/smg_eco/. Sign-off rebuilds them and
fails when they differ. The GDS, netlist and SPEF stay in the build folder.
Each revision's MANIFEST gives every hand-off file's SHA-256, its size and the
commit that built it.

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
smg_func.sdc,             constraints of the functional and the scan shift
smg_shift.sdc             mode, port budgets referred to registers chosen on
                          the slow corner's parasitics, for flat timing with
                          smg.v and a SPEF
smg_pins.csv              pin order: each signal pin's edge, layer and centre,
                          by edge and in order along it
smg_ss_100C_1v60.lib,     timing models of the functional mode, one a corner,
smg_ff_n40C_1v95.lib      for timing the top with the block as one cell
smg_ss_100C_1v60.spef,    parasitics extracted with the kit's maximum and
smg_ff_n40C_1v95.spef     minimum rules, for flat timing
smg_replay.tar            the revision only: the ECO script and every file it
                          reads, to replay it on the base (section Replay
                          package)
spare_cells.csv           the base only: the spare cells and their places, not
                          committed (section Spare cells)
MANIFEST                  checksums and the commit
========================= =====================================================

The GDS carries the pin shapes on the drawing datatype as well as the pin
datatype, because the design rule deck reads metal on the drawing datatype
only.

Spare cells
~~~~~~~~~~~

The base's views carry spare_cells.csv, so that a metal-only change can be
planned against the base. It is written by the flow's spare-cell stage and is
not committed. It has one row a spare cell, in these columns:

======= =======================================================
column  contents
======= =======================================================
name    instance name
cell    library cell
x_um    x of the placed cell's lower left corner, um from the
        die origin
y_um    y of the placed cell's lower left corner, um from the
        die origin
orient  DEF orientation
cluster name of the cluster that the cell belongs to
======= =======================================================

Every spare instance is named spare_<cluster>_<kind>_<n>, where kind is the
cell kind and n numbers the cells of that kind in the cluster. The tie cell of
a cluster is spare_<cluster>_tie.

Outline
-------

=================================== ========== =========== ===========
item                                width (um) height (um) area (um2)
=================================== ========== =========== ===========
core, 6,024 sites x 637 rows        2,771.04   1,732.64    4,801,215
die, core plus at least 10 um       2,791.16   1,753.52    4,894,355
=================================== ========== =========== ===========

The die runs from (0, 0) to (2,791.16, 1,753.52) um. The DEF's DIEAREA, the
GDS cell's extent and the LEF (no ORIGIN statement, so its origin is (0, 0),
and ``SIZE 2791.16 BY 1753.52``) all give this box. The core's lower
left corner lies at (10.12, 10.88) um, the first site and row step at least
10 um from the origin, and its upper right corner 10 um inside the die's. The
west and south margins are therefore 10.12 and 10.88 um.

The LEF blocks nwell, pwell, li1 and met1 to met5 over the whole die, so the
top routes nothing across the block.

Pins
----

Signal pins are placed by interface, in the order of the flow's pin settings,
buses from bit 0 upwards, about 4.1 um apart on the routing tracks. Positions
are pin centres. The met3 pins are 0.8 x 0.3 um at the west and east edges,
the met2 pins 0.14 x 0.49 um at the south and north edges. The table gives the
base. The revision keeps every pin but the read port's, which it moves to the
north edge (section I/O revision).

=============== ===== ================= ==================== ======================================
edge            layer group             first to last (um)   pins, in order
=============== ===== ================= ==================== ======================================
west, upwards   met3  clocks and resets y 22.78 to 35.02     clk_core, clk_cfg, rst_core_n,
                                                             rst_cfg_n
west            met3  estimate stream   y 71.06 to 160.82    est_valid, est_data[0] to [19],
                                                             est_last, est_ready
west            met3  register port     y 190.74 to 484.50   cfg_req, cfg_we, cfg_addr[0] to [5],
                                                             cfg_wdata[0] to [31], cfg_ack,
                                                             cfg_rdata[0] to [31]
east, downwards met3  read port         y 1,723.46 to        rd_en, rd_addr[0] to [9], rd_release,
                                        1,523.54             rd_data[0] to [31], rd_set_ready,
                                                             rd_set_codes[0] to [4]
south           met2  test              x 49.91 to 2,514.13  test_mode, scan_en, then each chain's
                                                             scan_in and scan_out side by side
                                                             (see Test)
=============== ===== ================= ==================== ======================================

Both clock pins sit at the southwest corner, where the clock trees start, and
the top should bring its clocks in there.

In the base the north edge has no pins. Its last 265 um, at the northeast
corner, are free for the revision's read port.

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

The specification allows a static drop of 3% a rail (54 mV). At release 1.0's
112 mW (62 mA), with each SRAM counted at 6 mW, the middle of a strap drops
about 6 mV under an even load and 18 mV if the bank row's current all met
mid-die (the plan, section Power grid). Sign-off's static analysis in run 028
gave 0.39% (7.10 mV) at 98.3 mW, with ideal sources at the strap ends. The drop
of the top's grid up to the strap ends comes on top of that.

The block draws 98.25 mW on the testbench's sustained workload at the typical
corner (five sets of K = 16 back to back), of which 48 mW is the 6 mW assumed
for each SRAM macro (run 028). Every SRAM clock and most lane registers are
gated, so between sets and in idle phases the block draws less.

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
with two flops on each side and bounds at 10 ns. The two clocks need no phase
or frequency relation. The register-port reset has the hold time that the
interface specification gives.

Insertion and skew from the project's clock report (``make clock-report``) on
release 1.5's routed base (run 028), at ss_100C_1v60 with the block's derates and
the kit's maximum RC rules, SRAM clock pins included. The revision's tree is
the base's, and its clock report gives the same figures within 1 ps.

======== ===== =================== ================== =========
clock    sinks mean insertion (ns) max insertion (ns) skew (ns)
======== ===== =================== ================== =========
clk_core 8,664 3.118               3.407              0.567
clk_cfg  122   0.919               0.924              0.011
======== ===== =================== ================== =========

The limits are 3.5 ns of insertion and 0.6 ns of skew. The timing models give
the tree's latency at the clock pins, derated and without a driver. At
ss_100C_1v60 with the sharpest rising input edge that is 2.48 ns (early) to
3.24 ns (late) for clk_core and 0.58 to 0.65 ns for clk_cfg.

Each reset is active low, asserted asynchronously and released through a
two-flop synchronizer in its own clock. Each pin is held low for at least
10 ns, and rst_cfg_n also for at least four clk_core periods while clk_core
runs (the interface specification, section Resets). For the top this means:

- In functional operation the resets need no timing against either clock at
  the pins. Inside, assertion reaches the registers within 10 ns of the pin.
- The models show rst_core_n with a setup check against clk_core and
  rst_cfg_n against clk_cfg. The top should time them as asynchronous inputs
  (section Exceptions the models do not carry).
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

================================== ======== ========== =========== ========== ===========
interface                          clock    base                   I/O revision
---------------------------------- -------- ---------------------- ----------------------
\                                           input (ns) output (ns) input (ns) output (ns)
================================== ======== ========== =========== ========== ===========
estimate stream                    clk_core 4.9        4.9         6.1        4.9
read port                          clk_core 5.5        4.9         6.1        6.7
register port                      clk_cfg  12.0       12.0        12.0       12.0
scan_en, test_mode, chains 0 to 6  clk_core 3.66 (30%) 3.66 (30%)  3.66 (30%) 3.66 (30%)
chain 7                            clk_cfg  7.5 (30%)  7.5 (30%)   7.5 (30%)  7.5 (30%)
================================== ======== ========== =========== ========== ===========

In the shift mode scan_en and test_mode are held at 1, both clock pins carry
the tester clock at 40 ns (25 MHz), and each port has 30% of that period
(12 ns) outside. The timing models cover the functional mode only. Shift
timing at the top is done flat with smg_shift.sdc.

The budgets count from the mean clock arrival at the block's registers, not
from the clock pin. They hold as given where the top's registers at the other
end see their clock about as late as the block's mean insertion, so the top's
tree should be balanced to the latency in the models. A top register clocked
earlier gains input time, loses as much on outputs and has to cover the
inputs' hold values, about 1.9 ns at ss_100C_1v60 (est_valid).

What integration must apply with the models:

- The setup and hold values and the clock-to-output arcs are taken at the
  clock pin and include the block's clock insertion. The top sets no clock
  latency for the block's tree.
- Every arc carries the block's on-chip variation: 5% on cells and nets and
  10% on the SRAMs, late on the late arcs and early on the early ones (the
  groups with an sdf_cond), at both corners. The model writer derates only
  the setup, hold, pulse width and period arcs, so the view step scales the
  clock-to-output and clock tree tables by the ratio of derated to underated
  arrival, measured at each arc (1.05 and 0.95 on every table). The top
  therefore sets the block's cell derate to 1.0.
- The model check compares every port arc of each model (659 at each corner)
  with the block's own timing of that port at that corner: the final layout,
  its extracted parasitics, the functional SDC without driving cells, zero
  port delays and no clock uncertainty. Inputs are read at the first slew
  point, outputs at the first slew and the pin's capacitance plus the SDC's
  20 fF. Every arc lies within the 15 ps tolerance. On release 1.5's base
  (run 028) the largest differences are 8.6 ps (late scan_out at
  ss_100C_1v60) and 2.1 ps (early rd_data at ff_n40C_1v95).
- The SRAMs have a typical view only, which serves both corners and is derated
  by 10% in the constraints. Paths through them are estimates at either
  corner.
- No arc includes a driving cell, and the top times its own drivers.

Exceptions the models do not carry
----------------------------------

The block bounds paths from three pins with exceptions that the models cannot
hold, since the model writer leaves out -to and -through exceptions and also
the max delay given with -from alone. The models show these pins with plain
setup checks (and, for scan_en, hold checks) against the clock instead. The
figures below come from the model check on release 1.5's routed base (run 028). It times
the functional mode with the corner's parasitics and the block's derates,
with zero input delay and clock latency ignored. Each figure is the worst path
from the pin to its endpoints, including the endpoint's setup or recovery
time.

============ ========================== ============ ============ ============ ============
pin          block's bound              inside, ss   outside, ss  inside, ff   outside, ff
============ ========================== ============ ============ ============ ============
rst_core_n   10 ns to every endpoint    1.362 ns     8.638 ns     0.493 ns     9.507 ns
rst_cfg_n    10 ns to every endpoint    1.102 ns     8.898 ns     0.417 ns     9.583 ns
scan_en      10 ns to clk_cfg registers 2.019 ns     7.981 ns     0.775 ns     9.225 ns
============ ========================== ============ ============ ============ ============

The top must apply the following:

- Each reset pin is an asynchronous input. The top removes the models'
  setup arcs on rst_core_n and rst_cfg_n, because the block releases the
  resets through its own synchronizers, and brings an asserted reset to the
  pin within the outside figure of the slow corner, with clock latency
  ignored. rst_core_n also sets the register port's core reset mark in
  clk_cfg at once. The models have no hold arcs on the resets.
- The top replaces the models' setup and hold arcs from scan_en to clk_cfg by
  a maximum delay of 7.981 ns to the pin, with clock latency ignored, and no
  hold check. Its arcs against clk_core stand as given.
- The clock crossings inside the block are seen only in flat timing with
  smg_func.sdc.

Test
----

Every flip-flop is a scan flip-flop, 8,770 in eight chains. Chain 7 holds the
clk_cfg registers and chains 0 to 6 the clk_core registers. No chain mixes the
two domains. The chains are stitched by location after global placement.
scan_en selects the scan inputs and opens the clock gates through their test
enable, the SRAM clocks' gates among them, so in shift the SRAMs are clocked
with whatever chip selects the chains hold. test_mode hands the resets to
their pins. In functional operation
both are held low, and scan_out shows the last flop of each chain.

The flop counts below are from the flow's stitching report (the place stage's
reports/scan_chains.txt under the build folder) of run 028. Positions are x of
the pin centres on the south edge.

===== ======== ============== =============== =====
chain clock    scan_in x (um) scan_out x (um) flops
===== ======== ============== =============== =====
0     clk_core 410.09         414.23          1,236
1     clk_core 760.15         764.29          1,235
2     clk_core 1,110.21       1,114.35        1,236
3     clk_core 1,460.27       1,463.95        1,235
4     clk_core 1,810.33       1,814.01        1,236
5     clk_core 2,159.93       2,164.07        1,235
6     clk_core 2,509.99       2,514.13        1,235
7     clk_cfg  89.93          94.07           122
===== ======== ============== =============== =====

test_mode is at x 49.91 um and scan_en at 54.05 um.

I/O revision
------------

The revision is ``eco/smg_eco.tcl`` run on the base's final database (``make
eco``). It moves the read port's 50 pins to the north edge and routes their
nets again. The clock tree, the macros, the power grid, every other pin and
the logic are the base's. On release 1.5's base its repair on global routes
added 15 buffers and resized 9 cells in place, with no cell moved, and 102
nets were routed again (sign-off's count, run 028).

The read port's pins lie on met2 at the north edge, 4.14 um apart, in the
order in which they ran southward on the east edge, now westward from the
northeast corner:

===== ===== ================ ======================================
edge  layer first to last    pins, in order
===== ===== ================ ======================================
north met2  x 2,771.27 to    rd_en, rd_addr[0] to [9], rd_release,
            2,568.41         rd_data[0] to [31], rd_set_ready,
                             rd_set_codes[0] to [4]
===== ===== ================ ======================================

The east edge then has no pins. For the top's routing this means:

- The read port's bus leaves the block northward over a 203 um stretch ending
  20 um from the northeast corner, instead of eastward over 200 um of the east
  edge. The top's channel to the factorization engine runs north of the block.
- No register stage was added. Read data still returns within 4 cycles of the
  address, as the interface specification states.
- The revision's budgets (section Port timing) leave the top 6.1 ns for the
  read address and the estimate stream and 6.7 ns for read data. Inside, at
  ss_100C_1v60 with sign-off's parasitics of run 028, the read port's outputs
  keep 2.46 ns of slack against them (rd_set_ready), its inputs 3.42 ns
  (rd_addr[8]) and the estimate inputs 3.35 ns (est_last).

Replay package
~~~~~~~~~~~~~~

The revision's views include smg_replay.tar, from which the revision can be
made again on the base. It holds the ECO script and every file that the script,
or a file it loads, sources, runs or reads. Each file sits at its path in the
repository, so the script's relative paths (``source flow/settings.tcl``)
resolve from the package's root. The MANIFEST gives the archive's SHA-256. Its
owner, times and order are fixed, so the hash changes only when a file does.

================================== ==========================================
file                               use
================================== ==========================================
eco/smg_eco.tcl                    the ECO script
build/eco/constraints/smg_func.sdc the revision's functional constraints,
                                   the base's with the patch applied
constraints/smg_common.sdc         margins, derates and crossings, sourced
                                   by the functional constraints
flow/settings.tcl                  the flow's settings
flow/corners.tcl                   the slow and fast corners
flow/constraints.tcl               the constraint reader, which stops at a
                                   query that matches nothing
tools/pnr_setup.tcl                the router's own settings
flow/pin_side.tcl                  the die edge of a pin
flow/implant_spacing.tcl           the npc.2 search, which runs
                                   flow/npc_pairs.py
flow/npc_pairs.py                  the npc.2 search on the cells' layouts
flow/extraction.tcl                the closing extraction
eco/smg_func.sdc.patch             the patch that gives the base's
                                   constraints the revision's budgets, for
                                   reference (the replay does not read it)
================================== ==========================================

The package does not hold the base. The replay needs the base's final
database, build/flow/final/smg.odb, which carries the technology, the cells'
and macros' abstracts and the routed layout, and the flow's two run-time
copies of the SRAM timing views in build/flow/lib/. Both must come from the
base's build at the package's commit. The functional constraints also source
the sign-off command's port budget procedures from /opt/signoff/sdc.tcl, which
comes with its installation.

The router runs eco/smg_eco.tcl from the package's root, with the options that
``make eco`` gives it (tools/README.rst) and this environment, which is all
that the script reads:

============ ===========================================================
variable     value
============ ===========================================================
TOP          smg
BASE_DB      the base's build/flow/final/smg.odb
SRAM_LIBS    the base's build/flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
             and build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
ECO_SDC_FUNC build/eco/constraints/smg_func.sdc, in the package
PNR_SETUP    tools/pnr_setup.tcl, in the package
STAGE_DIR    the folder for the revision's database, DEF, netlist and
             reports
LIB_SLOW     $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST     $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
RC_RULES_MAX $PDK_ROOT/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
CELL_GDS     $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
PLATFORM_DIR $FLOW_HOME/platforms/sky130hd, for setRC.tcl and
             rcx_patterns.rules
PYTHON_EXE   a Python 3 with KLayout's module, for flow/npc_pairs.py
PATH         reaches the router, and Python if PYTHON_EXE is a bare name
============ ===========================================================

The revision's stamp (build/flow/stamps/eco.sha) hashes the script's inputs
with the router's version, the first line of its ``--version`` output, which
tools/README.rst lists. The replay is expected to give the revision's DEF
only under that version.

``make views-smg_eco`` checks the package (``make eco-replay``). It unpacks
the archive alone into a temporary folder, away from the repository, runs the
script there with only the environment above, and compares the DEF with the
revision's build/eco/final/smg.def by ``cmp``. Any difference fails the
target. The same replay without constraints/smg_common.sdc must then fail on
the missing file (case eco_replay_missing). That file is sourced only by the
constraints, so a package taken from the script's own ``source`` lines would
lack it. The check runs the replay at the thread count of the build. Whether
another count gives the same DEF has not been checked.

Release 1.5
-----------

Release 1.5 is a new layout of both revisions, from RTL that has STATUS bit 4
(unheld_access) and the register handshake's core reset mark (interface
specification, sections Register port and Resets). The outline, the macros,
the pins and the pin order are release 1.4's, so smg_pins.csv is unchanged and
the LEF differs only in its obstructions and the pins' antenna values. The
top's floorplan and routing to the block stand. Every other view is new, and
the top's timing with the block must be run again. The register-port reset
now has a hold time (section Clocks and resets).

Release 1.4's metal-only changed revisions, smg_fix and smg_eco_fix, are
superseded. Their script, patches and sign-off configurations stay in the
repository and run at that release's commit.

Open items
----------

- The timing models rest on typical SRAM views.
- The reset and scan_en bounds are given above for the top to apply, not in
  the models.
