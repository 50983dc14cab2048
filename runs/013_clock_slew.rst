Run 013: first sign-off of release 1.1, clock-pin slew over the limit
=====================================================================

``make all eco-checks views views-smg_eco`` at 25ea929 (trial 19 of run 012:
4x leaf buffers over up to 14 registers, gates over up to 10), then
``signoff run signoff/smg.toml --record`` and the revision's configuration in
a clone of its own. Both runs were stopped once the failure below was in,
during DRC; 25 checks of the base had passed by then.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 492 s
           fail slew/func/tt_025C_1v80: 192.12 ps (at most 150), u_sequencer.last_pipe[8]$_DFF_PP0_/CLK; 453 of 8764 pins over
           fail slew/shift/tt_025C_1v80: 192.12 ps (at most 150), u_sequencer.last_pipe[8]$_DFF_PP0_/CLK; 453 of 8764 pins over
   PASS  slack        48 of 48 items passed, 292 s
   PASS  power        4 of 4 items passed, 561 s
   PASS  mutants      2 of 2 items passed, 627 s
   PASS  ir           2 of 2 items passed, 631 s

Sign-off holds every register clock pin to 150 ps of slew at the typical
corner. The project's clock report judges insertion and skew only, so the
trials of run 012 never saw it. Timed in OpenROAD at the typical corner on a
second build of the same tree (it differed only in the route stage's npc.2
search), the pins over 150 ps sat under 4x leaf buffers over 13 or 14
registers (up to 201 ps) and under gate copies over 8 to 10 registers (up to
174 ps); smaller groups stayed under 160 ps.

The fix (8473c5b) returns to release 1.0's leaf size and gate load: 8x leaf
buffers over up to 14 registers and gates over up to six. The route stage's
tap and spoke sizing then held the tree at 3.404 ns and 0.556 ns (trial 20,
run 014's layout).

Power of this layout was 95.20 mW, against 98.89 mW after the fix:

.. code-block:: text

   class                 run 013 (mW)  run 014 (mW)
   SRAMs as assumed             48.00         48.00
   SRAM views                   10.08         10.10
   clock gates                   4.19          5.64
   clock buffers                 6.41          8.69
   flip-flops                   12.87         12.88
   repair buffers                5.03          4.91
   combinational                 8.62          8.67
   total                        95.20         98.89
