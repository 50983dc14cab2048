Run 011: power of release 1.0, by class
=======================================

``make all`` at 8d2a100 (release 1.0's layout, run 008's figures), then
``signoff run signoff/smg.toml --only power,ir --out build/so_power0``. The
table sums sign-off's per-instance power table (``power/instances.tsv``) with
``scripts/power_classes.py``. Typical corner, the testbench's sustained workload
(five sets of K = 16 back to back, 15,008 clk_core cycles, 183.2 us), activity
from a run without cell delays.

.. code-block:: text

   class                      mW    cells
   SRAMs as assumed        48.00        8
   SRAM views              20.49        8
   clock gates              2.47     1011
   clock buffers           11.11      473
   flip-flops              15.82     8696
   repair buffers           5.51     3156
   fill, taps, diodes       0.00   369216
   combinational            8.74    24553
   total                  112.14

   PASS  power        4 of 4 items passed, 164 s
   figures: power_mw 112.138, clock_power_mw 13.579, macro_power_mw 68.493, ir_drop_pct 0.431

Where the power goes
--------------------

- The SRAM views charge a fixed energy at each edge of each clock pin, selected
  or not. In the workload's activity the output buffers' chip select is low in
  10% (lag 1) to 16% (lag 0) of the cycles and the banks' in 90% (port 0) and
  82% (port 1), but every pin ran every cycle: 20.5 mW, of which about 8.4 mW
  is idle edges.
- A free-running scan flip-flop costs 3.5 to 9 uW, nearly all at its clock pin,
  and a gated one 0.1 to 0.6 uW. The lanes' 2,100 pipeline and accumulator
  registers ran every cycle (about 10 mW), though a lane does useful work in
  67% of the workload's lane cycles: columns past K-1 and the builds and gaps
  between Gram phases are idle.
- Of the clock buffers, 120 taps (clkbuf_16) drew 4.5 mW and 317 leaf buffers
  (clkbuf_8) 5.1 mW, about half of it their own internal power.
- 2,805 of the 3,156 repair buffers (those named rebuffer) came from the
  timing-driven global placement, which repairs under ideal clocks and keeps
  what it adds (2,981 buffers and 17,751 um2 after placement); the repair
  after placement added 154.

These findings are the reason for release 1.1's plan (Power section) and its
RTL and tree changes.
