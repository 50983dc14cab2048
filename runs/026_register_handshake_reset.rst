Run 026: the register handshake across a short core reset
==========================================================

The testbench's core_reset_cfg run now sweeps core resets of just over one
clk_core period, asserted at five points of a cycle, around a write of CODE5,
and reads the register back. A write whose cfg_ack rises within two clk_cfg
edges of the fall must read 0 (it completed with the access made before the
reset, which the reset cleared), and a later one must read the written value.
We ran it on the RTL of release 1.4 with STATUS bit 4 (commit 490ae38), then
on the mended RTL (27efec1). No layout is part of this run.

The failure
-----------

On 490ae38 the run failed in both simulators at both periods. The other 11
runs passed. At 12.207 ns, in Verilator:

.. code-block:: text

   %Error: smg_tb.sv:1702: Assertion failed in smg_tb.short_reset_after_write: CODE5 reads a598b541 after a write of a598b541 that completed at clk_cfg edge 2 after a core reset, expected 0
   writes met by a short core reset: 81 completed within two clk_cfg edges, 34 later
   core_reset_cfg: 2 error(s) at 154.5 us

At 10.172 ns there were 10 errors of the same kind, in Verilator and in the
simulator alike.

The register port saw a core reset only through a two-flop synchronizer of
the rst_core_n pin, so it completed on the acknowledge from before the reset
and dropped its request level only then. The core, cleared by the reset, took
the level that was still high as a new request and wrote CODE5 again. A reset
that falls between two clk_cfg edges was not seen by the port at all.

The mend
--------

The first form (27efec1) gave the core a ready level, cleared by its reset,
which the register port sampled in place of the pin and answered with a
level of its own. It passed the bench, but the design review's directed
sweep found a double execution after a second core reset soon after the
first, or a core reset soon after a register port reset: the answer was
still high from the earlier reset, so the core took it as fresh (275 of 1,650
trials at 81.92/40 MHz, 6,803 of 26,400 at 100/10 MHz).

The final form (0d305cc) has a core reset mark in clk_cfg instead.
rst_core_n sets it at once, however short the reset. The register port
clears it only with no request open, and only from a sample of its own
synchronized copy (the core-in-reset flag) taken after its last clear and
after its own reset. While the flag shows the mark it starts and completes
nothing and withdraws an open request. The core reads the mark through its
own synchronizer and carries out no request until that copy reads clear
(plan, Clocks, resets and crossings; interface specification, Resets).

Results
-------

.. list-table:: Bench runs passed, of 12
   :header-rows: 1

   * - RTL
     - Verilator, 12.207 ns
     - Verilator, 10.172 ns
     - simulator, 12.207 ns
     - simulator, 10.172 ns
   * - 490ae38 (before)
     - 11, core_reset_cfg fails
     - core_reset_cfg fails
     - core_reset_cfg fails
     - core_reset_cfg fails
   * - 27efec1 (first form)
     - 12
     - 12
     - 12
     - 12
   * - 0d305cc (final form)
     - 12
     - 12
     - 12
     - 12

Only core_reset_cfg was run on 490ae38 at 10.172 ns and in the simulator. On
the mended RTL the sweep met both outcomes, as the run requires:

.. code-block:: text

   writes met by a short core reset: 90 completed within two clk_cfg edges, 35 later    (12.207 ns)
   writes met by a short core reset: 89 completed within two clk_cfg edges, 41 later    (10.172 ns)

The bench runs clk_cfg at 40 MHz only. The directed sweep that the review
wrote drives the bridge and the register block alone, with a model of the
synchronizers' first flop that takes the old or the new value at random when
its input changes within a window of the edge, and counts every access that
the core carries out against the host's open request. It is not part of the
repository. On the final form every sweep ended with 0 errors:

.. list-table:: Directed sweep on the final form
   :header-rows: 1

   * - case
     - clocks (clk_core / clk_cfg, MHz)
     - trials
   * - second core reset of 10 ns at each delay after the core takes requests again
     - 81.92 / 40, functional and test mode, with and without the model
     - 1,650 each
   * - the same
     - 100 / 10, functional and test mode
     - 26,400 each
   * - core reset of 10 ns after a 50 ns register port reset
     - 81.92 / 40 both modes, 100 / 10
     - 327 to 1,355 writes
   * - single core reset at every offset in a write
     - 81.92 / 40 (17.5 ns), 81.92 / 10 (110 ns), 100 / 10 (10 ns), 5 / 40
     - 248 to 1,750
   * - random requests and legal resets of either domain
     - eight ratios from 5 / 40 to 100 / 10, both modes
     - about 300 requests each
   * - power-up, both release orders
     - 81.92 / 40, 5 / 40, 100 / 10 in test mode
     - 400 each

With the first form the second-reset sweep failed as above. With the mark but
without the rule that a clear is taken only from a sample after the last
clear, it failed at 81.92/40 MHz with 324 errors: the bridge cleared the mark
of the second reset from the flag's sample of the first, started on a stale
clear flag, withdrew after the core had written, and wrote again.

The register port's own reset is not mended in the same way. A request that
the core has already sampled can still be carried out after a short rst_cfg_n
pulse with a slow clk_core, so the interface specification holds rst_cfg_n low
for four clk_core periods.
