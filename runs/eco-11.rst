eco-11: every level from synthesis with the mended RTL and decision port
========================================================================

Run eco-11 builds every level from synthesis, in an empty build folder on a new machine, with the RTL of run record bench-defects and the decision port of run record refine-bound (commit ``2f00f3a``). ``make -k -j2 detect-abstract excise-abstract`` ran first, then ``make nbis-eco`` beside ``make -k signoff-detect SIGNOFF_JOBS=4`` and ``make -k signoff-excise SIGNOFF_JOBS=3``, and then ``make -k -j3 signoff-nbis own-sta own-sims SIGNOFF_JOBS=8`` and ``make occ-sim-gate``. The levels ran at their pinned 6, 8 and 12 threads. The flow scripts are those of eco-10's try 3, with the top's rows cut within 15 um of ``u_line0``'s read edge.

Partitions
----------

The partitions' RTL differs from release 1.2's only in an elaboration check and assertions, so synthesis gives the same netlists, and the flow repeats release 1.2's databases on this machine:

.. list-table::
   :header-rows: 1

   * - level
     - ``1_2_yosys.v``
     - final netlist (``eco/6_final.v``)
   * - ``detect``
     - ``5847ea881f2b3eda93b9cb4983d76fda``, as in release 1.2
     - ``64139cf6293b61793dfa0137d7fc0ebc``, as in release 1.2
   * - ``excise``
     - ``f888f960f6e984e1f818db7806616e87``, as in release 1.2
     - ``7cb5f940384bfcb4ecade13866412f2f``, as in release 1.2

.. list-table:: Stage times (s)
   :header-rows: 1

   * - level
     - synth
     - floorplan
     - place
     - cts
     - grt
     - route
     - finish
     - eco
     - abstract
   * - ``detect``
     - 31
     - 15
     - 236
     - 94
     - 254
     - 3,238
     - 102
     - 3,146
     - 91
   * - ``excise``
     - 53
     - 47
     - 687
     - 189
     - 621
     - 3,664
     - 181
     - 3,106
     - 175
   * - ``nbis``
     - 20
     - 21
     - 201
     - 75
     - 79
     - 2,240
     - 77
     - 3,614
     - 

Both partitions give SIGNOFF PASS with the new bench, 29 checks passed (``build/signoff/LEVEL/report.json``), in 78.6 min (``detect``) and 104.6 min (``excise``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``detect``
     - ``excise``
   * - setup at ss (func)
     - +0.505 ns
     - +0.179 ns
   * - hold at ff (func)
     - +0.061 ns
     - +0.058 ns
   * - bench coverage, lines and branches
     - 99.6%, 99.5%
     - 99.6%, 99.0%
   * - mutants caught, all and control
     - 86.7%, 85.0%
     - 90.0%, 85.0%
   * - static IR drop
     - 0.041%
     - 0.044%

Top
---

The top's netlist changes in the decision port (``1_2_yosys.v`` md5 ``1d5ec4ac186fd8af71fe4abf78ee8e76``). At placement (``scripts/flow_report.sh nbis``, ss, placement parasitics, ideal clocks) it has 9,946 cells (eco-10: 9,935) and ``core_clk`` slack +1.266 ns (eco-10: +1.139 ns), with ``adc_clk`` at +6.514 ns and ``reg_clk`` at +9.662 ns. The tree stage balanced the levels' midpoints within 5.608 to 5.735 ns (eco-10: 5.472 to 5.580 ns). Global route had no overflow on any layer, with 1,023,166 um of wire over 11,062 nets and setup +0.48 ns on the flow's estimate. Detailed route ended with no violation after its repass for antennas (37 min 13 s of the flow's own time), and finish read setup +0.81 ns on the flow's two-corner estimate.

The ECO round's clock session planned on the max-RC extraction::

    eco skew: 161 targets, 5.147 to 5.932 ns at ss, floor 5.532 ns
    eco skew: 37 cells in front of 34 targets, 30 buffers to far loads

Its repair session found 521 slew, load and fanout misses on the global-route estimate and left none (707 cells resized, 189 buffers in 230 nets), then 43 hold endpoints down to -0.107 ns, the worst in the decision port's skid register (``skid_data``), which 41 hold buffers mended. It read setup +0.404 ns and hold +0.068 ns before routing again (232 cells added, 90 nets with a non-default rule routed again whole). The router ended with no violation, the extraction found no open net among 11,361, and the flow's final report read setup +0.82 ns.

.. image:: eco-11.png

The top's final database (``scripts/flow_image.sh nbis`` on ``eco/6_final.odb``): the same arrangement as eco-9's, with the channel's first rows above ``u_line0`` empty.

Top sign-off
------------

``make signoff-nbis`` (``signoff run signoff/nbis.toml -j 8``, the partitions as their views) gives SIGNOFF OPEN, 29 checks passed, open on mutants and record alone, as in eco-9. Its mutant draw is the same as on the mended RTL in CI: 22 of 30 caught, 18 of 20 in control, with the same ten survivors.

.. list-table:: Sign-off of the top (``build/signoff/nbis/report.json``)
   :header-rows: 1

   * - figure
     - eco-9
     - eco-11
   * - setup at ss
     - +0.731 ns (func and capture), +7.382 ns (shift)
     - +0.688 ns (func and capture), +4.962 ns (shift)
   * - hold at ff
     - +0.025 ns
     - +0.006 ns (func, shift and capture)
   * - slew at ss
     - none over, 0.388 ns worst
     - none over, 0.478 ns worst (``u_line0``'s ``addr1[3]``)
   * - clock-pin slew at tt
     - 142.17 ps
     - 138.35 ps (limit 150 ps)
   * - port skew at ss, ``core_clk``
     - 0.178 ns
     - 0.327 ns over 152 port registers (limit 0.5 ns)
   * - static drop, VPWR
     - 0.291% (5.24 mV)
     - 0.350% (6.31 mV)
   * - coverage, lines and branches
     - 98.9%, 98.3%
     - 99.4%, 99.1%
   * - LVS, DRC, antenna, gate-level runs
     - passed
     - passed

Hold at ff is met by 6 ps, 19 ps thinner than eco-9's. Flat timing reads its worst hold at +0.007 ns on the scan-data pins of the decision port's age registers (``sent_age``, ``main_age``); the sign-off's own worst hold path was not read. It is a thin margin, not a miss.

Own checks
----------

On the final netlists of all three levels (``make own-sta own-sims``):

.. list-table::
   :header-rows: 1

   * - check
     - eco-9
     - eco-11
   * - flat timing, setup at ss
     - +0.178 ns (func, capture), +1.039 ns (shift)
     - +0.178 ns (func, capture), +1.513 ns (shift)
   * - flat timing, hold at ff
     - +0.025 ns
     - +0.007 ns (func, shift and capture), on the scan-data pins of the decision port's age registers (``sent_age``, ``main_age``)
   * - ``core_clk`` flat at ss
     - 5.219 to 5.688 ns, skew 0.469 ns
     - 5.470 to 5.960 ns over 7,710 sinks, skew 0.490 ns (insertion missed, as listed)
   * - ``adc_clk`` and ``reg_clk``
     - skew 0.129 ns and 0.017 ns
     - 2.280 to 2.362 ns (skew 0.082 ns) and 1.273 to 1.295 ns (skew 0.022 ns)
   * - placed cells, all levels
     - 138,428 (nbis 9,935)
     - 140,166 (nbis 11,673); utilization 45.5%
   * - OCC runs, RTL and synthesized top
     - 8 seeds each, PASS
     - 8 seeds each, PASS
   * - four-state run
     - PASS
     - PASS at 8,007 ns
   * - scan shift, 16 chains
     - PASS
     - PASS after the tracer's mend below
   * - OCC runs at gate level with extracted delays, 172 trials at ss and at ff
     - PASS
     - FAIL, 36 trials at each corner (below)

The flat hold of +0.007 ns is met, but 18 ps thinner than eco-9's. Its paths end on scan-data pins of the decision port's age registers, which the mended RTL added after release 1.2 (eco-9's netlist had none), so the two figures do not compare like for like.

The first scan shift run failed on chain 15, the clock-control chain (``chain 15 ERROR nbis: chain ends at net scan_in[15] with 0 output ports after 0 flops``): the placement's input buffering now drives ``scan_in[15]`` through ``sky130_fd_sc_hd__bufbuf_16``, a two-stage buffer that ``sim/scan/chains.py`` did not follow. The tracer now follows ``bufbuf`` as a buffer and ``bufinv`` as an inverter, and the run passed through all 16 chains, chain 15 with 6 cycles and 1,106 bits compared, equal to the 6 traced flops.

Incidents
---------

``scripts/flow_image.sh`` ran ``make vars`` for the picture while the sign-off chain's ``scripts/flow_stage.sh`` wrote the same variables file, so the file held both thread counts, the top's placement hash changed and the stage began again. It was stopped within two minutes, in global placement. Its intermediate databases ``3_1_place_gp_skip_io.odb`` and ``3_2_place_iop.odb`` were overwritten, and ``3_place.odb`` and every later product were not. The variables were written again at 12 threads, the recomputed list of the placement's inputs equalled the stamped one line for line, and the stage was restamped (``NBIS_RESTAMP=1``), after which ``scripts/stage_status.sh nbis`` read every stage current. That status script had left ``tapcell.tcl`` out of the top's floorplan inputs, which ``flow_stage.sh`` hashes since eco-10, and so read the floorplan as stale; it now lists it.

The gate-level OCC run (``make occ-sim-gate OCC_GATE_SIGNOFF=build/signoff/nbis``, 96 s) fails 36 of its 172 trials at ss and at ff: cases 0, 3 and 7 of every N for both OCCs, the cases in which ``scan_en`` falls 0.1 ns after the last fall of ``scan_clk`` at the pins. Each fails at all four monitored points on a falling edge that comes from no pin edge at its calibrated latency::

    INTERNAL ss_100C_1v60 core OCC: fast pin to start synchronizer clock 0.272, scan_en to its release 3.405, scan_en to mux select 3.309 falling and 3.833 rising, scan_clk to mux scan input 4.231
    INTERNAL ss_100C_1v60 adc OCC: fast pin to start synchronizer clock 0.281, scan_en to its release 3.403, scan_en to mux select 3.598 falling and 4.133 rising, scan_clk to mux scan input 4.353
    ERROR 785.542 ns: core output falling edge matches no pin edge
    CASE ss_100C_1v60 trial 0 core N=0 case 0 reset none | ... | FAIL core output falling edge matches no pin edge
    ss_100C_1v60: 136 trials passed, 36 failed

The select of each OCC's output mux now comes from leaf 0 of the ``scan_en`` tree 3.3 to 3.6 ns after the pin, while in eco-9 it took 8.38 ns, and the fall of ``scan_clk`` reaches the mux's scan input in 4.2 to 4.4 ns. With ``scan_en`` 0.1 ns behind ``scan_clk`` at the pins, which the OCC specification allows, the select therefore moves about 0.8 ns before the scan branch falls, and the last shift pulse ends early at the mux. Its high phase stays above 45% of the period and no glitch was seen, but the mux no longer moves only while ``scan_clk`` is low there, as the OCC specification states. No constraint bounds the select path against ``scan_clk``, so its delay followed the placement. The mend is a data check of each select against ``scan_clk`` at its mux in the constraints, and delay on the select path from the ECO round; it is listed in ``signoff/pending`` (``occ_gate_switch``) and was not made in this run.

Not run
-------

* ``make views`` did not run on these databases, so the hand-off views of ``runs/views-eco9.rst`` stay those of eco-9.
* The gate-level OCC run's bad inputs of run record occ-gate-sim were not repeated on this netlist.

