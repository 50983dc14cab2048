Run 022: release 1.4, the metal-only change signed off
======================================================

Release 1.4 is release 1.3's two revisions unchanged (smg and smg_eco) and
the same two with the metal-only change of run 021 (smg_fix and smg_eco_fix),
which adds STATUS bit 4, unheld_access (plan, Metal-only change).

.. image:: 021_metal_only_change.png
   :width: 600

Frozen base
-----------

The base flow and its scripts are 1.3's. A clean clone of eaa3924 (release
1.3), built with ``make all eco`` at 4 threads, and this repository's build at
8 threads gave the same DEFs byte for byte:

.. code-block:: text

   build/flow/final/smg.def  sha256 08476c6f66f29eb6...  (base, both builds)
   build/eco/final/smg.def   sha256 b3cf533392b90cd9...  (I/O revision, both builds)

The change's RTL, model and testbench are patches in eco/fix, applied to
copies under build/fix/src. The base's rtl/, model/, tb/, flow/ and
constraints/ are unchanged since 1.3.

Sign-off
--------

``signoff run signoff/smg_fix.toml --record`` and the same for smg_eco_fix
ran side by side at 2ff79b2:

.. code-block:: text

   SIGNOFF PASS smg_fix: 31 passed; not applicable: levels, faults, record
   figures: ... power_mw=98.644 setup_slack_ns=0.32707 hold_slack_ns=0.10075 ... eco_cells_changed=0
   SIGNOFF PASS smg_eco_fix: 31 passed; not applicable: levels, faults, record
   figures: ... power_mw=98.64 setup_slack_ns=0.32707 hold_slack_ns=0.10075 ... eco_cells_changed=0
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 1 changes

.. list-table::
   :header-rows: 1

   * - figure
     - smg (run 020)
     - smg_fix
     - smg_eco (run 020)
     - smg_eco_fix
   * - power (mW)
     - 98.64
     - 98.64
     - 98.63
     - 98.64
   * - worst setup, hold (ns)
     - +0.327, +0.101
     - +0.327, +0.101
     - +0.327, +0.101
     - +0.327, +0.101
   * - clk_core insertion, skew, own report (ns)
     - 3.346, 0.506
     - 3.346, 0.503
     - 3.346, 0.503
     - 3.346, 0.501
   * - clk_core skew, sign-off (ns)
     - 0.482
     - 0.480
     - 0.480
     - 0.477
   * - clock slew, sign-off, typical (ps)
     - 132.6
     - 132.6
     - not read
     - 132.6
   * - static IR drop
     - 0.39%
     - 0.39%
     - 0.39%
     - 0.39%
   * - cells added, removed, resized, moved
     - -
     - 0, 0, 0, 0
     - 0 (I/O ECO)
     - 0, 0, 0, 0
   * - nets rerouted (sign-off)
     - -
     - 32
     - -
     - 32
   * - flag to STATUS bit 4, setup slack (ns)
     - -
     - +5.43
     - -
     - +5.42

Equivalence with the change's synthesized RTL, the rtl comparison with the
patched RTL, the gate-level bench, DRC and LVS passed on both. Sign-off's
mutant draw (51 mutants) took none from the change's lines. The change's
testbench was run by hand on faulty copies of the flag's RTL and model, and
failed on each (run 021, Testbench against faults).

Project checks
--------------

``make fix-checks`` on both changed revisions:

.. code-block:: text

   check_floorplan PASS spare_used  14 used spares on their listed cells, places and orientations; no other spare connected
   check_floorplan: 0 failed, 1 not judged
   scan-shift: 8834 flip-flops, 8765 in the chains, 69 spares outside them with every pin tied and 1 used in them
   chain 6 length 1236 compared 1301 mismatches 0 unknown 0 PASS
   activity: ungated u_read_port.unheld_access (spare_readeast_sdfrtp_1_0), 15008 edges of 15008
   design: XCHECK PASS (exit 0)

The item not judged is the spare cells' 400 um reach, a placement figure,
which reads 402 um on the routed layouts. The bad inputs fail as they must:
a used spare moved (spare_used), a used spare left off the list
(spare_used, spare_inputs, spare_outputs), the flag left out of its chain
(chain 6 shifts as 1,235) and the flag on a gated clock (the activity test's
ungated rule). ``make views-smg_fix`` and ``make views-smg_eco_fix`` replayed
each package from a bare copy to the changed DEF byte for byte, and the copy
without constraints/smg_common.sdc failed. .ci/run passed its 14 steps on a
clean clone of 2ff79b2 with HOME unset.

Release
-------

``signoff run --release`` at 8dcc1fe, the changed revisions first, two at a
time:

.. code-block:: text

   SIGNOFF PASS smg_fix: 32 passed; not applicable: levels, faults
   SIGNOFF PASS smg_eco_fix: 32 passed; not applicable: levels, faults
   SIGNOFF FAIL smg (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, faults
   SIGNOFF FAIL smg_eco (not signed off): 31 passed; failed: rebuilt; not applicable: levels, faults
           error run: rebuilt.built: there is no file build/views/smg/*.lef

The two unchanged revisions' release runs failed only their rebuilt check,
because this checkout had not built their views (make views and make
views-smg_eco). After building them, both runs were started again but were
stopped unfinished at the end of that session. They were run again, side by
side, in the clean clone of 8dcc1fe below, whose build held every view:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   SIGNOFF PASS smg: 31 passed; not applicable: frozen, levels, faults
   figures: ... power_mw=98.637 setup_slack_ns=0.32707 hold_slack_ns=0.10065 ...
   PASS  rebuilt      6 of 6 items passed
   SIGNOFF PASS smg_eco: 32 passed; not applicable: levels, faults
   figures: ... power_mw=98.633 setup_slack_ns=0.32707 hold_slack_ns=0.10065 ... eco_cell_share=0

Release 1.4's bars are met for all four configurations at 8dcc1fe.

``make signoff`` in a clean clone of 8dcc1fe, with an empty build folder and
an empty HOME, at 6 threads, built every level, ran every project check and
started the four sign-off runs. Beside the first release runs, three sign-off
runs at once ran the machine out of memory (the kernel killed a DRC process)
and the session's restart stopped the rest. A second ``make signoff`` in the
same clone found the builds up to date, ran the project's checks again, and
gave:

.. code-block:: text

   smg: SIGNOFF PASS smg: 31 passed; not applicable: frozen, levels, faults
   smg_eco: SIGNOFF PASS smg_eco: 32 passed; not applicable: levels, faults
   smg_fix: SIGNOFF PASS smg_fix: 32 passed; not applicable: levels, faults
   smg_eco_fix: SIGNOFF PASS smg_eco_fix: 32 passed; not applicable: levels, faults

Every project check passed in both: bad inputs, equivalence, lane counts, the
four-state check, scan shift, clock activity, the views of all four
revisions with both replays, the I/O revision's checks, and the change's
bench, clock reports and checks.
