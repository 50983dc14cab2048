Run 014: release 1.1 base, signed off at 98.89 mW
=================================================

``make all eco-checks views views-smg_eco`` on 8 threads at 70cb319, then
``signoff run signoff/smg.toml --record`` (24 min, DRC the longest). The own
checks ran beside it on the same build: ``make bad-inputs equiv bench-lanes
xcheck scan-shift`` all passed.

.. image:: 014_release_1_1.png
   :width: 600

What changed against release 1.0
--------------------------------

- RTL (32fa677): every SRAM clock pin is gated by its port's enable, with one
  closing edge after each access and every edge in reset; bank ports are
  enabled only for lanes with a column below K; each lane gates its five
  stages with a live flag.
- Tree (run 012, 8473c5b): spokes at the centroid of their leaf drivers, a
  sixth middle-band spoke, taps and spokes sized in the route stage on global
  routes, 8x leaves and gates over up to six registers as before.
- Placement keeps its timing repairs virtual; npc.2 conflicts are found from
  the cells' layouts, as in the I/O revision (5 cells parted).

.. code-block:: text

   SIGNOFF PASS smg: 30 passed; not applicable: frozen, levels, faults, record
   PASS  slack        48 of 48 items passed
           setup/func/ss_100C_1v60: 0.24884 ns, u_builder.window_antenna$_DFF_P_/Q to u_builder.g_slice[1].quad_q[2][9]$_DFF_P_/D
           hold/shift/ff_n40C_1v95: 0.12437 ns, u_est_in.slot_codes[24]$_DFF_P_/Q to u_regs.cfg_codes[154]$_DFF_P_/SCD
   PASS  clocks       16 of 16 items passed
           slew/func/tt_025C_1v80: 128.88 ps (at most 150); 0 of 8764 pins over
   PASS  power        4 of 4 items passed
           total: 98.89 mW on the run test=workload, mode func, corner tt_025C_1v80
   PASS  ir           2 of 2 items passed
           drop/VDD: 0.39483 % (at most 3), 7.11 mV at u_resp_bank2.u_macro
   PASS  goals        4 of 4 items passed
           power_mw: 98.891 (at most 100)
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed

Worst hold over every mode and corner is +0.078 ns (the removal path from
rst_cfg_n into the core-in-reset flag's synchronizer, shift mode, ff).

Figures
-------

============================ ================= =================
figure                       release 1.0 (008) release 1.1 (014)
============================ ================= =================
power (workload, tt)         112.14 mW         98.89 mW
SRAM views                   20.49 mW          10.10 mW
flip-flops                   15.82 mW          12.88 mW
clock buffers                11.11 mW          8.69 mW
clock gates                  2.47 mW           5.64 mW
repair buffers               5.51 mW           4.91 mW
combinational                8.74 mW           8.67 mW
setup slack, worst (ns)      +0.255            +0.249
hold slack, worst (ns)       +0.073            +0.078
clk_core max insertion, skew 3.214, 0.510 ns   3.404, 0.556 ns
  (own clock report)
clock skew, sign-off         0.486 ns          0.530 ns
clk_cfg max insertion, skew  0.900, 0.008 ns   0.933, 0.017 ns
static IR drop               0.43%, 7.75 mV    0.39%, 7.11 mV
cells synthesized            33,111            33,230
placed cells (sign-off)      37,977            38,007
cell area (um2)              475,895           486,962
utilization at placement     45.0%             44.98%
flip-flops in scan chains    8,696             8,764
global route overflow        2                 3 to 5 edges
router violations            0                 0
============================ ================= =================

Checks of the gated clocks
--------------------------

- The wrappers' assertions (closing edge after each access of each port,
  every edge in reset) held in all twelve testbench runs and both lane-count
  runs. With the closing edge removed from the 512-word wrapper in a copy of
  the RTL, the workload run failed at port0_closing_edge of u_lag0_buf0 at
  89.05 us, so the assertion can fail.
- Hold at the SRAM input pins at ff_n40C_1v95, on sign-off's parasitics of
  this run, in OpenROAD with the functional constraints: 326 pins timed, the
  worst +0.148 ns (u_resp_bank1.u_macro/addr1[5]), against the 0.1 ns that
  the power review asked for (estimates, the SRAM views being typical only).
- The read port's RTL is unchanged, so read data still loads at T+3; the
  testbench runs that read every entry (late_tap_all_entries, release)
  passed as before.

Mutants
-------

Sign-off's mutant check passed: the testbench caught 28 of 30 mutants drawn
over all modules and 18 of 20 in control logic (26 and 14 needed). The four
survivors all sit in release 1.1's new logic:

.. code-block:: text

   note: survivor 10 (all): rtl/smg_clock_gate.sv:9: g_lane[0].u_lane.u_acc_gate.test_enable inverted at pin SCE of g_lane[1].u_lane.u_acc_gate.u_cell
   note: survivor 17 (all): rtl/smg_sequencer.sv:310: u_sequencer.count[4] stuck at 1 in '{1'b0, c0} + 5'(j) < count', in the logic of u_sequencer.column_live
   note: survivor 96 (control): rtl/smg_sram_256x32.sv:41: u_resp_bank2.en0_last stuck at 0 in 'en0 | en0_last', in the logic of u_resp_bank2.clk0_enable
   note: survivor 99 (control): rtl/smg_lane.sv:63: g_lane[0].u_lane.live_operand is never reset

Each changes only power, or an SRAM port's state that the kit's model does
not show. Mutants are simulated without assertions, so the wrappers'
closing-edge assertion, which fails on survivor 96's change, does not count.
The testbench is locked for this release, so signoff/pending lists the test
that each survivor needs. The same four stood in runs 013 and 015; they were
first read at run 016.

Not checked: the word-line behaviour itself. No timing or sign-off check
models it; the closing edge rests on the macro's control logic as the review
read it from the kit's netlist, and on the assertions.
