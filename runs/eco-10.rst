eco-10: every level from synthesis with the mended RTL
======================================================

Run eco-10 builds every level from synthesis with the RTL of run record bench-defects (commit ``bf0e293``) in an empty build folder, with ``make -j2 detect-abstract excise-abstract`` and then ``make -k nbis-eco`` beside ``make -k -j2 signoff-detect signoff-excise SIGNOFF_JOBS=3``. The top runs at 12 threads (8 before), the partitions at their pinned 6 and 8. The testbench runs and simulations of the mended RTL shared the machine with the partitions' stages, so their times are not comparable with release 1.2's.

Partitions
----------

The partitions' changes are an elaboration check of ``NUM_CANCELLERS`` and assertions, which synthesis does not read, so their netlists stay as they were:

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

The flow therefore repeats release 1.2's databases on this machine. A first synthesis of ``detect`` with a ``test_mode`` port on its sequencer and split gave ``26b3a2888a5d5098f7539529c889bc0f``; that change was withdrawn and the stages ran again from synthesis.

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
     - 80
     - 37
     - 451
     - 212
     - 627
     - 6,606
     - 128
     - 4,510
     - 160
   * - ``excise``
     - 148
     - 95
     - 1,307
     - 390
     - 1,359
     - 6,451
     - 230
     - 4,655
     - 321

The partitions' sign-off (``make -k -j2 signoff-detect signoff-excise SIGNOFF_JOBS=3``) with the new bench list was still running when this record was written. Its checks that had ended had passed: ``design``, ``size``, ``structure``, ``equiv`` (6 of 6), ``crossings`` (5 of 5) and ``lvs`` (10 of 10) at both levels, and ``drc`` (3 of 3) at one. Its bench, coverage, mutants, gate-level, timing and layout verdicts are not part of this record.

Top
---

The top's netlist changes in the decision port (the age registers and the 16-entry queue of symbols), the predictor and the register file. Its placement, at ss with placement parasitics and ideal clocks (``scripts/flow_report.sh nbis``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``nbis-place-4`` (release 1.2's RTL)
     - eco-10
   * - placed cells
     - 9,065
     - 9,948
   * - ``core_clk`` worst slack
     - +1.227 ns
     - +1.285 ns
   * - ``adc_clk``, ``reg_clk`` worst slack
     - met
     - +6.569 ns, +9.641 ns

Synthesis took 24 s, placement 336 s and the tree 365 s. The tree stage balanced the levels' midpoints within 5.462 to 5.579 ns (eco-9: 5.496 to 5.631 ns). The decision port's flops took two trunk groups of their own, 185 near and 115 far, 829 um apart.

.. image:: eco-10.png

Global route stopped. Its first pass, with ``-allow_congestion``, left two vertical edges of capacity 0 one over, after 30 congestion iterations::

    violation type: Vertical congestion
        srcs: net:u_predictor/u_line0/macro_dout1\[16\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (414.0000, 1504.2000) - (420.9000, 1511.1000) on Layer -
    (and macro_dout1[8] at x = 289.8 to 296.7 um)

The flow then reroutes incrementally after its power recovery without ``-allow_congestion``, and that call stopped on the same two edges (GRT-0116). Both nets leave a met4 read pin on the top edge of ``u_line0`` (y = 1,505.0 um) for a buffer of the placement's repair (``wire1023`` and ``wire991``, ``buf_2``) placed at y = 1,515.04 um, inside the 66 um channel between the two delay-line macros that a placement blockage (x = 70.38 to 753.48, y = 1,505.0 to 1,571.46 um) is meant to keep free. The picture shows that channel filled with the read side's cells. eco-9 routed the same floorplan with no overflow.

A wrapper of ``global_route`` in ``pre_global_route_top.tcl`` that added ``-allow_congestion`` to the incremental calls was tried once: the incremental route passed, but the flow's next ``estimate_parasitics -global_routing`` found no routes (EST-0005). The wrapper was withdrawn, and the top stands at its tree stage.

Not run
-------

* The top's global and detailed route, finish, ECO round and sign-off, the flat timing and clock report on the new netlists, and the own simulations of the new top. The top's figures in the README stay those of eco-9, whose RTL has the five defects.
* The cause of the filled channel above ``u_line0``: whether the blockage is soft for the repair's buffers, and why eco-9's placement kept those buffers out of it, was not read. That is the next step before the top's global route runs again.
* ``make views`` on the new databases.

The two pins' access points were not read. The read pins lie at y = 1,503.94 to 1,505.0 um and the global-route cell row that holds them runs from 1,504.2 um, so an access point below 1,504.2 um falls in a cell inside the macro, whose vertical edge has no capacity. A buffer a few microns above a pin can move the access point that pin access chooses. Whether that is what happened here, and whether keeping the first cell row above the read pins free of buffers or moving the grid origin avoids it, has not been tried.
