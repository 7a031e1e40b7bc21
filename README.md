# Cittadella-NBIS

Cittadella-NBIS is the narrowband interference suppressor in the receive chain of a power-line modem. It takes 12-bit ADC samples at 75 MS/s, flags impulse noise, finds amateur and broadcast carriers in the 1.8 to 30 MHz band with a 512-point FFT, cancels each carrier with an NCO and sign-data LMS canceller whose weights are refined once a symbol from the demapper's decisions, rebuilds flagged samples by interpolation across a 2,048-sample delay line, and hands 16-bit residual samples to the modem FFT. It is written in SystemVerilog and implemented on sky130 (`sky130_fd_sc_hd` and the kit's `sky130_sram_macros`) with OpenROAD-flow-scripts, at 83.33 MHz at the slow corner (ss, 1.60 V, 100 C).

The design has three levels: the partitions `detect` (frame collector, FFT, averaging, marking and jammer list, four 256x32 SRAMs) and `excise` (allocator, three cancellers, residual tree and refinement, one 512x32 SRAM), and the top `nbis` (ADC front end and impulse detector, sample FIFO, predictor with two 512x32 SRAMs, ports, register block, OCCs and reset synchronizers).

![nbis final layout](runs/eco-14.png)

The top level's final database in run `eco-14`: delay lines in the northwest, `excise` north centre, `detect` directly below it, both clock pins facing the channel between them, ADC front end, FIFO and OCCs in the southwest region by their pins, host and test pins on the east edge.

**The RTL after release 1.2 mends six defects, and run `eco-11` rebuilt every level with it.** A write of `OUTPUT_DELAY` above 2,045 now stores 2,045, a long burst that meets a full queue sets `BURST_LONG`, `REFINE_CYCLES` times each symbol from its own last decision to its own `refine_done`, `excise` accepts only 3 or 4 cancellers, the clock-gate assertions are off in test mode, and the decision port takes a decision only while the refinement queue is empty and holds `dec_ready` low for two cycles after each last decision, so that every symbol meets 16 cycles at three and four cancellers (at most 15). Each has a bench test that fails on release 1.2's RTL (`runs/bench-defects.rst`, `runs/refine-bound.rst`). Run `eco-11` (`runs/eco-11.rst`, from commit `2f00f3a`) rebuilt every level from synthesis in an empty build folder. The partitions' synthesized and final netlists equal release 1.2's, and both give SIGNOFF PASS with the new bench (setup +0.505 and +0.179 ns at ss, hold +0.061 and +0.058 ns at ff). The top's netlist changes in its predictor, register file and decision port. Its rows stop 15 um short of `u_line0`'s read edge, where global route had once stopped on two edges over capacity (`runs/eco-10.rst`). It placed at +1.266 ns, global route had no overflow, and detailed route and its ECO round ended with no violation. Run `eco-12` (`runs/eco-12.rst`, from commit `3a97d10`) repeated the top's ECO round on that routed top: the shift constraints now check each clock mux's select against `scan_clk` at the mux, and the round puts delay cells in front of the selects and shortens the `core_clk` trunk.

**`detect` and `excise` are signed off; the top is not.** `detect` and `excise` give SIGNOFF PASS in every mode and corner (`eco-11`), with the figures of their records in `runs/signoff.csv`. The top (`nbis`, its partitions as their views) gives SIGNOFF OPEN in `eco-14` (`runs/eco-14.rst`), the top laid out again from global route with diodes at the gates that the partitions drive: 28 checks pass, among them setup (+0.721 ns at ss in func and capture, +0.160 ns in shift on the adc OCC's select check), hold (+0.048 ns at ff), slew, clocks, LVS, DRC, antenna, grid, drop (0.348%) and its gate-level runs. Three stay open, all on the pending list: its mutant bar (22 of 30 against 26), its record, and the shift budget of `scan_en`, which the specification's limits count from the mean arrival of `scan_clk` at its registers (4.2 ns after the pin) while the OCC description times it from the fall of `scan_clk` at the pin (`nbis:sdc:input_delay/shift`). Each survivor is read in `runs/clock-gate-checks.rst`: three of them (an open refinement gate, the engine clock between frames, a held split bin that changes) are caught by the clock-gate assertions in the hierarchical RTL, but the draw simulates the flattened top without assertions, and the other five show no port difference under a stimulus within the specification. The shift constraints check each clock mux's select against `scan_clk` at the mux; on `eco-14`'s top it passes, and the gate-level OCC run passes all 172 trials at ss and at ff. Flat timing on the final netlists of all three levels passes in func, shift and capture at ss and ff (setup +0.159 ns, hold +0.048 ns). Flat `core_clk` skew meets its limit at 0.474 ns; insertion, 5.056 to 5.530 ns against 3.8 ns, is missed in this clock structure, and its latest sink is 0.008 ns later than the 5.522 ns of `eco-12`. The GDS antenna check (`make antenna-gds-LEVEL`), which sees the partitions' and SRAMs' own layout that sign-off reads only through their LEF, finds 0 violations on every level's final GDS (`detect` and `excise` in `eco-13`, the top in `eco-14`). The RTL is frozen except for the clock gates' enables in reset (a failing gate-level test), concurrent assertions on the clock gates and idle registers, which leave every netlist byte-identical, and the six mends above, and the die size is fixed (2,875.92 x 2,061.76 um). Release 1.2 (commit `2531656`, `runs/signoff-release-1-2.rst`) is the last release, and it holds the RTL before the mends. Every open item stands in `signoff/pending`.

## Targets and measured results

Each figure names the run that gave it; the run records in `runs/` describe each. Release 1.2 (`runs/signoff-release-1-2.rst`) rebuilt every level from synthesis on a clean checkout and gave every routed figure of this table again, equal to the last decimal, with the same final netlists. The routed runs used the frozen RTL. `detect-grt-3`, `detect-route-3`, `eco-1`, `signoff-2` and `nbis-route-2` used `detect`'s wider outline; the earlier runs of `detect` and the top's `nbis-route-1` and `signoff-1` used its first one. Placement slack is at the slow corner with placement parasitics and ideal clocks; routed slack is with extracted parasitics and propagated clocks. All carry 5% derates and the specification's setup uncertainty. Figures that rest on the SRAMs' typical-only model are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core_clk, placed | 12.0 ns at ss; placed WNS no worse than -0.60 ns | detect +0.041 ns, excise +0.122 ns, nbis +1.266 ns | `detect-place-4`, `excise-place-5`, `eco-11` |
| core_clk, routed | 12.0 ns at ss and ff in every mode | detect +0.505 ns, excise +0.179 ns (signed off, `eco-11`, as in `eco-7` and `eco-13`), nbis +0.160 ns in shift and +0.721 ns in func (the partitions as their views, `eco-14`); flat +0.159 ns in shift and +0.178 ns in func (`eco-14`) | sign-off of each level, flat timing |
| hold | met at ff in every mode | detect +0.061 ns, excise +0.058 ns, nbis +0.048 ns (the partitions as their views); flat +0.048 ns at ff in every mode (`eco-14`) | sign-off of each level, flat timing |
| adc_clk, reg_clk | 13.333 ns, 20.0 ns | met in the routed sign-off of the top and in flat timing (every mode at ss and ff) | `eco-14` |
| insertion delay | 3.8 ns core_clk, 3.3 ns adc_clk, flat, OCC included | core_clk 5.056 to 5.530 ns (missed, after three structures, see the specification's Clock plan; eco-12 5.105 to 5.522 ns, eco-11 5.470 to 5.960 ns), adc_clk 2.280 to 2.366 ns | flat clock report of the final netlists (`eco-14`) |
| skew | 0.6 ns per domain, flat | core_clk 0.474 ns (eco-12 0.417 ns, eco-11 0.490 ns, eco-7 0.772 ns, eco-5 1.979 ns), adc_clk 0.086 ns, reg_clk 0.017 ns | flat clock report of the final netlists (`eco-14`) |
| placed cells, all levels | about 38,000 at kickoff; corrected to about 124,500 after the first synthesis (detect 36,000, excise 81,000, top 7,500) | 140,832 without taps, fill and decap (detect 40,647, excise 87,846, nbis 12,339); the kickoff's figure is missed because the multipliers and adders map into small cells to close 12 ns at ss, see `runs/synthesis-mapping.rst` | design figures of the final databases (`eco-14`) |
| NUM_CANCELLERS | 3 to 6 acceptable, nearest 38,000 cells | 3; `excise` accepts 3 or 4, since at five or six the refinement latency reaches 20 cycles | first synthesis, `make cancellers-check` |
| utilization, outline | 45%, about 1.4:1, fixed at RTL freeze | 45.5% on the final databases; core 2,855.68 x 2,040.00 um (1.400), die 2,875.92 x 2,061.76 um (1.395) | design figures (`eco-14`); Specification, RTL freeze and die size |
| FFT cycles | at most 1,600 | 1,375 | bench `test=workload` |
| refinement latency | at most 16 core cycles | 11; at most 15 over every stream of up to six decisions and 2,000,000 random decisions at three and at four cancellers (`runs/refine-bound.rst`); back-to-back single-decision symbols near every canceller 12 each, and at most 14 over the bench's back-to-back groups | bench `test=workload`, `test=move,pairing,backtoback`, `test=closedloop,latency`, `make refine-bound`, `make cancellers-check` |
| throughput | one sample a core cycle | 1.000 samples a cycle | bench `test=fullrate` |
| coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches (12 runs) | top's sign-off, `eco-14` |
| mutants | 26 of 30, 14 of 20 in control | detect 26 of 30 and excise 27 of 30, each 17 of 20 in control (their sign-off, `eco-11`); top 22 of 30, 18 of 20 in control (`eco-14`; missed, each survivor in `runs/clock-gate-checks.rst`) | `eco-11`, `runs/clock-gate-checks.rst` |
| static IR drop | 2.0% top, 1.0% each partition | detect 0.041%, excise 0.044%, top 0.348% with the supply at the met5 strap ends (`eco-14`) (estimates: typical-only SRAM) | sign-off of each level |

## State

| item | state |
|---|---|
| RTL, all units at full size | frozen, with six mends after release 1.2 (`runs/bench-defects.rst`, `runs/refine-bound.rst`); concurrent assertions check that every functional clock gate is closed in the cycles that the unit specifications call idle and that the engine's held registers stay still (`runs/clock-gate-checks.rst`); Verilator lint shows one SYNCASYNCNET warning, on detect's reset inside its assertions |
| testbench (12 runs of 18 tests, about 16 s of simulation) | every run passes on the RTL; a run may list tests (`+test=a,b`), each from its own reset; coverage 99.4% of lines and 99.1% of branches; coverage, mutants, `make cancellers-check` and `make refine-bound` run in CI; at four cancellers the `estimate` run fails (canceller 3 is never allocated in its stimulus, `runs/refine-bound.rst`) |
| constraints (func, shift, capture at every level) | `signoff run --early` passes lock, sdc, constrained and exceptions at every level; the top's shift mode times `scan_en` from the fall of `scan_clk` at its pin and checks each clock mux's select against `scan_clk` at the mux, and on routed tops its `sdc` check reads the `scan_en` budget against the mean arrival of `scan_clk` (open, `nbis:sdc:input_delay/shift`) |
| scan | every flop a scan flop; 15 chains stitched by the flow, per clock tree, at most 912 flops; the clock-control chain in the RTL; shift simulated through all 16 chains after the trees (`runs/own-sims.rst`) |
| clock trees | one tree from each clock pin or trunk tap, with gate copies and buffers as leaf drivers and balanced leaves; the top with a designed clkinv_16 trunk from its OCC, balanced on each level's midpoint at the tree stage, shortened (clkinv_8 first stages, fewer stages and delay buffers) and trimmed on the max-RC extraction in its ECO round (Specification, Clock plan); `scan_en` at the top gets a two-level tree by position ahead of placement's repair, and meets the flow's 12 ns bound flat (7.791 ns, `eco-9`; 13.159 ns with the repair's own buffering in `eco-8`) |
| routing and GDS | every level routed with no router violations and streamed to GDS, then repaired on its routed database by the ECO stage (`eco-1` to `eco-14`); `eco-7` rebuilt every level from synthesis in the existing build folder, `eco-8` the top, `eco-9` the top from placement, `eco-10` every level from synthesis with five of the mends (the top through detailed route only), `eco-11` every level from synthesis in an empty build folder with all six, `eco-12` the top's ECO round again with the select delays and the shortened trunk, `eco-13` every level from synthesis in an empty build folder with antenna values on the partitions' inputs and diodes at the top's gates on their outputs (Specification, Antennas), and `eco-14` the top from global route through its ECO round with the antenna buffer's supplies joined; the ECO stage fails when its repair session's router report or last antenna report is not empty; finish and the ECO stage fail on an open net in their extraction (`scripts/spef_opens.py`) |
| sign-off | `detect` and `excise` SIGNOFF PASS and recorded (`eco-7`), again in release 1.2 and with the mended RTL and new bench in `eco-11`, and SIGNOFF PASS under the release bars (`runs/release-checks.rst`); the top SIGNOFF OPEN on its mutants and record alone in `eco-9`, release 1.2 and `eco-11`, and on those and the shift budget of `scan_en` in `eco-12` and `eco-14`; the misses are in `signoff/pending` |
| antennas | `signoff`'s antenna check sees a partition or an SRAM only through its LEF, so the flow and sign-off read copies with a gate area of 0.06 um2 on every macro input, and the top puts diodes at each gate that a partition output drives, sized on the partition's pin-side metal (Specification, Antennas); `make antenna-gds-LEVEL` stands in for what sign-off cannot see and checks each merged GDS with the macros' own layout: `detect` and `excise` 0 violations on their final GDS (`eco-13`), the top 0 violations on its final GDS, sign-off's own antenna check passing at every level (`eco-14`); `make antenna-gds-probe` shows the check failing on a met3 wire joined to its diode only through met4 (`runs/antenna-gds-check.rst`) |
| own checks | on the final netlists of `eco-14`: flat timing passes in every mode, the clock report misses `core_clk` insertion and meets every skew, scan shift passes through all 16 chains, the four-state run and the OCC runs on the RTL and the synthesized top (8 seeds each) pass, and the gate-level OCC run with extracted delays passes 172 of 172 trials at ss and at ff (it failed 36 at each corner on `eco-11`); `make views` built the hand-off views from `eco-14`'s databases, and its view checks and model check passed (`runs/eco-14.rst`); each check seen to fail on a bad input (`runs/own-sims.rst`, `runs/flat-timing.rst`, `runs/occ-gate-sim.rst`, `runs/check-floorplan-bad-input.rst`, and `runs/eco-4.rst` for the open-net check) |

## Use

The test command, which CI runs:

    make ci

It runs `signoff run signoff/nbis.toml --only lock,design,bench,coverage,mutants`, takes `excise` through global placement (`make ci-place`) with its floorplan, supply and scan checks, runs `signoff run --early` on every level, runs `make cancellers-check`, which elaborates the design at 3 to 6 cancellers with Yosys and runs the bench's latency and back-to-back tests at four, and runs `make refine-bound`, which times every symbol of every stream of up to four decisions through the decision port and the refinement unit at three and four cancellers (`runs/refine-bound.rst`), and runs `make antenna-gds-probe`, which shows the GDS antenna check failing on a met3 wire at a gate with no diode and with a diode joined only through met4, and passing with the diode joined at met1 (`runs/antenna-gds-check.rst`).

`make -k signoff` rebuilds every level to GDS, runs `signoff run` on each level into `build/signoff/LEVEL`, and then the project's own checks (`make flat-timing clock-report design-figures occ-sim xprop-sim scan-sim occ-sim-gate` on the final netlists, and `make antenna-gds-probe` and `make antenna-gds-LEVEL` on each level's merged GDS); `-k` lets the other checks run after the clock report's listed insertion miss, and make then exits non-zero. `make views` then writes the hand-off views into `build/views` with a manifest, as the Integration notes (Hand-off views) describe: the merged GDS with one copy of every cell, checked against its sources, the LEF with its pins checked against the GDS, the top's Liberty models measured on flat timing (func at ss, tt and ff, shift at ss and ff), netlists with their antenna diodes, SPEF per RC corner from the sign-off extraction, and each mode's SDC written to stand alone and timed again without the sign-off tool. `sta/model_check.py` then compares the models with flat timing and fails past 20 ps (`runs/views-eco9.rst`). On eco-9's databases `make views` took 22 min. `make -k -j2 signoff` ran from a clean checkout of commit `2531656` with an empty build folder and an empty `HOME` in 243 min, and `make views` after it in 21 min (`runs/signoff-release-1-2.rst`): `detect` and `excise` SIGNOFF PASS, the top SIGNOFF OPEN on mutants and record alone, flat timing met, every own simulation passed, every view check and the model check passed, and the clock report missed `core_clk`'s insertion alone (exit status 2 for that miss). Its figures equal those of `eco-7`, `eco-9` and release 1.1. Stage targets: `make LEVEL-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-finish`, `-eco` (repair on the routed database, into the flow variant `eco`) and `-abstract` for `detect`, `excise` and `nbis`. A stage is redone only when the content of its inputs changes; `scripts/stage_status.sh LEVEL` tells which stamps are current.

Tools the project needs, all as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the sky130A kit in `$PDK_ROOT`. Build products go to `build/`.

## Documents

The specification is in `doc/` (reStructuredText): Specification, Interface, the unit specifications of the top, `detect` and `excise`, Constraints, Design review and Integration. Run records are in `runs/`.

## Releases

A release is named by the commit from which `make -k signoff` and `make views` ran on a clean checkout with an empty build folder. Its run record gives the figures. A tag, where a copy of the repository carries one, is only a second name for that commit.

| release | commit | run record | tag |
|---|---|---|---|
| 1.0 | `8227e7fd80939a1353825372fd72ddd6299b8d69` | `runs/signoff-final.rst` | `v1.0` |
| 1.1 | `38e265f995c8b03065d08a555e640ad4b52161e0` | `runs/signoff-release-1-1.rst` | `v1.1` |
| 1.2 | `2531656caa549e4f70a3302ef2f8bbe029ef34f3` | `runs/signoff-release-1-2.rst` | `v1.2` |

Release 1.1 differs from release 1.0 in the top's `scan_en` tree, which meets the flow's 12 ns bound that 1.0 missed, and in `make views`, which also compares the Liberty views with flat timing. Release 1.2 differs from release 1.1 in the RTL's concurrent assertions on the clock gates and idle registers, which leave every netlist byte-identical, in the bench's `move` run, which now clears REFINE in the middle of a symbol's refinement, and in `make views`, whose views stand as delivered: Liberty models of the top measured on flat timing (func and shift, every arc within 1 ps of it), SDC that stands alone, netlists with their antenna diodes, a merged GDS with one copy of every cell, and LEF pins checked against the GDS. Its databases, final netlists and figures equal release 1.1's. Commits after a release commit change documents, records, the pending list and measuring scripts until the next release names its own. The commits after release 1.2 also change the RTL (the mends of `runs/bench-defects.rst` and `runs/refine-bound.rst`), the bench, `make ci`, the scan tracer, the top's rows above `u_line0` (`flow/scripts/tapcell_top.tcl`), the top's shift constraints (the clock muxes' select check) and the top's ECO round (`flow/scripts/eco_trunk.tcl`), so no release yet holds the mended RTL. No earlier ECO left a script or patch that the present layout does not run: every level is rebuilt from synthesis, and its ECO round is a stage of the flow. `detect` and `excise` are signed off in every release and passed the release bars (`runs/release-checks.rst`; in release 1.2 again on the release's own databases, `runs/signoff-release-1-2.rst`). The top is not signed off in any release: its mutant bar (22 of 30 against 26) stays open. Of its eight survivors over all modules, three are caught by the clock-gate assertions in the hierarchical RTL, which the draw cannot count because it simulates the flattened top without assertions, and five show no port difference under a stimulus within the specification (`runs/clock-gate-checks.rst`). Also missed in release 1.2 are `core_clk`'s flat insertion delay (5.688 ns against 3.8 ns) and the specification's first cell count (138,428 placed cells against about 38,000). Of the hand-off views, three points stay open (Integration notes, Hand-off views): each SDC times its port budgets from one reference register for all corners, which moves the worst slacks by up to 17 ps from sign-off's; DRC and LVS ran on each level's flow GDS, not on the merged view, which equals its sources by XOR; and whether the top's and the partitions' SPEF, joined at the partition pins, equal one flat extraction was not measured. The hand-off views are built from the release's databases and are not committed.
