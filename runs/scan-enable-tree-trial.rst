scan-enable-tree-trial: a clustered scan_en tree at the top's placement
=======================================================================

The top's flow constraints bound ``scan_en`` at 12.0 ns, and eco-8 missed the bound by 1.32 ns in the flow's final report and by 1.575 ns flat at max RC (run record eco-8). The tree is the one that placement's ``repair_design`` builds from the port buffer, which drives all 1,841 loads after global placement. In the final database of eco-8 the path from the pin passes up to 26 buffers, because the repair buffers the long wire along the net's Steiner tree and each buffer drives the loads near it and the next stretch of wire.

The trial ran in the flow's own environment on eco-8's global placement (``3_3_place_gp.odb`` with ``2_floorplan.sdc``, 2 threads). It built a two-level tree ahead of the repair and then ran the repair as the placement stage does:

* the loads of the port buffer's net were split into 47 groups of about 40 by k-means on their positions (Manhattan distance, 30 rounds, started from points taken in order of x), each driven by a ``buf_8`` at the group's centre
* the 47 leaf buffers were split the same way into 6 groups, each driven by a ``buf_16`` at its centre, and the port buffer drives the six
* ``repair_design_helper``, then ``estimate_parasitics -placement``

.. list-table:: ``scan_en`` on placement parasitics at ss (bound 12.0 ns)
   :header-rows: 1

   * - tree
     - worst arrival at a top flop (SCE)
     - worst slack
     - repair
   * - placement's repair alone (eco-8's ``3_4_place_resized.odb``)
     - 10.84 ns, ``u_front_end/sample_data[5]``
     - +0.73 ns
     - 867 buffers in 608 nets, 591 cells resized
   * - clustered tree, then the repair
     - 3.91 ns, ``u_predictor/u_step_divider/done``
     - +5.48 ns, at ``u_excise/scan_en``
     - 834 buffers in 612 nets, 594 cells resized; 93 load misses found and mended

The design area is unchanged to 10 um2 (3,558,717 against 3,558,727 um2). The six branches are unequal (3 to 22 leaves) because the groups follow where the flops sit: 22 leaves lie around the predictor and its delay lines.

On eco-8 the arrival grew from 10.84 ns at placement to 13.159 ns flat at max RC after routing. A tree that reads 3.91 ns at placement has 8.09 ns left to the bound, three times that growth of 2.32 ns.

After the trial
---------------

The tree went into the top's placement stage (``flow/scripts/scan_enable_tree.tcl``) with the loads placed by their pins rather than their cells' centres, which moved the groups slightly (24 leaves on the predictor's branch). Run record eco-9 gives its effect through routing: the flow's bound is met, and ``scan_en`` reaches its latest load, a clock gate inside ``excise``, at 7.791 ns flat at max RC.
