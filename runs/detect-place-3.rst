detect-place-3: routing channels along the outer pin edges
==========================================================

In detect-place-2 the global route of the placed cells overflowed by 5,642, and 3,841 of those lay over the macros: nets from the port-0 pins on the outer edges found the 60 um rings round the macros full of cells and were driven across the macros. Each outer pin edge now has a 40 um soft blockage as its routing channel, the free area leaves the channels and the blockages between stacked macros out, and the outline was widened from 1,273.74 to 1,440.72 um to keep the cells near 62 percent of it (first-synthesis record). The logic now sits in the central channel.

.. image:: detect-place-3.png

.. list-table::
   :header-rows: 1

   * - figure
     - detect-place-2
     - detect-place-3
   * - core (um)
     - 1,273.74 x 990.08
     - 1,440.72 x 990.08
   * - cells placed
     - 38,647
     - 39,238
   * - cells in the free area
     - 69.1 percent (61.1 counting halos only)
     - 60.8 percent
   * - global-route overflow
     - 5,642
     - 7
   * - met1 and met2 use
     - 66 and 74 percent
     - 53 and 49 percent
   * - WNS core_clk, slow (ns)
     - +0.005
     - -0.617
   * - TNS (ns), failing endpoints
     - 0, 0
     - -4.0, 14
   * - hold, fast, ideal clocks (ns)
     - -0.090
     - +0.039
   * - placement stage
     - 507 s
     - 539 s

Routing is now open, but slack fell by 0.62 ns and misses the 5 percent target (-0.60 ns) by 17 ps. Thirteen of the 14 failing endpoints start at one flop, the fourteenth at a second::

   u_engine/u_split/square$_DFF_PN0_/Q     -> u_engine/u_butterfly/im_re_low[25]$_DFF_P_/D   -0.62
   u_engine/u_sequencer/select$_DFF_PN0_/Q -> u_engine/u_butterfly/sum_re0[14]$_DFF_P_/D     -0.46
   u_engine/u_split/square$_DFF_PN0_/Q     -> u_engine/u_butterfly/im_re_low[22]$_DFF_P_/D   -0.46

``square`` reaches the multiplier inputs of every lane through three buf_12 stages (0.98 ns) and two wire buffers before its first gate, and the multiply that follows it takes the rest of the cycle. The wider channel spreads the butterfly over 990 um of height, so this fan-out grew. A registered copy of ``square`` (and of ``select``) for each multiplier lane, placed with its lane, takes the fan-out out of the cycle. This is for the detect RTL. No setup repair runs at placement in this flow, so the figure is the RTL's own.
