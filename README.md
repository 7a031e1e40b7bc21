# Cittadella-NBIS

Cittadella-NBIS is the narrowband interference suppressor in the receive chain of a power-line modem. It takes 12-bit ADC samples at 75 MS/s, flags impulse noise, finds amateur and broadcast carriers in the 1.8 to 30 MHz band with a 512-point FFT, cancels each carrier with an NCO and sign-data LMS canceller whose weights are refined once a symbol from the demapper's decisions, rebuilds flagged samples by interpolation across a 2,048-sample delay line, and hands 16-bit residual samples to the modem FFT. It is written in SystemVerilog and implemented on sky130 (`sky130_fd_sc_hd` and the kit's `sky130_sram_macros`) with OpenROAD-flow-scripts, at 83.33 MHz at the slow corner (ss, 1.60 V, 100 C).

The design has three levels: the partitions `detect` (frame collector, FFT, averaging, marking and jammer list, four 256x32 SRAMs) and `excise` (allocator, three cancellers, residual tree and refinement, one 512x32 SRAM), and the top `nbis` (ADC front end and impulse detector, sample FIFO, predictor with two 512x32 SRAMs, ports, register block, OCCs and reset synchronizers).

![nbis placed](runs/nbis-place-3.png)

The top level after global and detailed placement against the partitions' abstracts (run `nbis-place-3`): delay lines in the northwest, `excise` north centre, `detect` southeast.

**The design is not signed off.** It has been synthesized and placed at every level; clock trees, routing, GDS and the full sign-off runs are the next work. Every open item stands in `signoff/pending`.

## Targets and measured results

Each figure names the run that gave it; the run records in `runs/` give the commit of their RTL. Placement slack is at the slow corner with placement parasitics and ideal clocks, with 5% derates and 3% setup uncertainty. Figures that rest on the SRAMs' typical-only model are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core_clk | 12.0 ns at ss; placed WNS no worse than -0.60 ns before the first full run | detect -0.617 ns with the 40 um SRAM channels (+0.005 ns without them), excise +0.571 ns on its 55 percent outline (-0.886 ns at 63.7 percent), nbis +1.498 ns | `detect-place-3` (`detect-place-2`), `excise-place-3`, `nbis-place-3` |
| adc_clk, reg_clk | 13.333 ns, 20.0 ns | nbis +4.132 ns, +8.874 ns | `nbis-place-3` |
| placed cells, all levels | about 38,000 | 131,941 (detect 39,238, excise 83,782, nbis 8,921); missed, see `runs/synthesis-mapping.rst` | `detect-place-3`, `excise-place-3`, `nbis-place-3` |
| NUM_CANCELLERS | 3 to 6, nearest 38,000 cells | 3 | first synthesis |
| FFT cycles | at most 1,600 | 1,375 | bench `test=workload` |
| refinement latency | at most 16 core cycles | 11 | bench `test=workload` |
| throughput | one sample a core cycle | 1.000 samples a cycle | bench `test=fullrate` |
| utilization, outline | 45%, about 1.4:1, fixed at RTL freeze | not yet fixed; current top core 2,855.68 x 2,040.00 um | `runs/first-synthesis.rst` |
| insertion delay, skew | 3.8 ns core, 3.3 ns adc, 0.6 ns | not measured (no clock tree yet) | |
| static IR drop | 2.0% top, 1.0% each partition | not measured (no routed grid yet) | |
| hold at ff | met | -4.305 ns at the top on paths from the detect abstract's `cfg_rdata`, with ideal clocks and placement-stage partition views; not judged after a clock tree yet | `nbis-place-3` |

## State

| item | state |
|---|---|
| RTL, all units at full size | complete, lint-clean under Verilator |
| testbench (10 runs, about 12 s of simulation) | every run passes on the RTL (`signoff run signoff/nbis.toml --only design,bench`); mutants run in CI and catch 16 of 30 (bar 85%) |
| constraints (func, shift, capture at every level) | `signoff run --early` passes lock, sdc, constrained and exceptions at every level |
| synthesis and placement | every level, from committed scripts |
| scan | every flop replaced by a scan flop; chains not stitched yet |
| clock tree, routing, GDS, sign-off | not started |

## Use

The test command, which CI runs:

    make ci

It runs `signoff run signoff/nbis.toml --only lock,design,bench,mutants`, takes `excise` through global placement (`make ci-place`) with its floorplan, supply and scan checks, and runs `signoff run --early` on every level. Other targets: `make LEVEL-place`, `make LEVEL-report`, `make LEVEL-image` and `make LEVEL-check` for `detect`, `excise` and `nbis`. A stage is redone only when the content of its inputs changes.

Tools the project needs, all as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, KLayout, and the sky130A kit in `$PDK_ROOT`. Build products go to `build/`.

## Documents

The specification is in `doc/` (reStructuredText): Specification, Interface, the unit specifications of the top, `detect` and `excise`, Constraints, Design review and Integration. Run records are in `runs/`.
