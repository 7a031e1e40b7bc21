nbis-place-3: the top on the final partition outlines
=====================================================

The top was placed again (8 threads, 491 s for the placement stage) against the abstracts of detect-place-3 (1,451.76 x 1,000.96 um) and excise-place-4 (1,588.84 x 799.68 um). The top's outline, macros and pins are unchanged.

.. image:: nbis-place-3.png

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - own cells placed
     - 8,921
   * - WNS core_clk, adc_clk, reg_clk, slow (ns)
     - +1.498, +4.132, +8.874
   * - TNS (ns)
     - 0
   * - hold, slow and fast, ideal clocks (ns)
     - -3.460, -4.305
   * - global-route overflow
     - 119
   * - supply grid
     - both nets connected, 131 straps joined across the partitions

The worst setup endpoint is ``out_ready`` to ``u_predictor/credits[3]`` (+1.51 ns). The hold figures are the detect abstract's ``cfg_rdata`` outputs into ``u_register_file/detect_rdata[*]``, as in nbis-place-2, and stay open until the views come from routed partitions. The 1,860 unconstrained endpoints of nbis-place-1 remain. The top's own logic still gathers between the partition pins, not at the southwest corner.
