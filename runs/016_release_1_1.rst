Run 016: release 1.1, release bars and a clean rebuild
======================================================

Release bars
------------

``signoff run signoff/smg.toml --release`` in the main checkout and
``signoff run signoff/smg_eco.toml --release`` in a clone, on run 014's and
run 015's layouts, at c285d5d, then again at 4481945, which adds this record
and the pending list of the four mutant survivors. The layouts are the same,
since only documents and signoff/pending changed. Both times:

.. code-block:: text

   PASS  record       16 of 16 items passed
   SIGNOFF PASS smg: 31 passed; not applicable: frozen, levels, faults
   PASS  record       17 of 17 items passed
   SIGNOFF PASS smg_eco: 32 passed; not applicable: levels, faults

With the four own rows in signoff/pending, a trial ``--release`` of the base
also ended in SIGNOFF PASS: sign-off counts only rows under its own checks as
open, and its mutant check passes.

Clean rebuild
-------------

``make signoff`` at c285d5d in a fresh clone, with an empty build folder and
an empty HOME, took 43 min. It rebuilt both layouts from synthesis, ran the
project's own checks (floorplan check, bad inputs, equivalence, the lane
counts, the four-state reset check, scan shift through every chain, views
with the model check, the revision's checks and their bad inputs), all of
which passed, and then both sign-off configurations:

.. code-block:: text

   clock_report PASS clk_core   8661 pins  insertion mean 3.140 max 3.404 ns  skew 0.556 ns  (limits 3.50, 0.60)
   check_eco: 0 failed of 6
   SIGNOFF PASS smg: 31 passed; not applicable: frozen, levels, faults
   figures: synth_cells=33230 cell_area_um2=4.8696e+05 power_mw=98.891 setup_slack_ns=0.24884 hold_slack_ns=0.07798 exceptions=15
   SIGNOFF PASS smg_eco: 32 passed; not applicable: levels, faults
   figures: power_mw=98.888 setup_slack_ns=0.24884 hold_slack_ns=0.07798 exceptions=15 eco_cell_share=0

The figures equal runs 014 and 015 and the README's. A local run of the
landing checks (.ci/run) on a clean clone of c285d5d with an empty HOME passed
its 11 steps in 13 min, and again at 4481945.
