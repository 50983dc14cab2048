Run 006: the first whole sign-off that passed
=============================================

``make all views`` on 8 threads at 0144a99 in a clean clone with its own build
folder, then ``signoff run signoff/smg.toml -j 8 --record``. Synthesis to GDS
took about 2 min, sign-off 20 min, of which drc took most.

.. image:: 006_signed_off.png
   :width: 600

The route stage parted 13 and2_0 cells from the o21ai beside them and routed
40 nets again. The own checks on this layout: clock report clk_core 3.158 ns
max insertion (mean 2.927) and 0.508 ns skew, clk_cfg 0.885 ns and 0.007 ns;
floorplan check 14 of 14, utilization 45.0% at placement; scan shift passed
on all eight chains.

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_set=2704 synth_cells=33111 die_area_um2=4.8917e+06
   core_area_um2=4.8012e+06 cell_area_um2=4.7692e+05 wire_length_um=2.3887e+06 power_mw=112.42
   period_ns=12.207 setup_slack_ns=0.2552 hold_slack_ns=0.077498 timed_endpoints=49345
   SIGNOFF PASS smg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst paths, from the report:

- setup, func, ss_100C_1v60: +0.255 ns, u_bcast.bcast_north[1] to
  g_lane[7].u_lane.term_qi[18], the operand broadcast to the far lane;
- hold, func, ff_n40C_1v95: +0.129 ns, along a scan chain
  (u_sequencer.port1_data[68] to port1_data[69] SCD);
- removal, shift, ff_n40C_1v95: +0.077 ns, rst_cfg_n to the core-in-reset
  flag synchronizer's first stage, which test mode hands to the pin.

Other figures: 37,905 placed cells, 476,920 um2 of cells, 46.7% utilization as
routed, 2.389 m of signal wire, 112.4 mW on the workload (68.5 mW of it the
SRAMs at 6 mW each and their Liberty), IR drop 0.44% (7.95 mV), sign-off's
register clock skew 0.485 ns, line coverage 100%, branch coverage 99.6%,
mutants killed 96.7% (control 90%).

Mutants left alive here (three) got bench runs of their own in 59fe68c; run
007 checks the committed state with them.
