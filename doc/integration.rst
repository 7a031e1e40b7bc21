Integration
===========

``nbis`` is delivered as a hard block with its signal pins on met1 to met4 and its supply on met5. Its outline is fixed at RTL freeze from the synthesized cell area (Specification, Floorplan). The present outline, from the 38,000-cell target, is 2,570.24 x 1,840 um, and the first synthesis of the partitions points to about 2,771.5 x 1,988.3 um. The chip places it once, with the southwest corner toward the AFE and the modem PLL. Its ports, formats and registers are given in Interface, and its floorplan and budgets in Specification.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed block with both partitions and all seven SRAMs merged
   * - LEF
     - abstract of ``nbis``: outline, pins, met1 to met4 obstructions, met5 supply straps and their pins
   * - Liberty
     - timing model of ``nbis`` at ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V -40 C, written from constraints without the clock port's driving cell, one corner a session
   * - netlist
     - the final Verilog netlist of all three levels, with scan
   * - SPEF
     - parasitics of the final layout at each corner, one file a level
   * - SDC
     - one set of constraints for each mode (func, shift, capture)
   * - OCC description
     - the two on-chip clock controllers, the clock-control chain and the capture procedure below

The Makefile is to build every view from a clean checkout, and its target for the views is not yet in place. Figures of the SRAM macros in the Liberty views rest on their typical-only models and are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - source
     - frequency
     - side
     - notes
   * - ``core_clk``
     - modem PLL
     - 83.33 MHz (12.000 ns)
     - southwest
     - through the core OCC, insertion delay at most 3.8 ns
   * - ``adc_clk``
     - AFE
     - 75 MHz (13.333 ns)
     - southwest
     - through the adc OCC, insertion delay at most 3.3 ns, phase free against ``core_clk``
   * - ``reg_clk``
     - host
     - 50 MHz (20.000 ns)
     - east
     - through the test mux, phase free against both others
   * - ``scan_clk``
     - tester
     - 25 MHz (40.000 ns)
     - east
     - shift only, held low in func and capture

The three functional clocks are mutually asynchronous, and the block needs no phase relation between them. ``core_clk`` must run at least as fast as ``adc_clk``, otherwise the sample FIFO overflows (``FIFO_OVERFLOW``). Setup uncertainty is 3% of each period and hold uncertainty 50 ps. The block is timed with 5% OCV at ss 1.60 V 100 C for setup and at ss and ff for hold.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external budget at the pin
   * - ``adc_data``
     - ``adc_clk``
     - valid 2.0 to 5.5 ns after ``adc_clk`` rises at the pin
   * - ``dec_data``, ``dec_valid``, ``dec_ready``
     - ``core_clk``
     - 4.8 ns each way
   * - ``out_data``, ``out_valid``, ``out_ready``
     - ``core_clk``
     - 6.6 ns each way
   * - ``reg_*``
     - ``reg_clk``
     - 8.0 ns each way
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``scan_clk`` in shift
     - 16 ns each way (40% of the period)
   * - ``core_rst_n``, ``adc_rst_n``, ``reg_rst_n``
     - asynchronous
     - none, bounded inside at 12.0 ns

Port delays for ``core_clk`` and ``reg_clk`` count from the mean clock arrival at the block's port registers. ``adc_data`` counts from the ``adc_clk`` pin. Every port is driven by ``sky130_fd_sc_hd__buf_4`` or a weaker equivalent and loaded with at most 20 fF.

Resets
------

The three resets are active low and asynchronous at the pins. Each is asserted at once in its own domain and released through a two-flop synchronizer there, and it reaches every other domain it shares a crossing with through a synchronizer of that domain. The block defines what a reset of one domain alone does (Specification, Resets), so the chip may reset the domains in any order and at any time. Each reset must stay low for at least its minimum length with every clock that it must clear running. The lengths cover the 12.0 ns crossing bound and four cycles of the slowest clock that the reset clears, rounded up to whole cycles of its own clock (Top level, Resets).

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

The other domains see an assertion late by up to the crossing bound and three of their own cycles. After release each domain leaves reset two of its own edges after its pin.

After ``core_rst_n`` or ``adc_rst_n`` ends, the core side sends the impulse detector its settings again, and captured samples are dropped without a status bit until they arrive. After ``reg_rst_n`` or ``core_rst_n`` ends, ``reg_ack`` stays low until both domains are out of reset, and a request still high then is carried out once more. A host should therefore raise no request before both resets have ended, and should read ``STATUS`` and write the tables and settings again after any reset of the core domain.

Test mode
---------

``test_mode`` is 1 in shift and capture and 0 in functional use, where the chip must tie or drive it low. In test mode the reset synchronizers are bypassed and the reset pins act on the flops directly, so the tester holds all three resets high during shift and capture.

.. list-table::
   :header-rows: 1

   * - step
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - shift the chains
     - 1
     - 1
     - ``scan_clk`` at up to 25 MHz, fast clocks may run
   * - load the OCC counts
     - 1
     - 1
     - the same shift loads chain 15 (six bits from ``scan_in[15]``, the first three for the adc OCC and the last three for the core OCC, most significant bit first)
   * - capture
     - 1
     - 0
     - ``scan_clk`` low, ``core_clk`` and ``adc_clk`` running, ``reg_clk`` as the pattern needs

There are 16 chains, listed in Interface (Scan and test). In capture each OCC gives exactly its programmed number of fast-clock pulses (0 to 4) after ``scan_en`` falls, and then stops its clock until the next capture. A pattern enables one fast clock and sets the other OCC to 0, because the FIFO and the settings handshake cross between the two domains. The first pulse comes at the fifth rising edge of the fast clock after ``scan_en`` falls and the last at edge N + 4, so ``scan_en`` must stay low for at least N + 5 cycles of the pulsed clock. ``scan_en`` changes only while ``scan_clk`` is low, and ``test_mode`` changes only before shift, because a change while a fast clock runs can shorten one phase. The switch between ``scan_clk`` and the fast clock happens only while both are low, so no phase shorter than 45% of a period reaches the block.

Pins and power
--------------

.. list-table::
   :header-rows: 1

   * - side
     - pins
   * - southwest corner
     - ``core_clk``, ``adc_clk``, ``adc_data[11:0]``, ``core_rst_n``, ``adc_rst_n``
   * - north
     - ``out_data[15:0]``, ``out_valid``, ``out_ready`` above the west part, ``dec_data[55:0]``, ``dec_valid``, ``dec_ready`` further east
   * - east
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``, ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
   * - west and east
     - ``VPWR`` and ``VGND`` on the met5 strap ends

The block's supplies are ``VPWR`` and ``VGND`` (the SRAMs' ``vccd1`` and ``vssd1`` are joined to them inside). Horizontal met5 straps, 1.6 um wide, repeat every 27.2 um from y = 13.6 um and cross the whole block. They are its only supply pins, and the chip's supply ring must meet every one of them at the west and east edges. The block uses met1 to met4 for signals and met5 for supply over its whole area, so the chip routes nothing over it.

The block's static drop is at most 3% of the supply from the met5 strap ends to any cell, shared as 2.0% in ``nbis`` itself and 1.0% in each partition, with 5 mW for each SRAM. The drop of the chip's ring and bumps up to the strap ends comes on top, and the chip's own budget must leave the block its 3%.

What the chip provides
----------------------

* ``core_clk``, ``adc_clk`` and ``reg_clk`` at the frequencies above, free of glitches, and ``scan_clk`` from the tester, all at their pins' sides.
* Port timing within the budgets above, drivers no stronger than ``buf_4`` and loads of at most 20 fF.
* Each reset low for at least its minimum length with the clocks it clears running, and held high during test.
* ``test_mode`` and ``scan_en`` low in functional use, and ``scan_clk`` low outside shift.
* A supply ring on the west and east edges that meets every met5 strap end, and no routing over the block.
