Integration
===========

``nbis`` is delivered as a hard block of 2,875.92 x 2,061.76 um (core 2,855.68 x 2,040.00 um), fixed at RTL freeze (Specification, RTL freeze and die size). Its signal pins are on met2 and met3 at its edges, and its supply is on met5 straps that cross the whole block. The block uses met1 to met4 for signals and met5 for supply over its whole area, so the chip routes nothing over it. The chip places it once, with the southwest corner toward the AFE and the modem PLL. Its ports, formats and registers are given in Interface, its test logic in Clock control and scan, and its floorplan and budgets in Specification.

All figures below are at ss 1.60 V 100 C, tt 1.80 V 25 C or ff 1.95 V -40 C, with 5% derates on every cell and net delay. Measured figures come from runs eco-7 (partitions) and eco-9 (top), as each table's title names: from the sign-off of the top on its routed database with both partitions as their views, and from the project's flat timing, clock report and simulations on the routed netlists of all three levels. The clean-checkout run of release 1.1 repeated every one of these figures.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed block with both partitions and all seven SRAMs merged, every cell defined once
   * - LEF
     - abstract of ``nbis``: outline, pins and obstructions, with ``VPWR`` and ``VGND`` as met5 pins
   * - Liberty
     - timing models of ``nbis`` for func at ss, tt and ff and for shift at ss and ff, measured on flat timing
   * - netlist
     - the final Verilog netlist of each level, with scan and its antenna diodes, and one hierarchical netlist of ``nbis`` with both partitions' modules
   * - SPEF
     - parasitics of each level's final layout at ss, tt and ff (max, nominal and min RC), from the sign-off extraction
   * - SDC
     - the constraints of each level for func, shift and capture, written by the timer with the port budgets resolved
   * - OCC description
     - Clock control and scan

``make views`` writes the views of all three levels into ``build/views`` with a manifest of every file, its size and the command that made it. It reads the final databases and the sign-off runs of ``make signoff``, whose extraction gives the SPEF, and it stops on any missing input or failed check. Each check below is part of the script.

Timing models
~~~~~~~~~~~~~

The Liberty models of ``nbis`` are measured on flat timing of the hierarchical netlist with the SPEF of all three levels, one mode and corner a session (``scripts/timing_models.sh``). Each is written from the mode's SDC without its port delays, output loads, driving cells and clock uncertainty, so the arcs contain the block's clock latency, case analysis and exceptions, and the specification's 5% derates (10% on the delay-line SRAMs). The chip must not derate the block's arcs again, and it adds its own uncertainty. The ss and tt models carry the latest clock-to-output and the ff model the earliest, so the ss model serves setup and the ff model hold. Every model has the setup, hold, recovery and removal arcs of its own corner. Clock-to-output and output transition are tables over output loads from 0.5 fF to 0.3 pF. The clock pins carry the block's latency as clock-tree-path arcs, so the chip must time the block with propagated clocks; with an ideal clock the timer takes that latency off the clock-to-output. The arcs of the reset pins hold the block's 12 ns bound against the clock periods of the mode's SDC, so they hold only at those periods. The functional and shift modes have no combinational path from an input to an output.

OpenSTA's ``write_timing_model``, which wrote the models up to release 1.1, sets the SDC's derates aside while it builds a model and keeps only the latest arrival at every corner, and it saw the partitions only through their own models. Its models lay up to 0.43 ns under the flat latest arrival at ss and up to 0.52 ns over the flat earliest at ff (release 1.1). ``sta/model_check.py`` now times each ss and ff model of func and shift in a chip-level session, with every input at zero delay against each clock and 0.020 pF on every output, and compares clock-to-output and the setup and hold slack of every input with flat timing under the same boundary. It fails when an ss arc lies more than 20 ps under flat timing or an ff arc more than 20 ps over it, or when either side times an arc that the other does not. On the databases of release 1.1 every compared arc agreed to under 1 ps (run record views-eco9).

Netlists and SPEF
~~~~~~~~~~~~~~~~~

Each netlist is written from its level's final database and keeps the antenna diodes, which the flow's own netlists leave out with the other physical-only cells. Only fill and tap cells are left out. Apart from the diode instances, each netlist equals the flow's line for line, and the SPEF of every corner connects exactly these instances (1,376 diodes in ``detect``, 2,732 in ``excise`` and 404 in ``nbis`` on the databases of release 1.1, run record views-eco9). A flat read of the hierarchical netlist with the three levels' SPEF at ss, tt and ff, each partition's file read onto its instance, finds every pin and net that the files name, and every driver with loads has parasitics.

A net that crosses a partition's edge has parasitics in both the top's SPEF and the partition's, which meet at the partition's pin. The order of reading matters in OpenSTA. With the top's file first and then each partition's onto its instance, every driver with loads has parasitics. Read the other way round, 627 loaded nets were left without parasitics, and reading a file a second time moved the arrival at ``scan_out[1]`` by up to 0.7 ns at ss. The flat timing, the models and their check therefore read the top's file first and each file once. Whether the joined networks equal those of one flat extraction was not measured.

SDC
~~~

Each SDC stands alone. It is written by ``write_sdc`` from the mode's constraints, read on the level's final layout and SPEF with ss, tt and ff loaded together and the clock tree built. Each port budget counts from the clock arrival at one register, named by ``-reference_pin``. That register is the one whose arrival lies nearest its clock's mean at all three corners, so one file serves every corner. Sign-off picks this register at each corner separately, so the worst slacks differ from its figures by up to 17 ps in setup (``nbis`` at tt) and 1.4 ps in hold. Clocks are propagated, objects are named in full, and values are in the library units (ns, pF). The files carry no comments, so the reasons for the exceptions are those of the project's constraints (Constraints). A plain OpenSTA session that reads the netlist, the Liberty views, the SPEF and the written SDC alone gives every endpoint the slack that the source constraints gave, at every corner, and times as many endpoints as sign-off.

GDS and LEF
~~~~~~~~~~~

The merged GDS defines every cell once. The flow's merge adds each source's cells to those read before it, so standard cells and SRAMs held one copy of their shapes for every source that defines them (788,029 extra shapes in release 1.1). For the view, the partitions' GDS, the SRAM GDS and the cell library's GDS are read again over the flow's layout in that order, each replacing the cells it defines. Every cell then has the distinct shapes and placements of the flow's layout and exactly those of its own source, and every partition and SRAM cell is placed as often as the netlists say and spans its LEF outline. The shapes and placements that still repeat within a cell (5,386) are repeated in the kit's and the library's own GDS. DRC and LVS ran on the flow's layout, not on this file.

Every pin rectangle of the LEF (785, of the 206 ports) lies on pin shapes of the same pin and metal in the top cell of the GDS, and every pin shape there lies within its pin's rectangles. Each signal pin shape carries a label of its pin. The layout labels each supply only once, on one met5 strap, so the other supply pin shapes carry no label and belong to their supply through the block's grid.

Partition views
~~~~~~~~~~~~~~~

The partitions' Liberty views come from their abstract stage, one corner a session, and serve the top's flow and sign-off. They rest on each partition's flow constraints, without the ports' driving cells and with ``test_mode`` held at 0 (``scripts/views_sdc.sh``). A view has one arc for each pair of pins, so with ``test_mode`` free ``detect``'s view carried the test-mode path through its reset bypass as a setup arc of 5.49 ns at ``core_rst_n``, which the top then timed in func mode (eco-7). ``scan_en`` stays free, so the scan paths keep their arcs. They are written by ``write_timing_model``, so they carry no derates (the top's sign-off applies its own to their arcs) and their ff clock-to-output is the latest arrival. Hold across a partition's edge is therefore judged by flat timing, which reads the partitions' netlists.

Each partition's LEF view is the abstract with a gate area of 0.06 um2 on every input pin, which the abstract leaves out (Specification, Antennas).

Pins
----

.. list-table:: Pin positions in the routed database of run eco-9
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position (um)
   * - ``adc_clk``, ``core_clk``, ``adc_rst_n``, ``core_rst_n``
     - west
     - met3
     - y = 386.58, 396.10, 397.46, 398.82
   * - ``adc_data[11:0]``
     - south
     - met2
     - x = 311.19 to 378.35
   * - ``out_data[15:0]``, ``out_valid``, ``out_ready``
     - north
     - met2
     - x = 786.83 to 808.91
   * - ``dec_data[55:0]``, ``dec_valid``, ``dec_ready``
     - north
     - met2
     - x = 1,242.23 to 1,992.03
   * - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - east
     - met3
     - y = 1,103.30 to 1,243.38
   * - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - east
     - met3
     - y = 1,111.46 to 1,443.30
   * - ``VPWR``, ``VGND``
     - west and east
     - met5
     - strap ends (see Supply)

The positions are the pin centres that ``scripts/pin_positions.tcl`` reads from the database. The pins are placed by script from their sides, so a rebuild may move them along their edge. The clock, reset and ADC pins stay within 400 um of the southwest corner, and the host and test pins start 20 um above the outline of ``detect``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - source
     - period
     - setup uncertainty
     - inside the block
   * - ``core_clk``
     - modem PLL
     - 12.000 ns (83.33 MHz)
     - 0.36 ns
     - ``u_occ_core``, then a trunk to both partitions and the top's own trees
   * - ``adc_clk``
     - AFE
     - 13.333 ns (75 MHz)
     - 0.4 ns
     - ``u_occ_adc``, then a tree within 400 um of the southwest corner
   * - ``reg_clk``
     - host
     - 20.000 ns (50 MHz)
     - 0.6 ns
     - ``u_reg_clock_mux``, then a tree of its own
   * - ``scan_clk``
     - tester
     - 40.000 ns (25 MHz)
     - 1.2 ns
     - shift only, through each OCC and ``u_reg_clock_mux``, and directly to the clock-control chain

Hold uncertainty is 0.05 ns on all clocks. The three functional clocks are mutually asynchronous, and the block needs no phase relation between them. ``core_clk`` must run at least as fast as ``adc_clk``, otherwise the sample FIFO overflows (``FIFO_OVERFLOW``).

The chip's clock tree sees each clock pin of the block as one sink with the arrivals below behind it. The port budgets count from the mean arrival at the top's own registers, so a chip register that exchanges data with the block gets the full budget when the chip clocks it at that arrival.

.. list-table:: Clock arrival inside the block, run eco-9 (late arrivals and skew over all levels from the flat clock report, means of the port registers from the top's sign-off)
   :header-rows: 1

   * - clock
     - sinks
     - earliest at ss
     - latest at ss
     - skew at ss
     - mean at ss
     - mean at tt
     - mean at ff
   * - ``core_clk``
     - 7,548, of them 14 SRAM clock pins
     - 5.219 ns
     - 5.688 ns
     - 0.469 ns
     - 5.168 ns
     - 2.892 ns
     - 1.943 ns
   * - ``core_clk``, OCC flops
     - 7
     - 0.282 ns
     - 0.283 ns
     - 0.001 ns
     -
     -
     -
   * - ``adc_clk``
     - 354
     - 2.277 ns
     - 2.407 ns
     - 0.129 ns
     - 2.208 ns
     - 1.190 ns
     - 0.786 ns
   * - ``adc_clk``, OCC flops
     - 7
     - 0.295 ns
     - 0.295 ns
     - 0.000 ns
     -
     -
     -
   * - ``reg_clk``
     - 85
     - 1.269 ns
     - 1.285 ns
     - 0.017 ns
     - 1.215 ns
     - 0.663 ns
     - 0.445 ns

The means cover the top's own port registers only, because the sign-off of the top reads the partitions as their views. The flat figures rest on the kit's max-RC extraction and the sign-off's means on its own, so the two differ by a few tens of picoseconds. The specification allows 3.8 ns of insertion delay on ``core_clk``, 3.3 ns on ``adc_clk`` and 0.6 ns of skew in each domain, counted flat with the OCC included. ``core_clk`` misses the insertion delay, which stays on the pending list, and meets the skew. The arrival of ``scan_clk`` at each tree in shift is given in Clock control and scan (Chains).

Port timing
-----------

.. list-table:: Budgets (constraints of all three modes)
   :header-rows: 1

   * - ports
     - direction
     - clock in func and capture
     - external delay, max and min
     - clock in shift, each way
   * - ``adc_data``
     - in
     - ``adc_clk``, counted from the pin
     - 5.5 ns and 2.0 ns (valid 2.0 to 5.5 ns after ``adc_clk`` rises at the pin)
     - ``scan_clk_adc``, 16.0 ns
   * - ``dec_data``, ``dec_valid``
     - in
     - ``core_clk``
     - 4.8 ns and 0.0 ns
     - ``scan_clk_core``, 16.0 ns
   * - ``dec_ready``
     - out
     - ``core_clk``
     - 4.8 ns and 0.0 ns
     - ``scan_clk_core``, 16.0 ns
   * - ``out_ready``
     - in
     - ``core_clk``
     - 6.6 ns and 0.0 ns
     - ``scan_clk_core``, 16.0 ns
   * - ``out_data``, ``out_valid``
     - out
     - ``core_clk``
     - 6.6 ns and 0.0 ns
     - ``scan_clk_core``, 16.0 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - ``reg_clk``
     - 8.0 ns and 0.0 ns
     - ``scan_clk_reg``, 16.0 ns
   * - ``reg_ack``, ``reg_rdata``
     - out
     - ``reg_clk``
     - 8.0 ns and 0.0 ns
     - ``scan_clk_reg``, 16.0 ns
   * - ``scan_in``, ``scan_out`` of chains 0 to 12
     - in, out
     - ``core_clk``
     - 4.8 ns and 0.0 ns
     - ``scan_clk_core``, 16.0 ns
   * - ``scan_in[13]``, ``scan_out[13]``
     - in, out
     - ``adc_clk``
     - 5.333 ns and 0.0 ns
     - ``scan_clk_adc``, 16.0 ns
   * - ``scan_in[14]``, ``scan_out[14]``
     - in, out
     - ``reg_clk``
     - 8.0 ns and 0.0 ns
     - ``scan_clk_reg``, 16.0 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - in, out
     - ``core_clk`` (no path, ``scan_clk`` is held)
     - 4.8 ns and 0.0 ns
     - ``scan_clk``, 16.0 ns
   * - ``core_rst_n``, ``adc_rst_n``, ``reg_rst_n``
     - in
     - asynchronous
     - 12.0 ns maximum delay inside, no hold check
     - the same
   * - ``test_mode``, ``scan_en``
     - in
     - held by case analysis in all modes
     - none
     - none

Except for ``adc_data``, every external delay counts from the clock edge at the register whose arrival is nearest the mean arrival of its clock over the registers that the timer sees (``at_mean_arrival`` from the sign-off command's SDC procedures). The budget of a port is therefore measured from that edge and not from the clock pin. In the sign-off of the top the timer sees the top's own registers, and the table below names the register at each corner. Every input is driven by ``sky130_fd_sc_hd__buf_4`` or a weaker equivalent, and every output is loaded with at most 20 fF.

.. list-table:: Registers that the budgets count from, sign-off of the top in run eco-9 (arrival after the clock pin, the same in func and capture)
   :header-rows: 1

   * - clock
     - ss
     - tt
     - ff
   * - ``core_clk``
     - ``u_predictor/burst_active``, 5.167 ns
     - ``u_predictor/replacement_held[11]``, 2.898 ns
     - ``u_predictor/u_line0/read_data1[20]``, 1.943 ns
   * - ``adc_clk`` (scan ports of chain 13)
     - ``u_settings/adc_threshold[10]``, 2.224 ns
     - ``u_settings/adc_threshold[10]``, 1.199 ns
     - ``u_settings/adc_threshold[10]``, 0.791 ns
   * - ``reg_clk``
     - ``u_register_port/reg_rdata[9]``, 1.215 ns
     - ``u_register_port/request_data[28]``, 0.663 ns
     - ``u_register_port/reg_rdata[19]``, 0.445 ns

The slacks below are the worst at each port group over all its bits, as ``scripts/port_timing.py`` reads them from the sign-off's timing tables. The external delay that the block still meets is the budget plus the setup slack for the maximum, and the minimum budget less the hold slack for the minimum. Func and capture read the same figures, except on the reset pins.

.. list-table:: Port timing in func and capture, sign-off of the top in run eco-9
   :header-rows: 1

   * - ports
     - budget, max and min
     - setup slack at ss
     - hold slack, worst corner
     - external delay met, max and min
   * - ``adc_data``
     - 5.5 and 2.0 ns
     - +7.424 ns
     - +0.190 ns (ss)
     - 12.924 and 1.810 ns
   * - ``dec_data``, ``dec_valid``
     - 4.8 and 0.0 ns
     - +2.356 ns
     - +0.317 ns (ff)
     - 7.156 and -0.317 ns
   * - ``dec_ready``
     - 4.8 and 0.0 ns
     - +5.164 ns
     - +0.499 ns (ff)
     - 9.964 and -0.499 ns
   * - ``out_ready``
     - 6.6 and 0.0 ns
     - +0.731 ns
     - +0.269 ns (ff)
     - 7.331 and -0.269 ns
   * - ``out_data``, ``out_valid``
     - 6.6 and 0.0 ns
     - +3.156 ns
     - +0.292 ns (ff)
     - 9.756 and -0.292 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - 8.0 and 0.0 ns
     - +9.569 ns
     - +0.083 ns (ff)
     - 17.569 and -0.083 ns
   * - ``reg_ack``, ``reg_rdata``
     - 8.0 and 0.0 ns
     - +9.665 ns
     - +0.327 ns (ff)
     - 17.665 and -0.327 ns
   * - ``scan_in[12:0]``
     - 4.8 and 0.0 ns
     - +3.226 ns
     - +0.321 ns (ff)
     - 8.026 and -0.321 ns
   * - ``scan_out[12:0]``
     - 4.8 and 0.0 ns
     - +3.657 ns
     - +0.314 ns (ff)
     - 8.457 and -0.314 ns
   * - ``scan_in[13]``
     - 5.333 and 0.0 ns
     - +3.176 ns
     - +1.173 ns (ff)
     - 8.509 and -1.173 ns
   * - ``scan_out[13]``
     - 5.333 and 0.0 ns
     - +3.178 ns
     - +1.279 ns (ff)
     - 8.511 and -1.279 ns
   * - ``scan_in[14]``
     - 8.0 and 0.0 ns
     - +10.152 ns
     - +0.112 ns (ff)
     - 18.152 and -0.112 ns
   * - ``scan_out[14]``
     - 8.0 and 0.0 ns
     - +10.029 ns
     - +0.317 ns (ff)
     - 18.029 and -0.317 ns
   * - reset pins, func
     - 12.0 ns maximum delay
     - +9.030 ns
     - not checked
     -
   * - reset pins, capture (through the synchronizer bypass)
     - 12.0 ns maximum delay
     - +7.382 ns
     - not checked
     -

The sign-off lists the worst path of each endpoint only, so an input appears where it starts that path. Every bit of every group above appears in setup. In hold ``dec_data`` appears on 2 of its 57 bits. The others end at registers whose worst hold path starts elsewhere, so their hold slack is at least that of the mode, +0.025 ns at ff.

.. list-table:: Port timing in shift, sign-off of the top in run eco-9 (budget 16.0 ns and 0.0 ns each way)
   :header-rows: 1

   * - ports
     - setup slack at ss
     - hold slack, worst corner
   * - ``scan_in[12:0]``
     - +19.246 ns
     - +0.358 ns (ff)
   * - ``scan_out[12:0]``
     - +19.643 ns
     - +0.305 ns (ff)
   * - ``scan_in[13]``
     - +18.476 ns
     - +1.222 ns (ff)
   * - ``scan_out[13]``
     - +18.400 ns
     - +1.271 ns (ff)
   * - ``scan_in[14]``
     - +21.610 ns
     - +0.131 ns (ff)
   * - ``scan_out[14]``
     - +21.429 ns
     - +0.317 ns (ff)
   * - ``scan_in[15]``
     - +19.610 ns
     - +0.683 ns (ff)
   * - ``scan_out[15]``
     - +16.869 ns
     - +1.779 ns (ff)
   * - functional ports
     - at least +18.375 ns (``dec_data``)
     - at least +0.103 ns (``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ff)

The flat run takes the mean over the registers of all three levels. The partitions' registers arrive earlier than the top's, so its ``core_clk`` budgets count from an earlier edge, and ``out_ready`` reads hold misses there that the sign-off of the top does not show.

.. list-table:: Flat timing on the final netlists of all three levels, run eco-9
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - func and capture, ss
     - +0.178 ns
     - +0.191 ns
   * - func and capture, ff
     - +3.618 ns
     - +0.025 ns
   * - shift, ss
     - +1.039 ns
     - +0.384 ns
   * - shift, ff
     - +7.939 ns
     - +0.025 ns

No endpoint fails in any mode. The ``out_ready`` paths into ``u_predictor/u_stream_output``, which read a hold miss of 0.254 ns in eco-5's flat run, are not among the ten worst ``core_clk`` hold endpoints at ff in eco-9, whose tenth reads +0.10 ns. An input that keeps the budget's minimum of 0.0 ns from the sign-off's edge therefore meets both readings.

No pin of the top is over the 0.75 ns slew limit at ss with 20 fF on every output in eco-9. The worst pin is an SRAM write-mask input at 0.388 ns. A chip load above 20 fF on an output adds to its slew, so the chip should keep the tester's wire on the ``scan_out`` pins short or buffer them near the pins.

Resets
------

The three resets are active low and asynchronous at the pins. Each is asserted at once in its own domain and released through a two-flop synchronizer there, and it reaches every other domain that it shares a crossing with through a synchronizer of that domain. The block defines what a reset of one domain alone does (Specification, Resets), so the chip may assert and release the resets in any order and at any time. Each reset must stay low for at least its minimum length with every clock that it must clear running. The lengths cover the 12.0 ns crossing bound and four cycles of the slowest clock that the reset clears, rounded up to whole cycles of its own clock (Top level, Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - slowest clock cleared
     - minimum length
   * - ``adc_rst_n``
     - ``core_clk``
     - 5 ``adc_clk`` cycles, 66.7 ns
   * - ``core_rst_n``
     - ``reg_clk``
     - 8 ``core_clk`` cycles, 96.0 ns
   * - ``reg_rst_n``
     - ``core_clk``
     - 3 ``reg_clk`` cycles, 60.0 ns

The other domains see an assertion late by up to the crossing bound and three of their own cycles. After release each domain leaves reset two of its own edges after its pin. After ``core_rst_n`` or ``adc_rst_n`` ends, the core side sends the impulse detector its settings again, and captured samples are dropped without a status bit until they arrive. After ``reg_rst_n`` or ``core_rst_n`` ends, ``reg_ack`` stays low until both domains are out of reset, and a request still high then is carried out once more. A host should therefore raise no request before both resets have ended, and should read ``STATUS`` and write the tables and settings again after any reset of the core domain.

.. list-table:: Four-state run on the routed netlists of all three levels, run eco-9
   :header-rows: 1

   * - item
     - figure
   * - resets asserted together at 1 ns, released after
     - ``adc_rst_n`` 66.9 ns, ``reg_rst_n`` 60.2 ns, ``core_rst_n`` 96.2 ns
   * - unknown values on ``out_valid``, ``dec_ready``, ``reg_ack``, ``reg_rdata`` and the partitions' control outputs
     - 0 of 666 samples each on ``core_clk``, 0 of 399 on ``reg_clk``
   * - output transfers
     - 143, none with unknown data

In ``test_mode`` the synchronizers are bypassed and the reset pins act on the flops directly. The rules for the resets in test are given in Clock control and scan (Resets and clock gates in test mode). After a test session each reset is held low for its minimum length with ``test_mode`` low.

Test ports
----------

The test ports are ``test_mode``, ``scan_en``, ``scan_clk``, ``scan_in[15:0]`` and ``scan_out[15:0]``, all on the east edge. Chains, their lengths and clock trees, the clock-control chain and the order of the test controls are given in Clock control and scan. In functional use the chip holds ``test_mode``, ``scan_en`` and ``scan_clk`` low. ``scan_in`` may then be tied to either level, and ``scan_out`` may be left open.

Supply
------

The block's supplies are ``VPWR`` and ``VGND``, and the SRAMs' ``vccd1`` and ``vssd1`` are joined to them inside. Horizontal met5 straps, 1.6 um wide, cross the whole block, and their ends on the west and east edges are its only supply pins. The chip's supply ring must meet every strap end. The drop analysis feeds the block at exactly these points, which ``scripts/power_sources.sh`` writes into the sign-off configuration from the top's floorplan database.

.. list-table:: Feed points
   :header-rows: 1

   * - net
     - layer
     - x (um)
     - y (um)
     - points
   * - ``VPWR``
     - met5
     - 0.80 and 2,875.12
     - 27.2 k for k = 1 to 75 (27.20 to 2,040.00)
     - 150
   * - ``VGND``
     - met5
     - 0.80 and 2,875.12
     - 13.6 + 27.2 k for k = 0 to 74 (13.60 to 2,026.40)
     - 150

Static drop is at most 3% of the supply from the strap ends to any cell, shared as 2.0% in ``nbis`` itself and 1.0% in each partition, because the drops of the levels add. The drop of the chip's ring and bumps up to the strap ends comes on top, and the chip's own budget must leave the block its 3%.

.. list-table:: Static drop at 1.80 V with the power of the bench workload, sign-off runs of eco-7 (partitions) and eco-9 (top)
   :header-rows: 1

   * - level
     - share
     - measured
     - worst place
     - power in the analysis
   * - ``nbis``
     - 2.0%, 36 mV
     - 0.291%, 5.24 mV
     - a clock trunk buffer at the centre of the block, near (1,307.8, 1,131.5) um on ``VGND`` and (1,307.8, 1,128.8) um on ``VPWR``
     - 135.2 mW, the partitions included
   * - ``detect``
     - 1.0%, 18 mV
     - 0.041%, 0.736 mV
     -
     - 52.3 mW
   * - ``excise``
     - 1.0%, 18 mV
     - 0.044%, 0.799 mV
     -
     - 43.2 mW
   * - block, top and worst partition added
     - 3.0%, 54 mV
     - at most 0.336%
     -
     -

Estimates
---------

.. list-table::
   :header-rows: 1

   * - figures
     - rest on
   * - every slack on a path from or to an SRAM pin, in both the sign-off and the flat runs
     - the SRAMs' typical-only Liberty, used at all corners with 10% derates either way
   * - static drop and power
     - the SRAMs' typical-only power model, with the specification's 5 mW added to each SRAM (9.6 mW for each 512x32 macro in the analyses of the top and of ``excise``)
   * - port slacks, mean arrivals and reference registers of the top's sign-off
     - the partitions as their Liberty and LEF abstracts, one corner a session, so that their registers are left out of the means
   * - any figure read from the hand-off Liberty of ``nbis``
     - flat timing at the model's load points and ideal input edges, the SRAMs' typical-only models, and one parasitic network for each net that crosses a partition's edge (Hand-off views, Netlists and SPEF)

The flat timing and the clock report read the partitions as their routed netlists with their own parasitics, and so do not rest on abstracts.

Not run
-------

* The top is not signed off. Its sign-off is open on its mutant bar and its record (eco-9, release 1.1 and 1.2, eco-11), and in eco-12 and eco-14 also on the shift budget of ``scan_en``, which the specification's limits count from the mean arrival of ``scan_clk`` at its registers (Constraints, Clocks). ``detect`` and ``excise`` are signed off. The views described here were written by the present ``scripts/hand_off_views.sh`` from the same databases (run record views-eco9), not yet from a clean-checkout run.
* The flat clock report gives arrivals at ss only. At tt and ff only the means of the top's own registers are known.
* The flat timing ran at ss and ff, not at tt.
* Gate-level simulation with back-annotated delays covers the OCCs only (Clock control and scan), 172 trials at ss and at ff on the routed tops of eco-7, eco-8, eco-9, eco-12 and eco-14 (it failed 36 trials at each corner on eco-11, before the shift constraints checked the clock muxes' selects).
* ``test_mode`` is held constant in every sign-off mode, and ``scan_en`` is too except on its path to the clock-control logic in the top's shift mode (Constraints, Clocks), so their trees are timed to the scan flops only against the flow's 12 ns bound, by ``sta/test_controls.tcl``. In eco-9, flat at ss with max RC, ``scan_en`` reaches its latest load at 7.791 ns and ``test_mode`` at 11.620 ns, so both meet that bound and the 18 ns that the shift entry leaves before the next ``scan_clk`` edge (Clock control and scan).
* Current density on the supply nets is not judged, only the static drop.
* The four-state run covers the three resets asserted and released together. A reset of one domain alone was not simulated at gate level.
* The OCC and test-mode runs, and what they leave out, are listed in Clock control and scan (Results).

What the chip provides
----------------------

* ``core_clk``, ``adc_clk`` and ``reg_clk`` at the periods above, free of glitches, balanced against the arrivals inside the block, and ``scan_clk`` from the tester.
* Port timing within the budgets above, counted from the edges named above, drivers no stronger than ``buf_4``, and loads of at most 20 fF.
* Each reset low for at least its minimum length with the clocks that it clears running.
* ``test_mode``, ``scan_en`` and ``scan_clk`` low in functional use.
* A supply ring on the west and east edges that meets every met5 strap end, and no routing over the block.
