eco-8: partition views with test_mode held, clock trim on the max-RC extraction, far loads buffered
=================================================================================================

The top was rebuilt from synthesis on new views of the partitions. The partitions' databases are eco-7's: no input of their stages up to the ECO round changed, so those stages were kept, and only their abstract stage ran again. Three causes from eco-7 were mended. The flow commit is ``adfd2e1``; ``8227e7f`` only changes ``make signoff`` and the pending list.

* **Views.** The top missed setup by 1.090 ns at ``u_detect/core_rst_n`` because ``detect``'s timing view was written from the flow constraints with ``test_mode`` free. A view keeps one arc for each pair of pins, so it carried the test-mode path through the reset bypass as a 5.49 ns setup arc, which the top then timed in func mode. ``scripts/views_sdc.sh`` now writes the views' constraints with ``test_mode`` held at 0 and without the ports' driving cells. ``scan_en`` stays free, so the scan arcs remain.
* **Clock trim.** The flat ``core_clk`` skew of 0.772 ns came from the ECO trim planning on the flow's nominal-RC extraction, while the clock report reads the kit's max-RC extraction. The top's ECO trim (``flow/scripts/eco_skew.tcl``) now plans on a max-RC extraction of the routed top. The partitions' latency files are written on their own max-RC extraction (min RC for the fast corner), and also at pin transitions of 0 to 0.4 ns (``LEVEL_clock_slow_slews.txt``), since the views' constraints give the pin an ideal edge. The trim interpolates at the transition that the top's trunk gives each partition pin.
* **Slew.** Four SCE pins of the register file's request-gate copies read 0.756 ns, 1,100 um from their ``clkbuf_16`` driver. The clock session now gives a signal net whose loads lie over 400 um from the driver, and read over 0.65 ns at ss on the max-RC extraction, a ``buf_8`` half-way to those loads (``NBIS_ECO_FAR_SLEW``, ``NBIS_ECO_FAR_REACH``, top only).

One fault was found on the way. The first round extracted inside the clock session, and OpenRCX rewrites the routed wires that it reads. The session's detailed router then stopped on 27 nets (``DRT-1010``, non-orthogonal wires), for example ``u_occ_core/capture``. The extraction now runs on the round's input database in a separate openroad session, whose SPEF the clock session reads. The round was then run again from its start.

Trial before the run
--------------------

The new plan was read on eco-7's final top, with the new latency files. It reads what the flat clock report read, where eco-7's plan read 0.27 ns less for ``detect``::

    eco skew: u_detect pin at 2.933 ns with 0.170 ns of transition, its tree 2.594 to 2.987 ns
    eco skew: u_excise pin at 2.930 ns with 0.126 ns of transition, its tree 2.580 to 2.837 ns
    eco skew: 137 targets, 5.167 to 5.919 ns at ss, floor 5.519 ns

The flat clock report of eco-7 read 5.167 to 5.939 ns. Without the transition term the plan read ``detect``'s latest at 5.839 ns. The partitions' latency from their pins on their own max-RC extraction:

.. list-table::
   :header-rows: 1

   * - partition
     - flow's extraction (eco-7)
     - max RC, ideal edge
     - max RC, 0.2 ns at the pin
   * - ``detect``
     - 2.431 to 2.824 ns
     - 2.513 to 2.906 ns
     - 2.608 to 3.001 ns
   * - ``excise``
     - 2.448 to 2.713 ns
     - 2.520 to 2.777 ns
     - 2.615 to 2.872 ns

The views' Liberty and LEF were compared before and after the abstract stage ran with the new latency script: their content is unchanged. Only the latency files and the views' constraints changed.

Top
---

Stage times at 8 threads: synthesis 13 s, floorplan 15 s, placement 118 s, clock tree 148 s, global route 83 s, detailed route 1,301 s, finish 53 s, ECO round 3,094 s (with the clean-checkout run started beside it). Global route had no overflow, and detailed route ended with no violations. The flow's report after finish read setup -0.03 ns (eco-7: -1.09 ns on ``detect``'s reset arc).

The clock-tree stage balanced the levels on placement parasitics::

    trunk balance final: top:top 5.454 to 5.620 ns, midpoint 5.537
    trunk balance final: top:u_predictor 5.418 to 5.661 ns, midpoint 5.539
    trunk balance final: excise  5.371 to 5.628 ns, midpoint 5.500
    trunk balance final: detect  5.331 to 5.724 ns, midpoint 5.528

The ECO round's clock session, on the max-RC extraction of the routed top::

    eco skew: u_detect pin at 2.716 ns with 0.189 ns of transition, its tree 2.603 to 2.996 ns
    eco skew: u_excise pin at 2.693 ns with 0.148 ns of transition, its tree 2.590 to 2.847 ns
    eco skew: 142 targets, 4.998 to 5.966 ns at ss, floor 5.566 ns
    eco skew: u_detect (partition) 5.319 to 5.712 ns, 0.247 ns needed, 0.260 ns in 1 cells
    eco skew: u_excise (partition) 5.283 to 5.540 ns, 0.283 ns needed, 0.260 ns in 1 cells
    eco far loads: net1070, 4 loads 1025 um from the driver, buffer at (2240, 1150) um
    eco skew: 85 cells in front of 71 targets, 24 buffers to far loads

``net1070`` is the scan-enable net of the four request-gate copies. The other far loads are 18 of the predictor's SRAM input nets in ``u_line1``, 423 to 488 um from their buffers, and five long single-load nets (``u_occ_core/net1030`` at 1,612 um, ``u_front_end/net1121`` at 1,405 um). The repair session found 619 slew and 32 load misses on the global-route estimate, resized 522 cells, inserted 167 buffers and 50 hold buffers, and left no slew, load or fanout miss on the estimate. Its setup step could not mend the bound on ``scan_en``, described below.

.. list-table:: Sign-off of the top, both partitions as their views (``signoff run signoff/nbis.toml -j 4``)
   :header-rows: 1

   * - figure
     - eco-7
     - eco-8
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF OPEN, on mutants and record alone (both on the pending list); 29 checks passed
   * - setup at ss
     - -1.090 ns on one endpoint
     - +0.743 ns (func and capture), +7.229 ns (shift)
   * - hold at ff
     - +0.079 ns
     - +0.057 ns
   * - slew over 0.75 ns at ss
     - 4 pins, 0.7564 ns worst
     - none, 0.447 ns worst (an SRAM address)
   * - clock-pin slew at tt
     - 99.25 ps worst
     - 98.34 ps worst, 0 of 1,838 pins over
   * - port skew at ss, core_clk
     - 0.075 ns
     - 0.079 ns
   * - static drop, VPWR
     - 0.291%
     - 0.295% (5.32 mV)
   * - LVS, DRC, antenna, gate-level runs
     - passed
     - passed (gate-level 24 of 24)
   * - mutants
     - 22 of 30
     - 22 of 30 (control logic 18 of 20)

A first run with ``--only slack,electrical,clocks`` passed all three and failed only on the pending rows ``nbis:slack`` and ``nbis:electrical``, which had nothing under them any more. Both rows were removed before the full run.

.. list-table:: Flat timing on the final netlists of all three levels (``make flat-timing``), kit extraction at max RC (ss) and min RC (ff)
   :header-rows: 1

   * - mode
     - setup at ss
     - hold at ss
     - setup at ff
     - hold at ff
   * - func
     - +0.178 ns
     - +0.198 ns
     - +3.568 ns
     - +0.055 ns
   * - shift
     - +0.963 ns
     - +0.356 ns
     - +7.894 ns
     - +0.055 ns
   * - capture
     - +0.178 ns
     - +0.198 ns
     - +3.568 ns
     - +0.055 ns

The flat clock report on the final netlists (``make clock-report``)::

    clock     sinks  count  srams   min_ns   max_ns skew_ns  insertion     skew  verdict
    core_clk  tree    7548     14    5.469    6.002   0.533        3.8      0.6  MISSED
    adc_clk   tree     354      0    2.254    2.393   0.138        3.3      0.6  MET
    reg_clk   tree      85      0    1.275    1.289   0.014          -      0.6  MET

``core_clk``'s skew now meets 0.6 ns (0.533 ns, from 0.772 ns in eco-7). Its insertion of 6.002 ns still misses 3.8 ns, and the verdict MISSED is for that alone. The design figures read 138,487 placed cells without taps, fill and decap (``detect`` 40,647, ``excise`` 87,846, ``nbis`` 9,994) and 45.2% utilization.

The own simulations on the final netlists all pass: OCC on the RTL and on the synthesized top (8 seeds each), the four-state run (PASS at 8,007 ns), scan shift through all 16 chains, and the OCC gate-level run with delays from the top's sign-off extraction (``make occ-sim-gate``, 172 trials at ss and 172 at ff, 0 failed).

.. image:: eco-8.png

The top after its ECO round, with the same floorplan as eco-7.

The bound on scan_en
--------------------

The top's flow constraints bound ``scan_en`` and ``test_mode`` at 12.0 ns, with hold cut, so that their trees stay short. The sign-off modes hold both by case analysis, so they do not time these trees. After the round the flow's final report reads -1.32 ns on ``scan_en`` into ``u_predictor/write_enable``. Flat, at max RC and ss, ``scan_en`` reaches ``u_front_end/sample_data[5]``'s SCE at 13.159 ns (-1.575 ns against the bound) through a chain of 18 ``buf_16`` stages, each driving 30 to 57 loads, that placement's repair built.

The OCC chapter's shift entry keeps ``scan_clk`` low for at least 18 ns after ``scan_en`` rises. That holds with 4.4 ns of margin, less the SCE setup (0.41 ns at ss). So the miss breaks no rule that a tester sees, but it breaks the flow's own bound. In the round it also held the setup repair on 407 endpoints of that one path group. It stays listed.

Not run or still open
---------------------

* ``core_clk``'s flat insertion, 5.469 to 6.002 ns against 3.8 ns, is missed in this structure (Specification, Clock plan).
* The top's mutant bar is unchanged at 22 of 30 (run record bench-mutants-top). The top is therefore not signed off, and its figures are not recorded.
* The ``scan_en`` tree misses the flow's 12 ns bound by 1.32 ns in the flow's report, and by 1.575 ns flat at max RC.
* The partitions were not signed off again here. Their databases are eco-7's, whose sign-off passed and was recorded. The clean-checkout run signs off all three levels again.
