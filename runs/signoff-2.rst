signoff-2: full sign-off of detect and excise after the first ECO round
=======================================================================

``signoff run`` ran in full on the ``eco`` databases of detect (``build/signoff/detect-2``, its first full run) and excise (``build/signoff/excise-2``), 8 jobs each. The top's run waits for its own ECO round.

.. list-table::
   :header-rows: 1

   * - check
     - detect
     - excise
   * - placement, routing, grid, macros, drc, lvs
     - pass, 0 router and 0 DRC violations
     - pass, 0 router and 0 DRC violations
   * - antenna
     - pass
     - 1 net (``u_refine_gate/u_cell/SCE``, ratio 978.55 against 400)
   * - equiv, rtl, structure, crossings, sdc, constrained, exceptions
     - pass
     - pass
   * - setup, slow corner
     - +0.164 ns in func and capture
     - -1.013 ns on 21 of 6,884 endpoints (u_kernel read data into the refinement lane), was -0.121 ns in signoff-1
   * - hold, fast corner
     - +0.011 ns
     - met; removal -0.005 ns at tt on the reset retiming flop
   * - clocks
     - trees and port skew (0.435 ns) pass; clock-pin slew 343 ps at tt on 2 of 2,735 pins
     - pass, port skew 0.363 ns
   * - electrical
     - 270 slew misses at ss, worst 3.649 ns; 23 loads, worst 197.7 fF
     - 195 slew misses at ss, worst 3.259 ns; 12 loads, worst 177.6 fF; no buffer at ``scan_out[0]``
   * - bench, coverage
     - pass; 99.3% of lines, 99.0% of branches
     - pass; 99.6% of lines, 98.1% of branches
   * - gatesim
     - pass
     - pass (the bench now judges the register port only after a reg_clk edge in reset)
   * - mutants
     - 23 of 30 (bar 26), control 17 of 20
     - 27 of 30, control 16 of 20 (pass)
   * - size
     - 35,213 cells against 30,000
     - pass
   * - power, ir
     - 50.1 mW, 0.041% drop (estimates: typical-only SRAM)
     - 42.6 mW, 0.044% drop (estimates)

The slew and load misses and excise's setup come from the ECO round's own repeaters (see eco-1). Both partitions are otherwise clean in layout, equivalence, crossings and constraints. Neither run was recorded with ``--record``, since both still fail.
