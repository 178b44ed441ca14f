Balanced chains in clock order, one flow
========================================

These runs rebuild both levels of both outlines after three changes: the top's ``clk`` flops in four chains (``scan_in`` and ``scan_out`` widened to 13 bits), every chain stitched in clock order, and one flow for both revisions, in which every stage that times port paths reads the SDC after its parasitics. The output queue's skid entry now loads on every take, so that ``px_ready`` reaches only the main output entry. The signed-off state before them is commit e3bfb48, whose build folders were kept for the figures below.

Hold misses before repair
-------------------------

``make hold-kinds`` times the tree stage (6_1_tree, placement parasitics, both corners) and sorts every endpoint with negative hold slack at FF by kind: a path from or to a port, then one from or to a macro pin, then a scan hop (an SI endpoint), and the rest data. It also gives each clock gate's mean early arrival at FF.

.. list-table::
   :header-rows: 1

   * - level
     - build
     - misses at FF
     - scan
     - data
     - port
     - macro
     - worst (ps)
   * - ``ras_slice`` r1
     - e3bfb48
     - 463
     - 345
     - 0
     - 91
     - 27
     - -36.0
   * - ``ras_slice`` r2
     - e3bfb48
     - 346
     - 252
     - 0
     - 90
     - 4
     - -30.9
   * - ``ras_slice`` r1
     - clock order
     - 120
     - 0
     - 0
     - 91
     - 29
     - -36.0
   * - ``ras_slice`` r2
     - clock order
     - 94
     - 0
     - 0
     - 90
     - 4
     - -30.9
   * - ``ras_top`` r1
     - e3bfb48
     - 2,194
     - 1,854
     - 124
     - 107
     - 109
     - -65.3

In the e3bfb48 top, the 1,962 flops behind the setup unit's clock gate arrived at FF 27 ps before the 2,397 ungated flops (216.6 against 243.9 ps), although the tree stage already delayed any gate more than 15 ps ahead of the mean of all flops. That mean was pulled toward the setup gate by its own flops.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - level
     - build
     - tree repair
     - global route
     - routed ECO
   * - ``ras_slice`` r1
     - e3bfb48
     - 2,606 for 2,154 endpoints
     - 16
     - not run
   * - ``ras_slice`` r2
     - e3bfb48
     - 2,227 for 1,874 endpoints
     - 59
     - 1,154 for 1,142 endpoints
   * - ``ras_slice`` r1
     - clock order
     - 609 for 357 endpoints
     - 0
     - 1,263 for 1,245 endpoints
   * - ``ras_slice`` r2
     - clock order
     - 477 for 216 endpoints
     - 6
     - 805 for 764 endpoints
   * - ``ras_top`` r1
     - e3bfb48
     - 8,399 for 5,912 endpoints
     - 192
     - 4,218 for 4,478 endpoints
   * - ``ras_top`` r2
     - e3bfb48
     - 7,380 for 5,406 endpoints
     - 347
     - 3,737 for 3,762 endpoints

The repair counts endpoints below its margin (10 ps after the tree, 8 at global route, 15 in the ECO), so its endpoint counts are larger than the misses above.

Worst hold path of the slice
----------------------------

The e3bfb48 r1 slice passed hold at FF by +2.0 ps (sign-off) on a scan hop from ``u_lanes/blue_pipe[0][7]`` to the SI of ``u_point_fifo/entries[177]``. The launching flop hangs below the lanes' clock gate (clock at 132.6 ps), the capturing flop below the clock gate of point FIFO entry 13, which the tree builder put behind two delay buffers (165.0 ps). One hold buffer covered 32 ps of skew between two gate subtrees on a path with no logic, and left 2 ps. The chain order put such hops throughout the slice: 345 of its 463 misses before repair were scan hops.
