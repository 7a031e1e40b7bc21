excise-place-3: cell density against routing and slack
=======================================================

excise (three cancellers, 80,906 cells at synthesis) was placed on two outlines with the same RTL and settings, both with the routing channel north of the kernel. The first was sized for the plan's 60 to 65 percent of the free area, the second (the ``wide`` variant of the flow) for about 55 percent.

.. image:: excise-place-3.png

The picture is the 63.7 percent run.

.. list-table::
   :header-rows: 1

   * - figure
     - 63.7 percent
     - 54.9 percent
   * - core (um)
     - 1,437.04 x 788.80
     - 1,577.80 x 788.80
   * - cells placed
     - 84,423
     - 83,782
   * - WNS core_clk, slow (ns)
     - -0.886
     - +0.571
   * - TNS (ns), failing endpoints
     - -2.2, 4
     - 0, 0
   * - hold, slow and fast, ideal clocks (ns)
     - +0.117, +0.056
     - +0.200, +0.057
   * - global-route overflow
     - 3,425 (met1 79 percent used)
     - 4 (met1 51 percent used)
   * - placement stage, threads
     - 1,725 s, 8
     - 1,715 s, 4

The four failing endpoints of the dense run all lie in the second refinement lane::

   u_refine/error_q[1]$_DFF_PN0_/Q -> u_refine/g_lane[1].u_real/low_cd[18]$_DFF_PN0_/D   -0.89
   u_refine/error_q[1]$_DFF_PN0_/Q -> u_refine/g_lane[1].u_real/low_cd[22]$_DFF_PN0_/D   -0.65
   u_refine/error_q[1]$_DFF_PN0_/Q -> u_refine/g_lane[1].u_real/low_cd[14]$_DFF_PN0_/D   -0.60
   u_kernel/read_data0[20]$_DFF_P_/Q -> u_refine/g_lane[1].u_real/low_cd[15]$_DFF_PN0_/D   -0.08

``error_q[1]`` fans out through a buf_4 and a buf_12 (1.0 ns) into the partial products of the lane's multiplier. The same paths meet at 54.9 percent.

The multiplier-heavy excise does not route on met1 to met4 at 63.7 percent, and detect sits at the edge of it at 60.8 percent (7 overflows). The excise outline is therefore sized for 55 percent, 1,588.84 x 799.68 um, which the top holds as before. This departs from the plan's 60 to 65 percent, and the top's utilization at RTL freeze must allow for it.

The full flow then placed excise on the 55 percent outline (excise-place-4, 8 threads, 1,479 s for the placement stage) with the same figures as the trial, and its abstract feeds the top.
