eco-9: the top with a scan_en tree built ahead of placement's repair
=====================================================================

The top was rebuilt from placement with the ``scan_en`` tree of run record scan-enable-tree-trial in the flow (``flow/scripts/scan_enable_tree.tcl``, ``PRE_RESIZE_TCL`` of the top, flow commit ``38e265f``). The partitions kept eco-7's databases, whose stages had unchanged inputs. The run used the existing build folder. Its route and ECO stages ran at the lowest priority beside the clean-checkout run of the same commit, so their times (route 4,566 s, ECO round 3,824 s) are not comparable with eco-8's.

The placement stage built the tree on the port buffer's net::

    scan_en tree: 1841 loads on net130, 47 leaves
    scan_en tree: scan_enable_branch 2 at (855, 1082) um drives 24
    scan_en tree: scan_enable_branch 4 at (2647, 962) um drives 3

At global route the ``scan_en`` bound read +5.84 ns, through a branch ``buf_16`` at 3.94 ns and a leaf (resized to ``buf_12``) at 5.09 ns, and the worst setup slack of the flow's report was +0.57 ns (eco-8: -0.31 ns, on ``scan_en``). Global route had no overflow, with 929,899 um of wire against eco-8's 920,094 um. The tree stage balanced the levels' midpoints within 5.496 to 5.631 ns (eco-8: 5.498 to 5.603 ns).

The ECO round's clock session planned on the max-RC extraction::

    eco skew: 146 targets, 5.089 to 5.675 ns at ss, floor 5.275 ns
    eco skew: 5 cells in front of 5 targets, 22 buffers to far loads

The round found 371 slew, load and fanout misses on the global-route estimate and left none, and read setup +0.521 ns and hold +0.060 ns before routing again. The flow's final report reads setup +0.86 ns with no negative slack (eco-8: -1.32 ns on ``scan_en``).

Results
-------

.. list-table:: Sign-off of the top, both partitions as their views (``make signoff-nbis``)
   :header-rows: 1

   * - figure
     - eco-8
     - eco-9
   * - verdict
     - SIGNOFF OPEN, on mutants and record alone; 29 checks passed
     - the same
   * - setup at ss
     - +0.743 ns (func and capture), +7.229 ns (shift)
     - +0.731 ns (func and capture), +7.382 ns (shift)
   * - hold at ff
     - +0.057 ns
     - +0.025 ns
   * - slew at ss
     - none over 0.75 ns, 0.447 ns worst (an SRAM address)
     - none over, 0.388 ns worst (an SRAM write mask)
   * - clock-pin slew at tt, func and shift
     - 98.34 ps and 135.19 ps
     - 104.88 ps and 142.17 ps (limit 150 ps, ``u_occ_core/pulse_count[1]`` in shift)
   * - port skew at ss, core_clk
     - 0.079 ns
     - 0.178 ns (limit 0.5 ns)
   * - static drop, VPWR
     - 0.295% (5.32 mV)
     - 0.291% (5.24 mV)
   * - LVS, DRC, antenna, gate-level runs
     - passed
     - passed
   * - mutants
     - 22 of 30 (control logic 18 of 20)
     - the same

.. list-table:: The project's own checks on the final netlists of all three levels
   :header-rows: 1

   * - check
     - eco-8
     - eco-9
   * - flat timing, setup at ss
     - +0.178 ns (func, capture), +0.963 ns (shift)
     - +0.178 ns (func, capture), +1.039 ns (shift)
   * - flat timing, hold at ff
     - +0.055 ns
     - +0.025 ns
   * - ``core_clk`` flat, ss
     - 5.469 to 6.002 ns, skew 0.533 ns
     - 5.219 to 5.688 ns, skew 0.469 ns
   * - ``adc_clk`` and ``reg_clk`` skew
     - 0.138 ns and 0.014 ns
     - 0.129 ns and 0.017 ns
   * - ``scan_en`` flat at ss, max RC (``sta/test_controls.tcl``)
     - 13.159 ns, into ``u_front_end/sample_data[5]``
     - 7.791 ns, into a clock gate inside ``excise`` (slack +3.793 ns against the 12 ns bound)
   * - ``test_mode`` flat at ss, max RC
     - not measured
     - 11.620 ns, into ``detect``'s engine gate (slack +0.083 ns)
   * - placed cells
     - 138,487 (``nbis`` 9,994)
     - 138,428 (``nbis`` 9,935)
   * - simulations
     - all pass
     - all pass: OCC on the RTL and the synthesized top (8 seeds each), four-state (PASS at 8,007 ns), scan shift through 16 chains, OCC gate-level at ss and ff

The tree takes ``scan_en`` off the list of the flow's misses. ``core_clk``'s flat insertion fell by 0.31 ns at its latest sink. The trim's plan read 5.089 to 5.675 ns before it (eco-8: 4.998 to 5.966 ns) and put 5 cells in front of 5 targets (eco-8: 85 in front of 71). The insertion still misses 3.8 ns. Hold at ff fell from +0.057 ns to +0.025 ns in the sign-off and in flat timing, and stays met. The clock-pin slew in shift rose to 142.17 ps against 150 ps on the scan_clk branch of the core OCC's counter.

.. image:: eco-9.png

The top after its ECO round. The floorplan is eco-8's.

Not run or still open
---------------------

* The top's mutant bar is unchanged at 22 of 30, so the top is not signed off and its figures are not recorded.
* ``core_clk``'s flat insertion, 5.219 to 5.688 ns against 3.8 ns, is still missed.
* ``test_mode`` meets the 12 ns bound by 0.083 ns only. It was not measured on eco-8.
* The views and the model check were not run on this build folder. The clean-checkout run of the same commit runs them.
