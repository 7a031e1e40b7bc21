eco-7: reset bound on the test path, ports freed in the ECO, top clock trimmed on the extraction
===============================================================================================

Both partitions were rebuilt from synthesis and the top after them. Four causes from eco-6 were mended.

* ``excise`` missed removal on its retiming flop by 0.086 ns because the flow constraints bounded ``core_rst_n`` at 12 ns and took hold off the whole pin. The pin now arrives with the mean clock arrival in the flow constraints, so the flow repairs the retiming flop's removal as func sign-off judges it, and only the test-mode path through ``u_reset_bypass/u_cell/A1`` is bounded at 12 ns and left off hold.
* ``detect`` missed slew on 23 pins (0.778 ns worst, ``cfg_rdata[17]``). With the ECO's clock session off, the list of ports over the slew bound on the extraction stayed empty, and the repair session held every port net untouched. ``cfg_rdata[17]`` ran 426 um from its buffer. The first session now always reads the extraction and names those ports, and only then leaves the trees as routed.
* The top's tree nets under the trunk's taps were left to the tree builder's clustering (``u_reg_reset_to_core/stage1`` hung 1,000 um from its driver, 372.66 ps of clock slew at tt). The taps now get leaf buffers like every other root, a tree net over 0.25 ns at ss is halved at the median of its loads in up to three rounds, and each of the top's branches is balanced as a level of its own.
* The flat ``core_clk`` skew of 0.666 ns came from the difference between placement parasitics and the extraction, which read the trunk's double-width branches 0.22 to 0.40 ns faster and the predictor's deep tree only 0.08 ns faster. The top's ECO round now reads its arrivals on the extraction and puts delay cells in front of every target whose earliest register lies more than 0.4 ns before the latest (``flow/scripts/eco_skew.tcl``).

Two script faults were found on the way. The ECO's delay-cell trim read a path's slack after the next path search, which frees the paths of the one before; ``detect``'s round stopped with a segmentation fault there (the top's stop in eco-6 had the same cause). The stage hash counted ``eco_skew.tcl`` for the partitions' rounds, which never source it, and left two new variables unclaimed, so that editing the trim started both partitions' rounds again and a correction of the list reran the top's synthesis. The list was corrected, and the stages whose inputs as read were unchanged took the new hash by ``NBIS_RESTAMP=1`` without a rerun (the old stamps are kept beside them); the input lists before and after differ only in the entries named here.

Trials before the runs
----------------------

Both on eco-6's databases of the top, in scratch variants of the flow.

.. list-table:: Top's clock-tree stage on eco-6's placement, placement parasitics
   :header-rows: 1

   * - figure
     - eco-6
     - trial
   * - clock pins over 150 ps at tt
     - 39, worst 0.425 ns (``u_reg_reset_to_core/stage1``)
     - 11, worst 0.177 ns (OCC counters on ``scan_clk``)
   * - levels after the trunk balance at ss
     - 5.388 to 5.838 ns
     - 5.409 to 5.845 ns

The ECO trim on eco-6's routed top, with its clock and repair sessions and the final report's extraction::

    eco skew: 259 targets, 5.181 to 5.819 ns at ss, floor 5.419 ns
    eco skew: u_detect (partition) 5.181 to 5.563 ns, 0.238 ns needed, 0.200 ns in 1 cells
    eco skew: u_excise (partition) 5.256 to 5.536 ns, 0.163 ns needed, 0.200 ns in 1 cells
    eco skew: 80 cells in front of 80 targets

The extraction after the round read 5.339 to 5.830 ns (0.491 ns, from 0.638). The buffers in front of the partitions' pins added 0.267 and 0.255 ns, and the planning figure became 0.26 ns.

Partitions
----------

Both partitions routed with no overflow and passed every check of their sign-off. Each run was recorded (``runs/signoff.csv``).

.. list-table:: Sign-off of the partitions, all modes and corners
   :header-rows: 1

   * - figure
     - ``detect`` eco-6 (detect-8)
     - ``detect`` eco-7
     - ``excise`` eco-6 (excise-8)
     - ``excise`` eco-7
   * - verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS
     - SIGNOFF OPEN
     - SIGNOFF PASS
   * - setup at ss
     - +0.491 ns
     - +0.505 ns
     - +0.201 ns
     - +0.179 ns
   * - hold at ff
     - +0.039 ns
     - +0.061 ns
     - met
     - +0.058 ns
   * - removal of the retiming flop at ss
     - met
     - met (recovery +0.583 ns)
     - -0.086 ns
     - met
   * - slew over 0.75 ns at ss
     - 23 pins, 0.778 ns worst
     - none, 0.567 ns worst (an SRAM address)
     - none
     - none, 0.487 ns worst
   * - port skew at ss
     - 0.203 ns
     - 0.207 ns
     - 0.140 ns
     - 0.113 ns
   * - clock-pin slew at tt
     - met
     - 107.75 ps
     - met
     - 103.96 ps
   * - static drop, VPWR
     - 
     - 0.038%
     - 
     - 0.044%

``detect``'s ECO round freed 14 port nets that the extraction read over 0.55 ns (``cfg_rdata[17]``, ``cfg_wdata[24]``, ``jam_power[2]`` and others) and repaired 308 slew, load and fanout misses on the estimate, and its trim made two input buffers faster. The partitions' latency from the pin on their final extraction (the views' latency files)::

    detect  slow pins 2743 min 2.431 max 2.824
    excise  slow pins 3416 min 2.448 max 2.713

Top
---

The top routed with no overflow at global route. Its clock-tree stage, with leaf buffers under every tap (9 gate copies and 118 leaf buffers), 33 tree nets split in up to three rounds and 161 balance cells, ended with every branch's midpoint within 0.07 ns (placement parasitics)::

    trunk balance final: top:top 5.357 to 5.450 ns, midpoint 5.403
    trunk balance final: top:u_predictor 5.298 to 5.563 ns, midpoint 5.431
    trunk balance final: excise  5.292 to 5.557 ns, midpoint 5.424
    trunk balance final: detect  5.250 to 5.643 ns, midpoint 5.446
    trunk balance final: top:u_decision_port_far 5.441 to 5.497 ns, midpoint 5.469

The ECO round read the extraction and trimmed the clock::

    eco skew: 137 targets, 4.850 to 5.597 ns at ss, floor 5.197 ns
    eco skew: u_detect (partition) 5.018 to 5.411 ns, 0.178 ns needed, 0.260 ns in 1 cells
    eco skew: u_excise (partition) 5.053 to 5.318 ns, 0.144 ns needed, 0.260 ns in 1 cells
    eco skew: 64 cells in front of 62 targets

It freed five port nets over the bound (``out_valid``, ``out_data[1]``, ``[3]``, ``[14]`` and ``[15]``) and left 0 slew, load and fanout misses on the estimate.

The flat clock report on the final netlists, with the kit's max-RC extraction, reads ``core_clk`` at 5.167 to 5.939 ns (skew 0.772 ns, eco-6 0.666 ns). The earliest sinks are the sample FIFO's synchronizers (5.167 ns) and the latest are ``detect``'s registers (5.939 ns). The trim planned ``detect`` at 5.278 to 5.671 ns on the flow's nominal-RC extraction, so the max-RC extraction reads ``detect``'s branch and tree 0.27 ns later. The buffer in front of ``detect``'s pin made the skew worse. The trim must plan on the same extraction as the clock report, with the partitions' latency at max RC too. ``adc_clk`` reads 2.260 to 2.395 ns (0.136 ns) and ``reg_clk`` 1.287 to 1.304 ns.

.. list-table:: Flat timing on the final netlists of all three levels
   :header-rows: 1

   * - mode
     - setup at ss
     - hold at ss
     - hold at ff
   * - func
     - +0.178 ns
     - +0.184 ns
     - +0.063 ns
   * - shift
     - +0.492 ns
     - +0.422 ns
     - +0.063 ns
   * - capture
     - +0.178 ns
     - +0.184 ns
     - +0.063 ns

.. list-table:: Sign-off of the top, both partitions as their views
   :header-rows: 1

   * - figure
     - eco-6 (nbis-7)
     - eco-7
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL, on the pending row ``nbis:levels`` alone, which the partitions' passes made stale and which is now removed; open: slack, electrical, mutants, record
   * - setup at ss
     - met
     - -1.090 ns on ``u_core_reset_sync/stage2`` into ``u_detect/core_rst_n``, every other endpoint met
   * - hold at ff
     - met
     - +0.079 ns
   * - clock-pin slew at tt
     - 15 pins over, 372.66 ps
     - none over, 99.25 ps worst
   * - slew over 0.75 ns at ss
     - ``scan_out[11]`` 0.9996 ns
     - 4 scan-enable pins of the register file's request-gate copies, 0.7564 ns worst
   * - load over the limit
     - SRAM ``dout1[5]`` 27.82 fF
     - none
   * - grid, static drop
     - 84 supply pins open, drop not run
     - passed, 0.291% on VPWR
   * - port skew at ss (core_clk)
     -
     - 0.075 ns
   * - LVS, DRC, gate-level runs
     - passed
     - passed (gate-level 24 of 24)
   * - mutants
     - 22 of 30
     - 22 of 30

The setup miss comes from ``detect``'s timing view. Its setup arc at ``core_rst_n`` grew from 4.13 to 5.49 ns, because the view is written from the flow constraints with ``test_mode`` free and now carries the test-mode path through the reset bypass to every gate enable. In func mode that path does not exist, and inside ``detect`` func sign-off meets the pin's recovery by 0.583 ns. The views must be written with ``test_mode`` held at 0.

A first sign-off of the top stopped in DRC and gave an LVS error, since it read ``excise``'s sign-off folder while that run was being recorded; the second gave the figures above. The OCC gate-level simulation on the final netlist, with delays from the top's sign-off extraction, passed 172 trials at ss and 172 at ff (``make occ-sim-gate``).

.. image:: eco-7.png

The top after its ECO round: delay lines in the northwest, ``excise`` north centre, ``detect`` below it, the southwest region with the ADC front end, FIFO and OCCs.

Not run or still open
---------------------

* The flat ``core_clk`` skew (0.772 ns) and insertion (5.167 to 5.939 ns) miss their limits. The skew needs the trim planned on the max-RC extraction, as above.
* The partitions' timing views are written with ``test_mode`` free, so ``detect``'s view carries the test-mode reset path as a setup arc at ``core_rst_n``, which fails the top's func mode by 1.090 ns. The views need ``test_mode`` held at 0, and the top must be rebuilt on them.
* Four scan-enable pins of the register file's request-gate copies read 0.756 ns of slew at the top.
* ``make signoff`` did not run from a clean checkout with an empty build folder. Every level ran from synthesis in the existing one. The top's stages from placement to finish and both partitions' ECO and abstract stages took a corrected hash without a rerun (``NBIS_RESTAMP``), as described at the top of this record; the top's synthesis and floorplan ran again on the corrected hash before that was done, and ``excise``'s abstract once more.
* The hand-off views were written from eco-7's databases by the script that ``make views`` runs, not through ``make views`` itself (run record views-eco7).
* The own simulations on the final netlists: the OCC run on the RTL and the synthesized top (8 seeds each), the four-state run (pass at 8,007 ns) and the scan shift through all 16 chains passed. The OCC gate-level run passed at ss and ff.
