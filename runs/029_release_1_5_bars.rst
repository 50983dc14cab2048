Run 029: release 1.5 bars, handshake bench and mark path
========================================================

Run 028 left one release bar unmet: ``make signoff`` from a clean clone with
HOME unset failed LVS, because the layout extractor crashed at startup. This
run gives the sign-off target its own home folder, moves the items that both
sign-off configurations shared into one file, brings the design review's
directed handshake sweep into the repository as a bench, adds a check of the
core reset mark's path on both layouts, and runs both release bars again.
The layouts are run 028's: every clean build in this run gave the same final
DEFs (sha256 79e6d4e9... for the base, 8d13a2c6... for the I/O revision). The
picture is a scaled copy of the clean clone's build/flow/final/smg.png.

.. image:: 029_release_1_5_bars.png
   :width: 600

Changes
-------

- signoff/smg_common.toml holds the macros, crossings, SRAM pin entry, power
  note and scan entry, which smg.toml and smg_eco.toml had carried word for
  word. Both include it beside their own limits. A crossings-only run of each
  read the shared entries (the three listed crossings named, 1 of 1 passed).
- The Makefile's sign-off recipe sets HOME to build/home when HOME is unset or
  not writable, as the CI script does.
- ``make bench-handshake`` runs tests/smg_handshake_tb.sv in 72 runs, and
  ``make bench-handshake-verilator`` the same list in the other simulator.
- ``make views-REV`` now also runs the mark path check of that revision.

Handshake bench
---------------

The bench drives the RTL's bridge, register block and reset synchronizers
(unmodified) with a stand-in synchronizer whose first flop takes either value
of an input that changed within 0.5 ns of the edge. The mark's own release
within 0.5 ns of a clearing edge is forced to settle at a random value up to
0.8 clk_cfg periods later. Six cases run at six clock pairs (12.207/25,
10.172/25, 10/100, 200/25, 20/100 and 40/50 ns) in functional and test mode,
with 0 to 8 ns on the reset pin's two paths and, in functional mode, 0 or
10 ns on each crossing between the blocks.

.. code-block:: text

   PASS issue-12.207-25-functional-3-8   0.7 s  trials 200 bad 0 executions 424 ... meta 100 mark 0 errors 0
   all runs 15.8 s at 3 jobs
   72 passed, 0 failed
   ERROR: tests/smg_handshake_tb.sv:202: request 2 carried out twice in core reset epoch 5
   handshake_no_sample_rule: fails, as it must
   ERROR: tests/smg_handshake_tb.sv:202: request 197 carried out twice in core reset epoch 100
   handshake_test_mode_mark_path: fails, a listed miss

Over the 72 runs there were 19,200 trials, 30,227 executions, 2,453
metastable synchronizer samples and 1,816 forced mark settles, with 0
errors. The other simulator passed the same 72 runs. Built against the RTL
of 490ae38, before the mark (the bench's SMG_NO_RESET_MARK define, in runs
made by hand outside the make targets), the issue case failed at 12.207/25, 10.172/25,
10/100 and 20/100 (5 to 18 bad trials of 200, CODE5 read back with the
written value) and passed at 200/25 and 40/50.

The bench found one more weakness. In test mode the core leaves reset with
its pin. If the mark's set reaches the core's synchronizer later than the
core's first clk_core edge after the release, the core reads the mark clear
for a cycle and carries a request out twice in one epoch. With 8 ns from the
pin to the mark and 10 ns from the mark to the core, against a 10 ns reset,
33 of 400 trials failed. The run stays in the target as a listed miss, which
must fail, and the test-mode runs of the list keep the crossings at zero
delay.

Mark path
---------

The constraints bound rst_core_n to the mark's set pin, and the flow and
sign-off leave the set-to-output arc untimed. The new check turns set and
clear arcs on and times rst_core_n through the mark to the core's
synchronizer against the reset pins' 10 ns bound, on each revision's
extracted parasitics:

.. code-block:: text

   mark_path: PASS ss_100C_1v60 arrival 2.640 ns, required 9.624 ns, slack 6.985 ns
   mark_path: PASS ff_n40C_1v95 arrival 0.804 ns, required 9.912 ns, slack 9.107 ns
   mark_path: FAIL ss_100C_1v60 arrival 2.640 ns, required 1.624 ns, slack -1.015 ns   (2 ns bound, must fail)

Both revisions gave the same figures. With set arcs left off, the check
finds no path and fails. So the layout's path is 2.64 ns against the 10 ns
that the test-mode case allows, but no constraint holds the flow to it.

Release bars
------------

``signoff run --release`` at b4039cc, on the main build, each with its own
--out (about 60 minutes, both at once):

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 2453 s
   PASS  drc          3 of 3 items passed, 3488 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS smg: 31 passed; not applicable: frozen, levels, faults
   PASS  lvs          11 of 11 items passed, 2501 s
   PASS  drc          3 of 3 items passed, 3706 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS smg_eco: 32 passed; not applicable: levels, faults

The figures equal run 028's: power 98.25 and 98.26 mW, setup +0.299 ns, hold
+0.125 ns, skew 0.543 and 0.542 ns, IR drop 0.39%.

A first ``make signoff`` from a clean clone of b4039cc, with HOME unset, ran
beside those two runs. It built every result and passed every project check,
and set HOME to its build folder as intended. Its sign-off runs were stopped
six minutes in, because four sign-off runs at once had left 4 GB of the
48 GB free.

``make signoff`` from a clean clone of ceffdbb, with an empty build folder
and HOME unset, took 79 minutes. It rebuilt every result from synthesis, gave
both final DEFs with the sha256 above, ran every project check (the
handshake bench and both revisions' mark path checks among them), set HOME
to build/home and ran both full sign-off runs:

.. code-block:: text

   signoff: HOME set to /work/rel15c/build/home
   PASS  lvs          11 of 11 items passed, 2127 s
   PASS  drc          3 of 3 items passed, 3176 s
   smg: SIGNOFF PASS smg: 31 passed; not applicable: frozen, levels, faults
   smg_eco: SIGNOFF PASS smg_eco: 32 passed; not applicable: levels, faults

``signoff run --release`` at ceffdbb in that clone, on its build, each with
its own --out (about 47 minutes, both at once):

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1586 s
   PASS  drc          3 of 3 items passed, 2592 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS smg: 31 passed; not applicable: frozen, levels, faults
   PASS  frozen       8 of 8 items passed, 548 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS smg_eco: 32 passed; not applicable: levels, faults

So release 1.5 is ceffdbb, with both bars met there. It differs from e973d60,
where run 028 ran the release bars, in the Makefile, the sign-off
configurations' shared file, the two new checks, CI and documents. The RTL,
constraints and layout scripts are the same.

.ci/run passed 14 of 14 steps on another clean clone of ceffdbb with HOME
unset, in 49 minutes, beside the clean-clone build.
