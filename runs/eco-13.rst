eco-13: antennas across the partitions' edges
=============================================

Run eco-13 rebuilds every level from synthesis in an empty build folder, with the changes of commits ``0d3d7e7`` to ``3df80ad``: run-time antenna values on the partitions' inputs, the SRAMs' LEF copies named in sign-off, diodes at the top's gates on the partitions' outputs, and the GDS antenna check (Specification, Antennas). ``make -k -j2 detect-abstract excise-abstract`` ran first at the pinned 6 and 8 threads, then ``make nbis-eco`` at 12 beside ``make -k signoff-detect SIGNOFF_JOBS=4`` and ``make -k signoff-excise SIGNOFF_JOBS=3``, then ``make -k signoff-nbis`` and the GDS checks.

Cause
-----

The merged top GDS of eco-12 broke the technology LEF's antenna rule on 32 nets, worst on met3 at 2,430 against 400 on ``detect_cfg_rdata[13]``, while ``check_antennas`` in the flow and in sign-off passed. The flow's checker sees a macro only through its LEF, so the nets fell into two groups.

* Nets into a partition. The abstracts that the partitions' flow writes carry no gate area, so the top saw no gate on nets such as ``u_detect/cfg_wdata[3]`` and ``u_excise/jam_bin[3]`` and repaired none. The top's own flow read the SRAM LEF copies with 0.06 um2 on each input, but the sign-off configurations named no LEF for the SRAMs, so sign-off read the kit's views.
* Nets out of a partition. Each partition's router leaves stretches of met2 and met3 joined to an output pin that reach the driver only through met4. The top's gate then carries that metal up to met3 with no driver joined. ``scripts/pin_metal.py``, which measures these stretches on a routed partition, reads the figures below on this rebuild's partitions (side area, um2). Over a scan flop's D (0.159 um2) they give the ratios that the GDS showed on eco-12 within the top's own few um2 of metal (``excise_cfg_rdata[15]`` 1,434 on met3, ``excise_cfg_rdata[28]`` 1,204 on met2, ``detect_cfg_rdata[13]`` 2,430 on met3).

.. list-table:: Pin-side metal not joined to its driver (``build/flow/LEVEL/abstract/LEVEL_pin_metal.txt``)
   :header-rows: 1

   * - level
     - output pins with such metal
     - largest
   * - ``detect``
     - 18 of 62
     - ``scan_out[1]`` 1,147.71 on met3, ``cfg_rdata[13]`` 367.82 on met3, ``cfg_rdata[11]`` 220.40 on met3, ``cfg_rdata[31]`` 217.49 on met3
   * - ``excise``
     - 28 of 61
     - ``cfg_rdata[15]`` 224.85 on met3, ``cfg_rdata[13]`` 190.26 on met3, ``cfg_rdata[28]`` 178.11 on met2, ``cfg_rdata[24]`` 174.23 on met2

Fix
---

* ``scripts/abstract_views.sh`` gives every input pin of each partition's LEF view a gate area of 0.06 um2 (61 of 61 pins in ``detect``, 149 of 149 in ``excise``), and the three sign-off configurations name the SRAMs' run-time LEF copies.
* Before global route the top places diodes at each gate that a partition output drives, as many as the LEF's limit with a diode joined needs for that pin's metal over the gate's area with a margin of 1.3, and a ``sky130_fd_sc_hd__buf_16`` at the pin where a load would need more than eight::

    partition output diodes: net198 needs 20 at its loads, buffered with 1 at sky130_fd_sc_hd__buf_16
    partition output diodes: 129, buffers: 1

  ``net198`` is ``detect``'s ``scan_out[1]``, which drives the top's output buffer of ``scan_out[1]`` (a ``buf_4``).
* ``scripts/antenna_gds.sh`` checks the merged GDS of each level with every cell's, SRAM's and partition's own layout (run record antenna-gds-check), and ``make -k signoff`` runs it for every level.

Partitions
----------

Both partitions repeat release 1.2's netlists (``1_2_yosys.v`` md5 ``5847ea881f2b3eda93b9cb4983d76fda`` and ``f888f960f6e984e1f818db7806616e87``, final ``eco/6_final.v`` ``64139cf6293b61793dfa0137d7fc0ebc`` and ``7cb5f940384bfcb4ecade13866412f2f``), so their layouts are those of eco-11. Stage times (s): ``detect`` place 243, cts 91, grt 236, route 2,625, finish 72, eco 2,842, abstract 101; ``excise`` place 590, cts 150, grt 410, route 2,985, finish 169, eco 2,949, abstract 186.

Both give SIGNOFF PASS, 29 checks passed, with the SRAMs' LEF copies now named in their configurations: ``detect`` setup +0.505 ns at ss and hold +0.061 ns at ff, ``excise`` +0.179 ns and +0.058 ns, as in eco-11. Their ``antenna`` checks, which now see 0.06 um2 on every SRAM input, pass (621 s and 658 s). ``make antenna-gds-detect`` and ``make antenna-gds-excise`` on their ECO GDS read 0 violations (175 s and 390 s at 4 threads).

The top
-------

Global route had no overflow on any layer (1,023,704 um over 11,063 nets, setup +0.48 ns on the flow's estimate, as in eco-11). The flow's repair after it now sees the partitions' inputs: its five rounds went from 167 violations through 110 jumpers on 97 nets and 268 diodes to none, and the hook's second repair with a ratio margin of 30% from 146 through 77 jumpers and 237 diodes to one left. Detailed route (3,843 s) ended with no violation after four repasses for antennas, whose checks found 55, 7, and then one violation (82, 24 and one diode added), and finish read setup +0.85 ns on the flow's estimate.

``scripts/antenna_gds.sh`` on the finished top before the ECO round (``base/6_final.gds``, 794 s at 4 threads, 3.1 GB)::

    antenna_gds nbis: 0 violations

A second run that also lists every structure over half its limit (``ANTENNA_FRACTION=0.5``, 965 s) finds 842 such structures and none over. None of them is on a net of eco-12's report. The nearest are on the top's own nets with no diffusion joined, for example met3 at 394.75 against 400 on ``u_predictor/_2647_/A`` and met1 at 389.92 on ``u_predictor/u_line1/wire964/A``. The nearest on a partition's output is ``detect_cfg_rdata[2]`` at ``u_register_file``'s flop, met3 at 1,865.36 against 2,773.88 with its one diode.

The top's ECO round ran its first session as in eco-12 (the same select plan: 3 cells before each OCC's select and 1 before the ``reg_clk`` mux's; the same trunk edits), its clock session, and its repair session, which read setup +0.446 ns and hold +0.075 ns on its global-route estimate with no slew, load or fanout miss left. That session's detailed route ended with no violation after 20 passes, its antenna check then found 45 violations, and the route after their repair was in its first pass when the session's time ran out, so the round did not finish, and the top's ECO GDS, its sign-off and the GDS check of that GDS did not run here. The picture is the routed top before the round (``base/6_final.odb``).

Incidents
---------

* The first eco stage stopped in its first session: ``Error: 6_0_eco_trunk.tcl, 239 no antenna gate area for sky130_fd_sc_hd__diode_2/DIODE``. Every session of the ECO round sources the routing hook for its layer settings, and the diode step met the diodes' own pins as loads. The step now does nothing on a database that already holds ``ANTENNA_PORT`` or ``ANTENNA_BUFFER`` cells (commit ``3df80ad``). On the tree database ``4_cts.odb`` the guarded step gives what the global-route stage had logged (129 diodes, one buffer on ``net198``) and on the finished database it adds nothing, so the global-route, route and finish stages were restamped (``NBIS_RESTAMP=1``) rather than run again; the stamps before lie beside them.
* The route stage of the first try was stopped three minutes in to mark the buffer at the pin do-not-touch (commit ``a54e2f6``); the same stop ended the first ``signoff-excise``, which had been started in the same process group, and it was started again.

Not run
-------

* The top's ECO round did not finish (above), so the top's final GDS and database of eco-13 do not exist, and ``make -k signoff-nbis``, ``make antenna-gds-nbis`` on the ECO GDS, flat timing, the clock report, the own simulations, the gate-level OCC run and ``make views`` were not run on this layout. The top's figures in the README stay eco-12's, whose GDS broke the antenna rule on the 32 nets above.
* ``make ci`` was not run on this machine with these commits; the early sign-off of ``detect`` passed with the SRAMs' LEF copies named (``signoff run signoff/detect.toml --early`` on its synthesized netlist).
* The GDS check's figures rest on the KLayout deck's model of the rule (run record antenna-gds-check lists what it approximates); thick-oxide gates are not checked.

The top was laid out again from global route and finished in run eco-14, whose record gives its figures.
