Routing and sign-off of r2
==========================

Revision r2 is the lower outline: the slice is 8.91 um (33 rows) lower than r1 and the top lower by the same amount (runs/r1_r2_placement.rst). Both start from the frozen r1 netlists and keep the r1 chain order. The first routing of the r2 slice and its first sign-off run are recorded in runs/r1_top_route.rst, section "r2 slice".

Slice ECO and trim
------------------

The first sign-off of the routed r2 slice failed electrical at FF in both modes:

.. code-block:: text

   FAIL  electrical   fail slew/func/FF: 9 pins over; worst u_lanes/g_lane[3].u_lane/_3784_/A 0.3257 ns (at most 0.32)

All nine pins are loads of one net, ``u_lanes/net618``, which a BUFx10 in SLVT (``u_lanes/place618``) drives into 70 loads. A first try ran the trim's slew step alone on the routed database: it swapped that driver to SLVT, which it already was, and left 7 pins over (up to 3.9 ps at our reading). A Vt swap cannot mend a net of that load, so the r2 slice now goes through the top's routed ECO before its trim (``flow/route.mk``, r2 only, since r1 was signed off without it): slew repair with a 20% margin inside an incremental global route, hold repair with a 15 ps margin, and a new detailed route of every signal net.

On the r2 slice (six threads, 26 minutes for the ECO), the slew repair inserted 8 buffers in 8 nets, and the hold repair inserted 1,154 buffers for 1,142 endpoints (+1.2% of area). The router ended with 0 violations and every signal net had a wire. The trim found no slew miss left and no setup path under 10 ps. At 9_final:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - cells
     - SLVT share
   * - first route (8_route)
     - +13.7
     - +4.1
     - 31,209
     - 24.81%
   * - ECO and trim (9_final)
     - +25.8
     - +10.7
     - 32,371
     - 23.92%

The flops' clock arrivals from the slice pin lie between 228.5 and 266.3 ps (mean 243.0 ps), and the eight banks are clocked 26.6 to 32.0 ps before the flops within 30 um of them. The slice pins of r1 and r2 agree on all 231 pins of the west, east and south edges (``scripts/pins_compare.tcl`` on both 9_final databases).

Sign-off of the r2 slice
------------------------

``signoff run signoff/ras_slice.toml -D rev=r2 --record`` on that database (three threads, 22:00 to 22:21 for the last checks, 50 minutes in all) ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1730 s
   PASS  slack        36 of 36 items passed, 1732 s
   PASS  clocks       10 of 10 items passed, 2573 s
   PASS  ir           2 of 2 items passed, 2644 s
   PASS  gatesim      24 of 24 items passed, 2918 s
   PASS  drc          3 of 3 items passed, 2924 s
   PASS  mutants      2 of 2 items passed, 3000 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ras_slice-r2: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures: worst setup slack +25.8 ps at SS, worst hold slack +10.7 ps at FF, static IR drop 0.60% on VDD and 1.12% on VSS, port skew 10.2 ps at SS, clock slew at most 22.9 ps, cell area 4,516.6 um2, 102.5 mW. The configuration is now named ``ras_slice-$rev``, so these are the first rows of ``ras_slice-r2`` in runs/signoff.csv and the record had nothing to compare. The picture of the routed r2 slice is runs/r2_slice_final.png.

r2 top
------

The r2 top ran from its floorplan with the r2 slice's new views and the top's present flow (the slices' own M7 straps at 0.64 um, the ECO and the trim), on six threads from 21:31 to 23:31, beside other runs. The ECO's slew repair inserted 38 buffers in 37 nets and its hold repair 3,588 buffers; every net was routed and the router ended with 0 violations. The trim found no slew miss and no setup path under 10 ps, and one trunk swap (``trunk_1`` to SLVT) brought the slice pins within 4.3 ps (148.7 to 153.0 ps in 9_final.rpt). At 9_final our worst setup slack was +28.1 ps at SS and our worst hold slack +6.7 ps at FF, with 49,388 cells (14.95% SLVT). The four point-queue and output-queue register files are clocked 10.6 to 35.6 ps before their neighbouring flops. The top keeps the r1 chains: 9,742 flops on ``clk`` and 134 on ``pclk``.

``make pins-compare PINS_STAGE=9_final`` passed on both levels: the r2 top's 304 pins and the r2 slice's 231 pins of the west, east and south edges stand where r1 has them. The picture of the routed r2 top is runs/r2_top_final.png.

First sign-off of the r2 top
----------------------------

``signoff run signoff/ras_top.toml -D rev=r2 --record`` on that database (eight threads, 23:38 to 00:15) passed 28 checks, drc, lvs, ir (1.25% at ``u_slice3``), routing, clocks, gatesim and mutants among them, and failed slack:

.. code-block:: text

   FAIL  slack        46 of 48 items passed, 92 s
           fail hold/func/FF: -0.007046 ns (at least 0), pt_data[37] to u_point_queue/input_fields[37]$_DFF_P_/D; 26 of 20462 endpoints miss, by 0.0843 ns in all
           fail hold/shift/FF: -0.007046 ns (at least 0), pt_data[37] to u_point_queue/input_fields[37]$_DFF_P_/D; 26 of 20454 endpoints miss, by 0.0843 ns in all
   SIGNOFF FAIL ras_top-r2 (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing of this top with the r2 slice (``make flat-timing REV=r2``) failed the same way at FF in both modes (worst hold slack -7.05 ps) and passed at SS (setup +25.8 ps, hold +14.7 ps).

The input budgets of the SDC launch each port from the register nearest the mean clock arrival (``at_mean_arrival``), which is chosen when the SDC is read. The ECO read the SDC before the routed parasitics, so its hold repair worked against a reference register chosen on the unwired tree, and read these paths at +6.7 ps or better; sign-off launches them from ``u_setup/u_radius_divider/step_payload[10][43]`` at 220.7 ps (early, FF) against the capture register's 274.1 ps (late). The ECO now reads the SDC after the parasitics (``ECO_SDC_AFTER_SPEF``, set for the top from r2 on; r1 keeps the order it was signed off with), and the r2 top is run again from its ECO.

r2 top, ECO again with the SDC read after the parasitics
--------------------------------------------------------

The r2 top ran again from its ECO (ten threads, 00:13 to 01:13). With the reference registers chosen on the extracted tree, the hold repair found 3,762 endpoints and inserted 3,737 buffers (3,588 in the first ECO); the slew repair inserted 38 buffers in 37 nets. Every net was routed and the router ended with 0 violations. The trim took three setup swaps (``hold10159`` RVT to LVT to SLVT, ``hold6910`` RVT to LVT) to bring our worst setup slack at SS from +4.1 to +14.8 ps with hold at +7.3 ps at FF, and one trunk swap (``trunk_1`` to SLVT) left the slice pins within 5.1 ps (147.9 to 153.1 ps in 9_final.rpt; plan 10 ps). At 9_final: 49,537 cells, 14.90% SLVT.

``signoff run signoff/ras_top.toml -D rev=r2 --record`` on that database (eleven threads, 01:15 to 01:43) ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 250 s
   PASS  slack        48 of 48 items passed, 251 s
   SIGNOFF PASS ras_top-r2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: worst setup slack +29.6 ps at SS (``px_ready`` into ``u_out_queue/skid_data[24]``), worst hold slack +7.3 ps at FF (a scan path inside ``u_point_queue``), static IR drop 1.25%, clock skew 73.7 ps, port skew 39.3 ps (limit 45.45 ps), clock slew at most 49.7 ps, 0 DRC markers outside the stock rules, cell area 7,291 um2, 469 mW. They are the first rows of ``ras_top-r2`` in runs/signoff.csv.

Flat timing of this top with the r2 slice passed at both corners in both modes (runs/r2_flat_scan.txt): worst setup slack +25.8 ps at SS, worst hold slack +2.2 ps at FF (inside a slice), latest clock arrival 451.3 ps at SS with the late derate, skew 71.9 ps at SS and 69.3 ps at FF over 28,298 sinks. The picture of the routed r2 top is runs/r2_top_final.png.
Scan shift through the routed r2 netlists (``make scan-shift REV=r2 SCAN_STAGE=9_final``) passed through all ten chains (longest 9,742 flops).
