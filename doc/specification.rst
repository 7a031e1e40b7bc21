Specification
=============

Cittadella-NBIS is the narrowband interference suppressor of a power-line modem's receive chain. It removes amateur and broadcast carriers from the 1.8 to 30 MHz band before the modem FFT, and it rebuilds samples that an impulse detector has marked. It is built on sky130 with the ``sky130_fd_sc_hd`` cells and the kit's ``sky130_sram_macros``, for 83.33 MHz at the slow corner (ss, 1.60 V, 100 C). What is seen at the ports and registers is given in Interface.

Data flow
---------

ADC words of 12 bits arrive at 75 MS/s, one in every ``adc_clk`` cycle, and are captured at the southwest corner. The impulse detector in the ``adc_clk`` domain flags each sample that lies further than ``IMPULSE_THRESHOLD`` from a running mean and stretches the flag by ``IMPULSE_GUARD`` samples. Sample and flag (13 bits) cross to ``core_clk`` through a 16-entry asynchronous FIFO with Gray-coded pointers.

In the core domain every sample goes to two consumers in the same cycle. The detection engine (``detect``) takes a 512-sample frame every ``FRAME_STRIDE`` samples, computes its real FFT in block floating point, averages the bin powers and lists the local maxima above their thresholds. The excision unit (``excise``) assigns one canceller to each listed carrier and subtracts the estimates of all active cancellers from every sample. The residual enters the predictor's 2,048-sample delay line, where flagged bursts are replaced by linear interpolation between the good samples on either side, and leaves on the output stream ``OUTPUT_DELAY`` samples later.

The demapper returns its soft decisions on the decision stream. For each decision on a tone near a carrier, the refinement unit in ``excise`` weights the tone error by the leakage kernel and accumulates one complex correction per canceller. After the last decision of a symbol it turns each sum by the conjugate of the NCO phase that the canceller had at the start of that symbol's FFT window, and adds it to the canceller's weights.

The core pipeline accepts one sample in every core cycle (83.33 MS/s of capacity against 75 MS/s of input), so it never stalls the FIFO. A symbol is 3,072 samples (40.96 us, 3,413 core cycles).

Levels and units
----------------

The design has three levels. ``detect`` and ``excise`` are hardened partitions, and the top ``nbis`` instantiates each of them once, with no parameter override. The cell counts below are estimates at 12.6 um2 a placed cell (taps included), and the first synthesis replaces them.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - function
     - estimated cells
   * - ``nbis``
     - ADC front end
     - capture registers, impulse detector, its copy of the settings
     - 6,000 for the level
   * -
     - sample FIFO
     - 16 entries of 13 bits, Gray pointers, emptied on either reset
     -
   * -
     - predictor
     - delay-line control, burst queue of four, sequential step divider, interpolator
     -
   * -
     - output stream
     - output registers, driven by ``out_ready`` in the same cycle
     -
   * -
     - decision port
     - port registers for ``dec_*``
     -
   * -
     - register block
     - ``reg_clk`` handshake side at the east edge, core-side register file between the partitions
     -
   * -
     - clock and reset control
     - two OCCs, ``reg_clk`` test mux, reset synchronizers
     -
   * - ``detect``
     - detection engine
     - frame collector with window, 256-point complex FFT on one radix-2 butterfly with real-input split, block floating point, power, averaging, marking, jammer list, its registers
     - 10,000
   * - ``excise``
     - excision unit
     - canceller allocator, residual adder tree, refinement unit with two kernel lanes, its registers
     - 11,000 (the refinement about 9,000 of it)
   * -
     - canceller
     - 32-bit NCO, two quarter-wave sine tables of 256 entries (about 800 cells each), two 16 x 16 multipliers, sign-data LMS weight and frequency updates, four-entry phase history
     - 4,000 each

``NUM_CANCELLERS`` in the package sets the number of cancellers, 3 or 4. At five or six a decision near every canceller takes three passes, the decisions behind it wait, and the refinement latency passes 16 cycles, so ``excise`` stops the elaboration at any other value. The number is chosen after the first synthesis of all levels so that the placed total, standard cells of all levels without taps, fill and decap, comes nearest 38,000. The estimates give 39,000 cells at three cancellers and 43,000 at four. The package holds 4 until then. The first synthesis of the partitions (Yosys without ABC) counted far more: 36,046 cells in ``detect`` and 94,643 in ``excise`` at four cancellers, of which each canceller takes about 11,000 (3,360 of its own and 7,640 in its estimate multipliers) and each of the four lane multipliers of the refinement about 5,400. Those counts stood against the first size setting of each level (20,000 for ``detect`` and 54,000 for ``excise``), and the floorplan below shows what they do to the outline.

The planned size is corrected from the first synthesis at ``NUM_CANCELLERS`` = 3, the smallest setting: about 36,000 cells in ``detect``, 81,000 in ``excise`` and 7,500 in the top's own logic. Most of the count is in the multipliers and adders, mapped into small cells because that mapping is the one that closes 12.0 ns at ss (run record synthesis-mapping). The cell settings of the levels are twice these figures (72,000 for ``detect`` and 162,000 for ``excise``), and the top keeps 12,000. The kickoff's estimate of 38,000 placed cells stands beside the measured count in the README.

Memories
--------

All seven memories are the kit's dual-port macros, behind the wrappers ``sram_256x32`` and ``sram_512x32``. Port 0 reads and writes, and port 1 only reads. Read data is valid about 0.4 ns after the falling edge of the macro clock, and each wrapper registers it at the next rising edge with no logic in between. Each macro is clocked from the same clock-tree branch as its capture registers.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - level
     - contents
     - port 0
     - port 1
   * - operand bank 0, 1
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``detect``
     - FFT operands, two frame halves
     - butterfly and collector writes
     - butterfly and split reads
   * - window
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``detect``
     - 512 coefficients of 16 bits, two a word
     - register port
     - collector reads
   * - spectrum
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``detect``
     - averaged power (bits 31:16) and threshold (15:0) of 256 bins
     - averaging writes, register port
     - averaging reads
   * - kernel
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``excise``
     - leakage kernel, 16 + 16 bits complex
     - register port, second lane reads
     - first lane reads
   * - delay line 0, 1
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``nbis``
     - 2,048 residual samples of 16 bits, two a word
     - writes
     - reads

An operand word ``a`` (0 to 255) is stored in bank ``^a`` (the XOR of all eight address bits) at location ``{h, a[7:1]}``, where ``h`` is the frame half. Any two addresses that differ in one bit lie in different banks, so every radix-2 butterfly of every stage reads one word from each bank on port 1 and writes one word to each on port 0. The real-input split reads ``Z[k]`` and ``Z[256 - k]`` in two consecutive cycles, one word a cycle, which is also the rate at which the averaging pass takes bins, so the 42 pairs of 127 that share a bank cost nothing extra. The two frame halves (locations 0 to 127 and 128 to 255 of each bank) are the frame ping-pong. The collector and the butterfly share port 0 of the banks but never meet, because the engine finishes within 1,380 cycles of the last write of a frame and the next frame's first write comes at least 2,048 - 512 = 1,536 samples later.

The outcome where a register access and an engine meet on one macro is given in Interface (Table access).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
     - root
   * - ``core_clk``
     - modem PLL, southwest pin
     - 12.000 ns
     - FIFO read side, ``detect``, ``excise``, predictor, output and decision ports, core-side register file
     - OCC at the southwest corner
   * - ``adc_clk``
     - AFE, southwest pin
     - 13.333 ns
     - ADC capture, impulse detector, FIFO write side
     - OCC at the southwest corner
   * - ``reg_clk``
     - host, east pin
     - 20.000 ns
     - register port handshake side
     - test mux at the east edge
   * - ``scan_clk``
     - tester, east pin
     - 40.000 ns
     - every chain in shift, the clock-control chain
     - through each OCC and the ``reg_clk`` mux, and directly to the clock-control chain

The three functional clocks are mutually asynchronous. A generated clock is named after its master with a suffix (``core_clk_occ``, ``scan_clk_core``), so that a limit naming ``core_clk*`` or ``scan_clk*`` reaches it.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - ``core_clk``, ``adc_clk``, ``reg_clk``
   * - shift
     - 1
     - 1
     - ``scan_clk`` only
   * - capture
     - 1
     - 0
     - ``core_clk`` and ``adc_clk`` through their OCCs, ``reg_clk`` direct, ``scan_clk`` stopped

Every mode's constraints define every clock that reaches a register, or hold its pin constant with a written reason. ``scan_clk`` is held low in func and capture, so the clock-control chain keeps its value. In shift, ``scan_clk`` gets a generated clock at each OCC output and at the ``reg_clk`` mux, and the scan ports of each chain are timed against the clock of their own tree, because the trees differ by about 3 ns (see Clock plan).

The functional crossings are the sample FIFO (Gray pointers through two-flop synchronizers, words qualified by them), the register port (four-phase request and acknowledge, two-flop synchronized both ways, address and data held), the impulse detector's settings (core to adc, a qualified handshake) and the reset synchronizers. Each is bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, at most 12.0 ns. In capture only one fast clock pulses in a pattern, so the capture constraints cut the synchronous checks between domains with that written reason and keep the same bounds.

On-chip clock control
~~~~~~~~~~~~~~~~~~~~~

Each fast clock has one OCC beside its pin at the southwest corner. In func it passes its clock, in shift it passes ``scan_clk``, and in capture it gives exactly N pulses of its fast clock after ``scan_en`` falls (N from 0 to 4, 0 meaning none), synchronized into that clock. N is a 3-bit register on the clock-control chain, which runs from ``scan_in[15]`` through the core OCC to the adc OCC and is clocked by ``scan_clk`` directly. A value above 4 gives four pulses. ATPG enables one fast clock in each pattern and sets the other OCC to 0. The select between ``scan_clk`` and the fast clock changes only while both are low, so no high or low phase is shorter than 45% of its period. The OCC's counter and synchronizer flops are not on a chain.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every functional flop is a scan flop. There are 16 chains (see Interface, Scan and test). A chain holds at most 1,000 flops, never mixes clock domains, starts and ends inside one level and never ends on a synchronizer's first stage. Lockup latches stand wherever a chain crosses from one clock tree to another. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the ``clock_gate`` wrapper with the test enable on ``scan_en``. At the top, ``scan_en`` reaches its 1,841 loads through a tree that the placement stage builds by position ahead of the repair, with a ``buf_8`` for about 40 loads and six ``buf_16`` branches over those, so that it meets the flow's 12 ns bound on the test controls. They stand at each canceller (a disabled canceller is gated), the FFT engine, the refinement unit, the predictor's interpolator and the register file's request, answer and configuration registers.

Resets
------

``core_rst_n``, ``adc_rst_n`` and ``reg_rst_n`` are active low. Each is asserted asynchronously in its own domain and released through a two-flop synchronizer there. In ``test_mode`` the synchronizers are bypassed so that the pins control the flops directly.

A reset of one domain alone leaves the other domains consistent. Each reset is also synchronized into every domain it shares a crossing with (``adc_rst_n`` into ``core_clk`` and ``core_rst_n`` into ``adc_clk`` for the FIFO and the settings, ``reg_rst_n`` into ``core_clk`` and ``core_rst_n`` into ``reg_clk`` for the register port). In the other domain both assertion and release pass the synchronizer, and the result clears the crossing logic synchronously, so no flop that feeds running logic is cleared asynchronously from a foreign clock. Held address and data registers of the crossings have no reset. These synchronizers are listed as reset crossings.

The consequences at the ports are these. The FIFO is emptied on both sides when either side resets. The register port never acknowledges while the reg or the core domain is in reset. The settings handshake is reset on both sides by either reset, the core side sends every setting again after release, and the ADC front end writes nothing into the FIFO until the settings have arrived. No port accepts a transfer while the logic behind it is in reset. The minimum length of each reset is derived in the top-level specification (Resets), from the slowest clock and the longest handshake that it must clear.

Floorplan
---------

Die and core
~~~~~~~~~~~~

Utilization is all standard cells of all levels with taps, plus the seven SRAMs, over the top's core area. It is 45% with a width to height of 1.4, and the outline is fixed at RTL freeze from the synthesized cell area. Coordinates in this section are die coordinates of the level named, in um from its southwest corner.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - SRAM area
     - 4 x 479.78 x 397.5 + 3 x 683.1 x 416.54 um2
     - 1,616,466 um2
   * - cell area
     - 38,000 x 12.6 um2
     - 478,800 um2
   * - core area at 45%
     - (1,616,466 + 478,800) / 0.45
     - 4,656,146 um2
   * - core outline at 1.4:1
     - width sqrt(4,656,146 x 1.4) = 2,553, height 2,553 / 1.4 = 1,824, rounded to whole rows of 2.72 um
     - 2,550 x 1,818.24 um (668 rows, 4,636,512 um2, 45.2%, 1.40:1)
   * - die
     - core plus 10.12 um at the west and east and 10.88 um at the south and north for the pins
     - 2,570.24 x 1,840 um, core from (10.12, 10.88) to (2,560.12, 1,829.12)

The cell area above is the 38,000-cell target at an estimated 12.6 um2 a cell, and this core is the one of the flow until RTL freeze. The outline from the first synthesis follows under Regions.

Macro margins
~~~~~~~~~~~~~

Every edge of both macros carries pins. Port 0 has ``din0``, ``dout0``, ``wmask0`` and part of ``addr0`` on the bottom edge and ``addr0``, ``csb0`` and ``web0`` on the left (``clk0`` on the bottom of the 1 KB macro and on the left of the 2 KB macro). Port 1 has ``dout1``, ``clk1`` and part of ``addr1`` on the top edge and ``addr1`` and ``csb1`` on the right, and two to four bits of ``addr1`` stand on the bottom edge. A macro flush with a core edge would lose the pins of that edge, so every macro keeps a margin on all four sides.

.. list-table::
   :header-rows: 1

   * - margin
     - value
     - reason
   * - macro to a core edge, to another macro, to a partition
     - at least 60 um
     - holds the 40 um routing channel that a pin edge facing away from its logic needs, since a 32-bit bus run round a macro (500 to 650 um) loads a ``dout`` pin with 75 to 140 fF against its 27.6 fF limit
   * - channel between two stacked macros
     - soft placement blockage
     - kept for the two pin edges that face each other
   * - placement keep-out
     - 10 um round every macro
     - rows stop short of the pins and the supply ring
   * - SRAM origin
     - x on the 0.46 um site grid, top edge 0.8 um above a multiple of 6.9 um
     - pin access on the routing tracks
   * - partition origin
     - x on the 0.92 um met4 pitch, y on the 27.2 um met5 strap pitch
     - the partition's straps and pin tracks coincide with the top's
   * - ``excise`` to the delay-line column
     - 60 um east of the column's macros
     - the delay lines' port 1 control pins face east

Snapping to the 6.9 um grid moves a macro toward the core centre, so an outline leaves about 14 um more than the sum of its margins between two macro rows.

Regions of ``nbis``
~~~~~~~~~~~~~~~~~~~

The delay-line column stands in the northwest, the southwest corner holds the clock and ADC entry, and the two partitions stack east of the column with ``detect`` below and ``excise`` above. The arithmetic is the same for every outline:

* The column starts 60 um inside the west core edge at x = 70.38 (site grid), so its east edge is 70.38 + 683.1 = 753.48, and the partitions start at 753.48 + 60 = 813.48, rounded up to 814.2 on the 0.92 um pitch. They end 60 um inside the east core edge.
* ``detect`` holds two macro rows: 60 + 397.5 + 60 + 397.5 + 60 = 975 um, plus about 14 um for snapping and its 5.44 um pin margins, about 1,000 um. Its origin is the first strap-pitch multiple at least 60 um above the core edge (3 x 27.2 = 81.6).
* ``excise`` starts at the first strap-pitch multiple at least 60 um above ``detect`` and ends at least 60 um below the north core edge. The kernel takes 60 + 416.54 um at its north edge.
* The heights of both partitions therefore add up to at most the core height less 3 x 60 um and up to 27.2 um of strap-pitch rounding.

The outlines of the partitions were sized from their first synthesis so that the placed cells fill about 62% of the area that the macros and their halos leave free: ``detect`` 1,284.78 x 1,000.96 um and ``excise`` 1,400.24 x 976.48 um. Stacked, they need 60 + 1,000.96 + 60 + 976.48 + 60 = 2,157.4 um of core height, and side by side 2,685 um of width east of the column, so neither fits the 2,550 x 1,818.24 um core. The core is therefore derived again from the synthesized area:

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - cell area, first synthesis
     - 216,326 + 524,332 um2 in the partitions, 75,600 um2 estimated for the top
     - 816,258 um2
   * - core area at 45%
     - (816,258 + 1,616,466) / 0.45
     - 5,406,052 um2
   * - core outline at 1.4:1
     - width sqrt(5,406,052 x 1.4) = 2,751, height 1,965, rounded to whole rows and sites
     - 2,751.26 x 1,966.56 um (723 rows, 45.0%, 1.40:1)
   * - die
     - core plus the same pin margins
     - 2,771.5 x 1,988.32 um
   * - width east of the column
     - 2,761.38 - 60 - 814.2
     - 1,887.18 um
   * - ``excise`` height
     - from 43 x 27.2 = 1,169.6 to at most 1,917.44, 270 rows of core plus margins
     - 745.28 um
   * - ``excise`` outline
     - the full width east of the column, 1,886.92 x 745.28 um2 = 1,406,284 um2, against 1,367,330 um2 sized from synthesis
     - 1,886.92 x 745.28 um

``excise`` keeps its area and turns flatter, which leaves 734.4 - 60 - 416.54 = 258 um of logic below the kernel and 1,070,715 um2 free of macros and halos (1,034,480 um2 in the outline sized from synthesis).

.. list-table:: Regions in the outline from the first synthesis
   :header-rows: 1

   * - region
     - x
     - y
     - contents
   * - delay-line column
     - 70.4 to 753.5
     - about 1,013 to 1,912
     - delay line 0 below, delay line 1 above, 60 um apart and 60 um from the west and north core edges
   * - southwest front end
     - 10 to 410
     - 11 to 411
     - clock and ADC pins, both OCCs, ADC front end, FIFO, reset synchronizers
   * - predictor
     - 10 to 814
     - 411 to 953, and beside the column
     - predictor logic, delay-line capture registers, output registers toward the north edge
   * - ``detect``
     - 1,415.9 to 2,700.7
     - 81.6 to 1,082.6
     - partition, 1,284.78 x 1,000.96 um
   * - register file channel
     - 814.2 to 2,701.4
     - 1,082.6 to 1,169.6
     - core-side register file, ``core_clk`` trunk, ``jam_*`` and ``cfg_*`` buses
   * - ``excise``
     - 814.2 to 2,701.1
     - 1,169.6 to 1,914.9
     - partition, 1,886.92 x 745.28 um
   * - north strip
     - 814.2 to 2,701.4
     - 1,914.9 to 1,977.4
     - decision port registers
   * - east strip
     - 2,701.4 to 2,761.4
     - 10.9 to 1,977.4
     - ``reg_clk`` test mux and handshake side, register and scan pins

The region west of ``detect`` and south of the column (814 to 1,416 by 82 to 1,083) is free for the top's own logic and the trunk. The top's own cells and the two delay lines (644,677 um2 at the estimate) fill 23.7% of what the partitions leave.

At 45% and 1.4:1 of their own, ``detect`` and ``excise`` would not stand together beside the delay-line column in any of these cores, so each partition takes its height from its macro rows and the space left, and its width from the space east of the column.

Macro placement
~~~~~~~~~~~~~~~

Each macro turns port 1 (its read lanes) toward the logic that reads it or toward the channel it shares with its stacked neighbour. Each instance holds the macro as ``u_macro`` in its wrapper.

.. list-table::
   :header-rows: 1

   * - memory
     - instance
     - place
     - orientation
     - port 1 data faces
   * - operand bank 0
     - ``u_detect.u_operand0``
     - southwest, 60 um from the core edges
     - R0
     - north, the channel to operand bank 1
   * - operand bank 1
     - ``u_detect.u_operand1``
     - northwest
     - MX
     - south, the same channel
   * - window
     - ``u_detect.u_window``
     - southeast
     - MY
     - north, the channel to the spectrum
   * - spectrum
     - ``u_detect.u_spectrum``
     - northeast
     - R180
     - south, the same channel
   * - kernel
     - ``u_excise.u_kernel``
     - centred, 60 um below the north core edge
     - MX
     - south, to the refinement lanes
   * - delay line 0
     - ``u_predictor.u_line0``
     - lower macro of the column
     - R0
     - north, the channel between the delay lines
   * - delay line 1
     - ``u_predictor.u_line1``
     - upper macro of the column
     - MX
     - south, the same channel

In ``detect`` the port 1 control pins of every macro face the logic column between the two macro columns (about 595 um wide), and port 0 faces the partition edge across its 60 um margin. Both delay lines read into the channel between them, and their port 1 control pins face east to the predictor. The channel, 66 um high, has cell rows for the read nets' buffers, except within 15 um of ``u_line0``'s read edge over the macro's width: the macro's obstructions reach into the global-route row that holds those read pins and leave it only the tracks beside each pin to leave upward, so the next global-route row holds no cell and each read net has a free row to reach its buffer.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - side
   * - ``nbis``
     - ``core_clk``, ``adc_clk``, ``core_rst_n``, ``adc_rst_n``
     - west edge, within 400 um of the southwest corner
   * -
     - ``adc_data``
     - south edge, within 400 um of the southwest corner
   * -
     - ``out_*``, ``dec_*``
     - north
   * -
     - ``reg_*``, ``scan_*``, ``test_mode``
     - east
   * - ``detect``
     - ``core_clk``, ``core_rst_n``, ``smp_*``, test ports
     - west
   * -
     - ``cfg_*``, ``jam_*``
     - north, west half
   * - ``excise``
     - ``core_clk``, ``core_rst_n``, ``res_*``, test ports
     - west, south half
   * -
     - ``smp_*``, ``cfg_*``, ``refine_done``
     - south, west half
   * -
     - ``jam_*``
     - south, east half
   * -
     - ``dcs_*``
     - north

Pins are placed by script from these sides.

Antennas
~~~~~~~~

The antenna rule is the technology LEF's. On each metal, the side area of the conductor that a gate reaches through that metal and the layers below it, divided by the gate area, may be at most 400 (75 on li1) when no diffusion is joined. With a driver or a diode joined, the limit follows the LEF's piecewise-linear curve in the diffusion area (2,609 at 0.0225 um2, about 2,770 for one ``sky130_fd_sc_hd__diode_2``). A driver or diode counts only on the metals at or above the one that joins it.

The flow's checker sees a macro only through its LEF, and neither the SRAMs' LEFs in the kit nor the partitions' abstracts carry antenna values. The flow and sign-off therefore read run-time copies in which every input pin has a gate area of 0.06 um2 (``scripts/make_platform.sh`` for the SRAMs, ``scripts/abstract_views.sh`` for the partitions), and ``repair_antennas`` (layer jumpers and diodes) runs after global route and again after detailed route at every level.

A partition's outputs need more than that. The top sees neither the partition's wiring from the driver to the pin nor the metal at which the driver joins it, and the partitions' routers leave stretches of met2 and met3 on the pin's side that reach the driver only through met4 (in run eco-13, up to 1,148 um2 of side area on ``detect``'s ``scan_out[1]`` and 368 um2 on its ``cfg_rdata[13]``). At its abstract stage each partition lists these stretches by pin and layer (``scripts/pin_metal.py``). Before global route, every gate at the top that a partition output drives gets enough ``sky130_fd_sc_hd__diode_2`` cells beside it for the limit with a diode joined to cover that metal over the gate's area with a margin of 1.3, and where the load is the other partition, the diodes stand at its pin (``ANTENNA_PORT_n``, ``flow/scripts/pre_global_route_top.tcl``). A load that would need more than eight diodes is driven instead by a ``sky130_fd_sc_hd__buf_16`` at the partition's pin, whose input of 1.485 um2 carries the metal with its own diodes (``ANTENNA_BUFFER_n``). The buffers are kept from the later repairs (do-not-touch) once their supplies are joined, and the step fails on any of its cells with a supply pin left open.

The merged GDS of each level is checked by ``make antenna-gds-LEVEL`` (``scripts/antenna_gds.sh``), which measures every gate against these limits with the cells', SRAMs' and partitions' own layout included.

RTL freeze and die size
~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen. The last changes before freeze came from the placed and clock-tree runs: a copy of the split's square flag for each butterfly operand (the worst placed path of ``detect``, run detect-place-3), and a retiming flop for ``core_rst_n`` in each partition (recovery and removal misses on the release in excise-cts-1). Later RTL changes need a reason from a report, a review finding or a failing test.

The outline is sized for 45% utilization at 1.4:1. After the clock trees of all three levels (run records flat-timing and excise-cts-1) the standard cells come to 923,607 um2 (``detect`` 280,281, ``excise`` 522,426, top 120,900), the taps to 65,359 um2 and the seven SRAMs to 1,616,465 um2, 2,605,431 um2 in all. At 45% this asks for 5,789,847 um2 of core, or 2,847 x 2,034 um at 1.4:1. The top's core of 2,855.68 x 2,040.00 um (5,825,587 um2, aspect 1.400) is that size rounded to the strap pitch and the partition grid, and holds the cells at 44.7%. The frozen die is 2,875.92 x 2,061.76 um (aspect 1.395). ``excise`` keeps its outline of 1,588.84 x 799.68 um. ``detect`` did not route at 1,451.76 x 1,000.96 um (run records detect-route-1 and detect-route-2) and is widened to 1,571.36 x 1,000.96 um, which routed globally with no overflow (detect-grt-3). It grows into the free area west of it, inside the same die.

Clock plan
----------

``core_clk`` leaves its OCC at the southwest corner on a designed trunk of ``sky130_fd_sc_hd__clkinv_16`` repeaters at about 400 um, with double width and spacing on met3 and met4. The trunk has a branch to each partition's clock pin, one to the top's own registers and two to the decision port's register groups. The partitions' branches run north in the column between the delay lines and the partitions and then east along the channel between ``detect`` and ``excise``, whose clock pins stand at the middle of the edges that face that channel, ``detect`` directly below ``excise``.

Each level has one tree from its clock pin or trunk tap. Every register group of at most 16 clock pins within 150 um has a leaf driver of its own, a ``clkbuf_16``, fed from a copy of the group's functional clock gate (sharing the gate's enable and test enable) where the group is gated. At the top the registers under the trunk's taps get leaf drivers in the same way. The tree builder works only from the pin or tap to these leaf drivers and the SRAM clock pins. Before the leaves are balanced, a tree net of the top whose loads see more than 0.25 ns of slew at ss on placement parasitics is halved at the median of its loads along its longer side, in up to three rounds, since the clock-pin slew limit of 150 ps at tt corresponds to about 0.25 ns at ss. After the tree, every leaf driver and SRAM clock pin whose registers arrive early is delayed by clock buffers until it lies within 0.05 ns of the latest of its level at ss, or no shorter cell exists (0.17 ns at ss). Then the trunk delays each partition's branch and each of the top's branches until the midpoints of their earliest and latest arrivals agree within 0.1 ns. A partition's earliest and latest latency from its pin at ss and ff is written beside its views, and the trunk balances on the ss figures. The OCC gates and the ``reg_clk`` test mux are not functional gates and are not copied.

Placement parasitics read the trunk's double-width wires slower than the extraction of the routed top (0.22 to 0.25 ns on the partitions' branches and 0.40 ns on the register file's in eco-6) and the deep tree under the predictor's tap only 0.08 ns slower, so a balance on the estimate alone left 0.666 ns of flat skew. The top's ECO round therefore reads its arrivals on the kit's max-RC extraction of the routed top, the one that the flat clock report reads, and puts delay cells in front of every leaf driver, clock pin or partition clock pin whose earliest register arrives more than 0.4 ns before the latest register of the design, without moving its own latest register past that latest. A partition's registers count at its pin's arrival plus its own latency on its max-RC extraction, taken at the transition that the trunk gives the pin (about 0.047 ns more for each 0.1 ns of transition). The flat ``core_clk`` skew was 0.772 ns with the plan on the flow's nominal-RC extraction (eco-7), and 0.533 ns (eco-8) and 0.469 ns (eco-9) with this plan.

Before that trim the round shortens the trunk on the routed database (``flow/scripts/eco_trunk.tcl``). Every branch's first inverter becomes a ``clkinv_8``, which halves the load of ``clkinv_16`` inputs on the root's ``clkbuf_16`` (0.41 pF at 0.63 ns of transition before), ``detect``'s branch loses its third and fourth inverters, and each of the top's branches loses one of the ``clkbuf_16`` delay buffers with which the tree stage balanced it onto ``detect``'s branch. In trials on eco-11's routed top these took 0.19 ns off every branch and another 0.18 ns off ``detect``'s pin. Without them the flat ``core_clk`` arrivals of eco-11 reached 5.960 ns; with them those of eco-12 lie within 5.105 to 5.522 ns (skew 0.417 ns).

The budget at ss is derived from measured parts. The OCC (pin buffer, fast gate and output mux) takes 0.80 ns and the trunk's root buffer 0.44 ns (flat clock report of eco-5). The trunk takes 0.45 ns/mm (eco-5, 6 repeaters over 1,930 um in 0.88 ns), and the route to the partition pins is about 2.3 mm. A one-tree trial on ``excise``'s placement, with the pin at the middle of its south edge and the leaves balanced, gave 3.06 to 3.27 ns from the port, of which about 0.23 ns is the port model (run record clock-tree-trial).

.. list-table::
   :header-rows: 1

   * - part
     - ``core_clk`` to a partition's registers
     - ``core_clk`` to the top's registers
     - ``adc_clk``
   * - OCC
     - 0.80 ns
     - 0.80 ns
     - 1.10 ns
   * - trunk root and branch
     - 0.44 + 2.3 mm x 0.45 = 1.48 ns
     - delayed to the partitions' midpoint
     - none
   * - tree from the pin or tap, leaf driver included
     - 2.85 to 3.05 ns
     - as needed
     - 1.28 to 1.36 ns
   * - insertion delay
     - 5.1 to 5.3 ns
     - 5.1 to 5.3 ns
     - 2.38 to 2.46 ns (eco-5)
   * - limit
     - 3.8 ns
     - 3.8 ns
     - 3.3 ns

The partition trees set the floor. Four tree levels and a leaf driver under a 3,400-sink tree take at least 2.2 ns at ss, with 0.40 to 0.57 ns for each ``clkbuf_16`` stage, and the OCC and root buffer add 1.24 ns before any distance. ``core_clk``'s insertion limit of 3.8 ns therefore cannot be met in this structure. Three structures were tried: the stock tree with a second tree below each gate (5.06 to 7.03 ns flat, eco-5), leaf gate copies with the partitions' pins on their west edges (3.12 to 3.87 ns inside ``excise`` alone), and leaf gate copies with mid-edge pins and balanced leaves (3.06 to 3.27 ns inside ``excise``). The flat figure of the rebuilt design is recorded against the limit in the README.

Skew is at most 0.6 ns in each domain, counted flat over all levels and SRAM clock pins. Each level's own spread, the top's trees included, stays within 0.25 ns, and with the midpoints within 0.1 ns the flat skew is bounded by 0.35 ns plus what extraction adds. ``adc_clk`` stays within 400 um of the corner, which also keeps hold repair on the ADC inputs small. ``reg_clk`` stays at the east edge behind its test mux, at about 1.4 ns. In shift the ``scan_clk`` trees therefore differ by several nanoseconds between the core chains and the reg chain, which is why each chain's scan ports are timed against the clock of its own tree.

Power plan
----------

The grid has met1 rails, met4 vertical straps in every level and met5 horizontal straps over the whole die. The SRAM supply rings are on met3 and met4 and are reached only from met5. Each partition has its own met5 straps on the top's pitch and offset, strapped to its SRAM rings, and these are its supply pins. The top's met5 straps continue them across the partition edges. The met5 straps are 1.6 um wide and repeat every 27.2 um (ten rows), at y = 13.6 + 27.2 k in the die coordinates of every level, so a partition whose origin lies on a multiple of 27.2 um has its straps exactly under the top's. The met4 straps are 1.6 um wide every 27.14 um, and met1 carries the rails. The supply nets are ``VPWR`` and ``VGND``, which the SRAMs' ``vccd1`` and ``vssd1`` join. Signals use met1 to met4.

The chip's supply ring meets the met5 straps at the west and east edges, and the drop analysis feeds the grid there. Static drop is limited to 3% of the supply from the die edge to any cell. Since the drops of the levels add, it is shared out as below, with 5 mW for each SRAM.

.. list-table::
   :header-rows: 1

   * - level
     - share of the supply
     - at 1.80 V
     - SRAM load
   * - ``nbis`` (edge to partition pins and own cells)
     - 2.0%
     - 36 mV
     - delay lines, 2 x 5 mW, plus the partitions' current
   * - ``detect`` (its met5 pins to its cells)
     - 1.0%
     - 18 mV
     - 4 x 5 mW
   * - ``excise`` (its met5 pins to its cells)
     - 1.0%
     - 18 mV
     - 1 x 5 mW

At 1.80 V an SRAM draws 5 / 1.8 = 2.8 mA, so the seven draw 19.4 mA. A met5 strap across the 2,855.68 um core has 0.0285 x 2,855.68 / 1.6 = 50.9 ohm, and fed at both ends under a uniform load it drops I x 50.9 / 8 at its middle. With 75 straps a net over the 2,061.76 um die, the top's met5 drops 50.9 / (8 x 75) = 0.085 mV for every mA that the die draws, far below 36 mV, so the top's share goes mostly to the vias and met4. The drop analysis feeds every strap at both ends, on the west and east edges (x = 0.80 and 2,875.12 in the frozen die, 75 straps a net), as scripts/power_sources.sh writes them from the floorplan. The logic current is not known until the power check's workload run, so these figures are estimates.

Timing budgets
--------------

Budgets hold at ss, 1.60 V, 100 C with 5% OCV and the specification's uncertainty (3% setup, so 0.36 ns on ``core_clk``, 0.4 ns on ``adc_clk`` and 0.6 ns on ``reg_clk``, and 50 ps hold). The pipeline is planned so that a full adder or a mux4 (about 1.2 ns each at ss) stands about five times in a cycle.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - SRAM read
     - The macro's falling edge is at 6.0 ns and data is valid 0.38 to 0.53 ns later (0.58 ns with the 10% derate for a typical-only view). Capture is at 12.0 ns less 0.36 ns uncertainty, which leaves 12.0 - 6.0 - 0.58 - 0.36 = 5.06 ns, and 4.46 ns after 0.6 ns of skew, for wire and setup.
   * - SRAM write and address
     - setup 0.10 ns before the macro's rising edge (typical view), from a register in the same branch
   * - canceller weight loop
     - the weight plus the LMS step plus, once a symbol, the refinement correction, in one adder with saturation, and the load in front of the register, about 5 ns of 12. The step and the correction are formed in the cycles before from registers, and a negative step enters as its ones' complement and a carry, so the loop holds no negation.
   * - phase accumulator
     - 32-bit prefix adder, one cycle
   * - multipliers
     - two pipeline stages each
   * - ADC capture
     - ``adc_data`` valid 2.0 to 5.5 ns after ``adc_clk`` rises at the pin, checked against the pin edge. The ``adc_clk`` insertion delay is 2.38 to 2.46 ns in the clock plan and 2.277 to 2.407 ns as built (Integration, Clocks), later than the earliest data change at 2.0 ns, so hold is met by the delay of the input path from the pin to the capture register. That delay must exceed the register's clock latency less 2.0 ns, plus the hold uncertainty and the register's hold time, and leaves +0.190 ns of hold slack at ss (Integration, Port timing).
   * - decision input
     - 4.8 ns external, so 12.0 - 4.8 - 0.36 = 6.84 ns from the pin to the first register, and the same from the ``dec_ready`` register to the pin
   * - output stream
     - 6.6 ns external, so 12.0 - 6.6 - 0.36 = 5.04 ns from the output registers to ``out_data`` and ``out_valid``, and from ``out_ready`` through the output registers' enables to their inputs
   * - register port
     - 8.0 ns external, so 20.0 - 8.0 - 0.6 = 11.4 ns each way
   * - scan ports in shift
     - 40% of the 40 ns period external, so 40 - 16 - 1.2 = 22.8 ns each way, against the clock of the chain's own tree
   * - partition ports
     - registered on both sides. Each partition's share from register to pin, or from pin to register with setup, is 3.24 ns (8.4 ns external on the 12 ns period less 0.36 ns). The top's wire between two partitions then has 12.0 - 0.36 - 2 x 3.24 = 5.16 ns with skew.
   * - crossings
     - at most 12.0 ns, latency ignored

``out_ready`` is the one input that acts in the same cycle, on the output registers, because registering it first would either halve the output rate or break the valid/ready rule.

Placed timing at the slow corner with scan flops, clock gates, 5% OCV and 3% uncertainty must come within 5% of the period before the first full run. Long paths are fixed in the RTL until it does.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - planned
     - measured by
   * - samples accepted
     - one each core cycle
     - one each core cycle (0.999 or more of the cycles in a sustained run)
     - ``bench_samples_per_cycle`` of the workload run
   * - detection FFT, last sample of a frame written to jammer list complete
     - 1,600 cycles
     - start 4, eight stages of 128 + 8 cycles (1,088), split reads 2 x 129 = 258, write-back 15, marking 4, list 3 + N for N entries, so 1,372 + N and at most 1,380
     - ``FFT_CYCLES_MAX``, ``bench_fft_cycles``
   * - refinement, last decision to corrected weights
     - 16 cycles
     - top port register 1, then in ``excise`` tone compare and kernel address 1, kernel read 1, multiply 2, accumulate and close 1, rotation, shift and clamp 3 for each pair of cancellers, weight 1, with the pairs overlapped, so 11 cycles at three or four cancellers and 12 when the last decision is near more than two carriers. The decision port takes a decision only while the refinement queue is empty and spaces last decisions, so a last decision waits behind at most three decisions and a symbol takes at most 15 cycles
     - ``REFINE_CYCLES_MAX``, ``bench_refine_cycles``
   * - output latency
     - ``OUTPUT_DELAY`` samples, 384 to 2,045
     - 1,024 after reset
     - output stream

A frame stride of at least 2,048 samples is 2,048 x 83.33 / 75 = 2,276 core cycles, so one FFT ends before the next frame is complete. The residual leaves ``excise`` 6 + L cycles after its sample enters, where L is the depth of the adder tree (2 for three or four cancellers). A decision near more than two carriers takes one more pass for every further two, and ``dec_ready`` falls until the refinement queue is empty again. Held carriers stand at least three bins (18 tones) apart, which is more than twice the largest ``REFINE_RADIUS`` of 4 tones, so this happens only when a tracked carrier has drifted.

Estimates
---------

The SRAM Liberty views exist only for the typical corner (tt, 1.8 V, 25 C). Every figure that rests on them is an estimate: the SRAM read budget, the macro clock pins' share of skew and insertion delay, slack on paths to and from the macros at ss and ff, and the SRAM power (taken as 5 mW each). Sign-off times these instances with a 10% derate. The cell counts, the average cell area, the outlines derived from them and the clock and drop figures above are estimates until the synthesis at RTL freeze, the first clock tree and the power check replace them.
