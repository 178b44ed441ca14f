Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan. Each worked concrete cases through it and reported the faults that they could show. A second review of the plan added the cases DR-13 to DR-16. Every row below is fixed in the plan and the interface document, and names the bench run (``+test=...``), proof or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 9 36 28 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - The last sample of a group reads bank A, the swap to B happens before its write-back, and readout of A starts and clears A[0] while the write is still in flight. The next group's first sample at the same quad forwards the old group's sum, because only the address is compared.
     - Every sample and forwarding entry carries its buffer bit, and a match compares buffer and address. A buffer becomes readable only after its close token has passed write-back.
     - ``+test=markers`` (last and first points of adjacent groups on the same quads at full rate), the forwarding proof in formal/
   * - DR-2
     - high
     - A second hit two cycles after the first reads before the first write lands, and a hit three cycles after reads on the write's own edge and gets the old word. Both lose a sample.
     - Forward from the accumulate register and from the sums written one and two cycles back, newest first, as the plan's table lists for spacings 1 to 6.
     - ``+test=dense``, the forwarding proof
   * - DR-3
     - high
     - After power-up or a core reset in mid-traffic the banks hold random data or partial sums, and the first groups accumulate onto them.
     - Each slice writes zero into all eight banks after reset (128 cycles) and returns its first credits only then.
     - ``+test=reset_core`` (reset in mid-traffic, a point in the first cycle after ``pt_ready`` rises), the four-state simulation
   * - DR-4
     - high
     - With a short ``rst_n`` the top leaves reset before slice 3 does. Credits that slice 3 sent before its own reset reach a counter that has already restarted, so the counter overshoots and a FIFO overflows.
     - The core reset is stretched by 32 cycles, longer than the round trip to slice 3, and the credit counters restart at zero.
     - ``+test=reset_core`` (``rst_n`` at its minimum length at every cycle offset of a credit return)
   * - DR-5
     - high
     - If ``scan_en`` and ``test_mode`` were registered at the slice boundary like the data ports, the register would become a chain flop, and every scan enable in the slice would follow pattern data.
     - ``clk``, ``scan_en``, ``test_mode`` and scan data are never registered at the boundary. Chains start and end at flops beside the scan pins.
     - Scan shift simulation through every chain of the assembled netlist, floorplan and scan check in CI
   * - DR-6
     - high
     - Slice settings on side ports change when setup sees a group start, while the slices still walk the previous group, so its rest is splatted with the new coverage shape.
     - The coverage shape travels in the group start word of the broadcast and is latched when the walker reaches it.
     - ``+test=settings`` (shape changed between groups with full FIFOs)
   * - DR-7
     - high
     - ``rst_n`` alone returns the core's settings to their defaults while APB reads back the programmed values. ``presetn`` during an open request leaves a stale acknowledge, and the next write can be lost. A capture that waits for a group start stalls APB before traffic starts.
     - The core captures on the synchronized request and acknowledges at once. The APB side resets into a state that waits for the acknowledge to fall, and after either reset it sends the whole register set again.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both`` (each during an APB write, then readback and a group drawn with the programmed settings)
   * - DR-8
     - medium
     - Counters kept in the ``pclk`` domain miss most one-cycle ``clk`` events, and multi-bit values cannot pass plain synchronizers.
     - Count in the ``clk`` domain and send a snapshot through a second request and acknowledge crossing.
     - ``+test=apb`` (``POINTS`` and ``GROUPS`` after a known stream)
   * - DR-9
     - medium
     - A pixel that no point reaches has weight zero. A restoring divider gives 255 for 0/0, and a model that gives X for it never compares unequal.
     - A pixel of weight zero is (0, 0, 0, 0), flagged down the divider pipeline, and the model defines it exactly.
     - ``+test=markers`` (empty groups, back-to-back markers, sparse groups)
   * - DR-10
     - medium
     - Resolve takes at least 1,024 cycles a group, so 4 spanning points a group reach only 8 samples a cycle. The credit loop to slice 3 is about 13 cycles, which a small point FIFO cannot cover.
     - The workload uses 9 centered 32-pixel points a group, the dense run 1,200 points a group, and the point FIFO has 16 entries.
     - ``+test=workload`` (``samples_per_cycle``, goal 16), ``+test=dense`` (``same_pixel_stalls``, goal 0)
   * - DR-11
     - medium
     - Budgets with 5% derates on unshared branches cannot hold four trunk branches within 15 ps, and the plan's bounds gave 103 ps of skew. The macros' 50 ps hold on about 2,880 inputs would cost thousands of hold buffers.
     - Skew is the nominal spread at each corner and insertion delay the latest arrival with late derate. The budgets are nominal, and the macros are clocked about 30 ps early.
     - Flat insertion delay and skew script on both revisions, hold buffer count in the run records
   * - DR-12
     - medium
     - Two 128x64 macros side by side in the 40 um spine, both facing east, leave the west one's pins facing the other's back through a 4 um gap. The output queue pair repeats it.
     - Each pair stands back to back, the west macro R0 facing the input register and the east one MY facing setup, mirrored at the east end.
     - Floorplan check in CI (macro orientation), congestion map at global route
   * - DR-13
     - medium
     - About ten small groups can wait in the point queue. A settings write for the next frame is captured within a few cycles and applied at the next group start that setup reads, which still belongs to the old frame, so accepted groups are drawn with the new settings.
     - The staging copy's settings are written into each group start word when the point port accepts it. ``STATUS.PENDING`` shows when a write has reached the staging copy.
     - ``+test=settings`` (settings written while the queue holds several groups)
   * - DR-14
     - medium
     - The synchronizer flops clear asynchronously, but the registers behind them take reset through their D inputs. A reset that falls inside their setup window loads some bits and not others, for example a mixed viewport scale or ``px_valid`` over half-cleared ``px_data``.
     - Each asynchronously cleared pair is followed by two plain flops of the same clock, and only their output is used as the reset, so assertion is synchronous too. The minimum reset lengths count those edges.
     - ``+test=reset_core`` and ``+test=reset_apb`` at the minimum length, crossings check of sign-off
   * - DR-15
     - medium
     - After ``rst_n`` alone, ``pt_ready`` can rise and a group start reach setup before the APB side has even seen the reset end, so the first group is drawn with the reset scale.
     - ``pt_ready`` stays low until every slice has returned its first credits and the core has captured a complete set of settings.
     - ``+test=reset_core`` (a group drawn right after the reset with programmed settings)
   * - DR-16
     - low
     - A core reset after 5 of a group's 9 points leaves points 6 to 9 and a group end with no group start, and cuts an output group short, so the output block misplaces the next group.
     - After a core reset the unit discards words until a group start, and the output block drops a partial group at that reset (interface document, Resets).
     - ``+test=reset_core`` (reset in mid-group, tail words sent after the release)

Review of the scan chain change
-------------------------------

The change to four top chains on ``clk`` and to chains stitched in clock order was reviewed by a reviewer who had only the requirements and the changed plan. The rows below give each finding and what was done with it.

.. list-table::
   :header-rows: 1
   :widths: 7 9 36 28 20

   * - id
     - severity
     - finding
     - disposition
     - covered by
   * - DR-17
     - fault
     - Cutting one west-to-east sequence into four parts puts most chains' first and last groups far from the south-center pins, against the plan's rule that each chain opens and closes beside its pins.
     - Each chain's first and last flops are the flops nearest its pins, set aside before the clock order. The hops from them into the chain's groups are long nets, buffered by repair and timed in both modes.
     - Floorplan check in CI (chains open and close within 20 um of their pins), sign-off timing in ``shift``
   * - DR-18
     - risk
     - The ungated flops of the top spread over the whole row, so that group is walked across the row and the next group starts back at the west end. Chains can span half the row.
     - Accepted. Inside a group the walk keeps hops short (5 um columns). The jumps between groups number one per group and are counted.
     - Floorplan check (clock net changes along the chains, scan wire length and longest hop), congestion at global route
   * - DR-19
     - risk
     - A hop between two groups is still a direct flop-to-flop path between two subtrees, the kind that failed hold before.
     - Left to hold repair, as the plan now states. Their number is bounded by the floorplan check and the misses are counted before repair.
     - ``make hold-kinds`` on the tree stage, runs/ records of both levels
   * - DR-20
     - risk
     - The order is fixed before the tree, so neighbours in a group can end on different leaves.
     - Hold repair still runs on every scan input. The misses by kind and the hold buffers are recorded before and after the change.
     - ``make hold-kinds``, hold buffer counts in runs/
   * - DR-21
     - risk
     - The figures behind the change are not recorded, and early gated branches also hurt functional paths into ungated flops.
     - The figures are in runs/. The top's tree stage delays each gate branch that runs more than 8 ps ahead of the ungated flops' mean, not of all flops, and the tree report gives arrival by gate.
     - ``make hold-kinds`` (arrival by gate), runs/ records
   * - DR-22
     - fault
     - A stitch after placement would give r2, on its shorter outline, other scan connections than r1, so its netlist would no longer be r1's.
     - r2 takes r1's chain order flop for flop and holds the chain ends where r1 placed them.
     - Sign-off ``[frozen]`` comparison of r2 with r1, ``scripts/pins_compare.tcl``
   * - DR-23
     - fault
     - In functional operation each ``scan_out`` bit follows the chain's last flop while the RTL ties it low, so equivalence and the four-state check could disagree with the RTL there.
     - Sign-off lists ``scan_out`` as ports that the stitch inserts, and the four-state check runs on the synthesized netlist before the stitch. The interface and integration documents say that ``scan_out`` carries no meaning in functional operation.
     - Sign-off equivalence, ``make four-state``, doc/integration.rst
   * - DR-24
     - risk
     - The new ports need budgets in both modes, or they stand unconstrained.
     - Both SDCs of the top give ``scan_in[12:10]`` and ``scan_out[12:10]`` the budgets of the other ``clk`` chains.
     - Sign-off timing (unconstrained endpoints) in ``func`` and ``shift``
   * - DR-25
     - clarification
     - The plan does not say when the ports enter the RTL or where they stand.
     - The ports are in the RTL, and the pins stand beside the other scan pins at the south center at the same offsets in both outlines.
     - ``scripts/pins_compare.tcl`` on the final databases
   * - DR-26
     - clarification
     - The plan does not say why four chains, or what the chain targets are.
     - The plan gives the reason (four is the fewest within 10% of the slices) and the lengths.
     - Floorplan check (chain balance), README chain table
   * - DR-27
     - clarification
     - Tester channels and compression are not addressed.
     - The plan states that the unit has no compression and needs 13 scan inputs and outputs. The integration notes give the chain table.
     - doc/integration.rst
   * - DR-28
     - clarification
     - The shift simulation must allow unequal lengths and the inversion of each hop (ASAP7 scan flops drive QN).
     - The shift check takes each chain's length from the stitch report and compares each chain's output after its own length, inverted as the chain's hops require.
     - ``make scan-shift`` on the routed netlists of both outlines

Leakage ECO of release 1.1
--------------------------

The plan of the Vt-swap ECO on the 1.0 final databases was reviewed against the requirements and the 1.0 results. The rows below give each finding, its fix and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 9 36 28 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-29
     - high
     - The scan enable's long nets are driven by SLVT cells that the trim chose to meet the slew limit at FF. Their nets are under case analysis in both modes, so their slack is unlimited and a swap ordered by slack takes them first. Back in LVT they break the slew limit again and sign-off's electrical check fails at both levels.
     - A swap is kept only if the slew at the pins that it drives stays 20% below the kit's limit, or at its 1.0 figure where that was already higher. Drivers of nets under case analysis keep their flavor. Capacitance limits are the same in every flavor.
     - ECO log (cells kept under case analysis, swaps refused for slew, pins newly over 80% of the limit), sign-off electrical of every ECO configuration
   * - DR-30
     - high
     - A margin taken from the block-to-flat differences is 0 ps for r1 and 20.5 ps for the r2 slice, which is not on the flat worst path. The gap that matters is the ECO's timer against sign-off: the r2 top's report reads +17.9 ps where sign-off reads +16.3 ps, and port paths read 5 ps worse at sign-off.
     - Each level's margin is set from the ECO's timer against the 1.0 sign-off on the same database, for internal and port paths, with at least 10 ps on port paths (eco/leakage_settings.tcl). Flat timing runs on the ECO'd pair before the top's GDS.
     - Margin table in runs/leakage_eco.rst (``eco/leakage_margins.tcl``), ``make leakage-flat`` on both outlines
   * - DR-31
     - medium
     - Sign-off's ``power_mw`` is the workload power at TT, where cell leakage is about 0.15% of a slice's 102 mW, and slower flavors also have less input capacitance. Any single swap lowers it, so a goal on it passes an ECO that recovers almost no leakage.
     - ``make leakage`` fails when the standard-cell leakage at SS of a level is not 40% below its 1.0 figure, and ``make signoff`` runs it. The ``power_mw`` goal stays as a bound only.
     - ``make leakage`` and ``make leakage-bad``
   * - DR-32
     - medium
     - The slice's views are written into build/ras_slice/REV/, whose files are inputs of every top stage. New views there would rebuild the 1.0 top from its floorplan, leave no 1.0 top database for the ECO or its ``[frozen]`` start, and make the 1.0 top sign-off read the ECO'd views. The new configuration names also have no rows in runs/signoff.csv for the record check.
     - Each ECO'd level gets its own folder under build/leakage/ with the 1.0 file names, and the top's ECO, the hand-off and the own checks read those folders. A ``--record`` run of each ECO configuration commits its rows before the release run.
     - ``make leakage-hashes`` before and after the ECO, the record check of every ECO configuration
   * - DR-33
     - medium
     - The 1.0 release run's longest path was the r2 top, with its GDS at 3 h 44 min and its hand-off, sign-off and own checks after it, 5 h 9 min in all. The top's ECO comes after the top's GDS, so a limit of 5.5 hours leaves about 21 minutes for it.
     - The ECO steps are timed on the 1.0 databases first, and the schedule of ``make signoff`` is set from those times.
     - ECO step times and the projected schedule in runs/leakage_eco.rst, and the step times and memory of the release run (``steps.txt``, ``memory.txt``)
