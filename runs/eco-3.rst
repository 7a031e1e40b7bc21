eco-3: third repair round, with port buffers and clock-net fixes
================================================================

The third round keeps the flow of the second (repair on global-route parasitics with the diodes in place) and adds edits for the misses that detect-3 and the first reviews of the partitions showed:

* The buffers at the ports stay. Input and output port nets are held from repair, except a net that breaks the slew limit before repair and an input that meets logic with no buffer between. Scan stitching had joined ``scan_in[0]`` of detect and ``scan_in[4]`` of excise straight to their first flops, the latter 800 um away with 49 diodes and 1.18 ns of slew.
* After repair, an input or output left without a buffer gets a ``buf_4`` at its pin, and a clock input whose own net still breaks the slew limit gets a ``clkbuf_16`` there. Both are made by odb before legalization. ``insert_buffer`` stopped in the placer's legality check (a floating-point exception in ``legalCellPos``), and a new net cannot be estimated before the incremental global-routing session ends (``EST-0005``). Ending and restarting the session to route them lost routes (``RSZ-0074``).
* A register that the tree hung on a net between its levels, farther than 100 um from that net's driver, moves to the nearest leaf of the same tree (detect's ``u_collector/start_half``, 534 um from ``clkbuf_3_4_0_core_clk_regs``).
* A tree net whose register or SRAM clock pins break the slew limit after repair is split by a copy of its driver, fed from the same net and placed among those sinks.
* The round runs a copy of its script, so that an edit cannot reach a running session.

The partitions ran their rounds side by side (detect 28 minutes on 6 threads, excise 56 minutes on 8). excise's round ran the script before the output-buffer and split steps were added (commit 4ffe915). The split finds no register or SRAM clock pin over the limit in excise's round, but the output step would have buffered ``scan_out[0]``, which a flop drives straight. The partitions' views were then written one corner a session, and the top's round read them.

.. list-table:: figures of each round before detailed routing
   :header-rows: 1

   * - level
     - slew and load misses, before and after repair
     - setup and hold (ns) after the edits
     - cells added
     - edits
   * - detect
     - 727, 27
     - +0.070, +0.064
     - 119
     - ``start_half`` to a leaf, ``buf_4`` at ``scan_in[0]``, ``clkbuf_16`` at ``core_clk``
   * - excise
     - 514, 0
     - -0.041, met
     - 92
     - repair buffered ``scan_in[4]``
   * - nbis
     - 136, 24
     - +0.050, -0.074
     - 54
     - ``buf_4`` at ``scan_out[12]`` and ``scan_out[14]``, 11 decision-port leaves and the delay-line SRAMs' first-level net split

Sign-off of the partitions
--------------------------

Both were signed off in full on the round's databases (``build/signoff/detect-4`` and ``excise-4``, 3 jobs each), against the testbench as it stood during the runs. That testbench held changes that were not yet committed (``tb/nbis_tb.sv`` with SHA-256 ``25d9920e`` for detect and ``300858a0`` for excise).

.. list-table::
   :header-rows: 1

   * - check
     - detect-3 (round 2)
     - detect-4 (round 3)
     - excise-4 (round 3)
   * - setup, hold (ns)
     - +0.039, +0.049
     - +0.099, +0.042
     - -0.228 on 17 endpoints, removal -0.038 at ss in shift
   * - slew over 0.75 ns at ss
     - 51 pins, 1.007 ns on the core_clk input net
     - 49 pins, 0.913 ns, inputs of engine_clk's leaf buffers
     - 57 pins, 0.883 ns, inputs of refine_clk's leaf buffers
   * - clock-pin slew at tt (150 ps)
     - 343 ps on 2 pins
     - 301.66 ps on ``u_window/read_data0[28]``
     - 125.93 ps, met
   * - port buffers
     - no buffer at ``scan_in[0]``
     - pass
     - no buffer at ``scan_out[0]``
   * - load
     - pass
     - pass
     - ``u_kernel/u_macro/dout0[9]`` 28.02 fF against 27.56
   * - antenna, DRC, LVS, equivalence, crossings, gate-level runs, drop
     - pass
     - pass (drop 0.041%)
     - pass (drop 0.044%)
   * - mutants
     - 23 of 30
     - 26 of 30
     - 27 of 30

Each partition's scan chains were flushed on its final netlist (``make scan-sim-detect`` and ``scan-sim-excise`` with the routed ``6_final.v``): 3 and 8 chains, every one equal to its traced flops.

First sign-off of the top
-------------------------

The top's round (``build/signoff/nbis-3``, 7 jobs, DRC left out) showed two open nets, both outputs of trunk inverters (``clock_trunk_top_21_out`` and ``clock_trunk_u_decision_port_29_out``). The round drops the tree's non-default rules for incremental global routing, and detailed routing then rebuilt part of these wires without their rule and left a met3 piece apart from the driver's pin::

    fail opens: 2 of 9856 signal nets open: clock_trunk_top_21_out (clock_trunk_top_21/Y on li1 at 899.992 1051.977 um does not reach clock_trunk_top_22/A), ...
    fail rules/Min_Area/met3: 2 ... clock_trunk_top_21_out at 905.050 1051.620 um, clock_trunk_u_decision_port_29_out at 1641.050 1154.980 um

The flow's own checks had passed them, and the flat timing script stopped on the same two nets (``2 loaded nets have no parasitics``). The round now gives the nets their rules back before detailed routing, and the top was routed again (``eco-4`` in ``runs/runs.csv`` once signed off). The timing and clock figures of nbis-3 rest on the open trunk of the decision port and are not used. Other findings of nbis-3 that do not depend on it:

* drop 0.23% and 132.4 mW, so the rows for the top's power and drop are closed.
* ``scan_out[2]`` and ``scan_out[4]`` reach 2.07 and 1.54 ns of slew at ss, although their nets were left free for repair.
* detect's LEF differs from the one the top's layout was made with in its obstructions, because each partition round moves cells near its edges and the views are written with occupied layers bloated.
* the gate-level runs of the routed top fail from one of the four random starts (seed3) on an assertion of detect's RTL, ``spectrum_port0_single`` at 80.67 us, while the synthesized netlist passes from all four.
* 22 of 30 mutants are caught at the top.
