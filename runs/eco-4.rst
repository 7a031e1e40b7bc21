eco-4: every level rebuilt from an empty build folder, with the ECO round in two sessions
=======================================================================================

Every level was built again from synthesis in an empty build folder (``scripts/flow_stage.sh`` for each stage; detect on 6 threads, excise and the top on 8), with four changes against ``eco-3``:

* **Stage hashes.** The first rebuild showed that a stage's hash changed once later stages had run: the hash took in the results folder's own products (``clock_period.txt``, ``6_final.gds``) and the flow's lists of them (``RESULTS_V``, ``RESULTS_GDS``, ``RESULTS_DEF``), so a second ``make`` would have redone every level. Both are left out now, and the thread count of each level is pinned in the Makefile, since it is part of every stage's hash (``OPENROAD_ARGS``): a chain started from the top at 8 threads had begun to redo detect, built at 6.
* **excise's setup margin.** Sign-off had read 0.19 ns less than the ECO's global-route estimate on excise (``eco-3``: -0.228 against -0.041 ns), so excise's repairs at floorplan, after the tree, after global routing and in the ECO aim at +0.2 ns (``SETUP_SLACK_MARGIN``, ``NBIS_ECO_SETUP_MARGIN``).
* **ECO round in two sessions.** The clock edits were made after hold repair in ``eco-3``, because a new net cannot be estimated inside the incremental global-routing session. The first session (``flow/scripts/eco_clock.tcl``) now makes them and routes them; the second (``flow/scripts/eco.tcl``) repairs slew, load, setup and hold on that database. The clock edits read the final report's extraction (``6_final.spef``), since the global-route estimate had kept the leaf buffers' inputs under 0.75 ns where sign-off read 0.91 ns. A tree pin over 0.55 ns gets the largest driver of its kind; where the driver is already the largest, the net is split by a copy of its driver, and where most of its sinks are over, the sinks are halved along the wider side of their spread and the driver moves among the first half. The tree's dummy loads go with the driver, and the top's designed trunk is left alone. Every register hung on a net between the tree's levels now moves to the nearest leaf (``NBIS_ECO_SINK_REACH`` 0, was 100 um). Repair loads the typical corner too (``NBIS_ECO_CORNERS``), where sign-off had found hold misses that the slow and fast corners hid.
* **Pin access.** excise's clock session stopped in detailed routing on a flop that no edit touched (``DRT-1231``, ``g_canceller[1].u_canceller/frequency[6]`` ``RESET_B``). The route now takes up the wires of such a cell's nets and runs again, which routed it clean at the second attempt.

Stage times (seconds):

.. list-table::
   :header-rows: 1

   * - level
     - synth
     - floorplan
     - place
     - cts
     - grt
     - route
     - finish
     - eco (both sessions)
   * - detect (6 threads)
     - 31
     - 14
     - 232
     - 75
     - 247
     - 2,270
     - 81
     - 1,810
   * - excise (8 threads)
     - 53
     - 35
     - 551
     - 222
     - 583
     - 2,674
     - 144
     - 2,452

detect's base folder was rebuilt once more at 8 threads by a chain started from the top, up to its tree, before that chain was stopped; its ECO database, views and sign-off come from the 6-thread build above, and its stamps were removed so that the next ``make`` rebuilds it whole.

ECO figures
-----------

.. list-table:: each session's edits, and the repair session's estimate
   :header-rows: 1

   * - level
     - clock session
     - slew, load and fanout misses before and after repair
     - setup and hold (ns) before and after repair
     - cells added
   * - detect
     - 2 registers to leaves, ``clkbuf_16`` at ``core_clk``, ``clknet_4_14_0_engine_clk`` (26 leaf buffers over 740 um) halved, ``clknet_3_1_0_core_clk_regs`` split
     - 792, 0
     - -0.004 and -0.113, then +0.070 and +0.034
     - 3 and 138
   * - excise
     - ``clkbuf_16`` at ``core_clk``, two fourth-level ``refine_clk`` nets and three third-level ``core_clk_regs`` nets halved
     - 441, 15
     - -0.043 and -0.195, then +0.034 and +0.029
     - 6 and 195

Sign-off of the partitions
--------------------------

Both were signed off in full on the round's databases (``build/signoff/detect-5``, 4 jobs, and ``excise-5``, 5 jobs) with the committed testbench.

.. list-table::
   :header-rows: 1

   * - check
     - detect-4 (eco-3)
     - detect-5 (eco-4)
     - excise-4 (eco-3)
     - excise-5 (eco-4)
   * - setup (ns)
     - +0.099
     - +0.313
     - -0.228 on 17 endpoints
     - -0.385 on 11 endpoints (``dcs_data[32]`` into ``decision[32]``)
   * - hold (ns)
     - +0.042
     - -0.003 at ff on 2 endpoints
     - +0.019, removal -0.038 at ss in shift
     - -0.013 at ff on 2 endpoints, no removal miss
   * - slew over 0.75 ns at ss
     - 49 pins, 0.913 ns, engine_clk's leaf-buffer inputs
     - 21 pins, 0.808 ns, scan-enable loads (``SCE``) and their diodes
     - 57 pins, 0.883 ns, refine_clk's leaf-buffer inputs
     - 41 pins, 1.091 ns, refine_clk's fourth-level buffer inputs
   * - clocks
     - clock-pin slew 301.66 ps at tt on one pin
     - port-register skew 0.530 ns (7 of 117 over 0.5)
     - pass
     - pass
   * - port buffers and load
     - pass
     - pass
     - no buffer at ``scan_out[0]``; an SRAM output at 28.02 fF
     - pass
   * - antenna, DRC, LVS, equivalence, crossings, gate-level runs, drop
     - pass
     - pass (drop 0.041%, 50.3 mW)
     - pass
     - pass (42.8 mW)
   * - mutants
     - 26 of 30
     - 27 of 30, 17 of 20 in control
     - 27 of 30
     - 27 of 30, 16 of 20 in control

What the partitions show:

* detect's clock trees now pass: engine_clk's halved net and the register moved off ``clknet_3_1_0`` removed both of ``eco-3``'s clock misses, and setup rose to +0.313 ns. The clock edits shifted arrival at the port registers, whose spread is now 0.530 ns, and two hold paths at ff miss by 3 ps against the repair's 30 ps margin on its estimate.
* excise's clock session halved nets whose fourth-level drivers the tree had put up to 750 um from their leaf buffers (``clkbuf_4_4_0_refine_clk`` at x 1,146 um, its leaves at 250 to 424 um). The drivers now sit among their leaves, but the second-level net that feeds them is the longer for it and reaches 1.09 ns: the mend belongs in the tree builder's placement of those levels, not in the ECO.
* On both partitions the extracted result is worse than the repair session's global-route estimate by 0.2 to 0.4 ns of setup (excise) and of slew (detect's scan enable, 0.6 ns estimated against 0.81 ns extracted). The margins cover part of that gap; the estimate itself should be checked against the extraction layer by layer.

The top's round
---------------

.. image:: eco-4.png

The top of ``eco-4`` as the base flow routed it, before its ECO round (setup +0.36 ns and hold -0.16 ns in the flow's final report, no router violations): delay lines in the northwest, ``excise`` north centre, ``detect`` southeast, the ADC front end, FIFO and OCCs in the southwest region.

The top was built on the partitions' views above (synthesis 10 s, floorplan 13 s, placement 90 s, tree 30 s, global route 95 s, detailed route 1,043 s, finish 46 s on 8 threads). Its round needed three attempts:

1. The clock session treated every net driven by a ``clkbuf`` or ``clkinv`` cell as a tree net. Synthesis uses those cells in logic too, so it upsized 18 logic buffers to ``clkbuf_16`` and split their nets. The repair session then stopped (``RSZ-0074``, ``u_register_file/detect_ack``: found route to 8 pins, expected 9): the guides stored with the database are the base flow's, and miss the pins that the clock session moved, and repair does not touch tree nets but does touch logic nets. Only the trees' nets count now.
2. With detailed routing writing its guides back (``-save_guide_updates``), the repair session found most nets without routes (``RSZ-0074`` on ``u_predictor/net208``, 1 of 8 pins). That option is gone again; a fresh full global route in the repair session did not mend the guides either and was not kept.
3. The third attempt ran both sessions as the partitions did. The repair session's estimate read +0.005 ns of setup and +0.036 ns of hold, but its router stopped in post-processing with ``DRT-0206`` (checkConnectivity): the trunk net ``clock_trunk_u_detect_5_out`` was left in two pieces.
4. The fourth attempt leaves the top's trees as routed (``NBIS_ECO_CLOCK = 0`` in the top's configuration) and runs the repair session alone. It read +0.061 ns of setup and +0.055 ns of hold on its estimate, with 124 slew, load and fanout misses left: 98 on the decision port's clock pins, the delay-line SRAMs' clock pins at 1.02 and 0.95 ns, ``scan_out[2]`` at 0.91 ns and antenna diodes. Its detailed routing reached zero violations after its stubborn-tile passes and went on to antenna repair, which had not finished when the session's runs ended. The top of ``eco-4`` therefore has no final database and no sign-off run; its open items stand in ``signoff/pending``.

In the second and third attempts the clock session halved twelve leaf nets of the decision port's trunk branch, whose register clock pins read 1.70 ns of slew in the base flow's extraction, and two first-level nets of the top's own trunk branch; the designed trunk itself is left alone.

The fourth attempt's end
------------------------

The fourth attempt had written its final database when the session's runs ended, and only the report and GDS steps were left. Both were run on it in the next session with the same inputs (the stage's input hash was unchanged), and the top was signed off in full (``build/signoff/nbis-5``, 8 jobs). The round had broken what the base flow had routed:

.. code-block:: text

    FAIL  routing      4 of 8 items passed
            fail opens: 12 of 9821 signal nets open: clock_trunk_top_3_out (clock_trunk_top_3/Y on li1
                 at 292.793 393.738 um does not reach clock_trunk_top_4/A), ...
            fail rules/Short/met3: 3 ... clock_trunk_u_excise_6_out and inst:u_excise at 814.199 1565.700 um
    FAIL  parasitics   0 of 3 items passed
            fail ss_100C_1v60: 12 of 9757 loaded nets have no or partial parasitics (unrouted or open?)
    OPEN  drc          3 of 5 items passed
            fail rule/m3.6: 7 ...  fail rule/m4.4a: 11 ...

Every open net is a trunk net with the non-default rule. The round's detailed routing starts from 3,730 violations although it has only two nets to route, because it takes up and mends the routed wires of the whole design; on those nets it left a gap (``clock_trunk_top_10_out`` lost its met3 piece from x 820.41 to 826.62 um) and reported zero violations and no warning. The flat timing script stopped on the same nets (``unannotated: clock_trunk_top_10/Y`` and nine more).

.. list-table:: the top of eco-4 after its round (nbis-5)
   :header-rows: 1

   * - check
     - figure
   * - setup, hold (ns)
     - +0.365 at ss; -0.086 at tt and -0.048 at ff on 2 endpoints (``u_decision_port/skid_data[32]`` into ``skid_data[29]``)
   * - clocks
     - decision port's clock pins at 1,570 ps at tt, port-register skew 1.460 ns at ss (116 of 151 over)
   * - slew at ss
     - 144 pins over 0.75 ns, worst 2.269 ns on the decision port's clock pins
   * - routing, LVS, DRC, parasitics
     - 12 open trunk nets, 3 met3 shorts, 18 minimum-area errors
   * - gate-level runs
     - 8 of 12 tests fail from seed3 on detect's ``spectrum_port0_single`` at 79.33 us
   * - equivalence, crossings, antenna, grid, drop, power, bench, coverage
     - pass (drop 0.25%, 133.1 mW)
   * - mutants
     - 22 of 30

The decision port's clock misses come from its tree: its registers lie in two groups 850 um apart (y 1,115 to 1,156 um and 1,982 to 2,015 um), and the tree builder put every leaf buffer in a row at y 1,150 um, so that twelve leaf nets span both groups.

Three changes follow for the next round. The round routes every net with a non-default rule again whole from its guides, as the base routing did. ``scripts/spef_opens.py`` reads the final report's extraction after the base flow's finish and after the round, and fails the stage on a net whose resistors leave a pin apart. It was seen to fail on this round's extraction (``9757 nets, 12 open``, exit 1) and to pass on the base routing's (``9708 nets, 0 open``). The top's round edits its trees again, with the feed nets above halved leaf nets halved too.
