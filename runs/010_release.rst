Run 010: release 1.0 of both revisions
======================================

``signoff run signoff/smg.toml -j 7 --release`` and ``signoff run
signoff/smg_eco.toml -j 7 --release`` at 378d91d, each in a clean clone with
its own build folder holding the layouts of runs 008 and 009 (378d91d changed
only documents, run records and runs/signoff.csv after 4ff15e5). Both ended in
SIGNOFF PASS with nothing open, and each compared its figures with the rows
that runs 008 and 009 recorded. Neither opened an item that the whole runs
had passed, so nothing was changed for the release bars.

.. code-block:: text

   signoff 1.6d: smg (block, sky130hd)
   PASS  rebuilt      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS smg: 31 passed; not applicable: frozen, levels, faults

   signoff 1.6d: smg_eco (block, sky130hd)
   PASS  rebuilt      6 of 6 items passed
   PASS  frozen       8 of 8 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS smg_eco: 32 passed; not applicable: levels, faults

The base's layout before the die moved to the origin (run 007's, at 9f36268)
also passed ``--release`` once, with the same figures as run 006.

No project fault ([[fault]]) is listed, so the faults check had nothing to
judge in either run.

In the build of these runs, ``make all views views-smg_eco eco-checks`` ran at
4ff15e5 and passed: the floorplan check, clock reports, views with their model
check and bad cases, and the revision's own checks with their bad inputs. The
other own checks of ``make signoff`` (bad inputs of the flow, equivalence of
the placed netlist, bench at 6 and 7 lanes, four-state reset check, scan
shift) ran in the CI script on a clean clone of 378d91d with an empty HOME:
11 steps passed, none failed, in 7 min 50 s.

``make signoff THREADS=8`` then ran from a clean clone of bd6b9d6 (the release
commit plus this record) with an empty build folder, from synthesis on, in
45 min. It built the same layouts (clock report clk_core 3.214 ns and
0.510 ns, clk_cfg 0.900 ns and 0.008 ns), passed every own check and their
bad inputs, and ended in SIGNOFF PASS for smg (31 passed) and smg_eco (32
passed), each with its recorded figures compared:

.. code-block:: text

   PASS  record       16 of 16 items passed
   SIGNOFF PASS smg: 31 passed; not applicable: frozen, levels, faults
   PASS  record       17 of 17 items passed
   SIGNOFF PASS smg_eco: 32 passed; not applicable: levels, faults

