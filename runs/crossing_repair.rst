Crossing repair: APB status, counter copies and the top's crossing region
=========================================================================

Three faults sat in the crossings between the APB side and the core, and one in the top's floorplan script. The RTL, the bench, the crossing waivers and the floorplan script were mended together. The mended top has been placed once (r1, run 41). It has not been routed or signed off yet, so the released databases are still those of release 1.0 and its leakage ECO.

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

The repaired top synthesized to 34,823 cells (6,265 um2) against 35,003 (6,287 um2) for the 1.0 RTL in the same build. It has one more scan flop (9,877). The worst setup slack after global placement was +80.9 ps against +79.1 ps, and +81.7 ps after detailed placement (+3.6 ps worst hold with ideal clocks), with 35,744 cells and 5,989 um2 placed. Routing, sign-off and the leakage ECO of the repaired top have not run.
