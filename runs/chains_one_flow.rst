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
   * - ``ras_top`` r2
     - e3bfb48
     - 1,719
     - 1,419
     - 108
     - 110
     - 82
     - -70.9
   * - ``ras_top`` r1
     - clock order
     - 378
     - 49
     - 152
     - 108
     - 69
     - -55.0
   * - ``ras_top`` r2
     - clock order
     - 389
     - 94
     - 150
     - 112
     - 33
     - -56.6

In the e3bfb48 top, the 1,962 flops behind the setup unit's clock gate arrived at FF 27 ps before the 2,397 ungated flops (216.6 against 243.9 ps), although the tree stage already delayed any gate more than 15 ps ahead of the mean of all flops. That mean was pulled toward the setup gate by its own flops. The tree stage now compares each gate with the ungated flops' mean and delays it beyond 8 ps (nominal, SS). It delayed 11 gates in the r1 top and 8 in r2. At FF the gates' means then lie between 222.7 ps (a receive FIFO entry of slice 2) and 247.7 ps (setup) against 242.3 ps for the ungated flops in r1, and between 230.3 and 253.9 ps against 252.7 ps in r2. The receive FIFO entries stay up to 20 ps early at FF, since the stage judges them at SS.

The scan misses left are the hops between groups and at the chain ends, and in r2 also hops that r1's order lays across r2's placement (below).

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
     - clock order
     - 1,755 for 1,165 endpoints
     - 95
     - 2,948 for 2,895 endpoints
   * - ``ras_top`` r2
     - clock order
     - 1,898 for 1,296 endpoints
     - 360
     - 2,889 for 2,959 endpoints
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

In all, the hold buffers fell from 12,809 to 4,798 in the r1 top and from 11,464 to 5,147 in r2. The r1 slice now takes the routed ECO too, so its count rose by its 1,263 ECO buffers against the 2,622 of e3bfb48 before the ECO existed there, to 1,872, while r2's fell from 3,440 to 1,288. The repair counts endpoints below its margin (10 ps after the tree, 8 at global route, 15 in the ECO), so its endpoint counts are larger than the misses above.

Worst hold path of the slice
----------------------------

The e3bfb48 r1 slice passed hold at FF by +2.0 ps (sign-off) on a scan hop from ``u_lanes/blue_pipe[0][7]`` to the SI of ``u_point_fifo/entries[177]``. The launching flop hangs below the lanes' clock gate (clock at 132.6 ps), the capturing flop below the clock gate of point FIFO entry 13, which the tree builder put behind two delay buffers (165.0 ps). One hold buffer covered 32 ps of skew between two gate subtrees on a path with no logic, and left 2 ps. The chain order put such hops throughout the slice: 345 of its 463 misses before repair were scan hops.

After the change the worst hold path at FF of the r1 slice (sign-off, +12.3 ps) runs between two point FIFO entries, ``u_point_fifo/entries[1287]`` to ``entries[1255]``, and no slice endpoint failed hold as a scan hop before repair (0 of 120 misses in r1, 0 of 94 in r2).

Trial top
---------

Before the slices' views were ready, a trial top (build/ras_top/t1) ran the new RTL through global route against the e3bfb48 r1 slice's views, 4 threads. Its tree stage first compared the gates with the mean of all flops at 15 ps, as before, and then, in the run recorded here, with the ungated flops' mean at 8 ps, which delayed 20 gates over two passes. Before repair it had 419 hold misses at FF (44 scan hops), and the tree repair took 1,832 hold buffers for 1,339 endpoints, against 8,399 for 5,912 in e3bfb48. Global route ended without overflow (13.4% of the resources, against 12.9% in e3bfb48, for the longer scan wires) at +25.6 ps setup at SS and +8.0 ps hold at FF (e3bfb48: +6.3 and +7.9 ps). That decided the tree change for the real builds.

Builds
------

All four levels were built from the RTL and flow of commit 02422b9 with 7 threads each, two levels at a time: both slices from 03:18 (56 and 60 minutes), then the r1 top from 04:21 (1 h 50 min) and the r2 top from 04:27 (2 h 20 min). The slices now run the routed ECO and trim in both revisions.

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS (ps)
     - hold at FF (ps)
     - cells
     - SLVT share
     - DRC
   * - ``ras_slice`` r1
     - +31.6
     - +12.3
     - 30,810
     - 25.12%
     - 0
   * - ``ras_slice`` r2
     - +38.3
     - +13.1
     - 30,224
     - 25.62%
     - 0
   * - ``ras_top`` r1
     - +34.5
     - +11.2
     - 42,922
     - 17.97%
     - 0
   * - ``ras_top`` r2
     - +17.9
     - +9.8
     - 43,274
     - 17.83%
     - 0

The figures are the final reports' (9_final.rpt, SDC read after the parasitics). The top chains hold 2,435, 2,436, 2,435 and 2,436 flops (chains 8, 10, 11 and 12) and 134 (chain 9), and the slice chains 2,291 and 2,292. The slice pins' clock arrivals lie within 6.4 ps in r1 (170.3 to 176.7 ps) and 4.3 ps in r2 (178.1 to 182.4 ps).

Scan wire in r2
---------------

The floorplan check counts 33,395 um of scan wire between flops in the r1 top and 125,593 um in r2, whose chains take r1's order flop for flop on a placement of their own. In the slices the count is 17,484 um (r1). r2 thus spends about 92 mm of top wiring on hops that its own clock order would not need. It routed without overflow and met timing, but the wire is a weakness of holding r2's chains to r1's order.

Port paths at both ends of the spine
------------------------------------

``make port-slack`` reads the worst setup slack at SS and hold slack at FF of each port group on the routed top, with the SDC read after the parasitics.

.. list-table::
   :header-rows: 1

   * - ports
     - r1 e3bfb48
     - r1 now
     - r2 e3bfb48
     - r2 now
   * - west inputs (``pt_valid``, ``pt_data``)
     - +222.1 / +14.6
     - +215.6 / +14.0
     - +219.1 / +10.7
     - +202.9 / +11.5
   * - west output (``pt_ready``)
     - +329.0 / +85.7
     - +334.1 / +91.9
     - +333.4 / +83.6
     - +330.0 / +90.7
   * - east input (``px_ready``)
     - +8.8 / +16.3
     - +34.5 / +22.9
     - +33.2 / +15.1
     - +17.9 / +21.8
   * - east outputs (``px_valid``, ``px_last``, ``px_data``)
     - +165.7 / +82.9
     - +190.3 / +85.6
     - +124.3 / +85.6
     - +141.1 / +90.0

Each cell gives setup / hold in ps. In e3bfb48 the worst ``px_ready`` path of both outlines ended at the skid register (``skid_data``), which the placer put away from the east pins. Its enable no longer depends on ``px_ready``, and the worst ``px_ready`` path now ends at the main output entry beside the pins (``px_last`` in r1, ``px_data[18]`` in r2). What is left on it is one OR gate, the fanout to the 64 data flops and their enable multiplexers. In r2 that path is 15 ps worse than before the change, and it is the r2 top's worst setup path.

Flat timing and scan shift
--------------------------

.. list-table::
   :header-rows: 1

   * - outline
     - setup at SS (ps)
     - hold at FF (ps)
     - latest arrival at SS (ps)
     - skew at SS / FF (ps)
     - scan shift
   * - r1
     - +31.6
     - +5.1
     - 454.6
     - 84.5 / 72.9
     - 13 chains pass, longest 2,436
   * - r2
     - +17.8
     - +9.8
     - 474.3
     - 68.4 / 73.1
     - 13 chains pass, longest 2,436

The excerpts are runs/r1_flat_scan.txt and runs/r2_flat_scan.txt. The skew of r1 rose from 69.7 ps in e3bfb48 to 84.5 ps at SS, within the limit of 100 ps. Its earliest sink is a flop of the even pixel divider and its latest one of the radius divider.

Sign-off
--------

Each level ran ``signoff run signoff/<level>.toml -D rev=<rev> --record`` in a clean worktree of a commit of its own (the slices at e0bf918, the tops at d884ed6 with r2's pin table of e22e465), on the databases above.

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
     - setup at SS (ps)
     - hold at FF (ps)
     - IR drop
     - die (um2)
   * - ``ras_slice-r1``
     - 06:11 to 06:56, 3 threads
     - PASS, 28 checks
     - +31.6
     - +12.3
     - 1.19%
     - 13,363.1
   * - ``ras_slice-r2``
     - 06:39 to 07:25, 3 threads
     - PASS, 29 checks (``[frozen]`` against r1)
     - +38.3
     - +13.1
     - 1.12%
     - 12,457.6
   * - ``ras_top-r1``
     - 07:47 to 08:37, 6 threads
     - PASS, 30 checks
     - +35.5
     - +11.2
     - 1.19%
     - 77,185.5
   * - ``ras_top-r2``
     - 07:47 to 08:37, 6 threads
     - PASS, 31 checks (``[frozen]`` against r1)
     - +16.3
     - +9.8
     - 1.24%
     - 73,272.9

The outline goals (13,364 and 77,186 um2) hold at both levels. The tops' clock skew at their own registers is 80.4 ps (r1) and 69.1 ps (r2), their port skew 26.9 and 32.3 ps.

Three runs before these did not count. The first slice runs (from 05:41) lost their routing check to the machine's memory limit while both tops routed (OpenROAD ended with signal 9), and were run again in full. The first r1 top run (06:15 to 07:45) passed 29 of its 30 checks and failed ``levels``: it had read the slice's report while the slice's run was being repeated in the same output folder. ``signoff run signoff/ras_top.toml --only levels`` passed once the slice run had ended, and both tops were run again. A second r2 top run was stopped at 07:47 for the same reason.

The own checks passed on both outlines: ``make pins-compare`` (310 top pins, 231 slice pins), ``make four-state``, ``make vt-share VT_STAGE=9_final``, ``make check-floorplan`` and ``check-floorplan-top``, ``make flat-timing`` and ``make scan-shift SCAN_STAGE=9_final``.

