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

The partitions' sign-off with the new bench list ran to its end with ``make -k -j2 signoff-detect signoff-excise SIGNOFF_JOBS=4`` (the first attempt, at ``SIGNOFF_JOBS=3``, was cut short by the end of a session). Both levels give SIGNOFF PASS, 29 checks passed, with release 1.2's setup and hold slack (``build/signoff/LEVEL/report.json``). ``detect``'s static drop reads 0.041% (0.038% in ``eco-7``); the cause of that difference was not read:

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
     - 99.6%, 99.5%
   * - mutants caught, all and control
     - 86.7%, 85.0%
     - 90.0%, 80.0%
   * - static IR drop
     - 0.041%
     - 0.044%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The run took 6,616 s for ``detect`` and 8,467 s for ``excise``, beside the top's stages.

Top
---

The top's netlist changes in the decision port (the age registers and the 16-entry queue of symbols), the predictor and the register file. The top took three floorplans of its rows. Each try's placement, at ss with placement parasitics and ideal clocks (``scripts/flow_report.sh nbis``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``nbis-place-4`` (release 1.2's RTL)
     - try 1 (release rows)
     - try 2 (no rows in the channel)
     - try 3 (rows from 15 um above ``u_line0``)
   * - placed cells
     - 9,065
     - 9,948
     - 9,939
     - 9,935
   * - ``core_clk`` worst slack
     - +1.227 ns
     - +1.285 ns
     - +1.195 ns
     - +1.139 ns
   * - ``adc_clk``, ``reg_clk`` worst slack
     - met
     - +6.569 ns, +9.641 ns
     - +6.563 ns, +9.630 ns
     - +6.567 ns, +9.658 ns
   * - levels' midpoints after the tree
     - 
     - 5.462 to 5.579 ns
     - 5.408 to 5.649 ns
     - 5.472 to 5.580 ns

Try 1: release rows
~~~~~~~~~~~~~~~~~~~

Synthesis took 24 s, placement 336 s and the tree 365 s. The decision port's flops took two trunk groups of their own, 185 near and 115 far, 829 um apart.

Global route stopped. Its first pass, with ``-allow_congestion``, left two vertical edges of capacity 0 one over, after 30 congestion iterations::

    violation type: Vertical congestion
        srcs: net:u_predictor/u_line0/macro_dout1\[16\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (414.0000, 1504.2000) - (420.9000, 1511.1000) on Layer -
    (and macro_dout1[8] at x = 289.8 to 296.7 um)

The flow then reroutes incrementally after its power recovery without ``-allow_congestion``, and that call stopped on the same two edges (GRT-0116). Both nets leave a met4 read pin on the top edge of ``u_line0`` (y = 1,505.0 um) for a buffer of the placement's repair (``wire1023`` and ``wire991``, ``buf_2``) in the channel's first cell row, at y = 1,515.04 um, inside the 66 um channel between the two delay-line macros that a soft placement blockage (x = 70.38 to 753.48, y = 1,505.0 to 1,571.46 um) is meant to keep free. A wrapper of ``global_route`` that added ``-allow_congestion`` to the incremental calls was tried once: the incremental route passed, but the flow's next ``estimate_parasitics -global_routing`` found no routes (EST-0005), and the wrapper was withdrawn.

The cause, read in scratch sessions on the tree database:

* The macro's met1 to met4 obstructions end 0.62 um inside its top edge, at y = 1,504.38 um, and so reach 0.18 um into the global-route row of 1,504.2 to 1,511.1 um that holds the read pins. Along that edge met4 is obstructed everywhere but in a 1.58 um gap around each read pin. The route guide of ``macro_dout1[16]`` ran along that row on met3 from the pin's column (x = 407.1 to 414.0 um) to the buffer's (427.8 to 434.7 um) and up on met2 there, where the column has no gap and the edge no capacity. Its neighbour ``macro_dout1[17]`` ran along the same row to the macro's east end (x = 752.1 um) before it turned up.
* ``global_route -grid_origin {0 200}`` and ``{0 100}`` gave the same routes and overflow, so the origin is no remedy.
* On try 2's tree database, which has no other cell in the channel, a buffer set by hand on each of two other read nets (``dout1[20]`` above its pin, ``dout1[4]`` 15 um beside it) routed with no overflow at y = 1,515.04, 1,520.48 and 1,531.36 um alike. That suggests that a read net can leave its pin upward unless its neighbours in the row above the pins take the few free tracks, rather than a rule of the macro's edge alone; it was not taken further.

Try 2: no rows in the channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/scripts/tapcell_top.tcl`` (flow commit ``4a6f015``) cut the 25 rows that crossed the channel before the taps went in, so that no cell could stand there. Global route had no overflow (wire 1,016,797 um), and the route stage ended with no router violation in 4,593 s; finish took 112 s and its report read setup +0.861 ns, hold -0.139 ns (11 endpoints) on the flow's two-corner estimate. The ECO round's first repair then found 469 slew, load and fanout misses on the global-route estimate and left 64: every read pin of both delay lines (``dout1[0]`` to ``dout1[31]`` of each) over its 0.03 pF limit at 0.06 to 0.11 pF, since their nets ran 350 to 700 um to the channel's ends with no row for a buffer near the pins, and its legalisation moved one cell 427 um. Setup read -0.092 ns after that repair. The round was stopped there.

Try 3: rows from 15 um above the read edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tapcell_top.tcl`` now cuts only the rows that start within ``NBIS_READ_EDGE_CLEAR`` = 15 um of ``u_line0``'s read edge, over the macro's width: the two rows at y = 1,515.04 and 1,517.76 um, beyond the 10 um halo, with the halo's own rows (six in all). The global-route row above the pins' row then holds no cell, and the channel keeps its other rows for the read nets' buffers. Floorplan took 28 s, placement 291 s, the tree 364 s and global route 199 s, with no overflow (1,016,011 um of wire; setup +0.567 ns, four hold endpoints at -0.137 ns on the flow's estimate before the ECO round).

Detailed route ended with no violation and no antenna violation in 5,889 s, of which the router's repass after antenna repair took about 25 min. Finish took 100 s, and its report read setup +0.884 ns and hold -0.201 ns (15 endpoints) on the flow's two-corner estimate, before the ECO round. The picture is the routed database before the ECO round (``scripts/flow_image.sh nbis`` on ``base/6_final.odb``): the channel's first rows above ``u_line0`` are empty, and the read side's buffers stand by ``u_line1``'s read edge, as in release 1.2.

.. image:: eco-10.png

The ECO round's repair session on try 3 found 471 slew, load and fanout misses on the global-route estimate and left none, with setup +0.806 ns and hold +0.060 ns on that estimate before routing again (280 cells added, 90 nets with a non-default rule routed again whole).

The runs table gives the three tries as ``eco-10-try1``, ``eco-10-try2`` and ``eco-10``.

Not run
-------

* The top's ECO round on try 3 had not ended when this record was written (its detailed route was in its first pass), so the top's sign-off, the flat timing and clock report, the own simulations on its final netlist and ``make views`` have not run on the new databases. The top's figures in the README stay those of eco-9, whose RTL has the five defects.
