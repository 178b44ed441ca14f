Release run of 1.1: make signoff of a clean checkout
====================================================

Release 1.1 comes from one ``make signoff`` run of commit 7f03d6d, whose r2 half was finished by a second invocation after two failures. The checkout was a fresh clone on a machine whose cache held no earlier build, and its ``build`` link pointed at an empty folder. Every level was built from the RTL to GDS as for 1.0, the leakage ECO then ran on each level's final database, and the four ECO configurations were signed off with ``--release``. The command was::

   make signoff FLOW_THREADS=7 SIGNOFF_FLAGS=--release

The 1.0 final databases that this run rebuilt are identical, by sha256, to those of the 02422b9 build and release 1.0 (runs/leakage_1_0.rst), on a machine that had been replaced since. So the ECO started from the same databases as the runs in runs/leakage_eco.rst.

Two failures
------------

``so-leak-slice-r2`` stopped after 0.6 s, at 10:02:39, when it and ``so-top-r2`` started in the same second. Both sub-makes reached the input record of the r2 slice's global placement, and one failed because the other had already renamed the shared ``.inputs.new`` file::

   mv: cannot move 'build/ras_slice/r2/5_1_global.odb.inputs.new' to 'build/ras_slice/r2/5_1_global.odb.inputs': No such file or directory
   make[1]: *** [scripts/signoff.mk:143: so-leak-slice-r2] Error 2

The record's text and date were the same afterwards. A sequential and a concurrent run of the two sub-makes on a copy of the folder rewrote no record, so why both took the write branch was not found. Commit dc0a583 gives each writer a file of its own. The run itself kept the script of 7f03d6d.

``so-top-r2`` then stopped in its detailed route at 10:37, ended by the kernel's memory limit (``Out of memory: Killed process 22802 (openroad.bin) ... anon-rss:16601816kB``). Both top routes (15.9 and 13.8 GB), the r1 slice's sign-off (5.0 GB in its OpenROAD session and 4.2 GB in the sign-off process) and two Verilator bench builds outside the run shared the 47 GB, and 1.0 GB was left 16 s before the kill. The route started again at 10:54 from the same global route and thread count.

Since ``make -k`` left every step behind the two failures out, those steps ran from scripts outside the repository that issue the commands of ``scripts/signoff.mk`` in its order, in the same clone and with the same time wrappers, so ``steps.txt`` and ``times.txt`` mark them "second invocation". The r2 slice's sign-off was started once at 11:24 and ended by hand at 11:39, because free memory had fallen to 1.3 GB beside the r1 top's ECO route (18 GB) and the r2 top's route (17 GB). It started again once the r1 top had passed its ECO. From then on every sign-off and simulation ran with an OOM score of 1000, so that the memory limit would end one of them rather than a route.

Steps
-----

The times are those in ``build/signoff/make/times.txt`` (UTC, 2026-12-27), each at the end of its step, with each step's time and largest process from ``steps.txt``. Every flow stage ran at 7 threads, as in the 1.0 build.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - time, largest process
     - result
   * - r1 slice through global placement
     - 08:28:41
     - 4 min, 0.7 GB
     - built
   * - r1 slice to GDS and views
     - 09:40:48
     - 1 h 12 min, 12.7 GB
     - built
   * - r1 top through global placement
     - 09:48:11
     - 7 min, 1.2 GB
     - built
   * - r2 slice to GDS and views
     - 09:48:19
     - 1 h 19 min, 12.9 GB
     - built
   * - r1 slice ECO, GDS and views
     - 10:02:39
     - 21 min, 1.6 GB
     - built, LEAKAGE REPORT PASS
   * - r2 slice ECO, GDS and views (second invocation)
     - 10:48:09
     - 31 min, 1.5 GB
     - built, LEAKAGE REPORT PASS
   * - ``ras_slice-r1-leakage`` sign-off
     - 11:11:26
     - 1 h 08 min, 7.4 GB
     - SIGNOFF PASS, 30 passed
   * - r1 top to GDS
     - 12:24:29
     - 2 h 36 min, 18.0 GB
     - built
   * - r1 top ECO, flat timing and GDS
     - 12:57:07
     - 32 min, 2.0 GB
     - built, FLAT PASS
   * - r1 hand-off
     - 13:04:09
     - 7 min, 1.6 GB
     - built
   * - ``ras_slice-r2-leakage`` sign-off (second invocation)
     - 13:36:44
     - 1 h 12 min, 7.2 GB
     - SIGNOFF PASS, 30 passed (a first start, 11:24 to 11:39, was ended for memory)
   * - r1 own checks
     - 13:48:18
     - 44 min, 1.8 GB
     - pass (the scan shift was held from 13:10 to 13:41, see Memory)
   * - r2 top to GDS (second invocation)
     - 13:57:09
     - 3 h 03 min, 19.5 GB
     - built (the first route was ended by the memory limit at 10:37)
   * - r2 top ECO, flat timing and GDS (second invocation)
     - 14:26:10
     - 29 min, 2.1 GB
     - built, FLAT PASS
   * - r2 hand-off (second invocation)
     - 14:32:26
     - 6 min, 1.7 GB
     - built
   * - r2 own checks (second invocation)
     - 14:42:08
     - 9 min, 1.8 GB
     - pass
   * - ``ras_top-r1-leakage`` sign-off
     - 14:47:10
     - 1 h 43 min, 10.2 GB
     - SIGNOFF PASS, 32 passed
   * - leakage-pins-compare (second invocation)
     - 14:50:21
     - 0 min, 0.7 GB
     - pass, 310 top pins and 231 slice pins
   * - ``ras_top-r2-leakage`` sign-off (second invocation)
     - 15:26:09
     - 53 min, 10.4 GB
     - SIGNOFF PASS, 33 passed, 12 threads

The run started at 08:24:10 and the last step ended at 15:26:09, 7 h 2 min in all. Without the two failures the projection was 5 h 10 to 5 h 30 (runs/leakage_eco.rst). The r2 top's route was ended at 10:37 and started again at 10:54 from its global route, and the r2 ECO chain waited behind it. The machine also ran slower than the one of the 1.0 release: the r1 slice's GDS and views came 77 min after the start against 57 min then, beside Verilator builds of other work.

Databases
---------

The rebuilt 1.0 final databases have the sha256 of runs/leakage_1_0.rst: 7da0e71a (r1 slice), c1d2b790 (r2 slice), 9fef62cf (r1 top) and fe06a619 (r2 top). The ECO then made the same choices as in runs/leakage_eco.rst: its read-back of the r1 top reports setup 5.7 ps, inputs 16.6 ps, outputs 54.0 ps and hold at the fast corner 17.9 ps, and the sign-off figures below equal those recorded in runs/signoff.csv.

Sign-off
--------

Every sign-off ran with ``--release``, so no item could stay open and every ``[[fault]]`` entry ran, and each record check compared the run's figures with runs/signoff.csv and passed. The slices ran at 5 threads, one after the other. The r1 top ran at 6 threads, as ``scripts/signoff.mk`` has it, and took 103 min beside the r2 top's ECO. The r2 top ran at 12 threads, since it ran alone, and took 53 min.

.. code-block:: text

   SIGNOFF PASS ras_slice-r1-leakage: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS ras_slice-r2-leakage: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS ras_top-r1-leakage: 32 passed; not applicable: lock, antenna
   SIGNOFF PASS ras_top-r2-leakage: 33 passed; not applicable: antenna

In the first three sign-offs the lock check reported "there is no ../shared/lock, so nothing was compared", because the lock's folder was not beside the clone. It was linked there at 13:05, after which ``signoff lock`` in the clone printed ``LOCK PASS`` (3 locked files unchanged) and the r2 top's sign-off passed its lock check, hence its 33 checks against 32 for the r1 top.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ras_slice-r1-leakage``
     - ``ras_slice-r2-leakage``
     - ``ras_top-r1-leakage``
     - ``ras_top-r2-leakage``
   * - setup slack at SS (ps)
     - +5.1
     - +5.2
     - +5.7
     - +5.3
   * - hold slack at FF (ps)
     - +14.8
     - +14.2
     - +18.5
     - +13.7
   * - static IR drop
     - 1.19%
     - 1.12%
     - 1.18%
     - 1.24%
   * - power, workload at TT (mW)
     - 101.85
     - 101.87
     - 465.82
     - 466.17
   * - cells resized, moved, nets rerouted against 1.0
     - 13,084, 0, 0
     - 12,875, 0, 0
     - 20,831, 0, 0
     - 20,610, 0, 0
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
     - 16, 0
     - 16, 0
     - 16, 0
     - 16, 0
   * - router violations
     - 0
     - 0
     - 0
     - 0

Own checks
----------

Each own check ran on the ECO'd databases in the order of ``scripts/signoff.mk``, and passed. The lines are those that the run printed.

.. code-block:: text

   floorplan check, slice and top, both outlines: PASS utilization, keep-outs, pin-sides, macros,
      chains, chain-balance, chain-order, routing-layers
   r1 flat timing: setup +5.10 ps at SS, hold +6.10 ps at FF; clk latest 454.5 ps at SS,
      skew 84.5 ps at SS and 73.0 ps at FF; FLAT PASS at SS and FF, func and shift
   r2 flat timing: setup +5.20 ps at SS, hold +12.76 ps at FF; clk latest 474.2 ps at SS,
      skew 68.4 ps at SS and 73.1 ps at FF; FLAT PASS at SS and FF, func and shift
   SCAN PASS 13 chains, longest 2436      (both outlines, ECO'd routed netlists)
   FOUR-STATE PASS words=1024             (both outlines)
   r1: SLVT share 1.54% slice (475 of 30,810), 0.01% top (5 of 42,922); VT PASS
   r2: SLVT share 2.16% slice (652 of 30,224), 0.08% top (34 of 43,274); VT PASS
   LEAKAGE PASS ras_slice standard-cell leakage at SS is 78.4% below 1.0 (512.731 to 110.941 uW)   (r1)
   LEAKAGE PASS ras_top standard-cell leakage at SS is 81.5% below 1.0 (690.363 to 127.753 uW)     (r1)
   LEAKAGE PASS ras_slice standard-cell leakage at SS is 76.6% below 1.0 (512.278 to 119.669 uW)   (r2)
   LEAKAGE PASS ras_top standard-cell leakage at SS is 80.5% below 1.0 (690.441 to 134.645 uW)     (r2)
   PINS PASS 310 pins on the west, east and south edges   (ras_top, r2 against r1)
   PINS PASS 231 pins on the west, east and south edges   (ras_slice, r2 against r1)

The ECO's own read-back of each database gave the same figures as in runs/leakage_eco.rst, for example setup 5.3 ps, inputs 12.5 ps, outputs 27.1 ps and hold at the fast corner 13.7 ps on the r2 top.

Memory
------

``memory.txt`` has the machine's memory every 30 s while the first invocation ran, and ``memory_second.txt`` and ``memory_third.txt`` while the later parts did. The r1 top's build peaked at 18.0 GB (``steps.txt``), the killed r2 route had 16.6 GB, and the tops' ECO routes reached about 19.5 GB. The least free memory was 0.4 GB at 13:23, with the r2 top's ECO route at 19.2 GB beside the r1 top's sign-off (7.6 and 7.1 GB). At that moment the memory limit ended a compiler process of a Verilator build outside the run, which its OOM score had put first. The r1 own checks' scan shift was held with SIGSTOP from 13:10 to 13:41, before its Verilator build, so that it could not add to that peak. Nothing of the run was ended by the memory limit after 10:37.

Not run
-------

CI's ``make ci`` did not run in this clone, since it runs on every landing. The own ``-bad`` targets were not rerun, since no check script changed. The 1.0 sign-off configurations were not run, as ``make signoff`` leaves them to ``make signoff-1.0``.
