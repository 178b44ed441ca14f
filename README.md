# Pompeion-RAS

Pompeion-RAS is the smooth-point splat raster unit of a scientific-visualization GPU, built in ASAP7 for 1.1 GHz at the slow corner (SS, 0.63 V, 100 C). It takes a stream of points, computes each point's screen footprint, and splats it with Gaussian or box coverage into 64x32-pixel groups, 16 samples a cycle. Four placements of one hardened raster slice (`ras_slice`) accumulate one 16x32-pixel tile each, and the shared top (`ras_top`) holds the point queue, setup, broadcast, resolve and output queue along a spine on the south edge. The unit has about 152,000 cells (28,800 in each slice and 36,800 at the top) and 36 SRAM macros, and ships in two outlines (r1, and r2 with 5% less height).

![the routed r1 unit: four slices with their banks, and the spine with its queues](runs/r1_unit_small.png)

**Release 1.0: signed off at both levels of both outlines.** One `make signoff` run of a clean checkout (commit 728822d, build folder empty at the start) rebuilt all four levels to GDS and ended SIGNOFF PASS in all four sign-off runs with `--release`, and every own check passed (see Release 1.0 below).

**Release 1.1: leakage recovery, signed off at both levels of both outlines.** A Vt-swap ECO on the 1.0 final databases cuts the standard-cell leakage at SS by 76.6% to 81.5% at every level of both outlines. One `make signoff` run of a clean checkout (commit 7f03d6d) rebuilt the 1.0 databases identically, ran the ECO and ended SIGNOFF PASS in all four ECO sign-off runs with `--release`, and every own check passed. A race between two sub-makes and the memory limit stopped two r2 steps, and a second invocation in the same clone finished them (see Release 1.1 below).

**After 1.1: the crossing repair, laid out and signed off at both levels of both outlines.** The RTL carries a repair of the APB/core crossings and of the top's crossing region. Both tops were laid out again from it on the slices of release 1.1, the leakage ECO ran on each new top, all four ECO sign-offs ended SIGNOFF PASS with `--release`, and every own check passed (runs/crossing_repair.rst). That run was made step by step in the build folder of commit 7802cc3, not as one `make signoff` of a clean checkout, so no release has been made from it yet.

## Targets and results

What ships is the ECO'd design. The figures of the tops and of the flat unit come from the layout of the crossing repair (commit 7802cc3, 2026-12-27, runs/crossing_repair.rst, runs 46 to 49), by the sign-off run or own check named. The slices did not change: their databases are those of the release run of 1.1 (`make signoff FLOW_THREADS=7 SIGNOFF_FLAGS=--release` in a fresh clone of commit 7f03d6d, runs/release_1_1.rst), and their sign-offs ran again beside the new tops with the same figures. Those 1.0 slice databases are identical by sha256 to release 1.0's, so figures of the unchanged slice layout (utilization, slice cells) stand as release 1.0 measured them (runs/release_1_0.rst).

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | 16 samples/cycle | 16.000 | bench `+test=workload`, in all four ECO sign-offs |
| same-pixel stalls, dense overlap | 0 | 0: the dense run is walker-bound, and each slice's third group is spaced from the one before at `px_last` by exactly its quads (1,227 cycles for 1,227 quads); a planted one-cycle stall per group reads 4 and fails the run | bench `+test=dense` and `[[fault]]` walker_stall_spacing5, `ras_slice-r1` and `-r2` |
| setup at SS, 0.909 ns | slack at least 0 | estimate, r1: slice +5.1 ps, top +5.7 ps, flat +5.1 ps; r2: slice +5.2 ps, top +5.7 ps, flat +5.2 ps | sign-off slack of each ECO configuration; flat timing in `make leakage-flat` |
| hold at FF | slack at least 0 | estimate, r1: slice +14.8 ps, top +14.0 ps, flat +3.9 ps; r2: slice +14.2 ps, top +9.0 ps, flat +9.0 ps | sign-off slack of each ECO configuration; flat timing |
| clock to the four slice pins | within 10 ps | r1 147.0 to 149.1 ps (2.1 ps), r2 170.7 to 173.6 ps (2.9 ps) | final summary of each top (9_final.summary) |
| clock insertion and skew, flat unit | at most 595 ps and 100 ps | r1: latest 464.6 ps at SS with the late derate, skew 80.5 ps at SS and 69.2 ps at FF; r2: 479.4 ps, skew 71.6 and 71.0 ps; over 28,299 sinks | flat timing of the ECO'd pair |
| SLVT share | at most 28% of cells | r1: slice 1.54%, top 0.02%; r2: slice 2.16%, top 0.13% (ECO'd, routed) | `make leakage-vt-share` |
| standard-cell leakage at SS | at least 40% below 1.0 | r1: slice 78.4%, top 81.3%; r2: slice 76.6%, top 80.4% (the tops against release 1.0's; against the repaired tops before the ECO, 81.1% and 80.2%) | `make leakage`, runs/leakage_1_0.tsv |
| slice utilization | 50% at the start | 49.4% placed, 52% routed (r1) | floorplan check, final report |
| outline at RTL freeze | slice 13,364 um2, unit 77,186 um2 | r1 13,363 and 77,186 um2, r2 12,458 and 73,273 um2 | sign-off goal `die_area_um2` |
| channels between slices | at most 12 um | 10 um | flow/ras_top/floorplan.tcl |
| static IR drop | 1.5% slice, 1.5% top | estimate, r1: slice 1.19%, top 1.18%; r2: slice 1.12%, top 1.24% | sign-off ir |
| layers | slice to M6, top to M7, M8 and M9 power | slice M2 to M6, top M2 to M7 | sign-off routing |
| DRC, LVS | clean | both levels of both outlines clean (stock rules aside; the deck runs on a drawn share of windows) | sign-off drc, lvs |
| coverage, mutants | 90%, 85% of 30 and 70% of 20 | slice lines 100%, branches 99.4%, mutants 93.3% and 90.0%; top lines 99.8%, branches 99.3%, mutants 96.7% and 85.0% | sign-off coverage, mutants (`ras_slice-r1-leakage`, `ras_top-r1-leakage`) |
| scan | every flop but synchronizer stages | 13 chains: 8 of 2,291 or 2,292 flops through the slices, four of 2,435 or 2,436 on the top's `clk` flops (chains 8, 10, 11, 12) and 135 on `pclk` (chain 9); shift simulation passes through all 13 on the routed, ECO'd netlists of both outlines | `make leakage-scan-shift` |
| hold buffers | | top r1 5,328, r2 4,963; slice r1 1,872, r2 1,288 | stage logs (RSZ-0032), slices counted in runs/chains_one_flow.rst |
| cells, slice | estimate 26,000 (corrected to 29,000) | 28,749 synthesized, 30,810 routed (r1) | sign-off synth_cells, final report |
| cells, top | estimate 17,000 (corrected to 37,000) | 36,118 synthesized, 43,293 routed (r1) | sign-off synth_cells, vt-share |

The setup and hold figures, flat timing included, are estimates, because the register files have only a typical view, which timing uses with a 10% derate. The IR drop is an estimate too, because it takes 5 mW for each SRAM macro.

## After 1.1: crossing repair, laid out and signed off

Three faults in the APB/core crossings and one in the top's floorplan script were mended in the RTL, the crossing waivers and the flow (runs/crossing_repair.rst): `STATUS` read `PENDING` 0 for one `pclk` cycle after a core reset, `POINTS` and `GROUPS` returned a copy from when `presetn` fell, the counter snapshot could change inside its handshake when a core reset landed in it, and the `crossing` region held neither reset synchronizer. Three bench tests and a white-box probe fail on the RTL before the repair and pass after it.

The repair changes the top's RTL, so both tops were laid out again as a new run on the unchanged slices of release 1.1, and the leakage ECO of release 1.1 ran on each new top's final database. The slice's sign-off reads the top's bench and RTL, so both ECO'd slices were signed off again.

| run | verdict | checks | figures |
|---|---|---|---|
| `ras_slice-r1-leakage` | SIGNOFF PASS, `--release` | 31 passed | setup +5.1 ps, hold +14.8 ps, IR 1.19%, as in release 1.1 |
| `ras_slice-r2-leakage` | SIGNOFF PASS, `--release` | 31 passed | setup +5.2 ps, hold +14.2 ps, IR 1.12%, as in release 1.1 |
| `ras_top-r1-leakage` | SIGNOFF PASS, `--release` | 33 passed, with `[frozen]` against the repaired r1 top before the ECO | setup +5.7 ps, hold +14.0 ps, IR 1.18%, workload power 465.92 mW at TT |
| `ras_top-r2-leakage` | SIGNOFF PASS, `--release` | 33 passed, with `[frozen]` against the repaired r2 top before the ECO | setup +5.7 ps, hold +9.0 ps, IR 1.24%, workload power 466.18 mW at TT |
| own checks, r1 and r2 | pass | floorplan check of both levels, flat timing, routed scan shift, four-state, SLVT share, leakage, pin comparison (310 top pins, 231 slice pins) | as in the targets table |

The record check of each sign-off compared its figures with runs/signoff.csv and passed, so the file stands as committed, with the release 1.1 rows. Both synchronizers' cells now lie inside the `crossing` region in both outlines. The top's LEF abstract, pin order tables and the slices' views are unchanged, and the top's clock arrivals for the neighbors rose by 8.3 ps (r1) and 5.4 ps (r2) at SS (doc/integration.rst, Clocks).

## Release 1.1: leakage ECO

Setup repair left a quarter of the slice's cells in SLVT, and those cells gave two thirds of its leakage at SS, where the GPU's twelve units set the thermal budget. The ECO (eco/leakage.tcl) moves cells one flavor slower on each level's 1.0 final database where the slack allows, with the 1.0 extraction, and writes each level into build/leakage/LEVEL/REV/ with the 1.0 file names. The three flavors share footprint and pins, so no cell moves and no wire changes. The clock network, the drivers of nets under case analysis and the slice's port paths keep their flavors, every swap keeps slew 20% under the limit, and the setup margins (5 ps inside, 12 ps on the top's ports) come from the ECO's timer against the 1.0 sign-off on the same databases (runs/leakage_eco.rst).

| figure | `ras_slice` r1 | `ras_slice` r2 | `ras_top` r1 | `ras_top` r2 |
|---|---|---|---|---|
| standard-cell leakage at SS, 1.0 and ECO (uW, `make leakage`) | 512.7, 110.9 | 512.3, 119.7 | 690.4, 127.8 | 690.4, 134.6 |
| below 1.0 (target 40%) | 78.4% | 76.6% | 81.5% | 80.5% |
| SLVT share, 1.0 and ECO | 25.1%, 1.54% | 25.6%, 2.16% | 18.0%, 0.01% | 17.8%, 0.08% |
| setup at SS, 1.0 and ECO sign-off (ps) | +31.6, +5.1 | +38.3, +5.2 | +35.5, +5.7 | +16.3, +5.3 |
| hold at FF, 1.0 and ECO sign-off (ps) | +12.3, +14.8 | +13.1, +14.2 | +11.2, +18.5 | +9.8, +13.7 |
| static IR drop, ECO sign-off | 1.19% | 1.12% | 1.18% | 1.24% |
| workload power at TT, 1.0 and ECO (mW) | 102.39, 101.85 | 102.41, 101.87 | 468.67, 465.82 | 468.99, 466.17 |

The leakage figures weigh every pin at a duty of 0.5, which gives each cell half the Liberty's mean over its states, the same for 1.0 and the ECO (runs/leakage_1_0.rst). Flat timing of both ECO'd pairs passes at SS and FF in both modes: setup +5.1 ps (r1) and +5.2 ps (r2), hold +6.1 and +12.8 ps, latest clock arrival 454.5 and 474.2 ps, skew 84.5 and 68.4 ps at SS. The slices' clock latencies moved by 0.1 ps, and the top's clock table by 0.2 ps at most. The routed scan shift, SLVT share, pin comparison and the hand-off of the ECO'd databases pass, and the pin order tables are unchanged.

| run | verdict | checks |
|---|---|---|
| `ras_slice-r1-leakage` | SIGNOFF PASS | 30 passed, with `[frozen]` against the r1 1.0 database |
| `ras_slice-r2-leakage` | SIGNOFF PASS | 30 passed, with `[frozen]` against the r2 1.0 database |
| `ras_top-r1-leakage` | SIGNOFF PASS | 32 passed, with `[frozen]` against the r1 1.0 database, `levels` on the ECO'd slice |
| `ras_top-r2-leakage` | SIGNOFF PASS | 33 passed (the lock check among them), with `[frozen]` against the r2 1.0 database, `levels` on the ECO'd slice |

Release 1.1 is the design, flow and sign-off configuration of commit 7f03d6d, which the release run built and signed off, and its records land with this paragraph. The commits after 7f03d6d also carry the crossing repair, which is not part of this release.

The release run took 7 h 2 min. Its r1 half ran as `make signoff` has it. On r2, the slice's ECO stopped on a race between two sub-makes that reached one input record at once, and the top's detailed route was ended by the memory limit, so those steps and the steps behind them were run in the same clone by a second invocation with the commands of `scripts/signoff.mk`. Each record check passed against runs/signoff.csv, so the file stands as committed. In the first three sign-offs the lock check found no lock beside the clone and was not applicable. Once the lock was linked beside it, `signoff lock` in the clone printed LOCK PASS and the r2 top's sign-off passed its lock check.

Closed for this release: the leakage target at every level of both outlines, the four ECO sign-offs with `--release`, flat timing, scan shift, four-state and pin comparison on the ECO'd databases, and the hand-off of each outline (`make leakage-handoff`). Open: the weaknesses listed below.

## Release 1.0

Release 1.0 is the commit that adds this section. Its design, flow and sign-off configuration are those of commit 728822d, which the release run built and signed off, and the commits after it add only records and documents.

| run | verdict | checks | figures |
|---|---|---|---|
| `ras_slice-r1` | SIGNOFF PASS | 30 passed | setup +31.6 ps, hold +12.3 ps, IR 1.19% |
| `ras_slice-r2` | SIGNOFF PASS | 31 passed, with `[frozen]` against r1 | setup +38.3 ps, hold +13.1 ps, IR 1.12% |
| `ras_top-r1` | SIGNOFF PASS | 32 passed | setup +35.5 ps, hold +11.2 ps, IR 1.19% |
| `ras_top-r2` | SIGNOFF PASS | 33 passed, with `[frozen]` against r1 | setup +16.3 ps, hold +9.8 ps, IR 1.24% |
| own checks, r1 and r2 | pass | floorplan check of both levels, flat timing, routed scan shift, four-state, SLVT share, pin comparison (310 top pins, 231 slice pins) | as in the table above |

The run took 5 h 9 min on 15 cores, with the two outlines side by side (runs/release_1_0.rst has the times of each step). Each sign-off run's record check compared its figures with runs/signoff.csv and passed, so the file stands as committed. runs/tool_versions.txt lists the tools and the sha256 of every kit file on the machine that ran it (`make tool-versions`).

The hand-off of each outline is built by `make handoff REV=r1` and `REV=r2` into build/handoff/r1/ and r2/ and was built in the release run. For the unit and for the slice it holds the GDS, the LEF abstract, Liberty at SS, TT and FF, the final netlist, SPEF for each corner, the SDC of both modes, the scan chains and scan order, the clock arrival table and the pin order table, with `SHA256SUMS` and the commit in `sources.txt`. doc/integration.rst describes the views, the clock latency that the neighbors balance to, the port budgets, the resets and what the receiving team must check, and doc/pin_order_r1.tsv and doc/pin_order_r2.tsv are the committed pin order tables.

Closed for this release: function and throughput at both levels, same-pixel stalls measured at the walker, the occupancy assertions in a white-box bench, the surviving mutants read and argued, r2 held to r1 by `[frozen]` at both levels, the hand-off views, and one `make signoff` of a clean checkout. Open: the weaknesses listed below, none of which fails a check or a target.

## Open items and known weaknesses

- The layout of the crossing repair is no release. It ran step by step in a build folder that already held the release 1.1 slices, copied from that release's build with their input records, and no `make signoff` of a clean checkout of commit 7802cc3 or later has run (about 6 to 7 h on this machine). `signoff run` refuses `--record` together with `--release`, so the new tops' figures were not written to runs/signoff.csv; their record checks passed against the release 1.1 rows.
- The snapshot check of the crossing repair runs only in the white-box build (`make bench-checks`), because the sign-off bench may not reach inside the design. No probe checks the settings crossing in simulation; its stability rests on the argument in its waiver and in runs/crossing_repair.rst.
- Hold repair put four or five buffers on the reset synchronizers' nets in each outline, and buffers that the flow adds join no group, so these stand just outside the `crossing` region (runs/crossing_repair.rst).
- The power goals of `signoff/ras_top_leakage.r1.toml` and `.r2.toml` bound the ECO'd top's workload power by release 1.0's figures (468.666 and 468.986 mW), not by the repaired tops' own figures before the ECO, which were not measured by a sign-off run.
- The release run of 1.1 did not pass as one invocation. Two sub-makes of one outline can reach the same input record at once, and why both took the write branch in that run is not known. Commit dc0a583 makes such writes safe, and has not yet run in a whole `make signoff`.
- The leakage ECO takes setup at SS down to its margin on purpose: +5.1 to +5.7 ps at every level and +5.1 and +5.2 ps flat, where 1.0 had +16 to +38 ps.
- The ECO times only the functional mode, at SS and FF. Scan shift (10 ns) is timed by flat timing and sign-off on the ECO'd databases.
- Inside the ECO, OpenSTA's incremental worst slack (`sta::worst_slack_scene`) read -413.7 ps on the r2 slice after some 20,000 swaps where every path read +5.2 ps. The ECO takes its figures from the paths and reads each database back in a new session.
- `make leakage` weighs every pin at a duty of 0.5, which counts each cell at half the Liberty's mean over its states. The 40% check compares like with like, but its absolute figures are low by that factor (runs/leakage_1_0.rst).

- The `px_ready` input is the worst setup path of both tops: +35.5 ps at SS in the r1 top's sign-off (e3bfb48: +4.6 ps) and +16.3 ps in the r2 top's (e3bfb48: +29.6 ps, where the skid register's path read +33.2 ps by our reading). In r2 it lost 15 ps against e3bfb48 by our reading. Its skid register left the path in commit 7f64e00, and what is left is one OR gate, the fanout to the 64 data flops and their enable multiplexers (runs/chains_one_flow.rst, port paths).
- r2 takes r1's chain order flop for flop, on a placement of its own. Its top has 125.6 mm of scan wire between flops against 33.4 mm in r1, and 94 scan hops failed hold before repair against 49 in r1. A clock order of r2's own would need the `[frozen]` logic comparison to hold across different scan orders, which has not been tried.
- The top's tree stage delays gated branches that run more than 8 ps ahead of the ungated flops at SS. At FF the receive FIFO entries of slice 2 still arrived up to 20 ps early in the r1 top of release 1.0; the repaired tops were not measured for this.
- The flat skew of r1 rose from 69.7 ps to 84.5 ps at SS (limit 100 ps) in release 1.1, between a flop of the even pixel divider and one of the radius divider. The repaired r1 top reads 80.5 ps.
- The flat timing script counts the top's port budgets from the mean clock arrival of the top's own registers, as the top's sign-off does with the slices as macros. Each register counts midway between its early and late arrival, as in the sign-off's own measure.
- The slice's synthesis has the same memory inference of register arrays that misnamed the top's divider registers. Its rtl check passes because no names collide, and the array mapping of the top's `canonicalize.tcl` is not applied to the slice, whose netlist is frozen with its signed-off layout.
- The five occupancy assertions are bound into the design from tb/ras_top_probes.sv, which the sign-off bench may not use: its design check rejects a bench that reaches inside the design (`bench/inside`). They run in `make bench-checks`, a white-box build of every bench run with registers started at random, which CI runs, and not in the mutant runs. A planted overflow (nine first readout credits) fails `owed_bound` there.
- Top mutants 27, 90, 91 and 101 and slice mutants 26, 29, 91 and 104 survive. Each is equivalent at the ports in every mode. Top mutant 22 leaves the odd output RAM's write enable on in test mode, and the test-mode phase of the reset_core run now catches it.
  - Top 27 inverts bit 2 of the reset stretch counter as it is read. The low three bits then visit their eight values in another order, still carry into bit 3 on every eighth step, and bit 2 has no other load, so the stretched reset is the same in every cycle.
  - Top 90 loads `settings_hold` on every `pclk` edge instead of only when a transfer starts. The core copies it only in the `clk` cycle in which the synchronized request first arrives, before the next `pclk` edge can change it, or during a core reset, after which the APB side sends the registers again. A group accepted before that transfer is accepted while `PENDING` is high, where the interface leaves old or new values free.
  - Top 91 and slice 91 read one macro of the buffer that is not accumulating on every accumulate read of the other buffer. A read changes no word, and the readout and the accumulate unit use that macro's read data only after reads of their own.
  - Top 101 keeps the lane pipeline clock of slice 1 running. The gated registers have no reset and each stage is read only under its valid bit, which runs on the free clock. With the gate, every stage moves whenever any stage is valid, so a valid sample moves exactly as with a free clock, and in shift mode `scan_en` opens the gate anyway.
  - Slice 26 gives coverage 1 instead of 0 to a sample outside the radius. The weight is coverage times alpha over 256, which is 0 for coverage 1 and any alpha up to 255.
  - Slice 29 stops the clock of accumulate unit 1 for a sample alone in the sum stage. Only its written1 registers would load then, and they are compared only with a younger sample two or three cycles behind, which keeps the clock running. The write-back comes from the sum registers, which hold.
  - Slice 104 clears bank A1 behind the readout's pair-1 words instead of its own pair-0 words. Words k and k + 8 of a tile row share a quad address, so every A1 address is still cleared, eight words later, and the buffer is opened again only after it reports empty.
- The stage records of the Makefile list each stage's own scripts, the scripts that they source, and, for the top, the slice's abstract and timing views, but not the kit or the tools, so a change there alone reruns nothing. `make tool-versions` lists the tool versions and the sha256 of every kit file of a build instead (runs/tool_versions.txt for the release run).
- The scan shift simulation follows netlist connections, so it cannot see an unrouted net; routing, LVS and parasitics in sign-off do.
- Two top detailed routes (17 to 18 GB each) and a slice sign-off (7 to 8 GB) fit the machine's 47 GB only with little else running. In the 1.1 release run, two Verilator builds of other work beside them brought the memory limit onto the r2 top's route, and the tops' ECO routes later took 19.5 GB each (runs/release_1_1.rst).

## Building and testing

The project's sign-off is the installed `signoff` command, which the project needs on the machine together with OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, SBY with Z3, and KLayout. Only its SIGNOFF PASS signs a level off.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks, coverage and mutants at both levels, the slice flow through global placement with the floorplan check, early sign-off of both levels, the forwarding proof and the four-state check |
| `make slice-place`, `make top-place` | synthesis, floorplan, grid, scan and placement of a level |
| `make slice-gds slice-views`, `make top-gds` | clock tree, routing, routed ECO and trim, fill, GDS and, for the slice, its abstract and timing views |
| `make signoff` | both outlines to GDS, the leakage ECO of every level, the four ECO sign-off runs and our own checks on the ECO'd databases, as one graph of steps run side by side (`SIGNOFF_JOBS`, default 4); a failed step stops the steps behind it, and the target fails |
| `make signoff-1.0` | the same build with the four 1.0 sign-off runs and own checks, as release 1.0 was signed off |
| `make slice-leakage`, `make top-leakage`, `make leakage-eco` | the leakage ECO (eco/leakage.tcl) of a level's final database into build/leakage/, with its GDS and, for the slice, its views |
| `make leakage`, `make leakage-flat`, `make leakage-handoff` | the leakage report and 40% check, flat timing and the hand-off of the ECO'd databases of one outline |
| `make handoff`, `make pin-order-update` | the hand-off views of one outline in build/handoff/, and the committed pin order table (doc/integration.rst) |
| `make bench` | the top-level bench on the RTL |
| `make flat-timing` | flat timing, clock insertion and skew of the assembled unit at SS and FF in both modes |
| `make scan-shift SCAN_STAGE=9_final` | a shift through every chain of the routed, assembled netlist |
| `make four-state`, `make vt-share` | the four-state check and the SLVT share |
| `make hold-kinds`, `make port-slack`, `make unit-picture` | hold misses by kind and clock arrival by gate before repair, the port paths at both ends of the spine, and the picture above |
| `make tool-versions` | the versions of the tools and the sha256 of every kit file, in build/tool_versions.txt |
| `make adopt-inputs` | takes an existing build folder as built from the present inputs |

Every own check has a `-bad` target that shows it failing on a bad input. `REV=r2` selects the second outline. Stages rerun when the content of their inputs or their command changes, not when only the dates do. Each output keeps a record of its inputs beside it (`<output>.inputs`), and `make adopt-inputs` takes an existing build folder as current when it is first used without records. CI (`.ci/run`) installs what it uses and calls `make ci`.

## Own checks

The `signoff` command does not trace scan chains, time the assembled unit flat, or measure some of the targets. These checks stand beside it:

- `scripts/flat_timing.tcl`: `sta` on both levels' final netlists and SPEF, with `read_spef -path` for each slice copy, one corner a session. It fails on negative slack, on a clock insertion delay over 595 ps (latest arrival at SS with the late derate) or a skew over 100 ps at either corner, over every flop and SRAM clock pin of the unit, and on any loaded net without full parasitics.
- `scripts/scan_shift.sh`: a shift through all 13 chains of the assembled netlist, placed or routed.
- `scripts/four_state.sh`: a four-state simulation in Icarus of the synthesized unit, in which no control output may be unknown after reset.
- `scripts/vt_share.tcl`: the SLVT share of the cells of each level.
- `scripts/floorplan_check.tcl`: utilization, pin sides, macro orientation, routing layers and the chains of a placed level. Every chain must open and close within 20 um of its pins, the chains of one clock must differ by one flop at most, and the clock net may change along the chains only once a gate group and three times a chain. It also reports the scan wire between flops and the longest hop.
- `scripts/bench_checks.sh` (`make bench-checks`): every bench run with the walker probe and the five occupancy assertions of tb/ras_top_probes.sv bound into the RTL and registers started at random.
- `scripts/leakage.tcl` (`make leakage`): the standard-cell and macro leakage of each level at SS, TT and FF, with the cells of each flavor, from OpenSTA's power engine at a duty of 0.5 on every pin. It fails when the standard-cell leakage of an ECO'd level at SS is not 40% below that of the level's final database before the ECO (build/LEVEL/REV/9_final.odb). For the slices that is the 1.0 database (runs/leakage_1_0.rst); for the tops after the crossing repair it is the repaired top's own final database.
- `scripts/pins_compare.tcl`: the west, east and south pins of r1 and r2 against each other at both levels (310 top pins and 231 slice pins on the final databases of commit 02422b9).

The SDC sets no limit on clock slew, so no own clock slew check applies.

## Layout of the repository

| folder | content |
|---|---|
| doc/ | the plan, the interface specification, the design review and the integration notes |
| rtl/ | the RTL, one module per file (common wrappers, slice, top, and behavioral models of the macros) |
| model/, tb/ | the reference model and the top-level bench |
| formal/ | the SBY proof of the slice's forwarding network |
| constraints/ | SDC by level and mode |
| flow/ | ORFS synthesis settings and our own OpenROAD stages |
| eco/ | the leakage ECO of release 1.1 on the 1.0 final databases, its settings and make rules |
| signoff/ | sign-off configurations and the specification's limits |
| scripts/, tests/ | own checks, CI steps, and the bad inputs that the checks must reject |
| runs/ | the run table and the records of the runs that decided something |

runs/signoff.csv is written by `signoff run --record`, one row set for each configuration name (`ras_slice-r1`, `ras_slice-r2`, `ras_top-r1`, `ras_top-r2`). Its rows come from the sign-off runs of the 02422b9 build, which ran in clean worktrees so that no uncommitted file entered them, and the record check of every release sign-off passed against them. runs/r1_flat_scan.txt and runs/r2_flat_scan.txt are written by `scripts/flat_scan_excerpt.sh` from the logs of `make flat-timing` and `make scan-shift`, and runs/r1_repaired_flat_scan.txt and runs/r2_repaired_flat_scan.txt by the same script from the logs of `make leakage-flat` and `make leakage-scan-shift` on the repaired tops; runs/r1_top_repaired.png and runs/r2_top_repaired.png are copies of the 9_final.png that `make top-final-picture` writes, runs/tool_versions.txt by `make tool-versions`, and runs/r1_unit_small.png by `make unit-picture UNIT_PICTURE=runs/r1_unit_small.png UNIT_PICTURE_SIZE="840 336"`.
