Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - 001
     - 5ee27c5
     - placement, ideal clocks
     - +0.195
     - 0
     - +0.283
     - 0
     - not run
     - 446,642
   * - 002
     - ae4c040, scripts in edit
     - routed, GDS, whole sign-off
     - +0.609
     - 0
     - +0.124
     - 0
     - 2 (npc.2)
     - 489,820
