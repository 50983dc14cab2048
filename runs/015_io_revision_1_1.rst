Run 015: the I/O revision on release 1.1's base
===============================================

``make eco eco-checks views-smg_eco`` on run 014's base, then ``signoff run
signoff/smg_eco.toml --record`` at 7163de9 in a clone of its own with a copy
of the build folder (24 min). The script is release 1.0's, with the shared
npc.2 search (f661178). After this run its closing timing report was given
its extraction (27c7a6c), which left the layout and views as they were.

.. image:: 015_northeast_corner.png
   :width: 600

The northeast corner of the base (left) and the revision (right), 400 by 300
um. The read port's 50 nets leave northward to met2 pins between x 2,568.41
and 2,771.27 um instead of eastward.

What the script did
-------------------

On global routes the worst setup slack was +0.099 ns and hold +0.121 ns,
with no slew, capacitance or fanout violation, so no repair ran. The router
left no violation, no antenna violation and no npc.2 conflict, and the
script took 24 s. The revision's own checks passed: budgets, read pins,
other pins, 109,991 supply shapes, 0 of 38,007 base cells added, resized or
moved, and both clocks within 5 ps of the base.

.. code-block:: text

   SIGNOFF PASS smg_eco: 31 passed; not applicable: levels, faults, record
   PASS  frozen       8 of 8 items passed
           pass logic: 0 changes
           pass clock_tree: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass placement: 0 changes
           pass layer/met5: 0 changes
   PASS  goals        4 of 4 items passed
           pass eco_cell_share: 0 (at most 0.05)
   PASS  slack        48 of 48 items passed
           output_setup/func/ss_100C_1v60: 2.3148 ns, u_read_port.rd_set_ready$_DFFE_PP0P_/Q to rd_set_ready
   PASS  power        4 of 4 items passed
           total: 98.89 mW on the run test=workload

Exceptions
----------

Sign-off counts an exception by the file and line it was set from. Run 009
counted 23 for the revision against the base's 15, because the revision's
functional constraints sourced a copy of the common file under the build
folder. They now source constraints/smg_common.sdc, as the shift mode
resolves it, and this run counts 15, with the same 3,360 excepted endpoints
as the base. The run before it, at 70cb319, sourced the committed file by its
absolute path: it passed but counted 23, so the path decides, not the
content. Its record was not kept.

Figures
-------

============================ ================= =================
figure                       release 1.0 (009) release 1.1 (015)
============================ ================= =================
power (workload, tt)         112.14 mW         98.89 mW
read outputs, sign-off       +2.93 ns          +2.31 ns (rd_set_ready)
read outputs, ECO report     +2.89 ns          +2.19 ns
moved inputs, ECO report     +3.53 ns          +3.41 ns
setup / hold, worst          +0.255 / +0.073   +0.249 / +0.078
exceptions                   23                15
cells added, resized, moved  0                 0
============================ ================= =================

The ECO report's figures come from the router's timer on its own extraction,
which is 0.1 to 0.2 ns more pessimistic at the output ports than sign-off
(tools notes). Release 1.0's were the router's timer on sign-off's
parasitics.
