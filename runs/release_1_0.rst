Release run: make signoff of a clean checkout
=============================================

Release 1.0 comes from one ``make signoff`` run of commit 728822d. The checkout was a fresh clone, and its ``build`` link pointed at an empty folder, so every level was built from the RTL through synthesis, floorplan, grid, scan, placement, clock tree, routing, the routed ECO and trim, fill and GDS, and the slice's views were written from its final database. The command was::

   make signoff FLOW_THREADS=7 SIGNOFF_FLAGS=--release

``make signoff`` runs the steps of both outlines as one graph, four at a time. r2 waits for r1's global placement at each level, since it takes r1's netlist and chain order, and its sign-off waits for r1's final database, which its ``[frozen]`` table starts from. The slice sign-offs ran at 3 threads beside the top builds, and the top sign-offs at 6. Every flow stage ran at 7 threads, the count that the build of commit 02422b9 ran at.

Steps
-----

The times are those that the run wrote into ``build/signoff/make/times.txt`` (UTC, 2026-12-26), each at the end of its step.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - result
   * - r1 slice through global placement
     - 09:55:39
     - built
   * - r1 slice to GDS and views
     - 10:49:50
     - built
   * - r2 slice to GDS and views
     - 10:54:29
     - built
   * - r1 top through global placement
     - 10:54:37
     - built
   * - ``ras_slice-r1`` sign-off, 3 threads
     - 12:03:24
     - SIGNOFF PASS, 30 passed
   * - ``ras_slice-r2`` sign-off, 3 threads
     - 12:06:03
     - SIGNOFF PASS, 31 passed
   * - r1 top to GDS
     - 12:47:08
     - built
   * - r1 hand-off
     - 12:51:24
     - built
   * - r2 top to GDS
     - 13:36:45
     - built (its route held from 11:25 to 11:46, see Memory)
   * - r2 hand-off
     - 13:41:03
     - built
   * - ``ras_top-r1`` sign-off, 6 threads
     - 14:00:56
     - SIGNOFF PASS, 32 passed
   * - r1 own checks
     - 14:10:28
     - pass
   * - ``ras_top-r2`` sign-off, 6 threads
     - 14:50:19
     - SIGNOFF PASS, 33 passed
   * - r2 own checks
     - 15:01:46
     - pass
   * - pin comparison of r2 against r1, both levels
     - before 15:01:50
     - pass

The run started at 09:52:33 and ended at 15:01:50, 5 h 9 min in all.

Sign-off
--------

Every sign-off ran with ``--release``, so no item could stay open and every ``[[fault]]`` entry ran. Each record check compared the run's figures with runs/signoff.csv (2% of a figure, and 2% of the period for a slack) and passed, so the file was not rewritten.

.. code-block:: text

   SIGNOFF PASS ras_slice-r1: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ras_slice-r2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ras_top-r1: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS ras_top-r2: 33 passed; not applicable: antenna

.. list-table::
   :header-rows: 1

   * - figure
     - ``ras_slice-r1``
     - ``ras_slice-r2``
     - ``ras_top-r1``
     - ``ras_top-r2``
   * - setup slack at SS (ps)
     - +31.6
     - +38.3
     - +35.5
     - +16.3
   * - hold slack at FF (ps)
     - +12.3
     - +13.1
     - +11.2
     - +9.8
   * - clock latency and skew, own registers (ps)
     - 239.7, 24.0
     - 239.9, 43.0
     - 390.7, 80.4
     - 406.7, 69.1
   * - static IR drop
     - 1.19%
     - 1.12%
     - 1.19%
     - 1.24%
   * - die area (um2)
     - 13,363.1
     - 12,457.6
     - 77,185.5
     - 73,272.9
   * - cells, synthesized and placed
     - 28,749, 30,822
     - 28,749, 30,236
     - 36,261, 42,932
     - 36,261, 43,284
   * - utilization (cells and macros over the core)
     - 52.1%
     - 55.6%
     - 80.9%
     - 80.2%
   * - power, workload at TT (mW)
     - 102.4
     - 102.4
     - 468.7
     - 469.0
   * - lines and branches covered
     - 100.0%, 99.4%
     - 100.0%, 99.4%
     - 99.8%, 99.3%
     - 99.8%, 99.3%
   * - mutants caught, all and control
     - 93.3%, 90.0%
     - 93.3%, 90.0%
     - 96.7%, 85.0%
     - 96.7%, 85.0%
   * - throughput (samples/cycle), same-pixel stalls
     - 16.000, 0
     - 16.000, 0
     - 16.000, 0
     - 16.000, 0
   * - router violations
     - 0
     - 0
     - 0
     - 0

Against the sign-off runs of the 02422b9 build in runs/signoff.csv, every slack, area, cell count and bench figure above is the same to the digits recorded. The bench of commits 926047f and c8ac27b ran in a full sign-off for the first time here. Its dense run made the bench check of a slice take 2,452 s (r1) and its mutant check 3,787 s at 3 threads beside two top routes, against about 45 minutes for a whole slice sign-off before.

Same databases as the 02422b9 build
-----------------------------------

Every file that the flow wrote into the four level folders was compared with the build folder of commit 02422b9. All stage databases from the floorplan to 9_final.odb, the netlists, the slice's abstract and timing views, the reports and the scan order files are identical (38, 37, 31 and 30 files for the r1 and r2 slice and top). The GDS files differ only in the dates of their library and cell header records (BGNLIB and BGNSTR), and the SPEF files only in their ``*DATE`` line. The build is therefore reproducible at a fixed thread count, and the figures that runs/chains_one_flow.rst took from that build's logs (hold buffers, clock at the slice pins, hold misses by kind) hold for the release.

Own checks
----------

Each own check ran on the release databases, in the order of ``scripts/signoff.mk``, and passed. The lines are those that the run printed.

.. code-block:: text

   floorplan check, slice and top, both outlines: PASS utilization, keep-outs, pin-sides, macros,
      chains, chain-balance, chain-order, routing-layers
   r1 flat timing:  setup +31.64 ps at SS, hold +5.11 ps at FF; clk latest 454.6 ps at SS,
      skew 84.5 ps at SS and 72.9 ps at FF, over 28,298 sinks; FLAT PASS at SS and FF, func and shift
   r2 flat timing:  setup +17.82 ps at SS, hold +9.81 ps at FF; clk latest 474.3 ps at SS,
      skew 68.4 ps at SS and 73.1 ps at FF; FLAT PASS at SS and FF, func and shift
   SCAN PASS 13 chains, longest 2436      (both outlines, routed netlists)
   FOUR-STATE PASS words=1024             (both outlines)
   r1: SLVT share 25.12% slice, 17.97% top; r2: 25.62% slice, 17.83% top (limit 28.0%)
   PINS PASS 310 pins on the west, east and south edges   (ras_top, r2 against r1)
   PINS PASS 231 pins on the west, east and south edges   (ras_slice, r2 against r1)

Memory
------

Two top detailed routes of 16.1 and 17.5 GB ran while both slice sign-offs were in their bench and mutant checks, and the free memory fell to 4.8 GB. The r2 top's route was stopped with SIGSTOP from 11:25 to 11:46 so that it could not grow further until the first slice sign-off had left its heavy steps, and the sign-off processes were given an OOM score of 1000, so that the memory limit would end a sign-off rather than a route. Nothing was killed, and the lowest free memory after the resume was 2.7 GB. The pause delayed the r2 top by 21 minutes and changed none of its results, as its database shows.

Not run
-------

CI's ``make ci`` did not run in this clone, since it runs on every landing. The own ``-bad`` targets were not rerun, since no check script changed after the runs that showed them failing.
