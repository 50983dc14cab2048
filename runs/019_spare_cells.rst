Run 019: spare cells, their first placement and the clock tree sizing
=====================================================================

Release 1.3 adds 35 clusters of spare cells to the base (plan, Spare cells).
The spare stage (``make spares``) runs after placement, puts each cluster at
the free window nearest its target and legalizes the logic around the fixed
clusters. The tree, the routing and the revision are then built again. The
RTL, constraints, outline, macros, pins and grid are release 1.2's. All
builds are ``make all`` at 8 threads. Release 1.2's figures come from a
rebuild of 7b0b6c1 in a separate clone.

.. image:: 019_spare_cells.png
   :width: 600

The picture shows the spare stage's layout with the other cells taken out:
the 35 clusters beside the eight SRAMs.

First placement
---------------

On the first placement (143e8dd) the stage placed 20 clusters at the units
and 15 spread ones, 595 instances and 5,781 um2, and moved 402 cells of the
logic by at most 13.7 um. Three logic cells were parted from spares for
npc.2.

.. code-block:: text

   spare_clusters 35
   spare_cells 560
   spare_ties 35
   spare_share_of_instances_pct 1.66
   spare_share_of_cell_area_pct 1.28
   spare_reach_um 393
   utilization_pct 44.98
   utilization_with_spares_pct 45.10

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (7b0b6c1)
     - first placement (143e8dd)
   * - global route overflow
     - 3 tracks on 3 edges
     - 4 tracks on 4 edges
   * - global route wire length
     - 3,281,167 um
     - 3,294,001 um (+0.4%)
   * - die above 100% of routable capacity
     - 0.5%
     - 0.7%
   * - setup on global routes before repair, slow
     - +0.097 ns
     - -0.117 ns
   * - final stage setup slow, hold fast
     - +0.158, +0.128 ns
     - +0.606, +0.129 ns
   * - clk_core insertion max, skew (own report)
     - 3.404, 0.556 ns
     - 3.361, 0.551 ns
   * - router violations
     - 0
     - 0

The tightest global routing cell is the same one in both, at (1711, 1242)
um in the lane band, at 112% of what detailed routing can fill. A whole
sign-off run of this layout passed every check but rebuilt and record (the
views and figures had not yet been written again). It read setup +0.630 ns,
hold +0.098 ns, skew 0.526 ns over registers, and 99.39 mW. Its power classes
against release 1.1's (run 014) in mW:

.. list-table::
   :header-rows: 1

   * - class
     - run 014
     - first placement
   * - repair buffers
     - 4.91
     - 5.32
   * - clock buffers
     - 8.69
     - 8.70
   * - flip-flops
     - 12.88
     - 12.92
   * - combinational
     - 8.67
     - 8.72
   * - total
     - 98.89
     - 99.39

The spares themselves draw 3 nW. The repair buffers rose because the
spares' displacement left six endpoints failing on the global routes, and
the route stage's setup repair then resized 1,986 cells (1,930 up) for them.

Estimates of the tree sizing
----------------------------

After release 1.2 a fresh estimate after the route stage's sizing read spoke
arrivals up to about 90 ps later than the sizing had. We logged each spoke's
latest leaf-driver arrival (a) as the sizing read it, (b) from a fresh
``estimate_parasitics -global_routing`` with no other change, (c) after the
repairs and rerouting, and (d) in the final clock report, on release 1.2:

.. list-table::
   :header-rows: 1

   * - spoke
     - (a)
     - (b)
     - (c)
     - (d)
   * - m3
     - 3.315
     - 3.408
     - 3.405
     - 3.326
   * - w2
     - 3.406
     - 3.494
     - 3.494
     - 3.307
   * - m1
     - 3.344
     - 3.432
     - 3.438
     - 3.392

The 90 ps lie between (a) and (b): inside the incremental session the
estimate of a net whose driver is replaced is updated only in part (40 of
120 spoke trials read over 5 ps off, 8x trials 70 to 145 ps early). A full
timing update without a new estimate gave the same figures. Under it lay a
second fault: the stage set the clock wire values after the extraction
rules, so every estimate of the stage ran on the platform's values, which is
the step from (c) to (d). Fixed in 0f31776: the rules come after the wire
values, and every trial is estimated afresh. Each alone was not enough:
fresh estimates on the platform's values gave 0.652 ns of skew on release
1.2.

Closure
-------

.. list-table:: Own clock report and final stage timing, in ns
   :header-rows: 1

   * - layout
     - clk_core insertion max
     - clk_core skew
     - setup slow
     - hold fast
   * - release 1.2
     - 3.404
     - 0.556
     - +0.158
     - +0.128
   * - first placement with spares
     - 3.361
     - 0.551
     - +0.606
     - +0.129
   * - fresh estimates, rules in force (0f31776)
     - 3.322
     - 0.547
     - +0.680
     - +0.137
   * - setup repair of failing paths only (0485a30)
     - 3.345
     - 0.554
     - +0.220
     - +0.145
   * - leaf buffers sized, spokes on the whole spread (8b8e168)
     - 3.346
     - 0.506
     - +0.232
     - +0.142

With the estimates right, the route stage read -0.222 ns before repair on the
spare layout. Repair of the failing paths' cells only (0485a30) resized six
cells where the default had resized 1,986, and sign-off's power fell from
99.39 to 99.16 mW (``--only power``) with the slack still positive.

The skew then broke down as 4 ps within one leaf driver, up to 0.24 ns
between the leaf drivers of one tap, and up to 0.11 ns between the taps of
one spoke. The earliest pins sat under 8x leaf buffers over one to three
registers (0.24 to 0.40 ns), against a median clock gate delay of 0.41 ns.
A weaker clock buffer is faster at such a load, so 8b8e168 sizes each leaf
buffer to the median gate delay and allows a clock delay cell over one or
two registers. It also sizes each spoke for the narrowest spread over all
leaf drivers, since aiming every spoke at the mean of the middles had left
the south spoke s3 on 16x, 0.25 ns ahead. Aiming the taps at arrival rather
than delay was tried and failed the limit (0.669 and 0.609 ns): the spokes'
coarse steps then threw whole spokes early. Reading the tree stage's own
estimates off the rules as well moved the tree 15 to 30 ps later and cost
0.33 ns of setup, so the tree stage keeps its settings.

The skew margin in the own report went from 0.044 ns (release 1.2) to
0.094 ns. The worst register clock slew at the typical corner, on the clock
report's maximum-rules parasitics, reads 0.140 ns against sign-off's 150 ps;
sign-off's own figure is in run 020.

Not run on the intermediate layouts: sign-off beyond the first placement's
whole run and one ``--only power``, the testbench and the revision.
