views-eco9: hand-off views as delivered
=======================================

The views of release 1.1 carried four defects that run records views-eco7 and views-eco8 had named: Liberty models of the top that were optimistic against flat timing, SDC files that sourced the sign-off tool's helper, netlists without the antenna diodes that the SPEF connects, and a merged GDS with every shared cell's shapes once for each source. ``scripts/hand_off_views.sh`` now writes each view so that it stands as delivered, and checks it. It ran on the databases of eco-7 (partitions) and eco-9 (top), which are those of release 1.1, at commit ``b39d9a5`` in the existing build folder::

    NBIS_VIEWS_THREADS=4 scripts/hand_off_views.sh build/views detect excise nbis
    sta/model_check.py build/views build/platform/sram build/views/model_check

Both exited 0, in 1,087 s and 169 s, and wrote 37 views.

Timing models
-------------

OpenSTA's ``write_timing_model`` sets the SDC's derates, port delays and loads aside while it builds a model, and takes only the latest arrival for clock-to-output at every corner. The old models therefore missed the specification's 5% derates, and the fast model carried late arrivals. The top's models also saw the partitions through their own abstracts, which have the same two defects. ``scripts/timing_models.sh`` now measures the models on flat timing of the hierarchical netlist with all three levels' SPEF (``sta/timing_model.tcl``), with the mode's constraints less port delays, loads, driving cells and uncertainty. It writes func at ss, tt and ff and shift at ss and ff.

OpenSTA keeps the reduced RC network of a port net from the first timing after a load change (``out_data[0]`` read 6.807 ns at every load up to 0.04 pF against 6.920 ns in a fresh session at 0.020 pF). Each point of the load axis is therefore measured in a session of its own, 40 sessions in all, four side by side.

.. list-table:: Model minus flat timing, chip-level boundary of 0.020 pF loads and zero input delays (``sta/model_check.py``)
   :header-rows: 1

   * - model
     - clock-to-output
     - setup slack
     - hold slack
   * - release 1.1, func ss
     - -0.427 to +0.105 ns (``scan_out``)
     - not compared
     - not compared
   * - release 1.1, func ff
     - up to +0.521 ns over the flat earliest
     - not compared
     - not compared
   * - old model on the new check, func ss
     - -0.431 to +0.100 ns
     - +0.364 to +0.430 ns (``dec_data``), +3.50 to +9.24 ns (resets)
     - 
   * - func ss and ff, shift ss and ff (132 to 134 port edges, 262 to 265 setup and 254 to 256 hold arcs each)
     - +0.000 ns
     - +0.000 ns
     - +0.000 ns

The check fails past 20 ps. It failed on the old model (584 arcs), on ``out_data[3]`` raised by 30 ps in the func ff model, on the setup arc of ``dec_valid`` lowered by 30 ps in the shift ss model, and on the ff model with the ``reg_ack`` arcs deleted (timed in the flat run only). At a load between two axis points (0.007 pF) a model lay within -0.6 to +0.2 ps of a fresh flat session; this was checked once by hand. The 8 path ends in func and 104 in shift that have no clock are not carried by the models.

Netlists, SDC, GDS and LEF
--------------------------

.. list-table::
   :header-rows: 1

   * - view
     - release 1.1
     - now
   * - netlists
     - copies of the flow's ``6_final.v``, without the 1,376, 2,732 and 404 diodes of ``detect``, ``excise`` and ``nbis``
     - written from the final databases with the diodes; each equals the flow's netlist line for line but for the diode lines; the flat read of the three netlists and SPEF at ss, tt and ff finds every pin and net, and no driver with loads lacks parasitics
   * - SDC
     - copies of the project's constraints, which source ``/opt/signoff/sdc.tcl``
     - written by ``write_sdc`` with ``-reference_pin`` on the register nearest the mean arrival at all three corners; read alone in ``sta``, each of the nine files gives every endpoint the slack of its source to the sixth decimal (42,090, 63,240 and 32,571 endpoint checks in func for ``detect``, ``excise`` and ``nbis``)
   * - GDS
     - 788,029 shapes more than the sources in the partition and SRAM cells
     - 0 more; the cells that still repeat a shape (5,386 shapes and placements) repeat it in their own source GDS
   * - LEF pins
     - not compared
     - every one of the 785 pin rectangles lies on a pin shape of its own pin and metal, and every pin shape of the top cell within its pin's rectangles

Each new check was seen to fail once: a netlist with one diode removed (``1375 diode instances, the database has 1376``, and warning 1648 in the flat read), an SDC with one ``set_input_delay -min`` deleted (``6 differences``), a GDS with one shape doubled in ``sky130_fd_sc_hd__inv_2`` and one in the top cell, the flow's own GDS given as the view (498 cells and 788,029 extra shapes), a LEF with the ``adc_clk`` rectangle moved by 1 um or a ``VPWR`` rectangle by 10 um, and a GDS without its ``VPWR`` label.

The written SDC differs from sign-off's own reading in one way. The sign-off tool picks the reference register at each corner, and the views pick one for all three, so the worst slacks differ from sign-off's by up to 16.7 ps in setup (``nbis`` at tt) and 1.4 ps in hold.

Not checked
-----------

* DRC and LVS ran on the flow's GDS, not on the merged view.
* The SDC files were read in OpenSTA only.
* A net that crosses a partition's edge is covered by the top's SPEF and the partition's. Read with the top's file first, as every script here does, every loaded net has parasitics. Read the other way round, 627 loaded nets had none (flat timing of func at ss stopped on this), and reading a file twice moved ``scan_out[1]`` by up to 0.7 ns. Whether the joined networks equal one flat extraction was not measured, and the model check reads the same files in the same order, so it cannot show it.
* The model check compares at 0.020 pF and zero input delay only. Capture mode has no model.
* The layout labels each supply once, so 579 supply pin shapes are matched to the LEF by the net property of the layout and not by a label.
