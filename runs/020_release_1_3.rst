Run 020: release 1.3, spare cells in the base
=============================================

Release 1.3 is release 1.2's design with 35 clusters of spare cells placed
in the base (plan, Spare cells), the tree sizing of run 019, a setup repair
of the failing paths' cells only, and complete hand-off packages. Both
revisions were built again from the spare stage on: tree, routing, fill,
views, and the I/O revision's ECO on the new base.

.. image:: 020_release_1_3.png
   :width: 600

Sign-off
--------

``signoff run signoff/smg.toml -j 7 --record`` and the same for smg_eco ran
side by side at 33336cd, with the views of both revisions committed there:

.. code-block:: text

   SIGNOFF PASS smg: 30 passed; not applicable: frozen, levels, faults, record
   figures: ... power_mw=98.637 setup_slack_ns=0.32707 hold_slack_ns=0.10065 ...
   SIGNOFF PASS smg_eco: 31 passed; not applicable: levels, faults, record
   figures: ... power_mw=98.633 setup_slack_ns=0.32707 hold_slack_ns=0.10065 ... eco_cell_share=0

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (runs 014, 015)
     - release 1.3 base
     - release 1.3 I/O revision
   * - power (mW)
     - 98.89
     - 98.64
     - 98.63
   * - worst setup, hold (ns)
     - +0.249, +0.078
     - +0.327, +0.101
     - +0.327, +0.101
   * - clk_core insertion, skew, own report (ns)
     - 3.404, 0.556
     - 3.346, 0.506
     - 3.346, 0.503
   * - clk_core skew over registers, sign-off (ns)
     - 0.530
     - 0.482
     - 0.480
   * - clock slew, sign-off, typical (ps)
     - not read
     - 132.6
     - not read
   * - static IR drop
     - 0.39%
     - 0.39% (7.10 mV)
     - 0.39% (7.10 mV)
   * - cells added, resized or moved by the ECO
     - 0
     - -
     - 0 of 38,590
   * - cell area (um2)
     - 486,962
     - 493,661
     - 493,661

Sign-off needed no entry for the spare cells: structure, equivalence, LVS,
the gate-level bench, the rtl comparison and DRC passed with them in the
netlist and layout. The revision's own checks (``make eco-checks``) passed
6 of 6 against the new base, with 0 cells changed, and its bad inputs failed
as they must. The replay package gave the revision's DEF byte for byte.

Project checks
--------------

.. code-block:: text

   check_floorplan PASS utilization    45.0% ... 45.10% with 5781 um2 of spare cells
   check_floorplan PASS scan_flops     8764 of the logic's 8764 flip-flops are scan flip-flops
   check_floorplan PASS spare_clusters 35 clusters (20 of units, 15 spread), planned 35; each complete and within its window
   check_floorplan PASS spare_reach    392 um from load_slew18194, limit 400 um
   check_floorplan PASS spare_inputs   every input on its cluster's tie cell
   scan-shift: 8834 flip-flops, 8764 in the chains, 70 spares outside them with every pin tied

``make bad-inputs`` shows the new checks failing: lane 7's cluster removed
(spare_clusters, missing: lane7), one sequencer spare's input open
(spare_inputs), and a spare list that puts one inverter a site away from the
layout (the final stage's spare check). ``make equiv`` proved the spare
stage's netlist equal to the RTL, and ``make activity`` passed on the RTL and
the routed netlist with the spares in it.

Release
-------

``signoff run --release`` at eaa3924, beside each other and beside a
``make signoff`` in a clean clone:

.. code-block:: text

   SIGNOFF PASS smg: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS smg_eco: 32 passed; not applicable: levels, faults

Release 1.2 (7b0b6c1, its documents after 4c791db) was rebuilt from its
commit in a separate clone with ``make all`` and gave its released clock
report (3.404 and 0.556 ns). Releases 1.1 and 1.0 were not rebuilt in this
run; run 017 rebuilt them.

``make signoff`` from a clean clone of eaa3924, with an empty build folder
and an empty HOME, at 6 threads beside the two release runs, took 98 min and
ended in SIGNOFF PASS for both configurations (31 and 32 passed) with the
README's figures: 98.64 and 98.63 mW, setup +0.327 ns, hold +0.101 ns,
sign-off skew 0.482 and 0.480 ns, cell area 493,661 um2. Its clock report
read 3.346 and 0.506 ns, as above. All of the project's checks ran in it,
and passed: bad inputs, equivalence, lane counts, four-state check, scan
shift, clock activity, views, and the revision's checks with the replay.
.ci/run passed its 12 steps on a clean clone of abf590d with HOME unset.
