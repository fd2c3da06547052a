Runs
====

Every run that decided something, newest last. Figures are at the slow corner after
detailed placement, with scan flops, clock gates, 5% OCV and the 3% uncertainty, and
ideal clocks. No run has reached the clock tree, so hold, overflow and DRC are not
measured yet. Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS core_clk (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - trial-1, first bank RTL, die 133 x 296 um
     - rcc_plane
     - detailed placement
     - +99.4
     - 0
     - not run
     - not run
     - not run
     - 1,868.7
   * - trial-1
     - rcc_top
     - detailed placement, 900-flop chains
     - -43.0
     - -550
     - not run
     - not run
     - not run
     - 10,161
   * - trial-2, revised bank, FIFO_DEPTH 24, die 118.4 x 358.6 um
     - rcc_plane
     - detailed placement
     - +42.4
     - 0
     - not run
     - not run
     - not run
     - 2,146.0
   * - trial-2
     - rcc_top
     - detailed placement
     - +5.4
     - 0
     - not run
     - not run
     - not run
     - 10,171.5
   * - trial-3, one head window per plane in the bank loop, die 117.9 x 356.4 um
     - rcc_top
     - detailed placement
     - +6.7
     - 0
     - not run
     - not run
     - not run
     - 9,872.7

Records: trial_netlist.rst covers both trials and the RTL and constraint changes that
came between them.
