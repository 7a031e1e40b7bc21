eco-14: the top laid out again from global route, through its ECO round, and signed off
======================================================================================

Run eco-14 lays the top out from global route on, every stage run again, with the partitions and the top's synthesis, floorplan, placement and clock tree of eco-13 (their stamps current against the committed files). It adds two commits to eco-13's: ``bb2f37b`` joins the supplies of the ``buf_16`` at a partition pin, and ``0ce5e31`` makes the ECO stage fail when its last antenna check is not clean. ``make nbis-eco`` ran at the pinned 12 threads. Then, side by side, ``signoff run signoff/nbis.toml -j 8`` and, one after another at 4 threads, ``make antenna-gds-nbis``, ``make -k flat-timing clock-report design-figures STA_STAGE=6_final`` and the own simulations of ``make own-sims``. After sign-off came ``make occ-sim-gate OCC_GATE_SIGNOFF=build/signoff/nbis`` and ``make views``.

Supplies of the buffer at the pin
---------------------------------

In eco-13 the diode step marked ``ANTENNA_BUFFER_0`` (``sky130_fd_sc_hd__buf_16`` on ``detect``'s ``scan_out[1]``) do-not-touch before its ``global_connect``, which skips such cells (``ODB-0383``). So its ``VPWR``, ``VGND``, ``VPB`` and ``VNB`` had no net in eco-13's ``5_1_grt.odb``. The step now marks the buffers after ``global_connect``, and it fails when any diode or buffer that it placed has a supply pin without a net. In this run's ``5_1_grt.odb`` the buffer's pins are on ``VPWR`` and ``VGND``. That change restarted the run at global route. The first try's route stage was stopped two minutes in.

Layout
------

Global route had no overflow on any layer (1,023,704 um over 11,063 nets) and read setup +0.48 ns on the flow's estimate. The diode step placed 129 diodes and the one buffer, as in eco-13. The repair after global route went from 167 violations through 110 jumpers and 268 diodes, and more rounds, to none. The margin-30 repair went from 146 violations to none, with 683 diodes in the database by then. Detailed route (3,482 s) ended with no violation after four repasses for antennas. Their checks found 55, 7, 2 and 1 violations, and 82, 24, 12 and 1 diodes went in. Finish read setup +0.85 ns. Global route, route and finish figures are eco-13's.

The ECO round (10,077 s) had the same first session as eco-12 and eco-13: three ``clkdlybuf4s50_1`` in front of each OCC's select and one in front of the ``reg_clk`` mux's, and the same trunk edits. The clock session's plan on the max-RC extraction::

    eco skew: u_detect pin at 2.492 ns with 0.205 ns of transition, its tree 2.610 to 3.003 ns
    eco skew: u_excise pin at 2.640 ns with 0.161 ns of transition, its tree 2.596 to 2.853 ns
    eco skew: 161 targets, 4.770 to 5.549 ns at ss, floor 5.149 ns          (eco-12: 4.771 to 5.572 ns)
    eco skew: u_detect (partition) 5.102 to 5.495 ns stays, 0.047 ns needed and 0.054 ns of room
    eco skew: 39 cells in front of 36 targets, 29 buffers to far loads

The repair session found 564 slew, load and fanout misses and left none: 713 cells resized and 186 buffers. It then put in 17 hold buffers for 19 endpoints. On its estimate before routing again it read setup +0.446 ns and hold +0.075 ns.

Each session's routing ends with antenna checks and repairs, at most five rounds (``flow/scripts/eco_procs.tcl``). In this run the later repairs kept making violations on one net at a time:

.. list-table:: Antenna rounds of the ECO round (nets with a violation found after each detailed route; diodes added)
   :header-rows: 1

   * - session
     - nets found, round by round
     - diodes
   * - trunk
     - 1, 4, 2, 2, 0
     - 56, 29, 27, 27
   * - clock
     - 11, 0
     - 25
   * - repair
     - 23, 5, 1, 1, 1, 0
     - 93, 43, 16, 18, 2

The repair session's fifth repair was its last allowed one. The route after it ended with no violation. Its last antenna report, ``6_0_eco_antennas.log``, is empty, and so are the other two sessions' reports. The loop itself stops after five rounds without an error. The ECO stage now fails when that last report is missing or not empty (commit ``0ce5e31``; a non-empty and a missing report each fail the test). The net of the single violation in the last three rounds was not logged, since the loop writes only the final report. The repair session's first detailed route took 68 min, because it starts again from 14,266 violations where the 81 nets with a non-default rule are routed again whole. Each later pass took 13 to 20 min.

The final report read setup +0.861 ns and hold +0.039 ns on the flow's extraction, with no slew or capacitance miss. The database holds 1,267 antenna diodes (931 before the round), 42,631 instances in all. The router's report of the repair session is empty, and the extraction found no open net.

.. image:: eco-14.png

The top's final database (``scripts/flow_image.sh nbis`` on ``eco/6_final.odb``).

Antennas on the final GDS
-------------------------

``make antenna-gds-nbis`` on ``eco/6_final.gds``, the merged GDS with every cell's, SRAM's and partition's own layout (871 s at 4 threads, 3.1 GB)::

    antenna_gds nbis: 0 violations

A second run at ``ANTENNA_FRACTION=0.5`` (789 s) lists 825 structures over half their limit and none over it: 160 on met1, 98 on met2, 348 on met3 and 219 on met4. The highest ratio over its limit is 0.778, met3 at 2,990.03 against 3,843.08 with 3.11 um2 of diffusion, at a ``nand2_1`` input at (1203.85, 1096.90) um. Sign-off's own ``antenna`` check passes (85 s).

Sign-off of the top
-------------------

``signoff run signoff/nbis.toml -j 8`` (the partitions as their views, 2,302 s) gives SIGNOFF OPEN, 28 checks passed, open on mutants, sdc and record, as in eco-12:

.. list-table::
   :header-rows: 1

   * - figure
     - eco-14
     - eco-12
   * - setup, func and capture at ss
     - +0.721 ns
     - +0.705 ns
   * - setup, shift at ss (adc OCC's select check)
     - +0.160 ns
     - +0.335 ns
   * - hold at ff, every mode
     - +0.048 ns
     - +0.032 ns
   * - static IR drop (VPWR)
     - 0.348% (6.27 mV)
     - 0.347%
   * - ``scan_en`` budget in shift against the mean arrival of ``scan_clk`` (open, ``nbis:sdc:input_delay/shift``)
     - -4.122 to 11.88 ns
     - -4.174 to 11.83 ns

Mutants are unchanged: 22 of 30, 18 of 20 in control, the same survivors. Coverage is 99.4% of lines and 99.1% of branches. LVS, DRC, routing, grid, antenna, clocks, slew, crossings, equivalence, gate-level runs and IR pass.

Own checks
----------

Flat timing on the final netlists of all three levels, with each copy's SPEF:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at ss
     - hold at ss
     - setup at ff
     - hold at ff
   * - func
     - +0.178 ns
     - +0.310 ns
     - +3.616 ns
     - +0.048 ns
   * - shift
     - +0.159 ns
     - +0.429 ns
     - +1.779 ns
     - +0.048 ns
   * - capture
     - +0.178 ns
     - +0.429 ns
     - +3.616 ns
     - +0.048 ns

Every mode is met at both corners (eco-12: setup +0.178 ns, hold +0.032 ns). The clock report::

    clock     sinks  count  srams   min_ns   max_ns skew_ns  insertion     skew  verdict
    core_clk  tree    7710     14    5.056    5.530   0.474        3.8      0.6  MISSED
    adc_clk   tree     354      0    2.280    2.366   0.086        3.3      0.6  MET
    reg_clk   tree      85      0    1.276    1.293   0.017          -      0.6  MET

``core_clk``'s skew meets its limit (0.474 ns; eco-12 0.417 ns). Its insertion misses 3.8 ns, as listed in ``signoff/pending``. The latest sink, at 5.530 ns, is 0.008 ns later than eco-12's 5.522 ns, and the earliest, at 5.056 ns, is 0.049 ns earlier. So the figure stated before, no later than 5.522 ns, is missed by 0.008 ns on this layout. The round's repairs added 336 diodes, some of them on clock nets, between the plan and the final database, and the plan aimed at 5.549 ns on its own extraction. This is a figure, not a cause that was traced.

Design figures: 140,832 placed cells without taps, fill and decap (``nbis`` 12,339, up from 11,693 in eco-12 with the diodes and buffers of the new antenna repair), utilization 45.5%, die 2,875.92 x 2,061.76 um.

The own simulations pass on the final netlists: the OCC runs on the RTL and the netlist (8 seeds each), the four-state run (``xprop-sim: PASS at 8007 ns``) and scan shift through all 16 chains (``scan-sim: PASS, 16 chains, 0 failed``). The gate-level OCC run with sign-off's extraction passes 172 of 172 trials at ss and at ff (67 s).

The top's flow check (``scripts/flow_check.sh nbis`` on ``eco/6_final.odb``) reports the same 15 unconstrained endpoints on ``scan_clk`` as before (``flow_check_top`` in ``signoff/pending``). Every other item passes.

Hand-off views
--------------

``make views`` on eco-14's databases ran in 1,350 s (constraints 317 s, GDS 158 s, Liberty 585 s) and wrote 37 views, listed in ``build/views/manifest.tsv``. Every view check passed. Each mode's stand-alone SDC gave the sign-off slacks on 27, 27 and 21 path groups with a largest difference of 0.000000 ns, and ``sta/model_check.py`` passed: ``model check: PASS, 0 arcs missing or outside 20 ps``. The views are not committed.

Not run
-------

* ``make ci`` was not run on this machine with these commits. ``make antenna-gds-probe``, the part that they add, passes here with an empty ``HOME`` and no ``PYTHON_EXE``.
* The antenna rounds of the ECO round were not changed. A repair before the round's detailed route would change ``flow/scripts/eco_procs.tcl``, which the partitions' ECO stages read too, so both partitions would be laid out again.
