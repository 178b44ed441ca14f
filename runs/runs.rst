Runs
====

Every row is one run of one level, timed at SS (0.63 V, 100 C) with the platform's RC estimate, ideal clocks, scan flops, clock gates, 5% OCV, 10% on the register files and the uncertainty in. Up to run 15, hold is at SS with ideal clocks and says little. From run 16 on, the runs are routed, with propagated clocks and extracted parasitics at both corners, and hold is at FF. Overflow counts from global routing and DRC from the detailed router's last pass; "not read" means the figure was not taken from that run's log. Area is the placed cell area without macros, and cells count every instance but taps and macros. The top's figures count its own cells only, and it reads its slices through their views.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - worst slack (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
     - record
   * - 1
     - ``ras_slice`` r1
     - first
     - placement
     - 0
     - +10.3
     - 0
     - +15.9
     - not run
     - not run
     - 4,696
     - 34,242
     - r1_placement.rst
   * - 2
     - ``ras_top`` r1
     - first
     - global placement
     - -1,150
     - -1,150
     - -247,369
     - not reported
     - not run
     - not run
     - not reached
     - not reached
     - r1_slice_view_clock.rst
   * - 3
     - ``ras_top`` r1
     - first
     - placement
     - 0
     - +55.1
     - 0
     - +5.5
     - not run
     - not run
     - 6,089
     - 36,288
     - r1_placement.rst
   * - 4 to 7
     - ``ras_slice`` r1
     - first
     - placement
     - 0
     - +9.4 to +18.6
     - 0
     - 
     - not run
     - not run
     - 4,344 to 4,696
     - 32,134 to 34,242
     - r1_synthesis_options.rst
   * - 8
     - ``ras_slice`` r1
     - point FIFO reworked
     - placement
     - 0
     - +67.0
     - 0
     - +16.0
     - not run
     - not run
     - 4,072
     - 27,944
     - r1_r2_placement.rst
   * - 9
     - ``ras_slice`` r2
     - as run 8
     - placement
     - 0
     - +32.4
     - 0
     - +16.0
     - not run
     - not run
     - 4,072
     - 27,936
     - r1_r2_placement.rst
   * - 10
     - ``ras_top`` r1
     - as run 8
     - placement
     - 0
     - +68.7
     - 0
     - +2.0
     - not run
     - not run
     - 6,043
     - 36,288
     - r1_r2_placement.rst
   * - 11
     - ``ras_top`` r2
     - as run 8
     - placement
     - 0
     - +81.2
     - 0
     - +2.1
     - not run
     - not run
     - 6,049
     - 36,313
     - r1_r2_placement.rst
   * - 12
     - ``ras_slice`` r1
     - as run 8, slice resized
     - placement
     - 0
     - +25.3
     - 0
     - +17.1
     - not run
     - not run
     - 4,070
     - 27,912
     - r1_r2_placement.rst
   * - 13
     - ``ras_slice`` r2
     - as run 12
     - placement
     - 0
     - +22.3
     - 0
     - +17.1
     - not run
     - not run
     - 4,071
     - 27,910
     - r1_r2_placement.rst
   * - 14
     - ``ras_top`` r1
     - as run 12
     - placement
     - 0
     - +70.4
     - 0
     - +2.4
     - not run
     - not run
     - 6,043
     - 36,288
     - r1_r2_placement.rst
   * - 15
     - ``ras_top`` r2
     - as run 12
     - placement
     - 0
     - +84.5
     - 0
     - +1.6
     - not run
     - not run
     - 6,042
     - 36,256
     - r1_r2_placement.rst
   * - 16
     - ``ras_slice`` r1
     - as run 8
     - routed, extracted, both corners
     - 0
     - +40.5
     - 0
     - +4.2 at FF
     - 0
     - 0
     - 4,461
     - 31,706
     - r1_slice_route.rst
   * - 17
     - ``ras_slice`` r1
     - as run 12
     - routed, extracted, both corners
     - 0
     - +29.8
     - 0
     - +2.2 at FF
     - 0
     - 0
     - 4,451
     - 31,553
     - r1_slice_route.rst
   * - 18
     - ``ras_top`` r1
     - as run 12
     - routed, ECO with renamed nets
     - 0
     - +17.2
     - 0
     - +7.7 at FF
     - not read
     - 0
     - 7,149
     - 47,700
     - r1_top_route.rst
   * - 19
     - ``ras_slice`` r1
     - as run 12, bank straps
     - routed, sign-off PASS
     - 0
     - +30.3
     - 0
     - +2.0 at FF
     - 0
     - 0
     - 4,451
     - 31,560
     - r1_slice_signoff.rst
   * - 20
     - ``ras_top`` r1
     - as run 12, arrays mapped in synthesis
     - routed, ECO, trim; 5 nets unrouted
     - 0
     - +9.0
     - 0
     - +9.4 at FF
     - not read
     - 0
     - 7,390
     - 50,889
     - r1_top_route.rst
   * - 21
     - ``ras_slice`` r2
     - as run 19
     - routed, sign-off 26 of 28
     - 0
     - +13.7
     - 0
     - +4.1 at FF
     - 0
     - 0
     - 4,429
     - 31,221
     - r1_top_route.rst
   * - 22
     - ``ras_top`` r1
     - as run 20, ECO repair inside the incremental route
     - routed, ECO, trim
     - 0
     - +4.8
     - 0
     - +9.5 at FF
     - not read
     - 0
     - see record
     - see record
     - r1_top_route.rst
   * - 23
     - ``ras_top`` r1
     - as run 20, slices' own M7 straps, trim's setup search
     - routed, sign-off 28 of 29
     - 0
     - +11.6
     - 0
     - +9.0 at FF
     - not read
     - 0 (router); 191 M7.W.2 in sign-off
     - 7,394
     - 50,924
     - r1_top_route.rst
   * - 24
     - ``ras_top`` r1
     - as run 23, slices' own M7 straps at 0.64 um
     - routed, sign-off (see record)
     - 0
     - +10.1
     - 0
     - +8.6 at FF
     - not read
     - 0
     - 7,391
     - 50,868
     - r1_top_route.rst
   * - 25
     - ``ras_slice`` r2
     - as run 21, routed ECO and trim
     - routed, sign-off PASS
     - 0
     - +25.8
     - 0
     - +10.7 at FF
     - 0
     - 0
     - 4,517
     - 32,371
     - r2_route.rst
   * - 26
     - ``ras_top`` r2
     - as run 24, r2 slice views
     - routed, sign-off 28 of 29 (hold at FF)
     - 0
     - +28.1
     - 0
     - +6.7 at FF (sign-off -7.0)
     - not read
     - 0
     - 7,280
     - 49,388
     - r2_route.rst
   * - 27
     - ``ras_top`` r2
     - as run 26, ECO reads the SDC after the parasitics
     - routed, sign-off PASS
     - 0
     - +14.8
     - 0
     - +7.3 at FF
     - not read
     - 0
     - 7,291
     - 49,537
     - r2_route.rst
   * - 28
     - ``ras_slice`` r1
     - RTL 7f64e00, chains in clock order, routed ECO and trim
     - routed, sign-off PASS
     - 0
     - +31.6
     - 0
     - +12.3 at FF
     - 0
     - 0
     - 4,401
     - 30,810
     - chains_one_flow.rst
   * - 29
     - ``ras_slice`` r2
     - as run 28, r1's chain order
     - routed, sign-off PASS
     - 0
     - +38.3
     - 0
     - +13.1 at FF
     - 0
     - 0
     - 4,362
     - 30,224
     - chains_one_flow.rst
   * - 30
     - ``ras_top`` r1 trial
     - RTL 7f64e00 with the e3bfb48 slice views, gates balanced to the ungated flops
     - global route
     - 0
     - +25.6
     - 0
     - +8.0 at FF
     - 0
     - not run
     - not read
     - not read
     - chains_one_flow.rst
   * - 31
     - ``ras_top`` r1
     - RTL 7f64e00, 13 chains in clock order, gates balanced to the ungated flops
     - routed, sign-off PASS (second run)
     - 0
     - +35.5
     - 0
     - +11.2 at FF
     - 0
     - 0
     - 6,815
     - 42,922
     - chains_one_flow.rst
   * - 32
     - ``ras_top`` r2
     - as run 31, r2 slice views, r1's chain order
     - routed, sign-off PASS
     - 0
     - +16.3
     - 0
     - +9.8 at FF
     - 0
     - 0
     - 6,846
     - 43,274
     - chains_one_flow.rst
   * - 33
     - ``ras_slice`` r1
     - release run of 728822d (RTL 7f64e00), clean checkout
     - routed, sign-off PASS with --release
     - 0
     - +31.6
     - 0
     - +12.3 at FF
     - 0
     - 0
     - 4,401
     - 30,810
     - release_1_0.rst
   * - 34
     - ``ras_slice`` r2
     - as run 33, r1's chain order
     - routed, sign-off PASS with --release
     - 0
     - +38.3
     - 0
     - +13.1 at FF
     - 0
     - 0
     - 4,362
     - 30,224
     - release_1_0.rst
   * - 35
     - ``ras_top`` r1
     - as run 33
     - routed, sign-off PASS with --release
     - 0
     - +35.5
     - 0
     - +11.2 at FF
     - 0
     - 0
     - 6,815
     - 42,922
     - release_1_0.rst
   * - 36
     - ``ras_top`` r2
     - as run 33, r2 slice views, r1's chain order
     - routed, sign-off PASS with --release
     - 0
     - +16.3
     - 0
     - +9.8 at FF
     - 0
     - 0
     - 6,846
     - 43,274
     - release_1_0.rst
   * - 37
     - ``ras_slice`` r1
     - leakage ECO on the 1.0 final database (identical to run 33's)
     - Vt swap, sign-off PASS
     - 0
     - +5.1
     - 0
     - +14.8 at FF
     - 0
     - 0
     - 4,401
     - 30,810
     - leakage_eco.rst
   * - 38
     - ``ras_slice`` r2
     - leakage ECO on the 1.0 final database (identical to run 34's)
     - Vt swap, sign-off PASS
     - 0
     - +5.2
     - 0
     - +14.2 at FF
     - 0
     - 0
     - 4,362
     - 30,224
     - leakage_eco.rst
   * - 39
     - ``ras_top`` r1
     - leakage ECO on the 1.0 final database (identical to run 35's), with the slice of run 37
     - Vt swap, sign-off PASS
     - 0
     - +5.7
     - 0
     - +18.5 at FF
     - 0
     - 0
     - 6,815
     - 42,922
     - leakage_eco.rst
   * - 40
     - ``ras_top`` r2
     - leakage ECO on the 1.0 final database (identical to run 36's), with the slice of run 38
     - Vt swap, sign-off PASS
     - 0
     - +5.3
     - 0
     - +13.7 at FF
     - 0
     - 0
     - 6,846
     - 43,274
     - leakage_eco.rst
   * - 41
     - ``ras_top`` r1
     - crossing repair (``STATUS``, counter copies, snapshot hold, crossing region), with the slice of the release 1.1 build
     - placement
     - 0
     - +81.7
     - 0
     - +3.6
     - not run
     - not run
     - 5,989
     - 35,744
     - crossing_repair.rst
   * - 42
     - ``ras_slice`` r1
     - release run of 7f03d6d, clean checkout: leakage ECO on the rebuilt 1.0 database (identical to run 33's)
     - Vt swap, sign-off PASS with --release
     - 0
     - +5.1
     - 0
     - +14.8 at FF
     - 0
     - 0
     - 4,401
     - 30,810
     - release_1_1.rst
   * - 43
     - ``ras_slice`` r2
     - as run 42, on run 34's database rebuilt
     - Vt swap, sign-off PASS with --release
     - 0
     - +5.2
     - 0
     - +14.2 at FF
     - 0
     - 0
     - 4,362
     - 30,224
     - release_1_1.rst
   * - 44
     - ``ras_top`` r1
     - as run 42, on run 35's database rebuilt, with the slice of run 42
     - Vt swap, sign-off PASS with --release
     - 0
     - +5.7
     - 0
     - +18.5 at FF
     - 0
     - 0
     - 6,815
     - 42,922
     - release_1_1.rst
   * - 45
     - ``ras_top`` r2
     - as run 42, on run 36's database rebuilt, with the slice of run 43
     - Vt swap, sign-off PASS with --release
     - 0
     - +5.3
     - 0
     - +13.7 at FF
     - 0
     - 0
     - 6,846
     - 43,274
     - release_1_1.rst
   * - 46
     - ``ras_top`` r1
     - crossing repair as run 41, from run 41's placement, with the slice of run 42
     - routed
     - 0
     - +44.8
     - 0
     - +12.0 at FF
     - 0
     - 0
     - 6,830
     - 43,293
     - crossing_repair.rst
   * - 47
     - ``ras_top`` r2
     - as run 46, with the slice of run 43 and run 46's netlist and chain order
     - routed
     - 0
     - +15.0
     - 0
     - +3.9 at FF
     - 0
     - 0
     - 6,820
     - 42,970
     - crossing_repair.rst
   * - 48
     - ``ras_top`` r1
     - as run 46, on its database, with the slice of run 42 signed off again
     - Vt swap, sign-off PASS with --release
     - 0
     - +5.7
     - 0
     - +14.0 at FF
     - 0
     - 0
     - 6,830
     - 43,293
     - crossing_repair.rst
   * - 49
     - ``ras_top`` r2
     - as run 47, on its database, with the slice of run 43 signed off again
     - Vt swap, sign-off PASS with --release
     - 0
     - +5.7
     - 0
     - +9.0 at FF
     - 0
     - 0
     - 6,820
     - 42,970
     - crossing_repair.rst
