# Pompeion-RAS

Pompeion-RAS is the smooth-point splat raster unit of a scientific-visualization GPU, built in ASAP7 for 1.1 GHz at the slow corner (SS, 0.63 V, 100 C). It takes a stream of points, computes each point's screen footprint, and splats it with Gaussian or box coverage into 64x32-pixel groups, 16 samples a cycle. Four placements of one hardened raster slice (`ras_slice`) accumulate one 16x32-pixel tile each, and the shared top (`ras_top`) holds the point queue, setup, broadcast, resolve and output queue along a spine on the south edge. The unit has about 152,000 cells (28,800 in each slice and 36,800 at the top) and 36 SRAM macros, and ships in two outlines (r1, and r2 with 5% less height).

![the routed r1 unit: four slices with their banks, and the spine with its queues](runs/r1_unit_final.png)

**Status: both slices signed off on the 13-chain build; the tops' sign-off runs are being repeated.** Both slice runs ended SIGNOFF PASS (`ras_slice-r1`, 28 checks; `ras_slice-r2`, 29 checks with the `[frozen]` comparison against r1). The first run of the r1 top passed 29 of its 30 checks and failed only `levels`, because it read the slice's report while the slice's own run was being repeated in the same folder; `--only levels` passes on the finished slice run. Both top runs were started again at 07:47. runs/signoff.csv holds the new slice rows and, until those runs end, the top rows of commit e3bfb48.** The RTL changed twice for the closure review (commit 3bd73ce, the top's 13 scan chains, and commit 7f64e00, the output queue's skid entry), and all four levels were rebuilt from the RTL and flow of commit 02422b9 (runs/chains_one_flow.rst). Both revisions now run the same stages, scripts and orders, and the revision sets only the outline and r2's use of r1's netlist and chain order. From here on, an RTL change needs a reason from a report, a review or a failing test, written in its commit message.

## Targets and results

Sign-off figures come from the runs that wrote runs/signoff.csv: `ras_slice-r1` (06:11 to 06:56 on 2026-12-26, at commit e0bf918), `ras_slice-r2` (06:39 to 07:25, at e0bf918), `ras_top-r1` (first run 06:15 to 07:45, repeated from 07:47, at d884ed6) and `ras_top-r2` (@T2TIME@, at d884ed6 with its pin table of e22e465). Each ran `signoff run signoff/<level>.toml -D rev=<rev> --record` on the build of commit 02422b9. Flat figures come from `make flat-timing` and `make scan-shift SCAN_STAGE=9_final` on the same databases (runs/r1_flat_scan.txt, runs/r2_flat_scan.txt).

| target | limit | measured | source |
|---|---|---|---|
| throughput, sustained workload | 16 samples/cycle | 16.000 | bench `+test=workload`, in every sign-off run |
| same-pixel stalls, dense overlap | 0 | 0 (counted as `pt_ready` low under `pt_valid`, see open items) | bench `+test=dense` |
| setup at SS, 0.909 ns | slack at least 0 | r1: slice +31.6 ps, top +35.5 ps, flat +31.6 ps; r2: slice +38.3 ps, top @T2SETUP@, flat +17.8 ps | sign-off slack; flat timing |
| hold at FF | slack at least 0 | r1: slice +12.3 ps, top +11.2 ps, flat +5.1 ps; r2: slice +13.1 ps, top @T2HOLD@, flat +9.8 ps | sign-off slack; flat timing |
| clock to the four slice pins | within 10 ps | r1 170.3 to 176.7 ps (6.4 ps), r2 178.1 to 182.4 ps (4.3 ps) | trim stage log of each top |
| clock insertion and skew, flat unit | at most 595 ps and 100 ps | r1: latest 454.6 ps at SS with the late derate, skew 84.5 ps at SS and 72.9 ps at FF; r2: 474.3 ps, skew 68.4 and 73.1 ps; over 28,298 sinks | `make flat-timing` |
| SLVT share | at most 28% of cells | r1: slice 25.1%, top 18.0%; r2: slice 25.6%, top 17.8% (routed) | `make vt-share VT_STAGE=9_final` |
| slice utilization | 50% at the start | 49.4% placed, 52% routed (r1) | floorplan check, final report |
| outline at RTL freeze | slice 13,364 um2, unit 77,186 um2 | r1 13,363 and 77,186 um2, r2 12,458 and @T2DIE@ um2 | sign-off goal `die_area_um2` |
| channels between slices | at most 12 um | 10 um | flow/ras_top/floorplan.tcl |
| static IR drop | 1.5% slice, 1.5% top | r1: slice 1.19%, top @T1IR@; r2: slice 1.12%, top @T2IR@ | sign-off ir |
| layers | slice to M6, top to M7, M8 and M9 power | slice M2 to M6, top M2 to M7 | sign-off routing |
| DRC, LVS | clean | both levels of both outlines clean (stock rules aside; the deck runs on a drawn share of windows) | sign-off drc, lvs |
| coverage, mutants | 90%, 85% of 30 and 70% of 20 | as in the sign-off runs (runs/signoff.csv) | sign-off coverage, mutants |
| scan | every flop but synchronizer stages | 13 chains: 8 of 2,291 or 2,292 flops through the slices, four of 2,435 or 2,436 on the top's `clk` flops (chains 8, 10, 11, 12) and 134 on `pclk` (chain 9); the longest is 6% longer than a slice's, and shift simulation passes through all 13 on the routed netlists of both outlines | scan_chains.txt, `make scan-shift` |
| hold buffers | | top r1 4,798 (e3bfb48: 12,809), r2 5,147 (11,464); slice r1 1,872, r2 1,288 | runs/chains_one_flow.rst |
| cells, slice | estimate 26,000 (corrected to 29,000) | 28,749 synthesized, 30,810 routed (r1) | sign-off synth_cells, final report |
| cells, top | estimate 17,000 (corrected to 37,000) | 36,291 synthesized (10-chain RTL), 42,922 routed (r1) | runs/r1_top_route.rst, vt-share |

## Open items and known weaknesses

- The `px_ready` input is the worst setup path of both tops: +35.5 ps at SS in the r1 top's sign-off (e3bfb48: +4.6 ps) and +17.9 ps by our reading of the r2 top. Its skid register left the path in commit 7f64e00, and what is left is one OR gate, the fanout to the 64 data flops and their enable multiplexers (runs/chains_one_flow.rst, port paths).
- r2 takes r1's chain order flop for flop, on a placement of its own. Its top has 125.6 mm of scan wire between flops against 33.4 mm in r1, and 94 scan hops failed hold before repair against 49 in r1. A clock order of r2's own would need the `[frozen]` logic comparison to hold across different scan orders, which has not been tried.
- The top's tree stage delays gated branches that run more than 8 ps ahead of the ungated flops at SS. At FF the receive FIFO entries of slice 2 still arrive up to 20 ps early (r1).
- The flat skew of r1 rose from 69.7 ps to 84.5 ps at SS (limit 100 ps), between a flop of the even pixel divider and one of the radius divider.
- The flat timing script counts the top's port budgets from the mean clock arrival of the top's own registers, as the top's sign-off does with the slices as macros. Each register counts midway between its early and late arrival, as in the sign-off's own measure.
- The slice's synthesis has the same memory inference of register arrays that misnamed the top's divider registers. Its rtl check passes because no names collide, and the array mapping of the top's `canonicalize.tcl` is not applied to the slice, whose netlist is frozen with its signed-off layout.
- Mutant 22, 27, 90, 91 and 101 of the top and 26, 29, 91 and 104 of the slice survived the sign-off runs above, whose bench predates the bench changes of commits 926047f and c8ac27b. Those commits count same-pixel stalls at the walker, add a test-mode phase that catches top mutant 22, put the occupancy checks back in a white-box bench build and plant two faults. The sign-off runs above did not include them.
- The stage records of the Makefile list each stage's own scripts, the scripts that they source, and, for the top, the slice's abstract and timing views, but not the kit or the tools, so a change there alone reruns nothing.
- The scan shift simulation follows netlist connections, so it cannot see an unrouted net; routing, LVS and parasitics in sign-off do.
- Two sign-off runs of the slices were stopped by the machine's memory limit (the routing check's OpenROAD ended with signal 9 while both tops routed) and were run again in full. Only the complete runs recorded figures.

## Building and testing

The project's sign-off is the installed `signoff` command, which the project needs on the machine together with OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, SBY with Z3, and KLayout. Only its SIGNOFF PASS signs a level off.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks, coverage and mutants at both levels, the slice flow through global placement with the floorplan check, early sign-off of both levels, the forwarding proof and the four-state check |
| `make slice-place`, `make top-place` | synthesis, floorplan, grid, scan and placement of a level |
| `make slice-gds slice-views`, `make top-gds` | clock tree, routing, routed ECO and trim, fill, GDS and, for the slice, its abstract and timing views |
| `make signoff` | both outlines to GDS, the four sign-off runs and our own checks, stopping at the first failure |
| `make handoff`, `make pin-order-update` | the hand-off views of one outline in build/handoff/, and the committed pin order table (doc/integration.rst) |
| `make bench` | the top-level bench on the RTL |
| `make flat-timing` | flat timing, clock insertion and skew of the assembled unit at SS and FF in both modes |
| `make scan-shift SCAN_STAGE=9_final` | a shift through every chain of the routed, assembled netlist |
| `make four-state`, `make vt-share` | the four-state check and the SLVT share |
| `make hold-kinds`, `make port-slack`, `make unit-picture` | hold misses by kind and clock arrival by gate before repair, the port paths at both ends of the spine, and the picture above |
| `make adopt-inputs` | takes an existing build folder as built from the present inputs |

Every own check has a `-bad` target that shows it failing on a bad input. `REV=r2` selects the second outline. Stages rerun when the content of their inputs or their command changes, not when only the dates do. Each output keeps a record of its inputs beside it (`<output>.inputs`), and `make adopt-inputs` takes an existing build folder as current when it is first used without records. CI (`.ci/run`) installs what it uses and calls `make ci`.

## Own checks

The `signoff` command does not trace scan chains, time the assembled unit flat, or measure some of the targets. These checks stand beside it:

- `scripts/flat_timing.tcl`: `sta` on both levels' final netlists and SPEF, with `read_spef -path` for each slice copy, one corner a session. It fails on negative slack, on a clock insertion delay over 595 ps (latest arrival at SS with the late derate) or a skew over 100 ps at either corner, over every flop and SRAM clock pin of the unit, and on any loaded net without full parasitics.
- `scripts/scan_shift.sh`: a shift through all 13 chains of the assembled netlist, placed or routed.
- `scripts/four_state.sh`: a four-state simulation in Icarus of the synthesized unit, in which no control output may be unknown after reset.
- `scripts/vt_share.tcl`: the SLVT share of the cells of each level.
- `scripts/floorplan_check.tcl`: utilization, pin sides, macro orientation, routing layers and the chains of a placed level. Every chain must open and close within 20 um of its pins, the chains of one clock must differ by one flop at most, and the clock net may change along the chains only once a gate group and three times a chain. It also reports the scan wire between flops and the longest hop.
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
| signoff/ | sign-off configurations and the specification's limits |
| scripts/, tests/ | own checks, CI steps, and the bad inputs that the checks must reject |
| runs/ | the run table and the records of the runs that decided something |

runs/signoff.csv is written by `signoff run --record`, one row set for each configuration name (`ras_slice-r1`, `ras_slice-r2`, `ras_top-r1`, `ras_top-r2`). The sign-off runs of this build ran in clean worktrees of the commits named above, so that no uncommitted file entered them, and their row sets were copied into runs/signoff.csv. runs/r1_flat_scan.txt and runs/r2_flat_scan.txt are written by `scripts/flat_scan_excerpt.sh` from the logs of `make flat-timing` and `make scan-shift`.
