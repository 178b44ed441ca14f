# Pompeion-RAS

Pompeion-RAS is the smooth-point splat raster unit of a scientific-visualization GPU, built in ASAP7 for 1.1 GHz at the slow corner (SS, 0.63 V, 100 C). It takes a stream of points, computes each point's screen footprint, and splats it with Gaussian or box coverage into 64x32-pixel groups, 16 samples a cycle. Four placements of one hardened raster slice (`ras_slice`) accumulate one 16x32-pixel tile each, and the shared top (`ras_top`) holds the point queue, setup, broadcast, resolve and output queue along a spine on the south edge. The unit has about 152,000 cells (28,800 in each slice and 36,800 at the top) and 36 SRAM macros, and ships in two outlines (r1, and r2 with 5% less height).

![r1 top with its four slices, routed](runs/r1_top_final.png)

**Status: signed off at both levels in both outlines.** Each of the four sign-off runs ended SIGNOFF PASS and recorded its figures in runs/signoff.csv: the r1 slice (`signoff run signoff/ras_slice.toml --record`, 27 checks, runs/r1_slice_signoff.rst), the r1 top with its four slices (`signoff run signoff/ras_top.toml --record`, 29 checks, 22:54 to 23:28 on 2026-12-25, runs/r1_top_route.rst, fifth run), the r2 slice (`-D rev=r2`, 27 checks, after a routed ECO and trim) and the r2 top (`-D rev=r2`, 29 checks, 01:15 to 01:43 on 2026-12-26, after the ECO was run again with its SDC read after the parasitics; runs/r2_route.rst). Flat timing and the routed scan shift pass on both assembled outlines. The RTL is frozen at commit 1044ade, the last to change rtl/. From there on, an RTL change needs a reason from a report, a review or a failing test, written in its commit message.

## Targets and results

Slice figures come from the sign-off run of the r1 slice (RTL of commit 1044ade, run of 14:23 to 15:07 on 2026-12-25). Top figures come from the sign-off run of the routed r1 top of 22:18 (runs/r1_top_route.rst, fifth run), run from 22:54 to 23:28. Flat figures come from `make flat-timing` on both levels' final netlists and parasitics (that top and the r1 slice, runs/r1_flat_scan.txt). r2 figures come from the sign-off runs of the r2 slice and the r2 top and from `make flat-timing REV=r2` (runs/r2_route.rst, runs/r2_flat_scan.txt).

| target | limit | measured | source |
|---|---|---|---|
| throughput, sustained workload | 16 samples/cycle | 16.000 | bench `+test=workload` |
| same-pixel stalls, dense overlap | 0 | 0 (the run fails on any stall) | bench `+test=dense` |
| setup at SS, 0.909 ns | slack at least 0 | r1: slice +30.3 ps, top +4.6 ps, flat +8.4 ps; r2: slice +25.8 ps, top +29.6 ps, flat +25.8 ps | sign-off slack; flat timing |
| hold at FF | slack at least 0 | r1: slice +2.0 ps, top +8.6 ps, flat +2.0 ps; r2: slice +10.7 ps, top +7.3 ps, flat +2.2 ps | sign-off slack; flat timing |
| clock insertion, slice pin to sinks | part of 595 ps | 239 ps at SS, skew 24.7 ps | sign-off clocks |
| clock to the four slice pins | within 10 ps | r1 147.8 to 151.6 ps, within 3.8 ps; r2 147.9 to 153.1 ps, within 5.1 ps (9_final.rpt) | trim stage, 9_final.rpt |
| clock insertion and skew, flat unit | at most 595 ps and 100 ps | r1: latest 444.6 ps at SS with the late derate, skew 69.7 ps at SS and 56.2 ps at FF; r2: 451.3 ps, skew 71.9 and 69.3 ps; over 28,298 sinks | `make flat-timing` |
| SLVT share | at most 28% of cells | r1: slice 24.5%, top 14.5%; r2: slice 23.9%, top 14.9% (routed) | `make vt-share` |
| slice utilization | 50% at the start | 49.6% placed, 52.5% routed | runs/, sign-off placement |
| channels between slices | at most 12 um | 10 um | flow/ras_top/floorplan.tcl |
| static IR drop | 1.5% slice, 1.5% top | r1: slice 1.19%, top 1.18%; r2: slice 1.12%, top 1.25% | sign-off ir |
| layers | slice to M6, top to M7, M8 and M9 power | slice M2 to M6, top M2 to M7 | sign-off routing |
| DRC, LVS | clean | both levels of both outlines clean (stock rules aside; the deck runs on a drawn share of windows) | sign-off drc, lvs |
| coverage, mutants | 90%, 85% of 30 and 70% of 20 | slice lines 100%, branches 99.4%, mutants 93.3% and 90.0%; top lines 99.8%, branches 99.0%, mutants 93.3% and 85.0% | sign-off coverage, mutants |
| scan | every flop but synchronizer stages | 10 chains: 8 of 2,291 or 2,292 flops through the slices, 9,742 (clk) and 134 (pclk) at the top; shift simulation passes through all ten on the routed netlists of both outlines (r1 top of 22:18, r2 top of 01:13) | scan_chains.txt, `make scan-shift` |
| cells, slice | estimate 26,000 (corrected to 29,000) | 28,749 synthesized | runs/r1_synthesis.rst |
| cells, top | estimate 17,000 (corrected to 37,000) | 36,291 synthesized | runs/r1_top_route.rst |

## Open items and known weaknesses

- The top's sign-off passes with little setup margin: +4.6 ps at SS on the `px_ready` input into the output queue's skid register, where our own reading at 9_final is +10.1 ps and flat timing +8.4 ps. Earlier top runs, recorded in runs/r1_top_route.rst, found and fixed five unrouted scan enable nets, sliver vias between the upper straps, the 3.66% drop at the slices' pins, a 36 ps setup miss on hold-padded input paths, and M7 straps over the 0.64 um maximum width.
- The flat timing script counts the top's port budgets from the mean clock arrival of the top's own registers, as the top's sign-off does with the slices as macros. Each register counts midway between its early and late arrival, as in the sign-off's own measure. With the flat mean over all registers instead, the `px_ready` input path read -1.0 ps at SS on the third routed top, and with each register counted at its late arrival the `rst_n` recovery path read -0.96 ps on the ECO rerun of 18:13. The figures above use the sign-off's convention.
- The SDC's input budgets launch each port from the register nearest the mean clock arrival, chosen when the SDC is read. The top's ECO reads it after the parasitics from r2 on; the trim and the final report still read it before them, so their hold figures on port paths can differ from the sign-off's (by 14 ps on the first r2 top: +6.7 ps against -7.0 ps). The trim keeps hold above 3 ps by its own reading.
- The slice's hold slack at FF is 2.0 ps alone and +2.0 ps at FF in the flat unit, which leaves little margin.
- Revision r2 runs flow stages that r1 was signed off without: the slice's routed ECO and trim (its first route broke the FF slew limit on one 70-load net), and, at the top, an ECO that reads the SDC after the parasitics (the first r2 top missed hold at FF by 7.0 ps on 26 `pt_data` inputs). r1 keeps its flow, so that it rebuilds as signed off. The r2 top's slice pins lie within 5.1 ps (r1: 3.8 ps; plan 10 ps). The pins of both levels agree between r1 and r2 on the final databases (304 top pins, 231 slice pins).
- The slice's synthesis has the same memory inference of register arrays that misnamed the top's divider registers. Its rtl check passes because no names collide, and the array mapping of the top's `canonicalize.tcl` is not applied to the slice, whose netlist is frozen with its signed-off layout.
- Mutant 22, 27, 90, 91 and 101 of the top and 26, 29, 91 and 104 of the slice survive. They change no output in functional operation that the bench can see (test mode, clock-gate enables that only save power, reads that feed nothing, equivalent counter bits), and both levels stay above the required share.
- The dense run is bound by its input (1,202 words per 1,200 walker cycles), so a stall of one or two cycles per group would not show on `pt_ready`. The forwarding proof in formal/ covers the no-stall forwarding of every spacing from 1 to 6 directly.
- Five occupancy assertions were removed from the top's RTL, because gate simulation starts every register at random and the internal reset can read inactive before the pin has acted. The bench still compares every word, so an overflow would show as a wrong pixel.
- The stage records of the Makefile list each stage's own scripts, the scripts that they source, and, for the top, the slice's abstract and timing views, but not the kit or the tools, so a change there alone reruns nothing.
- The scan shift simulation follows netlist connections, so it cannot see an unrouted net; routing, LVS and parasitics in sign-off do.

## Building and testing

The project's sign-off is the installed `signoff` command, which the project needs on the machine together with OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, SBY with Z3, and KLayout. Only its SIGNOFF PASS signs a level off.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks, coverage and mutants at both levels, the slice flow through global placement with the floorplan check, early sign-off of both levels, the forwarding proof and the four-state check |
| `make slice-place`, `make top-place` | synthesis, floorplan, grid, scan and placement of a level |
| `make slice-gds slice-views`, `make top-gds` | clock tree, routing, ECO and trim (top), fill, GDS and, for the slice, its abstract and timing views |
| `make bench` | the top-level bench on the RTL |
| `make flat-timing` | flat timing, clock insertion and skew of the assembled unit at SS and FF in both modes |
| `make scan-shift SCAN_STAGE=9_final` | a shift through every chain of the routed, assembled netlist |
| `make four-state`, `make vt-share` | the four-state check and the SLVT share |
| `make adopt-inputs` | takes an existing build folder as built from the present inputs |

Every own check has a `-bad` target that shows it failing on a bad input. `REV=r2` selects the second outline. Stages rerun when the content of their inputs or their command changes, not when only the dates do. Each output keeps a record of its inputs beside it (`<output>.inputs`), and `make adopt-inputs` takes an existing build folder as current when it is first used without records. CI (`.ci/run`) installs what it uses and calls `make ci`.

## Own checks

The `signoff` command does not trace scan chains, time the assembled unit flat, or measure some of the targets. These checks stand beside it:

- `scripts/flat_timing.tcl`: `sta` on both levels' final netlists and SPEF, with `read_spef -path` for each slice copy, one corner a session. It fails on negative slack, on a clock insertion delay over 595 ps (latest arrival at SS with the late derate) or a skew over 100 ps at either corner, over every flop and SRAM clock pin of the unit, and on any loaded net without full parasitics.
- `scripts/scan_shift.sh`: a shift through all ten chains of the assembled netlist, placed or routed.
- `scripts/four_state.sh`: a four-state simulation in Icarus of the synthesized unit, in which no control output may be unknown after reset.
- `scripts/vt_share.tcl`: the SLVT share of the cells of each level.
- `scripts/floorplan_check.tcl`: utilization, pin sides, macro orientation, chains and routing layers of the placed slice.
- `scripts/pins_compare.tcl`: the slice pins of r1 and r2 against each other.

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

runs/signoff.csv is written by `signoff run --record`, one row set for each configuration name (`ras_slice-r1`, `ras_slice-r2`, `ras_top-r1`, `ras_top-r2`). The r1 slice was run again under its variant name (`signoff run signoff/ras_slice.toml --record`, SIGNOFF PASS ras_slice-r1, 23:29 to 23:58), which gave the same 17 figures as its first signed-off run under the former name `ras_slice`; those rows were removed. runs/r1_flat_scan.txt and runs/r2_flat_scan.txt are written by `scripts/flat_scan_excerpt.sh` from the logs of `make flat-timing` and `make scan-shift`.
