nbis-place-2: the top with joined straps and the crossing bounds
================================================================

The top was placed again (8 threads) after three changes: the met5 straps joined across the partitions, the partitions re-placed with their routing channels (detect 1,451.76 x 1,000.96 um, excise 1,448.08 x 799.68 um), and the top's flow constraints bounding the FIFO pointer crossings from the launching clock, so that the top Gray bit, which synthesis merges with the binary pointer, is covered.

.. image:: nbis-place-2.png

.. list-table::
   :header-rows: 1

   * - figure
     - nbis-place-1
     - nbis-place-2
   * - WNS core_clk, slow (ns)
     - -1.836
     - +1.363
   * - WNS adc_clk, slow (ns)
     - -0.596
     - +4.083
   * - WNS reg_clk, slow (ns)
     - +9.025
     - +8.854
   * - hold, fast, ideal clocks (ns)
     - -4.293
     - -4.293
   * - global-route overflow
     - 465
     - 1
   * - supply grid (check_power_grid)
     - both nets fail
     - both nets connected
   * - own cells placed
     - 8,819
     - 8,859

The worst core_clk endpoint is now ``out_ready`` to ``u_predictor/credits[2]`` at +1.42 ns. The worst hold endpoints are ``u_register_file/detect_rdata[*]`` behind the detect abstract's ``cfg_rdata`` outputs (-4.293 ns fast, -3.456 ns slow). The abstract was written from placement with ideal clocks, and this figure is open until the partition views come from routed databases. (An earlier version of the placement summary took hold from the first path group only and printed +0.162 and +0.159 ns.) The floorplan check still reports 1,860 unconstrained endpoints, the same set as in nbis-place-1: the scan flops' SCE pins (``scan_en`` has a max-delay bound but no input delay at the top), the tied ``scan_out`` ports, the OCC clock-control flops under ``scan_clk`` held low, the constant inputs of the reset synchronizers' first stages and the partitions' ``scan_en`` pins. Partition timing comes from abstracts of placed databases with ideal clocks, so paths across partition edges are estimates, and flat timing over the levels has not been run.
