Hand-off views of eco-7
=======================

``nbis`` goes to the chip team as one hard block with its merged layout, abstract and timing models, and the netlist, parasitics and constraints of every level. ``scripts/hand_off_views.sh build/views detect excise nbis``, the command that ``make views`` runs, built the 35 views below from eco-7's final databases and the sign-off folders ``build/signoff/LEVEL`` of that run in 2 min 34 s, with four threads given and about one core used. The script was first tried on a copy of eco-6's databases, where the failure runs and the comparison with flat timing below were made.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - level
     - corner or mode
     - file
     - bytes
   * - netlist
     - detect
     - 
     - ``detect/detect.v``
     - 7,913,824
   * - netlist
     - excise
     - 
     - ``excise/excise.v``
     - 21,463,985
   * - netlist
     - nbis
     - 
     - ``nbis/nbis.v``
     - 1,955,499
   * - netlist
     - nbis
     - hierarchical
     - ``nbis/nbis_hierarchical.v``
     - 31,333,308
   * - sdc
     - detect
     - func
     - ``detect/detect.func.sdc``
     - 1,327
   * - sdc
     - detect
     - shift
     - ``detect/detect.shift.sdc``
     - 1,432
   * - sdc
     - detect
     - capture
     - ``detect/detect.capture.sdc``
     - 1,650
   * - sdc
     - excise
     - func
     - ``excise/excise.func.sdc``
     - 1,353
   * - sdc
     - excise
     - shift
     - ``excise/excise.shift.sdc``
     - 1,458
   * - sdc
     - excise
     - capture
     - ``excise/excise.capture.sdc``
     - 1,676
   * - sdc
     - nbis
     - func
     - ``nbis/nbis.func.sdc``
     - 8,601
   * - sdc
     - nbis
     - shift
     - ``nbis/nbis.shift.sdc``
     - 8,831
   * - sdc
     - nbis
     - capture
     - ``nbis/nbis.capture.sdc``
     - 8,890
   * - spef
     - detect
     - ss_100C_1v60
     - ``detect/detect_ss_100C_1v60.spef``
     - 43,246,529
   * - spef
     - detect
     - tt_025C_1v80
     - ``detect/detect_tt_025C_1v80.spef``
     - 42,788,828
   * - spef
     - detect
     - ff_n40C_1v95
     - ``detect/detect_ff_n40C_1v95.spef``
     - 42,409,305
   * - spef
     - excise
     - ss_100C_1v60
     - ``excise/excise_ss_100C_1v60.spef``
     - 91,947,106
   * - spef
     - excise
     - tt_025C_1v80
     - ``excise/excise_tt_025C_1v80.spef``
     - 91,208,397
   * - spef
     - excise
     - ff_n40C_1v95
     - ``excise/excise_ff_n40C_1v95.spef``
     - 90,599,205
   * - spef
     - nbis
     - ss_100C_1v60
     - ``nbis/nbis_ss_100C_1v60.spef``
     - 18,882,061
   * - spef
     - nbis
     - tt_025C_1v80
     - ``nbis/nbis_tt_025C_1v80.spef``
     - 18,722,641
   * - spef
     - nbis
     - ff_n40C_1v95
     - ``nbis/nbis_ff_n40C_1v95.spef``
     - 18,582,951
   * - lef
     - detect
     - 
     - ``detect/detect.lef``
     - 28,462
   * - liberty
     - detect
     - ss_100C_1v60
     - ``detect/detect_slow.lib``
     - 101,440
   * - liberty
     - detect
     - tt_025C_1v80
     - ``detect/detect_typical.lib``
     - 101,442
   * - liberty
     - detect
     - ff_n40C_1v95
     - ``detect/detect_fast.lib``
     - 101,440
   * - lef
     - excise
     - 
     - ``excise/excise.lef``
     - 39,330
   * - liberty
     - excise
     - ss_100C_1v60
     - ``excise/excise_slow.lib``
     - 143,083
   * - liberty
     - excise
     - tt_025C_1v80
     - ``excise/excise_typical.lib``
     - 143,085
   * - liberty
     - excise
     - ff_n40C_1v95
     - ``excise/excise_fast.lib``
     - 143,083
   * - gds
     - nbis
     - 
     - ``nbis/nbis.gds``
     - 235,207,772
   * - lef
     - nbis
     - 
     - ``nbis/nbis.lef``
     - 56,273
   * - liberty
     - nbis
     - ss_100C_1v60
     - ``nbis/nbis_slow.lib``
     - 146,799
   * - liberty
     - nbis
     - tt_025C_1v80
     - ``nbis/nbis_typical.lib``
     - 146,810
   * - liberty
     - nbis
     - ff_n40C_1v95
     - ``nbis/nbis_fast.lib``
     - 146,810

``build/views/manifest.tsv`` also gives the command that made each file: a copy from the eco database, the abstract folder, ``constraints/`` or the sign-off extraction, or an OpenROAD session whose Tcl is kept in ``build/views/logs``. The mean clock-to-output of the 132 output tables of the top's models is 4.539, 2.463 and 1.641 ns at ss, tt and ff.

Each timing model of ``nbis`` is written in its own OpenROAD session. The session reads the cell library of its corner, the run-time SRAM views of that corner, the partitions' abstract Liberty of that corner, the top's eco database and the top's sign-off SPEF of that corner. It then sets ``::clock_tree_built`` and reads ``func.sdc`` without its ``set_driving_cell`` line, because ``write_timing_model`` counts the clock port's driving cell into every arc.

Checks
------

A view is written only after its check passes, and every check stops the script with a message and exit status 1. The results below are from the trial on eco-6's databases; the eco-7 run passed the same checks.

.. list-table::
   :header-rows: 1

   * - view
     - check
     - result
   * - GDS
     - one top cell ``nbis`` and no cell referenced without a definition
     - passed
   * - GDS
     - each partition and SRAM placed as often as the netlists instantiate it, its cell spanning the SIZE of its LEF to 0.005 um
     - ``detect`` 1, ``excise`` 1, 1 KB SRAM 4, 2 KB SRAM 3
   * - GDS
     - the partition or SRAM cell and every cell below it equal in geometry (merged region XOR per layer), texts and placements to the same cells in their own GDS (the partitions' eco ``6_final.gds``, the kit's SRAM GDS)
     - 979 cells compared, none differ
   * - netlist
     - the hierarchical netlist links in Yosys (``hierarchy -check -top nbis``) against the cell and SRAM Liberty with no warning, and ``nbis`` uses both partitions
     - passed
   * - SPEF
     - the header names the level, and in a session on the level's eco database no driver with loads is left without parasitics and no timer warning is printed
     - 1,310 (detect), 3,453 (excise) and 1,515 (nbis) drivers unannotated, none with loads, at each corner
   * - LEF
     - ``MACRO nbis``, SIZE equal to the die area, one PIN for each of the 206 ports of the database, ``VPWR`` and ``VGND`` on met5, obstructions present
     - passed, SIZE 2875.92 BY 2061.76
   * - Liberty
     - every port of the database has a pin in the written file, read back under another library name
     - 206 ports at each corner
   * - Liberty
     - the mean clock-to-output of the 132 rising-edge tables falls from ss through tt to ff, so no model took another corner's delays
     - 4.660, 2.529 and 1.688 ns

Times
-----

The times below are from the trial on eco-6's databases. The sessions ran with ``-threads 4`` and used about one core (105% CPU over the run), and the peak memory was 1.19 GB. Flow runs of the other levels shared the machine (load average near 14). An earlier run, whose script differed only in comments, took 2 min 27 s and wrote files of the same sizes.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
   * - inputs
     - 0.2
   * - netlists, with the Yosys link
     - 14.6
   * - constraints
     - 0.1
   * - parasitics, with six annotation sessions of the partitions
     - 69.7
   * - partition abstracts
     - 0.0
   * - GDS, with the merge check
     - 43.1
   * - LEF of nbis
     - 4.4
   * - Liberty of nbis at ss, tt, ff
     - 10.7, 11.5, 10.7
   * - corner order and manifest
     - 0.1
   * - whole run
     - 165.1

Failure on bad inputs
---------------------

Four full runs on damaged inputs each stopped with exit status 1.

.. list-table::
   :header-rows: 1

   * - input
     - message
     - after
   * - the default sign-off folders ``build/signoff/LEVEL`` of the copy, which do not exist
     - ``missing .../build/signoff/detect/parasitics/ss_100C_1v60.spef`` for all nine files, then ``inputs missing``
     - 0.1 s
   * - the ``nbis-7`` folder without ``ff_n40C_1v95.spef``
     - ``missing .../nbis-no-ff/parasitics/ff_n40C_1v95.spef``
     - 0.1 s
   * - the ss SPEF of ``detect-6`` for the current ``detect``
     - ``56532 drivers with loads have no parasitics``, after ``STA-1654`` warnings
     - 20 s
   * - the top GDS with the met1 shapes of cell ``excise`` removed
     - ``excise: excise differs from .../excise/eco/6_final.gds on 68/20``
     - 1 min 54 s

Three further checks were run alone, outside a full run, on edited copies. The corner-order check failed with ``clock-to-output of the models does not fall from slow through typical to fast`` when the ss model stood in for the ff model. The LEF check failed with ``nbis.lef has 205 pins, the database 206 ports`` on the LEF without ``PIN VPWR``. The Yosys link failed with ``Module `excise' referenced in module `nbis' in cell `u_excise' does not have a port named 'cfg_ackx'`` on the hierarchical netlist with one connection renamed.

Timing model against flat timing
--------------------------------

On eco-6's databases, the clock-to-output of the models was compared with flat OpenSTA sessions at ss and ff. The flat sessions used the hierarchical netlist and the three levels' sign-off SPEF (the partitions' files read with ``-path``), and the same ``func.sdc`` without driving cells and with propagated clocks. The model value is the larger of its rise or fall table of the port, interpolated at the 0.020 pF that ``func.sdc`` sets on outputs. It is compared with the flat latest arrival of the same edge. ``scan_out[15]`` has no timed path in functional mode, which leaves 132 port edges.

.. list-table:: Model minus flat latest arrival (ns)
   :header-rows: 1

   * - ports
     - ss
     - ff
     - ss, flat without derates
   * - ``dec_ready``
     - -0.162 to -0.153
     - -0.058 to -0.040
     - +0.182 to +0.187
   * - ``out_data[15:0]``
     - -0.579 to -0.390
     - -0.204 to -0.134
     - -0.238 to -0.048
   * - ``out_valid``
     - -0.435 to -0.394
     - -0.158 to -0.140
     - -0.085 to -0.051
   * - ``reg_ack``
     - -0.170 to -0.167
     - -0.048 to -0.047
     - -0.029 to -0.027
   * - ``reg_rdata[31:0]``
     - -0.103 to +0.060
     - -0.025 to +0.043
     - +0.037 to +0.191
   * - ``scan_out``
     - -0.680 to +0.017
     - -0.273 to +0.215
     - -0.325 to +0.392
   * - all, median
     - -0.073
     - -0.006
     - +0.082

At ss the model lies up to 0.68 ns under the flat latest arrival, so a chip-level setup check on it is optimistic by that much on ``scan_out`` and ``out_data``. ``dec_ready`` is launched and driven inside the top alone, and there the model lies 0.16 ns under the derated flat figure and 0.18 ns over the figure without derates. The model therefore does not follow the 5% derates of ``func.sdc`` as a flat session applies them. This was not traced further. Each model arc holds one table, so a hold check at chip level uses the ff model as the earliest arrival. The flat earliest arrival at ff lies up to 0.49 ns under the model (median 0.11 ns), so such a hold check is optimistic by up to that amount.

Open items
----------

The top's GDS holds some shapes several times over. Every cell that more than one merged GDS defines (standard cells, SRAM leaf cells and the SRAM cells themselves) carries the shapes of each definition, because the flow merges the partitions' GDS, which contain their SRAMs, together with the SRAM GDS listed for the top. The geometry is unchanged (the XOR per layer is empty), but the duplicates add 175,134 shapes below ``detect``, 251,057 below ``excise``, 142,179 in the 1 KB SRAM and 219,659 in the 2 KB SRAM (counted per cell definition, so cells shared by the partitions count in both). The script reports these counts and passes, since the check is on geometry. The fix belongs in the flow's merge and was not made here.

The Verilog netlists contain no antenna diodes, because the flow writes ``6_final.v`` without physical-only masters, while the sign-off SPEF connects them. A flat read of the netlists with the ss SPEF reported 1,328 (detect), 2,775 (excise) and 519 (nbis) diode pins as not found, and 20,261 further warnings of names ``ANTENNA_*`` not found as nets. Timing on the netlist and SPEF views therefore leaves out the diodes' pin capacitance.

The SDC views begin with ``source /opt/signoff/sdc.tcl``, which provides ``at_mean_arrival``. That file belongs to the sign-off tool and is not part of the hand-off, so the chip team cannot read the SDC as delivered.

The partitions' Liberty views are copied as the flow's abstract stage wrote them. That stage reads each partition's flow constraints and not ``func.sdc``, and the top's models are built on these views.

Some points were not checked. The LEF pin shapes were not compared with the GDS. The SDC files were copied without being read. Only the clock-to-output arcs of the models were compared with flat timing, and their setup and hold constraint arcs were not. The models were written for the functional mode only.
