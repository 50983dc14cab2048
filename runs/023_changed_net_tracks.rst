Run 023: routing tracks along the changed nets
==============================================

The metal-only change's congestion report holds only the base's old
markers, because the incremental global route of eco/smg_fix.tcl stores
none of its own (design review, Metal-only change review, row 12). Nothing
in the flow judged how crowded the 32 rerouted nets' paths are. This run
adds that judgement as a check on the routed layouts of release 1.4, which
are unchanged (8dcc1fe). The layout picture of the change is run 021's.

The check
---------

``make tracks-fix`` runs scripts/check_fix_tracks.py on each changed
revision's DEF and its list of changed nets. For every gcell edge that a
changed net crosses in its layer's direction, it takes the width of the
edge's gcell that all crossing wires occupy, by layer. A default wire takes
one track pitch, a power stripe or a clock wire with its non-default rule
takes its width and spacing. Power wires are taken off the edge as the
global router takes them off its capacity, and the signal wires' share of
what is left is held to the router's own capacity, 1 less the flow's layer
adjustment (met1 75%, met2 70%, met3 95%, met4 90%). The check fails on any
edge above it, on a changed net without wires, and on a route of the DEF
that it cannot parse. It runs in ``make fix-checks`` and so in
CI.

Results
-------

.. code-block:: text

   check_fix_tracks PASS tracks 1060 gcell edges crossed by 32 changed nets, worst 84% (_01491_ on met4)   smg_fix
   check_fix_tracks PASS tracks 1030 gcell edges crossed by 32 changed nets, worst 84% (_01491_ on met4)   smg_eco_fix

The worst edge of each layer is the same in both revisions:

.. list-table::
   :header-rows: 1

   * - layer
     - capacity
     - worst edge, changed net
     - where (um)
     - same edge in 1.3
   * - met1
     - 75%
     - 74%, spare_sequencer1_high
     - 1614.6, 493.4
     - 74%
   * - met2
     - 70%
     - 67%, u_regs.read_value_4 and net20463
     - 44.9, 269.1 and 2549.6, 1359.3
     - no 1.3 net crosses the first; 60%
   * - met3
     - 95%
     - 69%, _01491_
     - 138.0, 424.4
     - 70%
   * - met4
     - 90%
     - 84%, _01491_
     - 134.6, 420.9
     - 84%

The 1.3 column comes from the same script on the base's
build/flow/final/smg.def, given the 17 changed nets that exist in 1.3 and
``--edges`` to list every edge, joined by place with the smg_fix list:

.. code-block:: sh

   while read net; do grep -q -F -- "    - $net " build/flow/final/smg.def && echo "$net"; done \
       < build/fix/smg_fix/final/reports/changed_nets.txt > nets_1_3.txt
   python3 scripts/check_fix_tracks.py build/flow/final/smg.def nets_1_3.txt flow/settings.tcl $TECH_LEF \
       --report tracks_1_3.txt --edges tracks_1_3_edges.txt

Of the 1,060 edges of smg_fix, 191 are crossed by a net in 1.3 as well. The
tightest edges lie on nets that the change only extended, the STATUS decode
net in the register block and the sequencer cluster's tie net, and they read
the same in 1.3. The flag's own chain across the die (unheld_access_0 to
unheld_access_6) takes at most 62% on met3 and 63% on met4. The largest rise
on a shared edge is 13 points, beside the flag at the read port (met2 at
2549.6, 1366.2 um, from 40% to 53%).

Bad inputs
----------

``make fix-bad-inputs`` now also runs:

.. code-block:: text

   fix_tracks_filled: 7 met4 wires from 919.2 to 1363.1 um in the gcell column at 2566.8 um
   check_fix_tracks FAIL tracks 64 edges above the router's capacity, worst 93% on met4 at 2570.2 1359.3 um (unheld_access_0)
   check_fix_tracks FAIL 1 changed nets have no wire: unheld_access_spare

The first copies the smg_fix DEF with a net that fills every met4 track of
the gcell column along unheld_access_0's longest wire. The second lists a
net that the layout does not have.

What failed on the way
----------------------

Two earlier forms of the measure failed on the released layouts, and were
changed after we read the edges that they flagged:

- Counting every wire inside a gcell flagged 108 gcells, most of them at 90
  to 100% on met1 and met2 beside the cells' pins, where short jogs take
  tracks that no wire crosses the gcell on. The global router counts only
  wires that cross a gcell edge, and so does the check now.
- Counting the nearest track of each crossing wire flagged 4 edges. On met4
  the router had laid the STATUS decode's neighbours 0.69 um apart, off the
  0.92 um tracks, so each of them was counted as a whole track and a wire
  midway between two tracks as two (8 of 8 tracks). On met1 the power rails
  were counted as signal wires (80% against 75%). The check now takes the
  union of the wires' widths and takes power wires off the capacity, as the
  global router does.

Limits
------

The check does not count vias, pin shapes, cell or macro obstructions, or
wires that run against their layer's direction, and its capacity is the
global router's, which the detailed router can exceed. It judges the routed
layout after the fact. The change's script still judges timing on global
routes, where two of the changed nets had no global route and were timed
without wire load (row 12). Sign-off's timing of the routed layouts passed
(run 022).
