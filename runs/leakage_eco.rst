Leakage ECO on the release 1.0 databases
========================================

Release 1.1 swaps cells to slower flavors on the signed-off layout, to cut the leakage that the SLVT and LVT cells of setup repair left behind. The ECO is ``eco/leakage.tcl``, run by ``make slice-leakage`` and ``make top-leakage`` on the final database of each level and outline. It writes into build/leakage/LEVEL/REV/ with the 1.0 file names, so the 1.0 databases, views and sign-off stay as they were. This record covers the runs of the ECO on the 1.0 databases of the 02422b9 build, which are identical to those of the release 1.0 run, and the sign-off runs that recorded the ECO configurations' rows. The release run of 1.1 from a clean checkout has not been made yet.

How the swap works
------------------

Each cell moves one flavor slower at a time (SLVT to LVT, LVT to RVT), and a cell that went from SLVT to LVT may take the second step in a second round. The timer is OpenSTA with the 1.0 extraction at both corners and the functional SDC, read after the parasitics as the routed ECO of 1.0 does. A swap is kept when every pin of the cell keeps its setup margin plus 0.5 ps, a flop keeps its hold floor at FF, and every pin of the nets that the cell drives stays 20% below the 320 ps slew limit, or at its 1.0 slew where that was already higher. Cells with 300 ps of slack or more take each step in one batch and are then checked one by one. The rest go one at a time, largest leakage saving per ps of added delay first. The saving is read from OpenSTA's power engine with the cells swapped, and the cost is the cell's own delay at SS times 0.25 (SLVT to LVT) or 0.35 (LVT to RVT).

Capacitance is not checked swap by swap. The kit gives every output pin the same ``max_capacitance`` in the three flavors at SS and at FF (all 202 cells of the five groups compared), so a swap changes a driver's load only through the input capacitance of the cells that it drives, which is lower in the slower flavors. The worst load margin before and after is given below.

These cells keep their 1.0 flavor:

- the clock network: every cell with an output on a clock path, that is the tree buffers, the clock gates and the top's trunk and slice-pin balancing cells, so insertion delay, skew and the slice pins' arrivals stay as they were,
- the drivers of nets under case analysis (the scan enable and test mode trees), whose slew sign-off checks although the timer does not time them (DR-29),
- in the slice, the cells on its port paths, because the top was closed against the slice's 1.0 views.

Flops are swapped like other cells. Their clock pins are 3% lighter in RVT than in LVT, which moved the slice's mean flop arrival by 0.1 ps (r1, 244.0 to 243.9 ps).

After the rounds, each path that ends under its margin gets its swapped cells back to their 1.0 flavor, worst path first, and each pin that ends above its slew ceiling gets its driver and the drivers of that cell's inputs back. The script then checks the whole level again and writes the database. The netlist, DEF and SPEF are written beside it, and the SPEF is the 1.0 extraction, since the wires are the 1.0 wires. ``eco/leakage_report.tcl`` reads the new database back in a session of its own, checks the margins again and writes the stage report.

Margins
-------

The setup margins come from the ECO's own timer against the 1.0 sign-off on the same databases (DR-30). ``eco/leakage_margins.tcl`` times every path of each 1.0 sign-off's setup report (``timing/func/SS/setup.rpt``, five paths per path group) with the ECO's timer.

.. list-table::
   :header-rows: 1

   * - level
     - path group
     - paths
     - sign-off (ps)
     - ECO timer (ps)
     - ECO timer against sign-off (ps)
   * - ``ras_slice`` r1
     - clk (internal)
     - 5
     - +31.6 to +40.0
     - +31.6 to +40.0
     - 0.0
   * - ``ras_slice`` r2
     - clk (internal)
     - 5
     - +38.3 to +44.6
     - +38.3 to +44.6
     - 0.0
   * - ``ras_top`` r1
     - clk (``px_ready`` input)
     - 5
     - +35.5 to +70.8
     - +34.5 to +69.8
     - -1.0
   * - ``ras_top`` r1
     - asynchronous (``rst_n``, ``presetn``)
     - 4
     - +171.4, +4,825.5
     - +170.3, +4,825.5
     - -1.1 to 0.0
   * - ``ras_top`` r1
     - path delay, pclk
     - 10
     - +655.1 and more
     - the same
     - 0.0
   * - ``ras_top`` r2
     - clk (``px_ready`` input)
     - 5
     - +16.3 to +22.7
     - +17.9 to +24.2
     - +1.6
   * - ``ras_top`` r2
     - asynchronous (``rst_n``, ``presetn``)
     - 4
     - +188.9, +4,824.0
     - +190.4, +4,824.0
     - +1.5 to 0.0
   * - ``ras_top`` r2
     - path delay, pclk
     - 10
     - +624.9 and more
     - the same
     - 0.0

The ECO's timer reads internal paths exactly as sign-off does, and port paths up to 1.6 ps better. The margins in eco/leakage_settings.tcl are 5 ps on internal paths at both levels, 10 ps on the slice's port paths and 12 ps on the top's (10 ps and the 1.6 ps gap, rounded up). The slice's port paths keep their 1.0 flavors anyway (see the fourth attempt below), so their margin only bounds their neighbors.

Attempts
--------

Four runs failed or were stopped before the ECO passed at every level. Each fault was in the ECO script, and each fix went into the next run.

1. r1 slice, first run: worst setup +4.8 ps against the 5 ps margin. A swap is checked at its own pins, but its slower output slew also slows the cells after it. Each swap now keeps 0.5 ps above its margin, and a restore pass returns the swapped cells of any path under its margin.
2. r2 slice: the script read a worst setup slack of -413.7 ps at SS and -232.5 ps at FF after the second round, while every path that ``report_checks`` and ``find_timing_paths`` gave read +5.2 ps. The figure came from ``sta::worst_slack_scene``, the timer's incremental worst slack, after some 20,000 cell swaps. The script now takes every worst slack from the paths themselves, and the read-back session times the written database from scratch. It read +5.2 ps.
3. r1 top: two pins (``u_broadcast/_0656_/Y`` and the ``u_slice0/bc_data[10]`` pin that it drives) ended above their 1.0 slew, already over 80% of the limit in 1.0, while their driver had kept its flavor. An upstream swap had slowed the slew at the driver's input. Such a pin now gets its driver and the drivers of that cell's inputs back. One cell went back in the r1 top and five in the r2 top.
4. r2 top: its output paths read +7.8 ps before any swap of its own, against a margin of 12 ps. The r2 slice's ECO had used its 10 ps port margin, and its scan outputs lost 65 ps (80.3 to 15.6 ps), so the top's ``scan_out`` paths from ``u_slice0`` fell from +54.7 to +7.8 ps. The slice's budget was read as its own, but the top was closed against the slice's 1.0 views. A hardened block's port paths now keep their 1.0 flavors (445 cells in each slice), and the slices' port slack came out within 0.2 ps of 1.0.

Results
-------

The figures below are those of the passing runs. Leakage here is the ECO script's own sum of OpenSTA's instance leakage at SS with the default pin activity. ``make leakage``, which weighs every pin at a duty of 0.5 (runs/leakage_1_0.rst), gives lower figures and its own percentages, listed further down.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ras_slice`` r1
     - ``ras_slice`` r2
     - ``ras_top`` r1
     - ``ras_top`` r2
   * - candidates (SLVT and LVT cells that may swap)
     - 13,944
     - 13,946
     - 20,861
     - 20,834
   * - kept: clock network, case analysis, port paths
     - 1,023, 22, 447
     - 1,009, 22, 445
     - 2,171, 18, 0
     - 2,146, 18, 0
   * - cells in a slower flavor at the end
     - 13,084
     - 12,875
     - 20,831
     - 20,610
   * - swaps refused for setup, slew
     - 2,593, 2
     - 2,683, 3
     - 478, 1
     - 1,171, 11
   * - SLVT, LVT, RVT cells before
     - 7,740, 7,696, 15,386
     - 7,743, 7,679, 14,814
     - 7,715, 15,335, 19,882
     - 7,717, 15,281, 20,286
   * - SLVT, LVT, RVT cells after
     - 475, 3,612, 26,735
     - 652, 3,512, 26,072
     - 5, 2,677, 40,250
     - 34, 3,382, 39,868
   * - standard-cell leakage at SS before (uW)
     - 614.4
     - 614.0
     - 811.2
     - 810.7
   * - after (uW)
     - 136.8
     - 148.1
     - 176.7
     - 184.1
   * - below 1.0
     - 77.7%
     - 75.9%
     - 78.2%
     - 77.3%
   * - setup at SS, before and after (ps)
     - +31.6, +5.1
     - +38.3, +5.2
     - +34.5, +5.7
     - +17.9, +5.3
   * - input and output paths after (ps)
     - +104.6, +100.6
     - +110.4, +80.3
     - +16.6, +54.0
     - +12.5, +27.1
   * - hold at FF, before and after (ps)
     - +12.3, +14.8
     - +13.1, +14.2
     - +11.2, +17.9
     - +9.8, +13.7
   * - swap rounds (s)
     - 704
     - 702
     - 804
     - 869

Hold rose at every level, since the slower cells add delay to the short paths as well. The top's figures are with the ECO'd slices' views, so its paths into the slices carry the slices' own changes.

Flat timing
-----------

``make leakage-flat`` timed each ECO'd pair flat, at SS and FF in both modes, before the top's GDS (DR-30).

.. list-table::
   :header-rows: 1

   * - figure
     - r1, 1.0
     - r1, ECO
     - r2, 1.0
     - r2, ECO
   * - setup at SS, func (ps)
     - +31.6
     - +5.1
     - +17.8
     - +5.2
   * - hold at FF, func and shift (ps)
     - +5.1
     - +6.1
     - +9.8
     - +12.8
   * - latest clock arrival, SS with late derate (ps)
     - 454.6
     - 454.5
     - 474.3
     - 474.2
   * - skew at SS and FF (ps)
     - 84.5, 72.9
     - 84.5, 73.0
     - 68.4, 73.1
     - 68.4, 73.1

Sign-off
--------

Each ECO configuration ran whole with ``--record``, which wrote its rows into runs/signoff.csv (DR-32). The slices ran at 6 threads, side by side, and took 49 min each.

.. code-block:: text

   SIGNOFF PASS ras_slice-r1-leakage: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS ras_slice-r2-leakage: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``ras_slice-r1``
     - ``ras_slice-r1-leakage``
     - ``ras_slice-r2``
     - ``ras_slice-r2-leakage``
   * - setup slack at SS (ps)
     - +31.6
     - +5.1
     - +38.3
     - +5.2
   * - hold slack at FF (ps)
     - +12.3
     - +14.8
     - +13.1
     - +14.2
   * - workload power at TT (mW)
     - 102.39
     - 101.85
     - 102.41
     - 101.87

The tops ran next, at 7 threads, side by side, once the slices had passed, and took 73 min (r1) and 80 min (r2). Their ``levels`` check found the ECO'd slice's own run, and ``rebuilt`` held the committed pin order tables to the hand-offs of the ECO'd databases.

.. code-block:: text

   SIGNOFF PASS ras_top-r1-leakage: 32 passed; not applicable: antenna, record
   SIGNOFF PASS ras_top-r2-leakage: 32 passed; not applicable: antenna, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``ras_top-r1``
     - ``ras_top-r1-leakage``
     - ``ras_top-r2``
     - ``ras_top-r2-leakage``
   * - setup slack at SS (ps)
     - +35.5
     - +5.7
     - +16.3
     - +5.3
   * - hold slack at FF (ps)
     - +11.2
     - +18.5
     - +9.8
     - +13.7
   * - static IR drop
     - 1.19%
     - 1.18%
     - 1.24%
     - 1.24%
   * - clock latency and skew, own registers (ps)
     - 390.7, 80.4
     - 390.6, 80.4
     - 406.7, 69.1
     - 406.5, 69.0
   * - workload power at TT (mW)
     - 468.67
     - 465.82
     - 468.99
     - 466.17

``frozen`` passed at all four (ports, logic, placement, clock tree, pins, pin order and outline against the outline's 1.0 final database), and so did ``electrical`` (DR-29), ``drc`` and ``lvs``. The ``record`` check had no rows to compare against in these first runs and says so. The slices' IR drop was 1.19% (r1) and 1.12% (r2), as in 1.0.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - r1
     - r2
   * - ``make leakage``: standard-cell leakage at SS, slice
     - 512.7 to 110.9 uW, 78.4% below
     - 512.3 to 119.7 uW, 76.6% below
   * - ``make leakage``: standard-cell leakage at SS, top
     - 690.4 to 127.8 uW, 81.5% below
     - 690.4 to 134.6 uW, 80.5% below
   * - ``make leakage-vt-share``: SLVT share, slice and top
     - 1.54%, 0.01%
     - 2.16%, 0.08%
   * - ``make leakage-scan-shift``: routed, assembled netlist
     - 13 chains shift
     - 13 chains shift
   * - ``make leakage-handoff``: pin order table against doc/pin_order_REV.tsv
     - equal
     - equal

``make leakage-pins-compare`` passed on the ECO'd databases (310 top pins and 231 slice pins). The floorplan check and the four-state simulation read the placed databases and the synthesized netlists, which the ECO does not change, and were not run again.

Step times
----------

The ECO steps ran on the 1.0 databases with four threads, two outlines side by side (DR-33).

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - slice ECO and read-back
     - 12 min
   * - slice GDS and views
     - 4 min
   * - top ECO and read-back
     - 15 to 16 min
   * - flat timing of the ECO'd pair, four runs
     - 6 min
   * - top GDS
     - 3 min
   * - hand-off of one outline
     - 5 min

With these times and the step ends of the 1.0 release run, the schedule of ``make signoff`` comes out as follows (DR-33). The slice ECOs follow the slices' GDS (0 h 57 and 1 h 02 in 1.0) and end at about 1 h 15. The two slice sign-offs then run one after the other beside the top builds, at 5 threads each, so that at most one of them runs beside the two top detailed routes (16 to 18 GB each). The r1 top's GDS came at 2 h 55 in 1.0, and its ECO, flat timing and GDS add 25 min. The r2 top's GDS came at 3 h 44, 21 min of which its route spent held for memory. Without the hold its ECO ends at about 3 h 50 and its hand-off at 3 h 55. The top's sign-off took 47 to 69 min in 1.0, and the own checks now run beside it, so the run should end at about 5 h 10 to 5 h 30, at the aim of 5 h 30 min. The top sign-offs are the largest share of the tail: 73 and 80 min here, both at 7 threads side by side, against 47 and 69 min in 1.0. These are projections from step times of separate runs. The release run will give the real figures, with each step's time and largest process in ``steps.txt`` and the machine's memory every 30 s in ``memory.txt``.

A slice ECO session took 1.6 GB. The top sessions ran beside the slice sign-offs and were not measured alone.

Layout, electrical margins and clock pins
-----------------------------------------

The NETS and SPECIALNETS sections of each ECO'd DEF are identical to those of its 1.0 DEF, and so are the COMPONENTS sections once the flavor suffix is taken off the masters. The lines that differ are exactly the swapped cells (13,084, 12,875, 20,831 and 20,610). ``eco/leakage_compare.tcl``, run once on each 1.0 and each ECO'd database, gives the worst slew and load over every pin at both corners as the share of the limit left, and the nominal clock arrival at the four slice pins. Every margin stayed or grew, since slower cells have lighter inputs. The worst slews are on the scan enable's nets, whose drivers keep their flavor.

.. list-table::
   :header-rows: 1

   * - level
     - slew left, 1.0 and ECO
     - load left, 1.0 and ECO
     - slice clock pins, 1.0 and ECO (ps)
   * - ``ras_slice`` r1
     - 12.2%, 15.1%
     - 61.6%, 61.8%
     -
   * - ``ras_slice`` r2
     - 12.4%, 15.3%
     - 60.2%, 60.3%
     -
   * - ``ras_top`` r1
     - 8.6%, 9.8%
     - 21.1%, 23.1%
     - 170.3 to 176.7 (6.4 apart) in both
   * - ``ras_top`` r2
     - 2.4%, 5.5%
     - 21.6%, 21.8%
     - 178.1 to 182.4 (4.3 apart) in both

1.0 databases
-------------

``make leakage-hashes`` gave the same sha256 for every 1.0 final database after the ECO runs as before them (7da0e71a for the r1 slice, c1d2b790 for the r2 slice, 9fef62cf for the r1 top and fe06a619 for the r2 top, as in runs/leakage_1_0.rst). Their files and the slices' 1.0 views carry dates of the 1.0 build.

Not run
-------

The release run of 1.1 (``make signoff`` of a clean checkout) has not been made, so the step times above come from these runs, not from a full schedule. After these runs a comment of eco/leakage_settings.tcl was corrected, and the four ECO outputs in the build folder were taken as built from it (``ADOPT_INPUTS``) rather than built again. The release run builds everything afresh.
