Run 008: die at the origin, derated views, whole sign-off recorded
==================================================================

``make all views views-smg_eco eco-checks`` on 8 threads at 4ff15e5 in a clean
clone with its own build folder, then ``signoff run signoff/smg.toml -j 7
--record``. Sign-off took 23 min, of which drc took most.

.. image:: 008_die_origin.png
   :width: 600

Cause and fix
-------------

The die's lower left corner lay at (0.12, 0.88) um, where the core's corner
had snapped to the site and row grid, so the LEF's SIZE covered two slivers
outside the die. The floorplan now gives the die and core boxes outright: the
die from (0, 0) to the core's upper corner plus 10 um, the core unchanged at
6,024 sites by 637 rows from (10.12, 10.88) um. The west and south pins and
the met5 strap ends moved out to the new edges, by 0.12 and 0.88 um. The
floorplan check now states the die box, and the old box fails it (the
old_die_box case of ``make bad-inputs``).

Because the pins moved, placement ran again: 35,406 of the 76,729 placed
instances (fill and taps aside) moved. The hand-placed trunk stayed where it
was. The clock report still passes and timing moved by less than 5 ps.

============================ ================= =================
figure                       run 006           run 008
============================ ================= =================
die                          2,791.04 x        2,791.16 x
                             1,752.64 um       1,753.52 um
die_area_um2                 4,891,688         4,894,355
placed cells (sign-off)      37,905            37,977
cell area (um2)              476,920           475,895
setup slack, worst (ns)      +0.255            +0.255
hold slack, worst (ns)       +0.077            +0.073
clk_core max insertion, skew 3.158, 0.508 ns   3.214, 0.510 ns
clk_cfg max insertion, skew  0.885, 0.007 ns   0.900, 0.008 ns
static IR drop               0.44%, 7.95 mV    0.43%, 7.75 mV
power                        112.42 mW         112.14 mW
global route overflow        3                 2
============================ ================= =================

The timing models now carry the derate on every arc (1.05 late, 0.95 early)
and the model check matches all 660 port arcs of each corner within 15 ps of
the block's own timing. The committed views in views/smg/ are compared with
the rebuilt ones by sign-off.

Report lines
------------

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  slack        48 of 48 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
         pass die_area_um2/max: 4.8944e+06 (at most 4.8944e+06)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_set=2704 synth_cells=33111 die_area_um2=4.8944e+06
   core_area_um2=4.8012e+06 cell_area_um2=4.759e+05 wire_length_um=2.3852e+06 power_mw=112.14
   period_ns=12.207 setup_slack_ns=0.25478 hold_slack_ns=0.07274 timed_endpoints=49321
   SIGNOFF PASS smg: 30 passed; not applicable: frozen, levels, faults, record

Clock report of this layout:

.. code-block:: text

   clock_report PASS clk_core   8589 pins  insertion mean 2.998 max 3.214 ns  skew 0.510 ns  (limits 3.50, 0.60)
   clock_report PASS clk_cfg     119 pins  insertion mean 0.897 max 0.900 ns  skew 0.008 ns  (limits 3.50, 0.60)

Worst paths, from the report:

- setup, func, ss_100C_1v60: +0.255 ns, u_builder.window_antenna to
  u_builder.g_slice[1].quad_q[2][10];
- hold, shift, ff_n40C_1v95: +0.073 ns;
- read port output, func, ss_100C_1v60: +4.70 ns (rd_set_codes[3]).

The die area goal's upper bound (4,894,400 um2) is 45 um2 above this die, so
any growth of the margin would break it.
