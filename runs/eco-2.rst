eco-2: second repair round, on global-route parasitics
======================================================

The second round repairs the routed database on global-route parasitics with the antenna diodes in place (``global_route -start_incremental``, then ``estimate_parasitics -global_routing``), so that the nets repair makes are estimated like every other net. Mixing extracted nets with estimates of new ones had stopped at the first repair (``EST-0104 inconsistent parasitics state``). The round keeps the output ports' buffers, allows five antenna rounds, and mends setup by sizing and pin swaps only. With buffering allowed, setup repair on excise's reset tree made incremental global routing stop (``GRT-0228 Horizontal edge usage exceeds the maximum allowed ... usage=65534``, twice at the same edge).

Its figures before routing:

.. list-table::
   :header-rows: 1

   * - level
     - slew and load misses, before and after repair
     - setup (ns), before and after repair
     - cells added
   * - detect
     - 727, 32
     - -0.004, met
     - 117
   * - excise
     - 514, 0
     - -0.277, -0.041
     - 92
   * - nbis
     - 131, 115
     - 
     - 26

detect was signed off again on the result (``build/signoff/detect-3``, 6 jobs):

.. list-table::
   :header-rows: 1

   * - check
     - signoff-2 (round 1)
     - detect-3 (round 2)
   * - setup, hold (ns)
     - +0.164, +0.011
     - +0.039, +0.049
   * - slew over 0.75 ns
     - 270 pins at ss, 176 at tt, 170 at ff; 3.649 ns worst
     - 51 pins at ss only; 1.007 ns worst, on the core_clk input net before the tree (``clkbuf_0_core_clk/A`` and its diodes)
   * - load over the limit
     - 23 outputs, 197.7 fF worst
     - none
   * - port buffers
     - pass
     - no buffer at ``scan_in[0]``
   * - layout, DRC, LVS, antenna, equivalence, crossings, constraints, bench, gate-level runs
     - pass
     - pass

The remaining misses of detect are its size, its mutants (23 of 30), two clock pins at 343 ps at tt, 51 slew pins at ss on the clock input net and the buffer at ``scan_in[0]``, which repair took out because only the output ports' nets were held.

Not everything ran cleanly. The round's script was edited while detect's and the top's rounds were running, and OpenROAD reads its script as it goes, so both sessions read shifted text after their last command and stopped (``invalid command name "ennas.log"``) after they had written ``6_1_fill``. Their final report and GDS merge were then run by hand with the stage's own make targets, and their stamps were not written, so the stage runs again from the committed script. excise's round was started after the last edit and was still routing when this was written. The top's round needs excise's new GDS for its merge.
