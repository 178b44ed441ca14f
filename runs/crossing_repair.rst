Crossing repair: APB status, counter copies and the top's crossing region
=========================================================================

Three faults sat in the crossings between the APB side and the core, and one in the top's floorplan script. The RTL, the bench, the crossing waivers and the floorplan script were mended together. The mended top was placed once (r1, run 41), and then laid out as a new run of both top outlines on the slices of release 1.1, with the leakage ECO of release 1.1 on each new top and the four ECO sign-offs with ``--release`` (Layout and sign-off, below).

Faults
------

``STATUS`` read 0 just after a core reset. ``pending`` was ``dirty | settings_request``, and ``dirty`` takes up ``~ready_synced`` on the ``pclk`` edge after the synchronized ready flag falls. For that one cycle the APB side showed the core in reset with nothing pending, so back-to-back reads returned 2, 0, 1, 3, 3, 2. ``pending`` now also holds while ``ready_synced`` is low.

``POINTS`` and ``GROUPS`` returned a copy from when ``presetn`` fell. The core holds ``snapshot_request`` and ``snapshot_data`` until it sees the acknowledge, and ``presetn`` clears the acknowledge, so the request waited through the APB reset with the old counts. On its first edge out of reset the APB side loaded that word, 193 and 196 ``pclk`` cycles old after a 200-cycle reset. The APB side now acknowledges a request that it finds waiting after its reset without loading it (``request_seen_low`` must have been set by a low synchronized request first). The copies read zero until the first fresh copy.

The counter snapshot changed inside its handshake when a core reset landed in it. The core reset clears ``snapshot_request``, and on the next ``clk`` edge ``~snapshot_request & ~ack_synced`` reloaded ``snapshot_data`` with zeros while the APB side's synchronized request could still be high and unacknowledged. ``snapshot_data`` no longer loads while the core is in reset. The core reset lasts at least 35 ``clk`` edges (3 at the pin and the 32-edge stretch), about 32 ns, and the APB side sees a fall of the request within two ``pclk`` cycles and one edge, so its last load of the old request comes before any reload.

The settings crossing was read for the same hazards. ``settings_hold`` loads only on an edge before which ``settings_request`` was low for a whole ``pclk`` cycle, including the loads inside the APB reset, and the core's synchronized request falls within three ``clk`` cycles of the request, so the core never loads a word that is changing. Its waiver was restated to say that, and no RTL change was needed there. No probe checks it in simulation.

The top's floorplan put instances into the ``crossing`` region by the pattern ``^(u_apb|u_core_registers|u_reset_sync)/``, which matches neither ``u_reset_sync_core`` nor ``u_reset_sync_apb``. The script now lists the four instances by name and stops when one of them has no cells.

Tests
-----

Three tests were added to the top-level bench, and a probe to its white-box build. The bench accepts ``+then=NAME`` to run a second test in the same simulation, because sign-off allows at most 12 bench runs and design.json already had 12.

.. list-table::
   :header-rows: 1

   * - test
     - design.json entry
     - checks
   * - ``status_reset``
     - ``+test=settings +then=status_reset``
     - ``STATUS`` read every two ``pclk`` cycles across 48 core resets of 3 to 300 ``clk`` edges, stepped across the read period, each started with ``PENDING`` at 0. No read may show ``PENDING`` 0 from the first read with ``CORE_READY`` 0 until the resend ends.
   * - ``counter_copy``
     - ``+test=reset_apb +then=counter_copy``
     - ``presetn`` alone for 20, 21, 33, 64, 130, 250, 500 and 1,000 ``pclk`` cycles with points flowing, then ``POINTS`` and ``GROUPS`` read back to back from the first access. Every non-zero read must match the bench's count within the last 16 ``pclk`` cycles, zero is allowed only before the first non-zero read, and that read must complete by the 23rd edge after ``presetn`` rises.
   * - ``snapshot_reset``
     - ``+test=markers +then=snapshot_reset``
     - core resets of 3, 5 and 40 edges aimed at every ``clk`` offset from 1 to 44 after the snapshot request rises; with the probes bound in, the run fails if an offset is missed or no reset lands while the request is open
   * - ``ras_snapshot_probe``
     - every run of ``make bench-checks``
     - ``snapshot_data`` must not change while the APB side is out of reset with its synchronized request high and its acknowledge low, sampled at every ``clk`` and ``pclk`` edge

On the RTL before the repair (commit 7f03d6d) the new tests failed with these lines, and ``make bench-checks`` failed 6 of its 12 runs. The probe also caught the third fault in the existing ``reset_core``, ``reset_both`` and ``apb`` runs, at offsets 25, 28 and 23.

.. code-block:: text

   STATUS reads 0 after CORE_READY fell in a core reset of 3 clk edges, before the settings were sent again
   POINTS reads 199, not a count of the last 16 pclk cycles (now 233)
   snapshot_data changed from 0000000000000003 to 0000000000000000 while the APB side's request was open,
      in a core reset that acted 19 clk edges after the request rose

With the repair all 12 runs of ``make bench-checks`` pass. The first non-zero counter read after ``presetn`` completed on edge 13. Every reset length reached all 44 offsets, and 11 resets of each length landed with the request open. ``signoff run --only design,bench`` of the top on the bench before the repair failed only the ``counter_copy`` and ``status_reset`` entries, with ``bench_cycles`` unchanged at 15,426.

The existing check of ``POINTS`` and ``GROUPS`` reads now accepts zero after ``presetn`` until the first non-zero read, up to edge 23, as the interface allows. No earlier run read the counters in that window. Without the probes, as the sign-off builds the bench, ``snapshot_reset`` cannot aim its resets and judges only the ports, so the third fault is seen only by ``make bench-checks``. A reset at offset 0 is not swept, because it stops the request from rising at all. Gate-level runs, coverage and mutants of the new tests have not run yet.

Floorplan
---------

Run 41 placed the mended r1 top with the r1 slice of the release 1.1 build (identical to release 1.0's, sha256 7da0e71a) at 7 threads. The floorplan log lists the region's members:

.. code-block:: text

   crossing region: 679 instances under u_apb
   crossing region: 663 instances under u_core_registers
   crossing region: 10 instances under u_reset_sync_core
   crossing region: 10 instances under u_reset_sync_apb

The region spans x 203.6 to 235.6 um and y 1.1 to 17.1 um. After global placement the synchronizers sat as follows.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - 1.0 RTL and script (release 1.1 build)
     - repaired
   * - ``u_reset_sync_core``
     - x 237.9 to 240.0, y 10.0 to 10.8 um, outside the region
     - x 222.9 to 224.3, y 5.4 to 7.8 um
   * - ``u_reset_sync_apb``
     - x 197.7 to 200.2, y 1.4 to 1.9 um, outside the region
     - x 209.7 to 211.2, y 1.1 to 2.7 um

A copy of the script with the old prefix ``u_reset_sync`` in the list stopped on the repaired netlist with ``crossing region: no instance under u_reset_sync`` and wrote no database.

The repaired top synthesized to 34,823 cells (6,265 um2) against 35,003 (6,287 um2) for the 1.0 RTL in the same build. It has one more scan flop (9,877). The worst setup slack after global placement was +80.9 ps against +79.1 ps, and +81.7 ps after detailed placement (+3.6 ps worst hold with ideal clocks), with 35,744 cells and 5,989 um2 placed. Routing, the leakage ECO and sign-off followed in the run below.

Layout and sign-off
-------------------

The repair changes the top's RTL, so both top outlines were laid out again as a new run rather than as an ECO on the 1.0 databases. The slices' RTL, netlists and databases did not change: the r1 and r2 slices, their leakage ECO and their views are those of the release 1.1 build (r1 slice sha256 7da0e71a, as in release 1.0), copied into the build folder with their input records, and make found nothing to redo for them. The run used the design, flow and sign-off configuration of commit 7802cc3, with the commands of ``scripts/signoff.mk`` issued step by step in its order at 7 threads a flow stage (``--release`` on every sign-off), on 2026-12-27:

- The r1 top from run 41's placement, and the r2 top from the repaired r1 netlist, its global placement and chain order, side by side to GDS: ``make REV=r1 top-gds top-summary`` (16:37 to 18:27, 1 h 49 min, 19.0 GB) and ``REV=r2`` (16:37 to 19:04, 2 h 27 min, 20.2 GB).
- Beside them, the two ECO'd slices' sign-offs one after the other. The slice's sign-off reads the top's bench and RTL, so the release 1.1 sign-offs did not stand for the repaired RTL and both ran again (57 min and 1 h 20 min, 7.8 and 7.6 GB).
- The leakage ECO, flat timing and GDS of each top (``make top-leakage leakage-flat top-leakage-gds``, 24 and 19 min), its hand-off (``make leakage-handoff``, 5 min), then the top's sign-off beside the own checks of ``leak_checks`` and ``make leakage-pins-compare``.

The first start of the r1 top's sign-off added ``--record`` to ``--release``; the command refused the pair (``SIGNOFF ERROR: CI and releases compare figures with the record``) and ran nothing. It was started again with ``--release`` alone, so its record check compares the new tops with the release 1.1 rows of runs/signoff.csv.

Each synchronizer's ten cells lie inside the ``crossing`` region in both final databases (x 203.6 to 235.6, y 1.1 to 17.1 um): ``u_reset_sync_core`` at x 222.9 to 224.9, y 5.4 to 8.1 um (r1) and x 222.2 to 224.5, y 3.2 to 6.5 um (r2), ``u_reset_sync_apb`` at x 209.7 to 211.4, y 1.1 to 3.0 um (r1) and x 211.4 to 213.3, y 1.1 to 3.2 um (r2). Hold repair added five buffers under the synchronizers' prefixes in r1 and four in r2, such as ``u_reset_sync_core/hold2187``. Buffers that the flow adds join no group, so these sit outside the region: three at its east edge (x 235.6 to 235.9), one west of it (x 201.5 to 202.0) and, in r1, one at its north edge (y 17.3 to 17.6). The figures come from a read of each 9_final.odb in OpenROAD by a short script outside the repository, which printed the box, master and group of every instance under the two prefixes and the region's box. The own checks ran at 2 threads, the sign-offs at 5 (slice) and 6 (top) cores, as in ``scripts/signoff.mk``.

.. list-table::
   :header-rows: 1

   * - figure
     - r1 top
     - r2 top
   * - routed cells, 1.1 and repaired (top's own, ``make leakage-vt-share``)
     - 42,922, 43,293
     - 43,274, 42,970
   * - flow's final report before the ECO: setup at SS, hold at FF (ps)
     - +44.8, +12.0
     - +15.0, +3.9
   * - clock at the four slice pins (``9_final.summary``)
     - 147.0 to 149.1 ps (2.1 ps)
     - 170.7 to 173.6 ps (2.9 ps)
   * - cells in a slower flavor (``eco/leakage.tcl``)
     - 20,589
     - 20,380
   * - standard-cell leakage at SS, before and after the ECO (uW, ``make leakage``)
     - 683.0, 128.9 (81.1% below)
     - 683.2, 135.6 (80.2% below)
   * - the same against release 1.0's top (690.4 uW, runs/leakage_1_0.tsv)
     - 81.3% below
     - 80.4% below
   * - SLVT share after the ECO
     - 0.02%
     - 0.13%
   * - flat timing of the ECO'd pair: setup at SS, hold at FF (ps)
     - +5.10, +3.85
     - +5.20, +8.97
   * - flat clock: latest arrival at SS with the late derate, skew at SS and FF (ps)
     - 464.6, 80.5 and 69.2
     - 479.4, 71.6 and 71.0

Runs 46 and 47 in runs/runs.rst give the flow's final report of each repaired top before the ECO, and runs 48 and 49 the sign-off of each ECO'd top. Hold repair added 5,328 buffers to the r1 top and 4,963 to the r2 top over the tree, global route and routed ECO stages (RSZ-0032 in the stage logs), against 4,798 and 5,147 in release 1.1. runs/r1_top_repaired.png and runs/r2_top_repaired.png are the routed tops (``make top-final-picture``), runs/r1_repaired_flat_scan.txt and runs/r2_repaired_flat_scan.txt excerpt flat timing and the scan shift of the ECO'd pairs, and runs/crossing_repair_signoff.txt holds the check lines and verdict of the four sign-off logs.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - checks
     - figures
   * - ``ras_slice-r1-leakage``
     - SIGNOFF PASS, ``--release``
     - 31 passed (lock among them); not applicable: antenna, rebuilt, levels
     - as in release 1.1: setup +5.1 ps, hold +14.8 ps, IR 1.19%
   * - ``ras_slice-r2-leakage``
     - SIGNOFF PASS, ``--release``
     - 31 passed; not applicable: antenna, rebuilt, levels
     - as in release 1.1: setup +5.2 ps, hold +14.2 ps, IR 1.12%
   * - ``ras_top-r1-leakage``
     - SIGNOFF PASS, ``--release``
     - 33 passed, with ``[frozen]`` against the repaired r1 top before the ECO and ``levels`` on the ECO'd slice
     - setup +5.7 ps, hold +14.0 ps, IR 1.18%, workload power 465.92 mW at TT, cell area 6,830 um2
   * - ``ras_top-r2-leakage``
     - SIGNOFF PASS, ``--release``
     - 33 passed, with ``[frozen]`` against the repaired r2 top before the ECO and ``levels`` on the ECO'd slice
     - setup +5.7 ps, hold +9.0 ps, IR 1.24%, workload power 466.18 mW at TT, cell area 6,820 um2

Own checks on the ECO'd databases of both outlines passed: the floorplan check of both levels, the routed scan shift (13 chains, longest 2,436, chain 9 now 135 flops), four-state, the SLVT share, ``make leakage`` and the pin comparison (310 top pins and 231 slice pins). The slices' figures equal those of release 1.1, since their databases did not change. Each sign-off's record check compared its figures with the release 1.1 rows of runs/signoff.csv and passed, so the file stands as committed.

Not done in this run: a ``make signoff`` of a clean checkout, which builds the slices as well and is the form of a release, and a ``--record`` run of the new tops. The run took 16:37 to 21:05 on one machine, with two top routes and a slice sign-off side by side; 2.6 GB of memory was the least left free, at 17:53, beside both detailed routes.
