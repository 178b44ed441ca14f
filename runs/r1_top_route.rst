Clock trunk and routing of the r1 top
=====================================

The top was taken from its placement, which reads the routed slice's views (r1_slice_route.rst), through its clock trunk, post-tree repair at both corners, global and detailed routing, fill and GDS. Clock figures are nominal arrivals at SS, counted from the top's ``clk`` pin. The plan's budgets are: 215 ps or less from the pin to each slice's ``clk`` pin with the four within 10 ps, the top's registers within 20 ps of the slice flops' mean, the top's macros about 30 ps early, and at most 100 ps of skew over the unit.

Trunk and trees
---------------

The trunk is an H-tree drawn in the script from the slices' pins: a BUFx16f at the pin, a root at the slices' center in the middle of the spine, one buffer midway between each pair of slices (x = 107.9 and 331.8 um, against the plan's 105 um, since the slices came out wider) and one beside each slice's pin. Every branch has the same wire by symmetry. The builder then trees the top's own registers with the slices and queues taken off the net. The queues get a buffer beside each macro's clock pins and a root per pair, fed from the nearest tree net that is early enough, and BUFx2 delay buffers at that root until the pair stands about 30 ps ahead of the flops within 30 um.

The builder's register tree spread the top's 9,736 clk flops over 114 ps (370 to 484 ps): the leaves at the far west end of the 456 um spine came 60 ps after the rest. With ``-distance_between_buffers 60`` the long branches are buffered every 60 um, and the flops came to 381 to 460 ps. Trials at 40 and 90 um and with smaller sink clusters were no better (81 to 116 ps). Clock gate branches more than 15 ps ahead of the flops' mean get a BUFx4 at their gate's clock input, one a pass: three gates took one each.

The top's register tree is delayed to the slices' mean flop arrival, the trunk's arrival at a slice pin plus the slice's own mean from its pin (244.0 ps, from the slice's final report, since its Liberty view gives only the earliest sink, a bank, and the latest). One BUFx4 at the register tree's input brought the top's mean to 5 ps of that target.

Hold
----

The first tree on this placement needed more hold buffers than the resizer's cap of 20% of the cells (RSZ-0060 after 8,004). Of the endpoints that failed hold at FF, 1,571 were scan inputs fed straight from the flop before them in the chain, mostly hops from the early ``u_setup`` gate branch into the later ungated flops of ``u_broadcast``, ``u_receive`` and ``u_point_queue``, and 108 were ``pt_data`` inputs at the west end, whose input registers stood 60 ps after the mean arrival that the port budgets count from. Balancing the tree as above cut that little, so the cap for hold repair after the tree is now 30%: 8,292 buffers went in, and 246 more at global routing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup worst slack at SS (ps)
     - hold worst slack at SS / FF (ps)
     - top flops (ps)
     - slice pins (ps)
   * - 7_groute
     - +5.3
     - +12.0 / +8.0
     - 395 to 470, mean 426
     - 161.3, 165.1, 172.6, 172.6
   * - 9_final before the ECO
     - +21.2
     - -12.6 / -25.3
     - 336 to 413, mean 380
     - 124.8, 124.9, 145.4, 145.4

Once extracted, the trunk's east half came 20.6 ps after its west half, although both halves are drawn alike and their buffers stand where the script put them, so the difference is in the routed wires. Hold at FF lost 33 ps between global routing and extraction, at 67 endpoints, of which one fell to -25.3 ps and the rest lie between -5 ps and 0 (TNS -114.7 ps at FF).

Routed ECO
----------

``flow/scripts/eco.tcl`` mends both on the routed database: it extracts the routed wires, puts BUFx2 delay buffers ahead of the earlier trunk half until the halves' taps lie within 8 ps, repairs hold with a 10 ps margin, legalizes only the new cells, and routes again along the guides. Two delay buffers brought the halves' taps to 154.7 and 158.4 ps (with derates), and hold took 724 buffers at 746 endpoints. A detailed route over the existing wires, with the wires of the changed nets destroyed, loaded the old wires as well and stood at over 600,000 violations in its first pass, with the moved cells locked or not, so every signal wire is now destroyed and routed again.

Net names and the first ECO result
----------------------------------

The halves' 20.6 ps was an artifact. The half buffers ``trunk_west`` and ``trunk_east`` drove nets of the same names, and OpenSTA's SPEF reader took those nets' inner nodes (``trunk_east:47``) for pins of the instances, dropped their parasitics with STA-1652 (690 warnings at 9_final) and timed the halves on partial wires. The ECO now renames a net that shares an instance's name (``*_net``), and ``cts_top.tcl`` names the half nets so from the start. With whole parasitics the trim's measure of the halves read 161.3 and 165.7 ps after two swaps, but the four slice pins still spread over 11.9 ps (153.2, 157.0, 153.9 and 165.1 ps at 9_final), against the plan's 10 ps, so the trim now also swaps single tap buffers until the pins lie within 5 ps. On the same database that step brought them to 154.0, 163.5, 160.4 and 165.9 ps, a spread of 11.9 ps still, because an SLVT tap is as fast as the step goes; the next run reports its own figure.

.. list-table::
   :header-rows: 1

   * - stage
     - setup worst slack at SS / FF (ps)
     - hold worst slack at SS / FF (ps)
     - slice pins (ps)
   * - 9_final, ECO with renamed nets (14:19)
     - +17.2 / +162.1
     - +9.5 / +7.7
     - 153.2, 157.0, 153.9, 165.1

Partial sign-off of that database
---------------------------------

``signoff run signoff/ras_top.toml --only size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels`` (six threads, 10.5 minutes) passed 13 checks, among them slack in both modes at both corners (worst setup +27.9 ps, worst hold +0.4 ps), clocks, sdc, constrained, exceptions, equiv, placement, macros, grid, parasitics and power (59.1 mW). It failed seven:

.. code-block:: text

   FAIL  structure    fail unread_input: 48 unread inputs not listed under [[allow]] what = "unread_input"
   FAIL  electrical   fail slew/func/FF: 27 pins over; worst u_receive/g_slice[1].u_receive_fifo/
                      g_entry[6].word[87]$_DFF_P_/SE 0.3271 ns (at most 0.32)
   FAIL  crossings    fail unlisted/func: 86 crossings with no [[crossing]] entry
   FAIL  routing      fail rules/Min_Area/M2: 17822 ... Corner_Spacing/M3: 1765 ... (12 rules)
                      note: no wire has a patch: extract_parasitics drops them, so write the
                      database and the DEF before it
   FAIL  rtl          fail registers: 478 of 9161 registers' next states differ from the RTL
   FAIL  ir           fail drop/VDD: 4.9537 % (at most 1.5), 34.7 mV at u_out_queue/u_ram_hi/u_macro
                      fail drop/VSS: 4.2139 % (at most 1.5), 29.5 mV at u_out_queue/u_ram_hi/u_macro
   FAIL  levels       fail ras_slice: no run of its own has judged this GDS

Diagnosis and fixes, each in the next run of the top from its grid:

- structure: the 48 inputs are ``pt_data[125:96]``, ``apb_paddr[1:0]`` and ``apb_pwdata[31:16]``, which the interface ignores. They are listed under ``[[allow]]`` with that reason.
- crossings: the settings and counter handshakes between ``pclk`` and ``clk`` had no entry. The five request, acknowledge and ready levels are listed as synchronizers, and the held settings and counter snapshot as qualified data.
- routing: the trim extracted parasitics in its own session and then wrote its database, and extraction drops the router's patches, which left every minimum-area patch out. The ECO now writes its SPEF after its database, and the trim reads that SPEF.
- electrical: the ECO's slew repair ran on the wires of the first route, and the wires of its own route took 27 scan enable pins (behind BUFx24 buffers with about 80 loads each) 7 ps over at FF once more. The trim's Vt swaps could not help, as those drivers were SLVT already. A slew repair on the routed database, with only its 81 touched nets rerouted, stood at 985,748 violations in the detailed router's first pass and was dropped. The ECO's repair now keeps a 20% margin, ahead of its full reroute.
- ir: the drop map showed 5.0% at the output queue's macros (east end), 3.8% at the point queue and 3.7% along the spine's top rows at the west end, whose rails no M5 strap crossed (the straps stopped at the slices' 1 um halo). An ``analyze_power_grid`` estimate of our own on this database, at the same 5 mW a macro, read 4.97% for the grid as built, 1.47% with M8 and M9 at 10.8 um, the spine's M5 reaching the top rows and the queues' own M5 and M7 straps, and 0.89% with M8 at 5.4 um and the queues' own M6 straps as well. The last grid is in ``flow/ras_top/pdn.tcl``.
- rtl: all 478 registers lie in the pipelines of the resolve and radius dividers, whose unpacked arrays come out of synthesis with flattened names (``weight[0][16]``) that the check could not pair with the RTL's. This is open.
- levels: the slice's own whole run on its rebuilt GDS was still running.


Third run: arrays mapped in synthesis, new grid
-----------------------------------------------

The top was synthesized again with its register arrays mapped to flip-flops ahead of Yosys's memory passes (``flow/ras_top/canonicalize.tcl``). Before, ``memory_share`` and ``opt_mem_widen`` joined neighbouring words of the dividers' pipeline arrays and ``memory_map`` numbered them from zero, so the flip-flop that holds ``weight[2][5]`` came out named ``weight[1][5]``, and the rtl check paired the wrong registers. On a trial database of the new netlist the rtl check proved 9,919 of 9,919 registers, and the netlist has 36,291 cells against 36,775. The run took the new grid, the trim's search over the trunk buffers and the ECO's SPEF, at eight threads, in 97 minutes from synthesis to the picture.

.. list-table::
   :header-rows: 1

   * - stage
     - setup worst slack at SS / FF (ps)
     - hold worst slack at SS / FF (ps)
     - slice pins (ps)
   * - 7_groute
     - +6.2 / +162.8
     - +10.1 / +8.0
     - 170.5, 175.2, 165.8, 161.6
   * - 9_final
     - +9.0 / +153.4
     - +15.5 / +9.4
     - 148.5, 152.2, 152.4, 149.6

The trim needed one swap (``trunk_west`` to SLVT) to bring the four slice pins within 3.9 ps, and no slew miss was left for it. The router reported no violation, and the final database has 50,879 cells (14.5% SLVT).

The whole sign-off run (``signoff run signoff/ras_top.toml --record``, six threads) passed lock, size, design, structure, equiv, rtl, crossings, grid, placement, macros, electrical, slack, corners, clocks, sdc, constrained, exceptions, power, coverage, bench and gatesim (24 of 24). It failed:

.. code-block:: text

   FAIL  parasitics   fail SS: 5 of 50870 loaded nets have no or partial parasitics (unrouted or open?):
                      net10734, u_out_queue/net10744, net10745, net10760, net10761
   FAIL  routing      fail opens: 5 of 50933 signal nets open
   FAIL  lvs          fail opens: 5 of 50935 nets open
   FAIL  ir           fail drop/VDD: 3.661 % (at most 1.5), 25.6 mV at u_slice0 (51.966, 107.277)
                      fail drop/VSS: 3.3254 % (at most 1.5), 23.3 mV at u_slice0 (51.966, 106.893)
   FAIL  drc          fail rule/V7.AUX.1: 7 of 'V7 must be inside M7 and M8' at (13.39, 34.68) in ras_top ...

The seven cuts belong to two via arrays 24 nm tall, where the point queue's own M7 straps end just inside an M8 strap. The trim stage now removes grid vias at V6 and above under 100 nm in either direction.

The five nets are scan enable nets behind buffers that the ECO's slew repair had added before ``global_route -start_incremental``. They had no guides, and the detailed router left them without a wire and reported no violation. The repair now runs after ``-start_incremental``, and the ECO stops on any signal net with two pins or more and no wire (that test reads 5 on this database and 0 on the slice).

The spine's drop is now at most 0.9%. The slice, which has had a whole run of its own since, comes to the top's IR check with its 102 mW, and the slices' pins are fed only where the core's M7 straps at 10.8 um cross them. Our own ``analyze_power_grid`` estimate with the same powers read 3.66% on this database, 1.63% with the slices' own M7 straps at 5.4 um, 1.30% at 2.7 um and 0.96% with 0.8 um straps at 2.7 um, the last now in ``flow/ras_top/pdn.tcl``.

The first rerun of the ECO alone, in a copy of the build folder, was killed by the kernel's out-of-memory killer at 80% of its first routing pass (17.3 GB resident), while the r2 top's ECO ran beside it. The r2 run was stopped, and the ECO was started again.

ECO rerun on the third run's routing
------------------------------------

The ECO, with its slew repair inside the incremental global route, ran again on the third run's routed database in a copy of the build folder (eight threads, 45 minutes to the picture). Every net was routed (the ECO's own test read 0), the router ended with 0 violations, no slew miss was left for the trim, one Vt swap brought the slice pins within 4.1 ps, and the trim removed 4 sliver vias.

.. list-table::
   :header-rows: 1

   * - stage
     - setup worst slack at SS / FF (ps)
     - hold worst slack at SS / FF (ps)
     - slice pins (ps)
   * - 9_final (18:13)
     - +4.8 / +147.7
     - +13.7 / +9.5
     - 148.6, 152.3, 152.7, 149.9

Flat timing of this top with the signed-off slice passed at both corners in both modes (runs/r1_flat_scan.txt): worst setup slack +1.5 ps at SS (the ``rst_n`` recovery path into the core reset synchronizer), worst hold slack +2.0 ps at FF (inside a slice), latest clock arrival 449.4 ps at SS with the late derate, and 72.8 ps of skew at SS and 55.0 ps at FF over 28,298 sinks. The routed scan shift passed through all ten chains.

r2 slice
--------

The r2 slice was taken from its placement through routing and views with the same scripts (six threads). At 9_final its worst setup slack was +13.7 ps at SS and its worst hold slack +4.1 ps at FF. Its whole sign-off run (``-D rev=r2``) passed 26 checks, IR drop among them (1.12%), and failed two:

.. code-block:: text

   FAIL  electrical   fail slew/func/FF: 9 pins over; worst u_lanes/g_lane[3].u_lane/_3784_/A 0.3257 ns (at most 0.32)
   FAIL  record       fail core_area_um2: 11978, recorded as 12864 (within 257)
                      fail die_area_um2: 12458, recorded as 13363 (within 267)

The record compares r2 with r1's row, because both revisions run under the name ``ras_slice``. The slew misses in lane 3 are not repaired yet. The r2 top was placed, and its routing was stopped when the kernel's out-of-memory killer had ended the r1 ECO beside it.

Sign-off of the ECO rerun
-------------------------

``signoff run`` with the top's configuration pointed at the rerun's folder (seven threads, 38 minutes) passed 28 checks, routing, LVS, parasitics, DRC, slack (worst setup +1.8 ps, worst hold +9.5 ps), electrical, rtl, gatesim (24 of 24), bench, coverage and mutants among them, and failed:

.. code-block:: text

   FAIL  ir           fail drop/VDD: 3.661 % (at most 1.5), 25.6 mV at u_slice0 (51.966, 107.277)
                      fail drop/VSS: 3.3254 % (at most 1.5), 23.3 mV at u_slice0 (51.966, 106.893)
   ERROR record       error run: runs/signoff.csv has no row for ras_top_r1y

The record error comes from the scratch configuration's name. The IR drop stands in signoff/pending until the top with the slices' own M7 straps has been routed and signed off.

Fourth run: the slices' own M7 straps
-------------------------------------

The top ran from its grid with the slices' own M7 straps (0.8 um at 2.7 um), the ECO's slew repair inside the incremental route and the trim's sliver removal (eight threads, 89 minutes). Every net was routed, the router ended with 0 violations, the trim removed 2 sliver vias and the slice pins came within 4.6 ps (149.0 to 153.6 ps). Setup at SS failed by 36.2 ps (TNS -801.7 ps) at 9_final, on the ``rst_n`` recovery path into ``u_reset_sync_core``: the hold repair had put eight BUFx2 on that input, and each costs about 25 ps at SS. The hold repair inserted 4,271 buffers here and 4,229 in the ECO rerun, where the same path kept +1.8 ps, so the difference is within the scatter of one repair. A rerun of the ECO with ``-setup_margin 20`` on the hold repair inserted the same 4,271 buffers, since the repair judges setup on the wires of the first route, and it was stopped. The trim stage now swaps the hold buffers on the worst setup path one Vt faster, one at a time, while the worst hold slack stays above 3 ps. On this run's ECO database it took four swaps (``hold3483`` and ``u_out_queue/hold12751``, each RVT to LVT to SLVT) to bring setup at SS from -36.2 ps to +1.6 ps, with hold at +9.0 ps.

Sign-off of the fourth run
--------------------------

With the trim's search extended to the other gates of a failing path and a 10 ps target, two more swaps (``input1872`` and ``u_out_queue/place1163`` to SLVT) brought our worst setup slack at SS to +17.2 ps at 9_final, with hold at +9.0 ps at FF. ``signoff run signoff/ras_top.toml --record`` on that database (13 threads, 21 minutes) passed 28 checks, among them slack (worst setup +11.6 ps at SS, worst hold +9.0 ps at FF), ir (1.11%), routing, LVS, parasitics, electrical, rtl, equiv, gatesim (24 of 24), bench, coverage, mutants and levels, and wrote the top's first rows of runs/signoff.csv. It failed one:

.. code-block:: text

   FAIL  drc          fail rule/M7.W.2: 191 of 'Max. horizontal width of M7 : 640nm' at (90.75, 107.96) in ras_top,
                      (93.45, 107.96) in ras_top, (96.15, 107.96) in ras_top and 188 more; stock blocks have none

The markers lie on the slices' own M7 straps, which this run drew 0.8 um wide. The grid now draws them 0.64 um; our estimate of the drop with them is 1.18% (it read 0.96% for the 0.8 um straps, against the sign-off's 1.11%). The top has not been routed again with that grid, and the miss stands in signoff/pending. Flat timing of this top passed in all four runs (setup +11.6 ps at SS, hold +2.0 ps at FF, insertion 446.1 ps, skew 70.5 ps at SS and 54.6 ps at FF), and so did the routed scan shift (runs/r1_flat_scan.txt).

Fifth run: the slices' own M7 straps at 0.64 um
-----------------------------------------------

The top ran again from its grid with the slices' own M7 straps drawn 0.64 um wide at 2.7 um (``flow/ras_top/pdn.tcl``), and otherwise the flow of the fourth run (eight threads, 20:50 to 22:20, beside the r2 slice's ECO and the r2 top's flow). The ECO's slew repair inserted 37 buffers in 36 nets and its hold repair 4,218 buffers, every net was routed, and the router ended with 0 violations. The trim found no slew miss and no setup path under 10 ps, took three trunk swaps to SLVT (``trunk_west``, ``trunk_2``, ``trunk_1``) to bring the slice pins within 3.8 ps, and removed 2 sliver vias. At 9_final our worst setup slack was +10.1 ps at SS and our worst hold slack +8.6 ps at FF, with 50,868 cells (14.52% SLVT).

``signoff run signoff/ras_top.toml --record`` on that database (nine threads, 32 minutes) passed every check but drc, and drc failed only on the pending row:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1922 s
           fail pending/rule/M7.W.2: nothing fails under the pending row ras_top:drc:rule/M7.W.2: remove the row
           note: the deck ran on 159 of the die's 792 windows; --seed draws others
   SIGNOFF FAIL ras_top-r1 (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

The deck found no M7.W.2 marker, and the static IR drop came to 1.18% on VDD and 1.18% on VSS, at ``u_slice3``, as our estimate had given. The sign-off's worst setup slack was +4.6 ps at SS (``px_ready`` into ``u_out_queue/skid_data[2]``) and its worst hold slack +8.6 ps at FF. The run wrote the first rows of ``ras_top-r1`` to runs/signoff.csv, and the rows of the earlier runs under the name ``ras_top`` were removed, since that name is no longer run. The pending row was removed.

Flat timing of this top with the signed-off r1 slice passed at both corners in both modes (runs/r1_flat_scan.txt): worst setup slack +8.4 ps at SS, worst hold slack +2.0 ps at FF (inside a slice), latest clock arrival 444.6 ps at SS with the late derate, and skew of 69.7 ps at SS and 56.2 ps at FF over 28,298 sinks.
