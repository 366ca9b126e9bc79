Run table
=========

Every run at 9.708 ns on core_clk and 12.048 ns on acc_clk, slow and fast corners, 4 threads. Figures at placement are the flow's, with ideal clocks and placement parasitics. Overflow is global placement's routing overflow estimate, since no run has reached global routing, and so there is no DRC count yet.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2), utilization
   * - r01
     - rmu_slice
     - bd5460b
     - detailed placement
     - -1.271
     - -372.8
     - not run
     - 80.8 (12.5% of tiles)
     - not run
     - 824,156, 45%
   * - r02
     - rmu
     - a25881f
     - detailed placement
     - -0.837
     - -8.49
     - not run
     - 1,366.7
     - not run
     - die 4,774 x 1,364 (stand-in slice view)
   * - r03
     - rmu_slice
     - 137dc66
     - detailed placement
     - -0.124
     - -0.39
     - not run
     - 84.6 (12.5% of tiles)
     - not run
     - 826,604, 45%
   * - r04
     - rmu
     - 137dc66
     - detailed placement
     - -3.631
     - -20.59
     - not run
     - 2,372.1
     - not run
     - die 6,038 x 1,725, 81%
   * - r05
     - rmu
     - after bb58ae2
     - detailed placement
     - -0.306
     - -0.64
     - not run
     - 1,905.5
     - not run
     - die 6,038 x 1,725, 80%
