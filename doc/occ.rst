Clock control and scan
======================

Every functional flop of the three levels is a scan flop on one of 15 chains, and a sixteenth chain holds the pulse counts of the two on-chip clock controllers (OCCs). ``u_occ_core`` and ``u_occ_adc`` stand beside the ``core_clk`` and ``adc_clk`` pins at the southwest corner. Each passes its fast clock in functional mode, ``scan_clk`` in shift, and exactly N pulses of its fast clock in capture, where N is loaded through the clock-control chain. ``reg_clk`` passes the test mux ``u_reg_clock_mux``, which selects ``scan_clk`` in shift and the ``reg_clk`` pin otherwise. It has no pulse counter, so in capture the tester pulses ``reg_clk`` itself. The OCC is ``rtl/top/occ.sv``, and the flow stitches the chains with ``flow/scripts/scan_stitch.tcl``.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - function
   * - ``test_mode``
     - 1
     - in
     - 1 in shift and capture. Selects the test clocks together with ``scan_en``, lets the OCCs count, and bypasses the three reset synchronizers and the reset retiming flop of each partition.
   * - ``scan_en``
     - 1
     - in
     - 1 in shift. Selects the scan input of each scan flop, opens all functional clock gates through their test enables, shifts the clock-control chain and holds the OCC counters cleared.
   * - ``scan_clk``
     - 1
     - in
     - Shift clock, period at least 40.0 ns. Held low outside shift.
   * - ``scan_in``
     - 16
     - in
     - Chain inputs, ``scan_in[i]`` for chain i.
   * - ``scan_out``
     - 16
     - out
     - Chain outputs, ``scan_out[i]`` for chain i.

All test pins are on the east edge. Their budgets are given in Constraints (Port budgets of ``nbis``), and their placement and measured timing in Integration.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``core_clk`` and ``adc_clk`` trees
     - ``reg_clk`` tree
     - clock-control chain
   * - func
     - 0
     - 0
     - fast clock
     - ``reg_clk`` pin
     - holds (``scan_clk`` low)
   * - shift
     - 1
     - 1
     - ``scan_clk``
     - ``scan_clk``
     - shifts on ``scan_clk``
   * - capture
     - 1
     - 0
     - N pulses of the fast clock
     - ``reg_clk`` pin
     - holds (``scan_clk`` low)

Clock controller
----------------

.. list-table:: Cells of each OCC
   :header-rows: 1

   * - instance
     - cell
     - clock
     - function
   * - ``u_fast_gate``
     - ``clock_gate`` (``sky130_fd_sc_hd__sdlclkp_4``)
     - fast clock
     - Enabled by ``~test_mode | pulse_enable``. Test enable tied low.
   * - ``u_scan_gate``
     - ``clock_gate`` (``sky130_fd_sc_hd__sdlclkp_4``)
     - ``scan_clk``
     - Enabled by ``test_mode & scan_en``. Test enable tied low.
   * - ``u_output_mux``
     - ``clock_mux`` (``sky130_fd_sc_hd__mux2_4``)
     -
     - Selects the scan branch when ``test_mode & scan_en`` is 1. Its output is the root of the domain's tree.
   * - ``pulse_count[2:0]``
     - three enable flops without reset (``edfxtp`` in the netlist)
     - ``scan_clk`` pin
     - The count N, part of chain 15. Shifts while ``scan_en`` is 1.
   * - ``u_start_sync``
     - ``sync_cell``, two flops
     - fast clock
     - Brings the start of capture into the fast clock.
   * - ``loaded``, ``remaining[2:0]``, ``pulse_enable``
     - five flops
     - fast clock
     - Load the count once and hold the gate enable for N cycles.

The start synchronizer and the counter are cleared asynchronously whenever ``test_mode & ~scan_en`` is 0, that is in func and in shift, so each capture starts from an empty count. Both clock gates pass a change of their enable only while their clock is low, and the output mux moves only with ``scan_en``, while ``scan_clk`` is low and the fast branch is gated off. ``u_reg_clock_mux`` is a plain ``clock_mux`` with the select ``test_mode & scan_en`` and no gate in front, so ``reg_clk`` must be low whenever ``scan_en`` changes.

Clock-control chain
-------------------

Chain 15 runs from ``scan_in[15]`` through ``pulse_count`` of ``u_occ_core`` and then ``pulse_count`` of ``u_occ_adc`` to ``scan_out[15]``. It is six flops long. The flops are clocked by the ``scan_clk`` pin directly, outside the OCC muxes, and shift on each rising edge of ``scan_clk`` while ``scan_en`` is 1. They have no reset, so their value after power-up is unknown and no functional reset changes it. In functional mode the count has no effect, because the fast gate is open whatever it holds.

.. list-table:: Bit order of chain 15
   :header-rows: 1

   * - bit of the load (last six into ``scan_in[15]``)
     - flop after the load
     - meaning
   * - 1st
     - ``u_occ_adc/pulse_count[2]``
     - adc N, bit 2
   * - 2nd
     - ``u_occ_adc/pulse_count[1]``
     - adc N, bit 1
   * - 3rd
     - ``u_occ_adc/pulse_count[0]``
     - adc N, bit 0
   * - 4th
     - ``u_occ_core/pulse_count[2]``
     - core N, bit 2
   * - 5th
     - ``u_occ_core/pulse_count[1]``
     - core N, bit 1
   * - 6th
     - ``u_occ_core/pulse_count[0]``
     - core N, bit 0

A load of L cycles puts L bits into ``scan_in[15]``, and only the last six count. The adc count goes first and the core count last, each with its most significant bit first. A pattern that pulses ``core_clk`` twice and ``adc_clk`` not at all therefore ends its load of chain 15 with 0, 0, 0, 0, 1, 0. The unload follows the same order. The bit on ``scan_out[15]`` before the first shift edge is ``u_occ_adc/pulse_count[2]``, and the first six bits out are the counts of the pattern just captured, adc first.

.. list-table:: Pulses for each count
   :header-rows: 1

   * - ``pulse_count``
     - pulses in capture
   * - 0
     - none, the clock stays low
   * - 1 to 4
     - N
   * - 5 to 7
     - 4

Shift, capture and return to shift
----------------------------------

A test session runs as follows.

#. **Entry.** With ``scan_en``, ``scan_clk`` and ``reg_clk`` low, ``test_mode`` rises. This starts a capture with whatever counts chain 15 holds, so up to four pulses of each running fast clock reach the trees. If the fast clocks run, ``scan_en`` therefore rises no earlier than nine periods of ``adc_clk`` (120 ns) after ``test_mode``.
#. **Shift.** ``scan_en`` rises while ``scan_clk`` and ``reg_clk`` are low, and ``scan_clk`` stays low for at least 18 ns more. ``scan_clk`` then runs at a period of at least 40.0 ns. Each load also writes chain 15. The fast clocks may keep running, because the OCCs hold their fast gates closed in shift.
#. **Capture.** After the last shift edge ``scan_clk`` falls and stays low. ``scan_en`` falls, no earlier than that falling edge. The start of capture passes ``u_start_sync`` at the first and second rising edges of the fast clock, the count is loaded at the third, the gate enable is set at the fourth, and the fast gate passes edges 5 to N + 4. ``scan_en`` stays low for at least N + 5 periods of the pulsed clock.
#. **Return to shift.** ``scan_en`` rises while ``scan_clk`` and ``reg_clk`` are low, and ``scan_clk`` stays low for at least 18 ns more. The next shift unloads the captured values and loads the next pattern.
#. **Exit.** ``scan_en`` falls and then ``test_mode`` falls, with ``scan_clk`` low. The chains leave every register in an arbitrary state, the reset synchronizers included, so each reset pin is then held low for at least its minimum length with ``test_mode`` low (Top level, Resets).

If ``scan_en`` falls within the recovery time of a fast edge, the synchronizer may take one more edge and the pulses come at edges 6 to N + 5. This happens only when the first edge closely follows ``scan_en``, so the last pulse still ends within N + 5 periods.

.. list-table:: Timing of the test controls
   :header-rows: 1

   * - item
     - value
     - basis
   * - ``scan_clk`` period in shift
     - at least 40.0 ns (25 MHz)
     - shift constraints
   * - ``scan_en`` change
     - while ``scan_clk`` and ``reg_clk`` are low, and no earlier than the falling edge of ``scan_clk`` that follows the last shift edge
     - OCC and ``u_reg_clock_mux`` select
   * - ``scan_en`` falling to the first pulse
     - first pulse on the 5th rising edge of the fast clock, 4 to 5 periods later (48.0 to 60.0 ns on ``core_clk``, 53.3 to 66.7 ns on ``adc_clk``)
     - ``occ.sv``
   * - spacing of the pulses
     - one a period of the fast clock (12.0 or 13.333 ns)
     - ``occ.sv``
   * - ``scan_en`` low in capture
     - at least N + 5 periods of the pulsed clock (108 ns on ``core_clk`` and 120 ns on ``adc_clk`` for N = 4)
     - ``occ.sv``
   * - ``scan_clk`` low after ``scan_en`` rises
     - at least 18.0 ns, 45% of the ``scan_clk`` period
     - 45% limit on every phase at an OCC output
   * - ``test_mode`` change
     - only while ``scan_en`` and ``scan_clk`` are low
     - OCC select
   * - ``test_mode`` rising to ``scan_en`` rising
     - at least 9 periods of ``adc_clk`` (120 ns) when the fast clocks run
     - ``occ.sv``, count of 4 at most
   * - ``reg_clk`` in test mode
     - low, except for its pulses in a ``reg_clk`` pattern, at a period of at least 20.0 ns
     - capture constraints

The core tree delivers ``scan_clk`` to its registers many nanoseconds after the pin (Chains, mean arrival of ``scan_clk``), which is why ``scan_en`` waits for the falling edge after the last shift edge.

One clock per pattern
---------------------

Exactly one clock pulses in each capture pattern:

* ``core_clk``, with the core count from 1 to 4, the adc count 0 and ``reg_clk`` low,
* ``adc_clk``, with the adc count from 1 to 4, the core count 0 and ``reg_clk`` low, or
* ``reg_clk``, with both counts 0 and the pulses given by the tester.

A count of 1 captures once. Counts from 2 to 4 launch on one pulse and capture on the next at the functional period, which gives at-speed patterns. The crossings between the domains (Constraints, Crossings) are synchronized or qualified and are bounded only by a 12.0 ns maximum delay, without a hold check. Two clocks pulsing in one pattern would move data across them in an order that differs from die to die. With one clock, the source of every crossing stands still during the capture, and the capture constraints rely on this to cut the hold checks between domains.

Chains
------

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. No chain mixes clock trees, so no chain needs a lockup latch, and the trace of the routed netlists in eco-5 found none. Within each tree the stitch orders the flops by location, starts each chain at the flop nearest its ``scan_in`` pin and ends it at the flop nearest its ``scan_out`` pin. It places every synchronizer's first stage directly ahead of the flop that it feeds, so that no chain ends on one. ``detect`` and ``excise`` stitch their own chains, which the top connects to ``scan_in[2:0]`` and ``scan_in[10:3]``.

.. list-table:: Chains as traced in the routed netlists of all three levels and shifted in scan-sim, run eco-5
   :header-rows: 1

   * - chain
     - level
     - flops
     - tree in shift (clock in the shift constraints)
     - clock in capture
   * - 0, 1, 2
     - ``detect``
     - 912, 912, 911
     - ``u_occ_core`` output through the ``core_clk`` pin of ``detect`` (``scan_clk_core``)
     - ``core_clk``
   * - 3 to 9
     - ``excise`` (its chains 0 to 6)
     - 427 each
     - ``u_occ_core`` output through the ``core_clk`` pin of ``excise`` (``scan_clk_core``)
     - ``core_clk``
   * - 10
     - ``excise`` (its chain 7)
     - 425
     - as chains 3 to 9
     - ``core_clk``
   * - 11, 12
     - ``nbis``, core domain
     - 693, 692
     - ``u_occ_core/u_output_mux`` (``scan_clk_core``)
     - ``core_clk``
   * - 13
     - ``nbis``, adc domain
     - 354
     - ``u_occ_adc/u_output_mux`` (``scan_clk_adc``)
     - ``adc_clk``
   * - 14
     - ``nbis``, reg domain
     - 85
     - ``u_reg_clock_mux`` (``scan_clk_reg``)
     - ``reg_clk``
   * - 15
     - clock-control chain
     - 6
     - ``scan_clk`` pin (``scan_clk``)
     - none, held

Each chain shifted out the pattern after exactly its traced number of cycles, not inverted. A load takes as many ``scan_clk`` cycles as the longest chain has flops.

.. list-table:: Mean arrival of scan_clk at the registers of each tree in shift, sign-off nbis-6 of run eco-5
   :header-rows: 1

   * - clock
     - ss
     - tt
     - ff
   * - ``scan_clk_core``
     - 10.014 ns
     - 5.690 ns
     - 3.824 ns
   * - ``scan_clk_adc``
     - 5.888 ns
     - 3.253 ns
     - 2.129 ns
   * - ``scan_clk_reg``
     - 1.723 ns
     - 0.954 ns
     - 0.638 ns
   * - ``scan_clk`` (chain 15)
     - 3.849 ns
     - 2.162 ns
     - 1.414 ns

The trees differ by several nanoseconds, so the scan ports of each chain are timed against the clock of their own tree.

What ATPG does not control
--------------------------

.. list-table::
   :header-rows: 1

   * - element
     - instances
     - treatment
   * - OCC counters and start synchronizers
     - ``u_start_sync`` (2 flops), ``loaded``, ``remaining[2:0]`` and ``pulse_enable`` in each OCC, 14 flops in all, none a scan flop
     - Part of the clock procedure. They are cleared in shift and run only in capture. ATPG neither loads nor observes them, and models their effect as N pulses.
   * - clock-control chain
     - ``pulse_count[2:0]`` of each OCC, chain 15
     - Written by each load and constant in capture. It is a setup register of the pattern, not a chain that captures.
   * - clock path
     - ``u_fast_gate``, ``u_scan_gate`` and ``u_output_mux`` of each OCC, ``u_reg_clock_mux``
     - Their test enables are tied low. A fault in them shows as a missing or extra clock pulse and is not a target of the patterns.
   * - paths between domains
     - the crossings of Constraints (Crossings): FIFO pointers, overflow toggle and words, the settings handshake and values, the register port request, answer and held data, and the reset crossings
     - Declared asynchronous to each other. No pattern launches in one domain and captures in another, and no at-speed fault is targeted on these paths.
   * - synchronizer first stages
     - ``stage1`` of the 19 ``sync_cell`` instances on the chains (ten FIFO pointer bits, the overflow toggle, the settings request and acknowledge, the register port request and answer, and the four reset crossings)
     - Loaded and unloaded like any scan flop. In function the path into them is asynchronous, so ATPG targets no fault on it. Their capture is defined only because their source (another domain or a reset pin) stands still under the one-clock rule and the reset rule below, and a pattern that breaks either rule must mask it.
   * - reset synchronizers and retiming flops
     - ``u_core_reset_sync``, ``u_adc_reset_sync``, ``u_reg_reset_sync``, ``reset_retimed_n`` in ``detect`` and ``excise``
     - Their flops are on the chains, but in ``test_mode`` their outputs are not selected by the bypass muxes, so the path from them to the cleared flops is not tested by scan.
   * - SRAM macros
     - the seven ``sky130_sram_*`` macros
     - No scan or bypass. The read data registers take the macro outputs directly, so ATPG treats the outputs as unknown unless it models the memories.

Resets and clock gates in test mode
-----------------------------------

In ``test_mode`` the reset synchronizers are bypassed through their ``test_mux``, and each partition's ``core_rst_n`` passes its retiming flop in the same way, so every reset pin acts on the flops of its domain directly. A reset pin may stay low through a capture, for example to test the asynchronous clears, but it changes only while no clock pulses.

Every functional clock gate whose registers have a reset is enabled while the reset of its domain is asserted, so that synchronous clears act during reset and a gated unit leaves reset in a defined state from any start. The register file's request and answer gates clock data registers without a reset, and opening them in reset would change the answer to a register read during a core reset, which the interface defines (the bench's ``resets`` test read 1024 for 384), so they keep their enables. The gates are listed below. The OCC gates and the ``reg_clk`` test mux are exempt. With the synchronizers bypassed, a reset pin held low through a capture would otherwise open the fast gate on every edge and give many pulses instead of N. The OCCs have no reset input, so their pulse count does not depend on the reset pins. The reset term is part of each gate's enable in the netlist, so a pattern that holds ``core_rst_n`` low clocks the gated registers of the core domain on every pulse, as ATPG sees it.

.. list-table:: Functional clock gates, each with its test enable on ``scan_en``
   :header-rows: 1

   * - instance
     - enabled by, besides the reset of its domain
   * - ``u_detect/u_engine_gate``
     - ``engine_start`` or ``engine_run``
   * - ``u_excise/u_refine_gate``
     - ``control_refine`` or ``refine_busy``
   * - ``u_excise/g_canceller[c].u_gate``
     - the canceller active, loading or busy
   * - ``u_predictor/u_interpolator_gate``
     - a cycle that reads a burst sample
   * - ``u_register_file/u_request_gate``
     - a request taken (not opened in reset)
   * - ``u_register_file/u_answer_gate``
     - an answer formed (not opened in reset)
   * - ``u_register_file/u_config_gate``
     - a write to ``CONTROL``, ``IMPULSE_THRESHOLD``, ``IMPULSE_GUARD`` or ``OUTPUT_DELAY``

Results
-------

.. list-table:: Test-mode checks of run eco-5
   :header-rows: 1

   * - check
     - view
     - result
   * - occ-sim, 8 seeds of 2,000 trials, all 64 pairs of counts from 0 to 7, both fast clocks running throughout
     - RTL of ``occ`` with the wrapped kit cells, and the OCCs of the top's synthesized netlist
     - pass on both views with the same figures. For each OCC and view, 44,000 capture pulses with no wrong count, 112,010 of 112,010 shift pulses passed, no stray edge, no unknown output and no mismatch on chain 15.
   * - occ-sim, shortest phases
     - as above
     - ``scan_clk`` 20.000 ns (50.0%). Fast clock 6.000 ns on ``core_clk`` and 6.667 ns on ``adc_clk`` (50.0%). Across a switch 6.210 ns on ``core_clk`` (51.7% of 12.0 ns, 15.5% of the ``scan_clk`` period) and 6.673 ns on ``adc_clk`` (50.0% of 13.333 ns).
   * - scan-sim
     - routed netlists of all three levels
     - pass, 16 chains of the lengths above. Every scan flop on a chain (1,824 in ``nbis``, 2,735 in ``detect``, 3,414 in ``excise``, 7,973 in all). Longest chain 912 flops, a load of 36.5 us at 25 MHz.
   * - capture timing, sign-off nbis-6
     - routed top with the partitions as their views
     - setup +0.767 ns at ss, hold +0.045 ns at ff
   * - capture timing, flat
     - routed netlists of all three levels
     - setup +0.064 ns at ss, hold -0.254 ns at ff on 26 endpoints (``out_ready`` into ``u_predictor/u_stream_output``)

The shortest phase across a switch is the low phase between the last capture pulse and the first shift pulse. occ-sim lets ``scan_clk`` resume 1 ps to 25 ns after ``scan_en`` rises, so in some trials this phase is far shorter than 45% of the ``scan_clk`` period. The 18 ns rule above excludes those trials, and the simulation does not enforce it.

Not covered:

* The OCC simulations on the RTL and the synthesized netlist use the kit's functional models with no delay from select or data to output, so they say nothing about skew between the select and the clock inputs. That skew is timed by the shift constraints, a data check of each clock mux's select against its ``scan_clk`` input (Constraints, Clocks), which the top's ECO round meets with delay cells in front of the selects, and the gate-level OCC run with extracted delays checks the switch at ss and ff on the routed top (run records eco-12 and eco-14).
* No simulation changes ``test_mode`` while a fast clock runs or holds a reset pin low through a capture.
* No ATPG has been run, so there is no fault coverage figure.
* The netlists of eco-5 predate the reset term in the gates of ``detect`` and ``excise`` and in ``u_interpolator_gate``. In eco-5 only ``u_config_gate`` opens during reset.
