====
Runs
====

Each row is one run of the flow at full size at the slow corner. Slacks are in
ps, WNS and TNS for setup at SS, hold at FF from the clock tree on (at SS with
ideal clocks before it). Area is the standard-cell area. A record in this folder
gives the cause and fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - record
   * - count p2, p4
     - synthesis
     -
     -
     -
     -
     -
     - 55,533, 79,970
     - trial synthesis
   * - place 0
     - placement
     - −101.8
     - −10,977
     - +8.3 (SS)
     -
     -
     - 84,576
     - trial placement
   * - place 1, ``repair_timing``
     - placement
     - −76.8
     - −2,674
     -
     -
     -
     - 84,527
     - trial placement
   * - place 3, scan_en branches
     - placement
     - −5.5
     - −8.8
     -
     -
     -
     - 84,773
     - trial placement
   * - place 8, RTL fixes
     - placement
     - +10.7
     - 0
     -
     -
     -
     - 87,083
     - trial placement
   * - place 11
     - placement
     - +13.8
     - 0
     - +8.3 (SS)
     -
     -
     - 87,055
     - trial placement
   * - route 1
     - detailed route
     - −97.9
     - −3,472
     - +6.2
     - 0
     - 1,529
     - 93,028
     - first route
