nbis-place-1: the top placed against the partition abstracts
=============================================================

The top was synthesized with ``detect`` and ``excise`` as black boxes, then floorplanned and placed (8 threads) on a 2,855.68 x 2,040 um core with ``constraints/nbis/flow.sdc``. The partitions entered as the abstracts of their placed databases (LEF and one Liberty a corner, each written in a session of its own): detect at 1,284.78 x 1,000.96 um, and excise at 1,600.34 x 799.68 um with ``NUM_CANCELLERS`` at 3. Their timing views come from placement with ideal clocks, so every figure across a partition edge is an estimate.

.. image:: nbis-place-1.png

Three faults were found and fixed on the way:

* The top netlist did not load (``STA-0171 ... syntax error``). The frontend copies a black box's local parameters onto its instance (``excise #(.CANCELLERS(...))``). ``flow/scripts/blackbox_params.tcl`` drops them in synthesis.
* The floorplan's SDC did not load (``STA-0560 set_false_path -from missing value``). ``scan_replace`` replaces the flops that the crossing exceptions name, and ``write_sdc`` then writes the exceptions with no objects. The floorplan now passes on the synthesis SDC, whose names the scan flops keep.
* pdngen stops the top's met5 straps 3.2 um short of each partition, so the partitions' straps were left unconnected (``PSM-0038 Unconnected shape on net VPWR ... layer: met5``, ``check_power_grid`` failed on both nets). ``flow/scripts/pdn_partitions.tcl`` joins the 131 straps across the partitions. On the floorplan database both nets then read ``All shapes on net ... are connected``. The placement below was run before this fix.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - own cells placed
     - 8,819 (1,824 scan flops, 20 OCC flops kept off the chains)
   * - WNS core_clk, slow (ns)
     - -1.836 (1 endpoint)
   * - WNS adc_clk, slow (ns)
     - -0.596 (1 endpoint)
   * - WNS reg_clk, slow (ns)
     - +9.025
   * - hold, fast, ideal clocks (ns)
     - +0.162 (first path group only, see below)
   * - global-route overflow
     - 465 (met2)
   * - global placement
     - 366 s for the stage

Both failing endpoints are crossings of the sample FIFO timed as synchronous paths::

   u_sample_fifo/write_pointer[4]$_DFFE_PN0P_/Q (adc_clk) -> u_sample_fifo/g_pointer_sync[4].u_write_sync/stage1$_DFF_PN0_/D (core_clk)   -1.84
   u_sample_fifo/read_pointer[4]$_DFFE_PN0P_/Q (core_clk) -> u_sample_fifo/g_pointer_sync[4].u_read_sync/stage1$_DFF_PN0_/D (adc_clk)    -0.60

The top bit of a Gray count equals the top bit of its binary count, so synthesis merged ``write_gray[4]`` into ``write_pointer[4]`` (and the same for the read side). The crossing exceptions name ``u_sample_fifo/write_gray[*`` and ``read_gray[*``, which no longer cover bit 4. Either the constraints name the merged flops or the RTL keeps the Gray registers apart. Without these two, the worst core_clk endpoint is ``out_ready`` to ``u_predictor/credits[3]`` at +1.33 ns.

``scripts/flow_check.sh nbis`` also reports 1,860 unconstrained endpoints: the SCE pins of every scan flop (``scan_en`` has a max-delay bound but no input delay in the top's flow SDC, unlike in the partitions), the tied ``scan_out`` ports, the OCC clock-control flops (``scan_clk`` is held low in the flow SDC), the first stages of the reset synchronizers (constant data) and the partitions' ``scan_en`` pins (no arc in their abstracts). The floorplan check passes every other item except the supply grid, fixed as above.

The top's own logic gathers between the partitions' pins rather than within 400 um of the southwest corner as planned. Placement regions for the ADC front end, FIFO and OCCs are not in the flow yet.

The crossing exceptions now bound both pointer crossings from the launching clock to the synchronizers' first stages, which covers the merged bit. The placed database of this run, timed again with the corrected ``constraints/nbis/flow.sdc`` (placement parasitics, ideal clocks, slow corner for setup), reads:

.. list-table::
   :header-rows: 1

   * - clock
     - worst setup slack (ns)
     - endpoint
   * - core_clk
     - +1.333
     - ``u_predictor/credits[3]``
   * - adc_clk
     - +4.409
     - ``u_front_end/capture_data[5]``
   * - reg_clk
     - +9.025
     - ``reg_ack``

TNS is 0. The worst hold endpoint is ``u_register_file/detect_rdata[30]`` at -4.293 ns, on the path from the detect abstract's ``cfg_rdata``. The abstract was written from placement with ideal clocks, so this figure says nothing yet about hold after the clock trees. It is open until the partitions' views come from their routed databases. The next worst hold endpoint is +0.147 ns.
