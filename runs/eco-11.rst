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

TOP_SIGNOFF_TEXT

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

The flat hold of +0.007 ns is met, but 18 ps thinner than eco-9's. Its paths end on scan-data pins of registers that this netlist added to the decision port, with the same 2.09 ns requirement as the other port registers.

The first scan shift run failed on chain 15, the clock-control chain (``chain 15 ERROR nbis: chain ends at net scan_in[15] with 0 output ports after 0 flops``): the placement's input buffering now drives ``scan_in[15]`` through ``sky130_fd_sc_hd__bufbuf_16``, a two-stage buffer that ``sim/scan/chains.py`` did not follow. The tracer now follows ``bufbuf`` as a buffer and ``bufinv`` as an inverter, and the run passed through all 16 chains, chain 15 with 6 cycles and 1,106 bits compared, equal to the 6 traced flops.

Incidents
---------

``scripts/flow_image.sh`` ran ``make vars`` for the picture while the sign-off chain's ``scripts/flow_stage.sh`` wrote the same variables file, so the file held both thread counts, the top's placement hash changed and the stage began again. It was stopped within two minutes, in global placement. Its intermediate databases ``3_1_place_gp_skip_io.odb`` and ``3_2_place_iop.odb`` were overwritten, and ``3_place.odb`` and every later product were not. The variables were written again at 12 threads, the recomputed list of the placement's inputs equalled the stamped one line for line, and the stage was restamped (``NBIS_RESTAMP=1``), after which ``scripts/stage_status.sh nbis`` read every stage current. That status script had left ``tapcell.tcl`` out of the top's floorplan inputs, which ``flow_stage.sh`` hashes since eco-10, and so read the floorplan as stale; it now lists it.
