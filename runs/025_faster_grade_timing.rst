Run 025: release 1.4 timed at the faster speed grade
====================================================

The faster speed grade runs clk_core at 98.304 MHz, a period of 10.172 ns,
with every other limit of the specification as it is. This run times release
1.4's routed revisions (smg_fix and smg_eco_fix, unchanged since 8dcc1fe) at
that period, to find what the grade needs before any layout is made for it
(plan, Speed grades). No layout, RTL or flow script changed.

What was run
------------

``make grade-timing grade-power grade-synth grade-bad-inputs`` at 9b84df7,
and ``make grade-picture``:

- sign-off's timing group, ``signoff run signoff/REVISION.toml --only slack``
  with its own --out, on each revision at the released period, for its
  extraction at ss and ff and its reference slack;
- scripts/grade_timing.tcl in openroad on each revision's DEF with that
  extraction, one session for each of six cases: the functional mode at
  10.172 ns (constraints/smg_func_fast.sdc) and at 12.207 ns, and the shift
  mode, each at ss (setup) and ff (hold), with 5% OCV, 0.37 / 0.05 ns of
  uncertainty and the specification's port budgets in ns;
- scripts/grade_classes.py on each session's paths, one path to every
  endpoint within 4 ns of slack (0.5 ns for hold), sorted into the design's
  path classes;
- sign-off's power group on smg_fix, with its per-instance table scaled to
  the faster clock rate;
- synthesis of the RTL against the faster grade's constraints.

At the released period the script gives sign-off's own figures, so the
figures at 10.172 ns are on sign-off's footing:

.. list-table::
   :header-rows: 1

   * - figure at 12.207 ns
     - this run
     - sign-off, run 022
   * - setup, func, ss
     - +0.327
     - +0.327
   * - hold, func, ff
     - +0.129
     - +0.129
   * - setup / hold, shift
     - +3.073 / +0.101
     - +3.073 / +0.101
   * - read-port output, I/O revision
     - +2.378
     - +2.378

The router's own timer, given the same extraction and constraints, read
that output at +2.146 ns (0.232 ns tighter, and the base's at +3.976
against +4.208), while its register-to-register slack matched. That is why
openroad's timer reads the DEF here (tools/README.rst). The router's own
extraction of the same layout read the worst setup path at +0.108 ns, which
is why sign-off's extraction is read.

Results
-------

.. code-block:: text

   revision     run            corner    period     worst        TNS  failing
   smg_fix      func_fast      slow     10.172    -1.708   -478.526      650
   smg_fix      func_fast      fast     10.172     0.129      0.000        0
   smg_fix      func_released  slow     12.207     0.327      0.000        0
   smg_fix      func_released  fast     12.207     0.129      0.000        0
   smg_fix      shift          slow     40.000     3.073      0.000        0
   smg_fix      shift          fast     40.000     0.101      0.000        0
   smg_eco_fix  func_fast      slow     10.172    -1.708   -478.526      650

.. image:: 025_faster_grade_timing.png
   :width: 600

The picture, written by ``make grade-picture`` (flow/grade_picture.tcl) from
this run's endpoint list and copied here, shows the base's 650 registers
that fail setup at 10.172 ns beside the eight SRAMs: the lanes in the band
between the output buffers and the banks, and the builder south of the
banks.

The I/O revision's other five rows equal the base's. At 10.172 ns 650
endpoints fail setup, all of them in four classes of the lanes and the
builder. Hold does not depend on the period and stays at +0.129 ns.

Setup at ss, 10.172 ns, by class. Logic is the worst path's time from the
launching register's output to the capturing pin; budget is the logic time
that the path may take at 10.172 ns, so that slack is budget less logic.

.. list-table::
   :header-rows: 1

   * - class
     - failing endpoints
     - TNS (ns)
     - worst slack (ns)
     - logic / budget (ns)
     - where the time goes on the worst path
   * - lane partial products (R+4)
     - 239
     - -201.2
     - -1.708
     - 9.88 / 8.17
     - bcast_south to term_qi: 22 cells, of which 5 full adders take
       4.47 ns
   * - builder sums
     - 183
     - -150.2
     - -1.702
     - 10.06 / 8.35
     - window_antenna to quad_i: 9 full adders 6.69 ns, 4 inverters 0.82 ns
       buffering the antenna select
   * - lane product (R+5)
     - 94
     - -65.4
     - -1.479
     - 10.12 / 8.64
     - term_iq to product_im: 13 full adders 8.39 ns
   * - lane accumulator loop (R+6)
     - 134
     - -61.8
     - -1.197
     - 9.58 / 8.39
     - acc_edge to main_i: 3 full adders 2.04 ns and 24 cells of select
       and carry 7.54 ns
   * - row writer
     - 0
     - 0
     - +0.046
     - 8.29 / 8.34
     - out_shift to add_sum_i: 2 full adders 2.02 ns, rounding and
       saturation
   * - broadcast (R+2 hub)
     - 0
     - 0
     - +0.227
     - 7.76 / 7.99
     - sequencer bcast_bank to hub: 3 buffers 1.77 ns of fanout
   * - clock-gate test enables
     - 0
     - 0
     - +0.301
     - 5.38 / 5.69
     - scan_en (3.05 ns budget) to a lane result gate: 4 buffers 3.09 ns
   * - clock-gate enables
     - 0
     - 0
     - +0.350
     - 7.72 / 8.07
     - core reset to a bank's SRAM clock gate: reset tree of 11 cells 5.6 ns
   * - SRAM inputs
     - 0
     - 0
     - +0.468
     - 8.57 / 9.04
     - read port addr_pin to an output buffer's addr0: mirror select and
       9 buffers 5.3 ns
   * - SRAM read data (after the falling edge)
     - 0
     - 0
     - +0.933
     - 2.78 / 3.71
     - output buffer dout0 to raw_word: launched 7.97 ns after the rise
   * - read port outputs, base
     - 0
     - 0
     - +2.173
     - 1.99 / 4.16
     - rd_set_ready: 2 clkbuf_1 1.39 ns, output buffer 0.57 ns
   * - read port outputs, I/O revision
     - 0
     - 0
     - +0.343
     - 2.01 / 2.35
     - the same path, against 6.7 ns outside
   * - read port inputs, I/O revision
     - 0
     - 0
     - +1.093
     - 1.48 / 2.57
     - rd_release to unheld_access, with a 0.83 ns hold delay cell
   * - register port crossings
     - 0
     - 0
     - +3.073
     - 5.71 / 8.78
     - addr_hold to rdata_hold, against the 10.0 ns bound, which counts no
       clock latency
   * - hold, every class, ff
     - 0
     - 0
     - +0.129
     -
     - cfg_wdata to wdata_pin; +0.101 ns in shift

Every class but the first four meets. The SRAM rows are estimates, since
the SRAM views are typical only. The three lane stages and the builder
sums spend most of their time in ripple chains of full adders at 0.7 to
1.2 ns each, and the builder's also in buffering its antenna select. The row writer, the broadcast and the I/O revision's read-port
outputs meet by under 0.35 ns. The SRAM read data lose half of the 2.035 ns
(1.951 to 0.933 ns), since they leave the macro after the falling edge; all
other register paths lose the whole of it. The crossings' bound of 10.0 ns
is no longer one clk_core period less margin: at 10.172 ns it leaves
0.172 ns.

The estimate stream's and est_ready's slack at 12.207 ns lies beyond the
report's 4 ns, so it was read by a query of the worst path through each
port group in the same setting (find_timing_paths): the estimate inputs
+4.532 ns in the base and +3.332 ns in the revision, est_ready +5.146 ns,
and the read port's inputs and outputs as the table gives them.

A first version of the class report took the crossings' logic as 4.77 ns
against 7.85 ns, because it took the launch clock's latency off the timer's
arrival, which a bound set with -ignore_clock_latency does not include. The
report now prints each worst path's logic from its launching pin, and the
figures above are from that rerun; the slacks did not change.

The full class reports, with each class's worst path, are in
build/grade/REVISION/RUN.CORNER/classes.txt, and every endpoint's class and
slack in endpoints.csv beside them.

Power
-----

``make grade-power``: sign-off's power group on smg_fix (SIGNOFF PARTIAL,
power PASS, 98.644 mW), and scripts/power_classes.py with each instance's
internal and switching power scaled by 12.207 / 10.172 and its leakage kept.
The SRAMs keep their assumed 6 mW.

.. code-block:: text

   class                      mW    cells  mW at 10.172 ns
   SRAMs as assumed        48.00        8            48.00
   SRAM views              10.10        8            12.10
   clock gates              5.64     1407             6.77
   clock buffers            8.28      375             9.94
   flip-flops              12.89     8834            15.47
   repair buffers           5.00     2742             6.00
   fill, taps, diodes       0.00   366124             0.00
   combinational            8.72    25166            10.47
   total                   98.64                    108.76

108.76 mW is an estimate. It takes the activity of each clk_core cycle as
it is at 12.207 ns, which holds for the Gram phases (2,704 cycles a set at
both periods, run 024) but not exactly for the register-port accesses, whose
clk_cfg stays at 25 ns. The clk_cfg logic is scaled too, which overstates
it. The SRAM views' power is an estimate of their own (typical view only).

Synthesis against the faster grade
----------------------------------

``make grade-synth`` synthesizes the RTL as the flow does, with
constraints/smg_func_fast.sdc in place of the functional constraints:

.. list-table::
   :header-rows: 1

   * - figure
     - at 12.207 ns (release 1.4)
     - at 10.172 ns
   * - cells
     - 33,238
     - 34,612 (+1,374)
   * - area with the SRAMs (um2)
     - 2,088,770
     - 2,093,148 (+4,378)
   * - synthesis's own worst path
     - lane term_qq, +0.175 ns
     - accumulator loop acc_valid to edge_i, 0.000 ns

Synthesis builds its adders for the clock it is given, so at 10.172 ns the
lanes' and the builder's sums get wider carry networks in place of ripple
chains. Its own estimate (ideal clocks, wires by fanout) then has every
path met and the accumulator loop as the limit, where a control register
(acc_valid) drives 41 loads through one inverter. This netlist was not
placed; it only sizes the plan's figures.

Release 1.4 unchanged
---------------------

The faster grade's constraints are read by no stage, and SDC_FILES names
the three released files, so ``make`` finds every stage up to date. A clean
clone of 2eb7a66 built by .ci/run (15 of 15 steps passed, 29 min) gave the
same DEFs as the released build, byte for byte:

.. code-block:: text

   08476c6f66f29eb6...  build/flow/final/smg.def
   b3cf533392b90cd9...  build/eco/final/smg.def
   06b72d39a4c7eee2...  build/fix/smg_fix/final/smg.def
   bc267b3cb4352706...  build/fix/smg_eco_fix/final/smg.def

Bad inputs
----------

All three fail as they must (``make grade-bad-inputs``):

.. code-block:: text

   Error: grade_timing.tcl, 60 grade_timing: 1 loaded nets have no parasitics, such as output149/X
   grade_classes: the paths' negative slack -476.822 ns is not the timer's -478.526 ns
   power_classes: parts do not add up to the total: {'instance': 'ANTENNA_1', ...

The first reads an extraction with the rd_set_ready net taken out, the
second a path list without its worst path, and the third a power table
whose first row's total was changed.

Not run
-------

- The typical corner, and the smg and smg_eco layouts of release 1.3, whose
  logic differs from the changed revisions only by the flag.
- Power from a workload simulated at 10.172 ns; the figure above is scaled.
- Placement or routing of the trial netlist.
- The SRAM paths rest on typical-only views, so their slack is an estimate
  at every corner.
