eco-12: clock-mux select check, select delays and a shorter core_clk trunk at the top
=====================================================================================

Run eco-12 repeats the top's ECO round on eco-11's routed top (its finish stage, unchanged) with the commit after ``98376cb`` that adds the shift mode's check of each clock mux's select against ``scan_clk`` and the round's first session ``flow/scripts/eco_trunk.tcl`` (commit ``3a97d10``). ``detect`` and ``excise`` are unchanged: their stages, abstracts and sign-off are those of eco-11. ``make nbis-eco`` ran at 12 threads (5,092 s), then ``make -k -j3 signoff-nbis own-sta own-sims SIGNOFF_JOBS=8``, ``make occ-sim-gate OCC_GATE_SIGNOFF=build/signoff/nbis`` and ``make views``.

The check on eco-11's top
-------------------------

The shift constraints now leave ``scan_en`` free at its pin, time it from the fall of ``scan_clk`` at the pin (0.0 to 16.0 ns) and put a data check from each clock mux's ``A1`` (its ``scan_clk`` input) to its ``S``: the select moves at least 0.1 ns after ``scan_clk`` falls at the mux and settles before it rises (Constraints, Clocks). Sign-off's timing groups on eco-11's final database with these constraints (``signoff run --only slack,sdc,constrained,exceptions`` on a copy of the configuration that names that database)::

    FAIL  slack        63 of 66 items passed
            fail hold/shift/ss_100C_1v60: -1.4689 ns (at least 0), scan_en to u_occ_core/u_output_mux/u_cell/S; 2 of 5314 endpoints miss, by 2.787 ns in all
            fail hold/shift/tt_025C_1v80: -0.78699 ns (at least 0), scan_en to u_occ_core/u_output_mux/u_cell/S; 2 of 5314 endpoints miss, by 1.492 ns in all
            fail hold/shift/ff_n40C_1v95: -0.5236 ns (at least 0), scan_en to u_occ_core/u_output_mux/u_cell/S; 2 of 5314 endpoints miss, by 0.9936 ns in all
    PASS  constrained  26 of 26 items passed
    FAIL  sdc          34 of 35 items passed
            fail input_delay/shift: scan_en: [-4.216, 11.78] ns against the mean clock arrival at ss_100C_1v60 (min at most 0, max at least 16)
    PASS  exceptions   3 of 3 items passed

The two missing endpoints at each corner are the selects of both OCCs (adc OCC -1.319 ns at ss and -0.471 ns at ff in a session of the same constraints), the cases that the gate-level OCC run of eco-11 failed. The ``reg_clk`` mux's select met the check (+0.764 ns at ss, +0.202 ns at ff). The ``sdc`` item is the port budget: the specification's limits count it from the mean arrival of ``scan_clk`` at its registers, 4.216 ns after the pin at ss, and the constraints keep the OCC description's pin timing; it stays open (``nbis:sdc:input_delay/shift`` in ``signoff/pending``).

The round
---------

The first session planned the select delays on the round's input database (kit max-RC extraction at ss, min-RC at ff) and made the trunk edits::

    eco select: u_occ_core/u_output_mux/u_cell hold -1.066 ns at ss, -0.452 ns at ff, setup 2.982 ns at ss; 3 cells, about 0.944, 0.328 and 0.462 ns after
    eco select: u_occ_adc/u_output_mux/u_cell hold -0.872 ns at ss, -0.391 ns at ff, setup 2.753 ns at ss; 3 cells, about 1.138, 0.389 and 0.233 ns after
    eco select: u_reg_clock_mux/u_cell hold 0.477 ns at ss, 0.093 ns at ff, setup 1.938 ns at ss; 1 cells, about 1.147, 0.353 and 1.098 ns after
    eco trunk: clock_trunk_u_detect_1 from sky130_fd_sc_hd__clkinv_16 to sky130_fd_sc_hd__clkinv_8   (and the eight other first stages)
    eco trunk: clock_trunk_u_detect_3 and clock_trunk_u_detect_4 taken out, their loads on clock_trunk_u_detect_2_out
    eco trunk: clock_trunk_delay_1 taken out, its loads on clock_trunk_top_2_out   (and delay_2 to delay_7, one on each top branch)

The cells are ``clkdlybuf4s50_1``, three in front of each OCC's select and one in front of the ``reg_clk`` mux's, whose hold at ff was under the session's 0.2 ns aim. The clock session's plan on the max-RC extraction then read the partitions' pins 0.378 ns (``detect``) and 0.196 ns (``excise``) earlier than in eco-11, and the latest target 0.360 ns earlier::

    eco skew: u_detect pin at 2.494 ns with 0.206 ns of transition, its tree 2.611 to 3.004 ns
    eco skew: u_excise pin at 2.643 ns with 0.164 ns of transition, its tree 2.597 to 2.854 ns
    eco skew: 161 targets, 4.771 to 5.572 ns at ss, floor 5.172 ns          (eco-11: 5.147 to 5.932 ns)
    eco skew: u_detect (partition) 5.105 to 5.498 ns stays, 0.067 ns needed and 0.074 ns of room
    eco skew: 47 cells in front of 45 targets, 30 buffers to far loads

No buffer went in front of a partition (in eco-11 one went in front of ``excise`` and made its registers the latest, 0.028 ns past the plan's latest). The repair session found 521 slew, load and fanout misses and left none (707 cells resized), then 57 hold endpoints, which 55 hold buffers mended; it read setup +0.553 ns and hold +0.072 ns on its estimate before routing again. The trunk session's own routing ended with 98 violations on the trunk's branches east of its root; the clock session and the repair session route every net with a non-default rule again whole, and each ended with none. The repair session's router report is empty, which the stage now checks, the extraction found no open net, and the final report read setup +0.93 ns.

.. image:: eco-12.png

The top's final database (``scripts/flow_image.sh nbis`` on ``eco/6_final.odb``), arranged as in eco-11.

Own checks
----------

On the final netlists of all three levels (``make own-sta own-sims``):

.. list-table::
   :header-rows: 1

   * - check
     - eco-11
     - eco-12
   * - flat timing, setup at ss
     - +0.178 ns (func, capture), +1.513 ns (shift)
     - +0.178 ns (func, capture), +0.335 ns (shift, the setup side of the adc OCC's select check)
   * - flat timing, hold at ff
     - +0.007 ns (func, shift and capture)
     - +0.032 ns (func, shift and capture)
   * - ``core_clk`` flat at ss
     - 5.470 to 5.960 ns over 7,710 sinks, skew 0.490 ns
     - 5.105 to 5.522 ns over 7,710 sinks, skew 0.417 ns (insertion still missed against 3.8 ns, as listed; latest the decision port's skid and ``dcs_data`` registers)
   * - ``adc_clk`` and ``reg_clk``
     - 2.280 to 2.362 ns and 1.273 to 1.295 ns
     - 2.281 to 2.363 ns (skew 0.082 ns) and 1.274 to 1.296 ns (skew 0.022 ns)
   * - placed cells, all levels
     - 140,166 (nbis 11,673)
     - 140,186 (nbis 11,693); utilization 45.5%
   * - OCC runs, RTL and synthesized top
     - 8 seeds each, PASS
     - 8 seeds each, PASS
   * - four-state run
     - PASS at 8,007 ns
     - PASS at 8,007 ns
   * - scan shift, 16 chains
     - PASS
     - PASS
   * - OCC runs at gate level with extracted delays, 172 trials at ss and at ff
     - FAIL, 36 trials at each corner
     - PASS, 172 of 172 at each corner (below)

Flat hold at ff rose from +0.007 ns to +0.032 ns in every mode. The flat clock arrivals moved 0.365 ns earlier at the earliest and 0.438 ns earlier at the latest sink; the latest are now the decision port's skid and ``dcs_data`` registers at 5.522 ns, 0.166 ns before the 5.688 ns of eco-9 and release 1.2.

The gate-level OCC run (``make occ-sim-gate OCC_GATE_SIGNOFF=build/signoff/nbis``, 94 s) passes every trial. Its latency calibration now reads the selects after the fall of ``scan_clk`` at each mux::

    INTERNAL ss_100C_1v60 core OCC: fast pin to start synchronizer clock 0.272, scan_en to its release 3.399, scan_en to mux select 5.470 falling and 6.256 rising, scan_clk to mux scan input 4.202
    INTERNAL ss_100C_1v60 adc OCC: fast pin to start synchronizer clock 0.281, scan_en to its release 3.400, scan_en to mux select 5.798 falling and 6.594 rising, scan_clk to mux scan input 4.322
    ss_100C_1v60: 172 trials passed, 0 failed
    INTERNAL ff_n40C_1v95 core OCC: fast pin to start synchronizer clock 0.106, scan_en to its release 1.396, scan_en to mux select 2.167 falling and 2.342 rising, scan_clk to mux scan input 1.558
    INTERNAL ff_n40C_1v95 adc OCC: fast pin to start synchronizer clock 0.109, scan_en to its release 1.395, scan_en to mux select 2.290 falling and 2.458 rising, scan_clk to mux scan input 1.605
    ff_n40C_1v95: 172 trials passed, 0 failed
    MONITOR ss_100C_1v60 core output: edges 2464, capture pulses 194, shift pulses 1038 of 1038, shortest fast high 51.8% low 48.2%, across a switch 205.0%, scan_clk phase 49.7%, stray 0, spliced 0, unknown 0

Top sign-off
------------

``signoff run signoff/nbis.toml -j 8`` (the partitions as their views, 42 min) gives SIGNOFF OPEN, 28 checks passed, open on mutants, record and sdc. Mutants are unchanged: 22 of 30 caught, 18 of 20 in control, the same survivors. ``sdc`` is the port budget of ``scan_en`` in shift, ``[-4.174, 11.83] ns against the mean clock arrival at ss_100C_1v60 (min at most 0, max at least 16)``, on the pending list.

.. list-table:: Sign-off of the top (``build/signoff/nbis/report.json``)
   :header-rows: 1

   * - figure
     - eco-11
     - eco-12
   * - setup at ss
     - +0.688 ns (func and capture), +4.962 ns (shift)
     - +0.705 ns (func and capture), +0.335 ns (shift, the setup side of the adc OCC's select check)
   * - hold at ff
     - +0.006 ns
     - +0.032 ns (func, shift and capture); the selects' checks pass at every corner
   * - clock-pin slew at tt
     - 138.35 ps
     - 138.35 ps (limit 150 ps)
   * - port skew at ss
     - 0.327 ns
     - 0.308 ns (limit 0.5 ns)
   * - static drop, VPWR
     - 0.350% (6.31 mV)
     - 0.347% (6.24 mV)
   * - coverage, lines and branches
     - 99.4%, 99.1%
     - 99.4%, 99.1%
   * - LVS, DRC, antenna, routing, gate-level runs, clocks, constrained, exceptions
     - passed
     - passed

The ``exceptions`` check notes the two multicycle settings of the shift constraints as in need of the project's proof: they move the data checks onto the edges that the OCC description names, and the gate-level OCC run above, which drives ``scan_en`` 0.1 ns after the fall of ``scan_clk`` at the pins and checks every pulse at the muxes' outputs and at the first leaves, is their testbench check.

Incidents
---------

* The first try put the select cells into the repair session (``eco.tcl``), which every level's ECO round reads. The stage's content hash then changed for ``detect`` and ``excise`` too, and ``make nbis-eco`` began ``detect``'s ECO round again; it was stopped in its repair session after 30 min. ``detect``'s eco products of eco-11 were not rewritten (only its round's intermediate ``6_1_fill.odb`` and ``6_0_eco_clock.odb``). The change was taken back, the recomputed list of the stage's inputs equalled eco-11's stamped list line for line, and the stage was restamped (``NBIS_RESTAMP=1``); its abstract stayed current.
* The second try put the select cells into a session of their own at the end of the top's round. Its routing, which takes up every net with a non-default rule and routes it again whole, kept 98 shorts and spacing misses on met3 and met4 among the trunk's branches east of its root through all 64 iterations, and the final report had already run on that database when the run was stopped. A third form of the same session that kept the trees' wires ended with 93. The cells now go in with the trunk edits in the round's first session, and the eco stage fails when the repair session's router report is not empty.
* The plan of the select cells reads the round's input; in the second try the same checks on the repaired database at the end of the round read within 0.021 ns of it (core OCC -1.045 ns at ss and -0.447 ns at ff, against -1.066 and -0.452 ns).

Hand-off views
--------------

``make views`` on eco-12's databases ran three times. The first stopped in the shift session of the top's Liberty models with ``u_occ_core/u_output_mux/u_cell/S from scan_en: check data check hold is not modelled``, the guard of ``sta/timing_model.tcl`` against a check kind that it does not carry; the models now carry a data check as a setup or hold arc of ``scan_en``. The second stopped at the guard that compares each arc with its parts: ``hold value -0.49459967347956907 ns against -80.49459944425851 ns from its parts``, two periods apart, since the data check's edges follow its multicycle settings; a data check's parts now count from the edge whole periods away. The third ran in 18 min (constraints 294 s, GDS 166 s, Liberty 487 s), every view check passed, each mode's stand-alone SDC gave the sign-off slacks on 27, 27 and 21 path groups with a largest difference of 0.000000 ns, and ``sta/model_check.py`` passed: ``model check: PASS, 0 arcs missing or outside 20 ps``. The shift models carry ``scan_en`` against ``scan_clk``, for example hold -0.306 ns (rise) and -0.280 ns (fall), setup 39.021 and 39.206 ns at ff in flat timing, equal in the model.

Not run
-------

* ``detect`` and ``excise`` were not signed off again: their databases are eco-11's.
* The gate-level OCC run's bad inputs of run record occ-gate-sim were not repeated on this netlist.
