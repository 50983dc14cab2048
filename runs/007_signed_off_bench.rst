Run 007: whole sign-off with the bench against the former survivors
===================================================================

``make all views scan-shift`` on 8 threads at 0894e1d in a clean clone with its
own build folder, then ``signoff run signoff/smg.toml -j 8``, without
``--record``, so that record compares the run with runs/signoff.csv of run 006.
The layout is run 006's: the same scripts and constraints; the commits since
changed the bench and design.json only.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed
   figures: bench_cycles_per_set=2704 synth_cells=33111 die_area_um2=4.8917e+06
   core_area_um2=4.8012e+06 cell_area_um2=4.7692e+05 wire_length_um=2.3887e+06 power_mw=112.42
   period_ns=12.207 setup_slack_ns=0.2552 hold_slack_ns=0.077498 timed_endpoints=49345
   SIGNOFF PASS smg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Line and branch coverage 100%, mutants caught 100% in both draws (run 006:
96.7% and 90%, three survivors). The own checks on this build: floorplan check
0 failed, clock report as in run 006, scan shift passed on all eight chains and
failed on the copy with chain 3 a flip-flop short, views written and checked.

The commits after 0894e1d move the implant spacing search into a script of its
own (the routed and final DEF stay byte for byte the same, compared on this
machine), add bad inputs, and add the pin order to the views; none changes an
input of sign-off.
