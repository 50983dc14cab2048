Run 028: release 1.5
====================

Release 1.5 is the base laid out from the final RTL (the core reset mark,
0d305cc) on the flow with run 027's changes, and the I/O revision made from
it by its script. The picture, a scaled copy of the final stage's
build/flow/final/smg.png, shows the routed base.

.. image:: 028_release_1_5.png
   :width: 600

Layout
------

The spare stage placed 35 clusters (20 of units, 15 spread), reach 396 um,
595 instances and 5,781 um2, and utilization is 44.99% without them and
45.11% with them at placement. The route stage read -0.168 ns setup and
+0.010 ns hold on the global routes after sizing the tree, so both repairs
ran. The global router ended with 3 tracks of overflow on 3 gcell edges, and
detailed routing with no violation.

.. code-block:: text

   route: leaf buffers sized to 0.446 ns, slew within 0.220 ns
   clock_report PASS clk_core   8664 pins  insertion mean 3.118 max 3.407 ns  skew 0.567 ns  (limits 3.50, 0.60)
   clock_report PASS clk_cfg     122 pins  insertion mean 0.919 max 0.924 ns  skew 0.011 ns  (limits 3.50, 0.60)
   eco: on global routes, setup 0.157 ns, hold 0.136 ns, 4 slew, capacitance or fanout violations
   check_eco PASS cells  ... 15 added (0 diodes), 9 resized, 0 moved (0 both), 0 removed, 0.06% of 5%

The I/O revision's script found one slew and two capacitance violations on
the global routes and repaired them with 15 buffers and 9 cells resized in
place.

Sign-off
--------

Full runs with --record, one a revision (about 57 minutes each, both at
once):

.. code-block:: text

   smg      SIGNOFF FAIL (not signed off): 29 passed; failed: crossings
            fail reset/rst_core_n: rst_core_n to u_cfg_bridge.reset_mark: stage 1 of 2 (u_cfg_bridge.reset_mark) must feed one flip-flop of its own clock and nothing else, ...
   smg_eco  SIGNOFF FAIL (not signed off): 30 passed; failed: crossings
   figures: power_mw=98.253 setup_slack_ns=0.29919 hold_slack_ns=0.1255 synth_cells=33750 (smg)
   figures: power_mw=98.258 setup_slack_ns=0.29919 hold_slack_ns=0.1255 eco_cell_share=0.00063146 (smg_eco)

The mark is set directly by rst_core_n and is not a synchronizer chain, so
the reset scheme did not take it. The configurations now list it as its own
crossing of scheme other, with its reason; ``--only crossings`` then passed 9
of 9 on the base. Every other check passed in both, the I/O revision's frozen
comparison among them (placement, pins, pin order, logic, clock tree, outline
and met5), with 0 cells moved and 102 nets rerouted.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - smg
     - smg_eco
   * - power (mW)
     - 98.25
     - 98.26
   * - setup / hold slack (ns)
     - +0.299 / +0.125
     - +0.299 / +0.125
   * - read port outputs, inputs (ns)
     - +4.246 (rd_set_ready), +4.001 (rd_addr[8]) against 4.9 / 5.5
     - +2.463 (rd_set_ready), +3.416 (rd_addr[8]) against 6.7 / 6.1
   * - estimate inputs (ns)
     - +4.549 (est_last) against 4.9
     - +3.349 (est_last) against 6.1
   * - clock skew, clock slew at tt
     - 0.543 ns, 147.4 ps
     - 0.542 ns, 147.4 ps
   * - IR drop
     - 0.39% (7.10 mV)
     - 0.39% (7.10 mV)
   * - mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - DRC violations
     - 0
     - 0

Project checks
--------------

On this layout: the floorplan check, ``make bad-inputs`` (every case failing
as it must), ``make equiv`` (equivalent), ``make xcheck``, ``make
bench-lanes`` (3,556 and 3,370 cycles a set at 6 and 7 lanes), ``make
scan-shift`` (8,770 flip-flops in 8 chains, every chain shifts), ``make
activity`` on the RTL and the routed netlist, the clock reports of both
revisions, ``make eco-checks`` and both revisions' views with their model
checks (659 arcs within 15 ps at each corner) and the I/O revision's replay.
The testbench passed 12 of 12 runs in both simulators at 12.207 and 10.172 ns
on the final RTL (run 026).

Release
-------

The release commit is e973d60. It differs from the build above only in a
comment of the constraints and in documents, and a clean clone of it,
built with an empty build folder and HOME unset, gave both final DEFs with
the same sha256 (79e6d4e9... for the base, 8d13a2c6... for the I/O
revision).

``signoff run --release`` at e973d60, on that build, each with its own
--out:

.. code-block:: text

   PASS  crossings    9 of 9 items passed
   PASS  drc          3 of 3 items passed, 3496 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS smg: 31 passed; not applicable: frozen, levels, faults
   PASS  frozen       8 of 8 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS smg_eco: 32 passed; not applicable: levels, faults

``make signoff`` from the clean clone of e973d60 (every result built there,
the project's checks, then both full sign-off runs) was run with HOME unset.
Every project check passed, and every sign-off check but one:

.. code-block:: text

   ERROR lvs          5 of 6 items passed, 1307 s
           error run: magic exited with -11: Switching to BOX tool.; see .../signoff/smg/lvs/extract.log
   SIGNOFF FAIL smg (not signed off): 30 passed; failed: lvs; not applicable: frozen, levels, faults
   SIGNOFF FAIL smg_eco (not signed off): 31 passed; failed: lvs; not applicable: levels, faults

The layout extractor that the LVS check runs crashed right after reading its
startup file, in both runs, with HOME unset; the earlier runs with HOME set
had passed LVS on the same layouts. The LVS check alone (``--only lvs``, its
own --out) was run again in the same clone and build with HOME set to an
empty folder:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 879 s      (smg)
   PASS  lvs          11 of 11 items passed             (smg_eco)

So ``make signoff`` from a clean clone did not itself end in SIGNOFF PASS. Its
runs passed every other check, and LVS passed separately. The whole target
was not run again with HOME set, for want of time. CI sets HOME to a new
folder when it is unset, and .ci/run passed 13 of 13 steps on a clean clone
of e973d60 with HOME unset (48 minutes).

