Top level
=========

The top level ``nbis`` holds everything outside the two partitions: the ADC front end with the impulse detector, the sample FIFO, the settings crossing, the predictor with the delay line and the output stream, the decision port, the register block, the reset synchronizers, two OCCs and the ``reg_clk`` test mux. It instantiates ``u_detect`` and ``u_excise`` without parameter overrides. The modules are in ``rtl/top``, one a file.

In this chapter a cycle is a cycle of the clock named, ``>>>`` is an arithmetic shift (floor), and "the crossing delay" is the 12.0 ns bound that the constraints put on every path between domains.

.. list-table:: Units
   :header-rows: 1

   * - module
     - instance
     - clock
   * - ``adc_front_end``
     - ``u_front_end``
     - ``adc_clk``
   * - ``sample_fifo``
     - ``u_sample_fifo``
     - ``adc_clk`` write side, ``core_clk`` read side
   * - ``settings_crossing``
     - ``u_settings``
     - ``core_clk`` sender, ``adc_clk`` receiver
   * - ``predictor`` with ``step_divider`` and ``stream_output``
     - ``u_predictor``
     - ``core_clk``
   * - ``decision_port``
     - ``u_decision_port``
     - ``core_clk``
   * - ``register_port``
     - ``u_register_port``
     - ``reg_clk``
   * - ``register_file``
     - ``u_register_file``
     - ``core_clk``
   * - ``occ``
     - ``u_occ_core``, ``u_occ_adc``
     - fast clock, ``scan_clk``

ADC front end
-------------

``adc_data`` is taken into a capture register on every edge of ``adc_clk``. The impulse detector of the interface (Impulse detector) runs in two stages behind it. The first stage forms the bounds ``x - IMPULSE_THRESHOLD`` and ``x + IMPULSE_THRESHOLD``, so the test ``|x - (m >>> 6)| > IMPULSE_THRESHOLD`` becomes two compares of ``m >>> 6`` against registers. The second stage holds the running mean ``m`` and the guard counter, the only one-cycle recurrence of the domain. It updates the mean as ``m + x + (~m >>> 6) + (m[5:0] == 0)``, which equals ``m + (((x << 6) - m) >>> 6)`` and needs one carry chain. Sample and flag leave the second stage in registers and are written into the FIFO in the next cycle.

The detector uses the adc copy of ``IMPULSE_THRESHOLD`` and ``IMPULSE_GUARD``. Until that copy has arrived after a reset (see Settings crossing) the front end is held: the mean and the guard counter stay 0 and nothing is written into the FIFO. The first sample written after a reset of either domain therefore meets a mean of 0.

Sample FIFO
-----------

The FIFO holds 16 words of 13 bits (flag and sample) in ``adc_clk`` registers, with 5-bit binary pointers and their Gray codes. Each Gray pointer crosses through five ``sync_cell`` instances and one more register in the receiving domain. The core side reads one word in every cycle in which the FIFO is not empty and places it in the ``smp_valid``, ``smp_data`` and ``smp_flag`` registers, which feed ``u_detect`` and ``u_excise`` in the same cycle. The storage word is read through a mux on the write side's registers, which is safe because the word was written before its pointer left the write side. ``SAMPLE_COUNT`` counts ``smp_valid``.

The depth follows from the round trip of the pointers. A written word is seen by the core after the crossing delay, up to one cycle to the next edge, one cycle of metastability, the two further stages and the read, about 72 ns. The freed slot is seen by the write side after the crossing delay and four ``adc_clk`` cycles, about 65 ns. The write side can therefore see at most 11 words (137 ns at 13.33 ns a sample) that the core has already taken or is about to take, and 16 entries keep the FIFO from ever appearing full while ``core_clk`` runs at least as fast as ``adc_clk``. A word that meets a full FIFO is dropped, and a toggle that crosses like a pointer sets ``FIFO_OVERFLOW``.

Settings crossing
-----------------

``IMPULSE_THRESHOLD`` and ``IMPULSE_GUARD`` (20 bits) cross from the core to the adc domain as a four-phase handshake. The core side loads the current register values into a held register while it is idle, raises ``request``, and lowers it after the synchronized acknowledge. The adc side copies the held register when it sees ``request``, raises ``acknowledge`` and sets ``armed``, which lets the front end write into the FIFO. A register write to either setting marks a transfer pending. The mark is set one cycle after the write, so the transfer carries the new value, and a write during a transfer leads to a second one.

A reset of either domain resets both sides of the handshake (see Resets). The core side leaves reset with a transfer pending, so the adc copy always ends equal to the core registers, including their reset values after a core reset.

Resets
------

Each reset pin passes its own ``reset_sync`` (asynchronous assertion, release after two edges of its clock, bypassed in ``test_mode``). The pins ``adc_rst_n``, ``core_rst_n`` and ``reg_rst_n`` also enter the domains they share a crossing with through a ``sync_cell`` on the reset level (``u_adc_reset_to_core``, ``u_core_reset_to_adc``, ``u_reg_reset_to_core``, ``u_core_reset_to_reg``). Their outputs act as synchronous clears on the crossing logic alone: the FIFO pointers, their last synchronizer register and the overflow toggle, both sides of the settings handshake, and the handshake states of the register block. Held address and data registers have no reset.

A pointer that is cleared by its own domain's reset reaches the other side one register later than that reset's level, which arrives through two. With both paths inside the crossing delay, the clear is therefore in force in the receiving domain no later than the cleared pointer, and a reset never lets the other side see a jump of the pointer as a fill.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - reset
     - own domain
     - other domains
   * - ``adc_rst_n``
     - Capture, detector and FIFO write side are cleared at once. Writes resume only after the settings have arrived again.
     - The FIFO read side is emptied and the core side of the settings handshake starts again with a transfer pending. Samples in the core domain, the delay line and the output stream are kept, so the output continues and then skips the samples captured from the reset until the settings arrived.
   * - ``core_rst_n``
     - The partitions, the predictor, the register file and the ports are cleared: ``dec_ready`` and ``out_valid`` are low, and the top registers return to their reset values.
     - The FIFO write side is emptied and the front end is held until the reset values of the settings have arrived. The register port lowers ``reg_ack`` and its request, and a request still high afterwards is carried out again.
   * - ``reg_rst_n``
     - The register port is cleared and ``reg_rdata`` is 0.
     - The register file drops its request handshake. An access that was sent to a partition is still completed there, but it is not answered, so no late ``cfg_ack`` can answer a later request.

A reset must last until the domains it clears have applied the clear. The level reaches the other domain's synchronizer within the crossing delay, is taken at the next edge or, after metastability, the one after, passes the second stage and is applied by the crossing logic at the following edge. The minimum length is therefore the crossing delay plus four cycles of the slowest clock that the reset must clear, rounded up to whole cycles of its own clock. This also covers the longest handshake that the reset must clear: the other side lowers its request or acknowledge before this domain's synchronizers leave reset and sample it again.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - slowest clock cleared
     - 12.0 ns plus four cycles
     - minimum length
   * - ``adc_rst_n``
     - ``core_clk`` (FIFO read side, settings sender)
     - 60.0 ns
     - 5 ``adc_clk`` cycles, 66.7 ns
   * - ``core_rst_n``
     - ``reg_clk`` (register port), also ``adc_clk`` at 65.3 ns
     - 92.0 ns
     - 8 ``core_clk`` cycles, 96.0 ns
   * - ``reg_rst_n``
     - ``core_clk`` (register file handshake)
     - 60.0 ns
     - 3 ``reg_clk`` cycles, 60.0 ns

The other domains see the assertion late by up to the crossing delay and three of their cycles. In that time ``reg_ack`` can still rise for an access that the core completed before a core reset, and the FIFO can pass a word that was written before an adc reset. After release, each domain leaves reset two of its own edges after its pin, and the crossing logic of the other domains two or three of their edges after they see the release.

Predictor
---------

The predictor takes the residual from ``u_excise`` into input registers, writes it into the delay line, rebuilds flagged bursts as the interface states (Flagged samples) and drives the output stream.

Delay line
~~~~~~~~~~

The line holds 2,048 samples of 16 bits in ``u_line0`` (positions 0 to 1023) and ``u_line1`` (1024 to 2047), two samples a word. Sample position ``p`` is in word ``p[9:1]`` of line ``p[10]``, bits 15:0 for even ``p``. A sample is written alone on port 0 with byte mask ``0011`` or ``1100``, so no pairing register is needed. Each sample is read on port 1, one word a read, from a registered address, and reaches the output two cycles later. An occupancy counter gives eligibility (a sample is read once ``OUTPUT_DELAY`` later samples are in the line) and the full state. The line counts as full at 2,047 samples, because a write and a read of the same word in one cycle are undefined in the macro. A sample written while the line holds ``OUTPUT_DELAY`` samples becomes eligible once the line holds ``OUTPUT_DELAY + 1``, which must happen before the line is full, so a write of ``OUTPUT_DELAY`` above 2,045 is lowered to 2,045.

Burst queue and divider
~~~~~~~~~~~~~~~~~~~~~~~

The write side records each burst in a queue of four entries: start position, ``a``, length and, at the first unflagged sample, ``b``. ``CONTROL.PREDICT`` is taken when the first sample of a burst reaches the line. A burst waits in the queue from the write of its first sample until its last sample has been read from the line, and a long burst leaves the queue once its first 256 samples have been read. A burst that starts while four are waiting is written as zeros and sets ``QUEUE_FULL``. At its 256th sample a burst is marked long and sets ``BURST_LONG``: its first 256 samples are replaced by zeros when they are read, and the rest are written as zeros. A burst that is written as zeros because the queue was full is counted in the same way and also sets ``BURST_LONG`` at its 256th sample. A burst that starts with ``PREDICT`` clear takes no queue entry, leaves as its residual and sets neither ``BURST_LONG`` nor ``QUEUE_FULL``.

One sequential divider serves the queue in order. It takes the step ``((b - a) * 256) / (L + 1)`` by restoring division of the magnitude, one quotient bit a cycle for 24 bits, with one cycle each to hold the operands, subtract, prepare and apply the sign. A division holds the divider for 29 cycles, and its step reaches the read side 30 cycles after the division starts. The read side copies the head entry into registers, including ``a * 256 + step`` for the first sample, so the read decision contains no queue mux or adder. The copy follows the head one cycle after it changes. In that cycle only the sample just after the released burst can be read, and that sample never starts a queued burst, because a burst is queued only after a good sample. Reading therefore never pauses between bursts, which matters at full rate, where the input leaves no cycle in which a lost read could be made up.

The interpolator keeps ``acc = a * 256 + k * step`` exactly and gives ``acc >>> 8`` for sample ``k``. Its registers are behind ``u_interpolator_gate``, which is enabled only in cycles that read a burst sample.

Minimum output delay
~~~~~~~~~~~~~~~~~~~~

The first sample of a burst is read when ``OUTPUT_DELAY`` samples have followed it. By then its step must be ready. A burst that is not long has at most 255 samples, so it is complete, with ``b``, 256 samples after its first. Its division can wait behind the divisions of the other three queued bursts. Samples arrive at most one a cycle, so the step is ready when

``OUTPUT_DELAY >= 256 + 3 * 29 + 30 = 373``,

and a write of ``OUTPUT_DELAY`` below 384 is raised to 384, which leaves 11 cycles in hand. A long burst needs no division. Should a step still be missing, reading waits for it.

Output stream
~~~~~~~~~~~~~

The stream has an output register and an eight-entry buffer behind it. Reads are issued against nine credits (three reads in flight, the output register and the buffer), and a credit returns with each transfer, so reads and transfers run at one a cycle. ``out_valid`` and ``out_data`` come from the output register. ``out_ready`` acts on that register, the buffer pointers and the credit count in the same cycle, and reaches no data enable. The buffer lets the output side take five more samples when ``out_ready`` falls, which covers the one free slot of the line and the cycles that reading needs to restart, so ``out_ready`` can stay low for ``2048 - OUTPUT_DELAY`` sample periods without an ``OVERRUN``.

This slack is counted from a line that holds ``OUTPUT_DELAY`` samples. A stall leaves every sample that arrived during it in the line as well, and reading at one sample a cycle removes that backlog only at the difference between the core clock and the sample rate (83.33 and 75 MHz, 8.33 MS/s). The line is back at ``OUTPUT_DELAY`` about ten cycles after the stall for each sample period that the stall lasted, and a second stall within that time has less slack by the backlog that remains.

Decision port
-------------

``dec_data`` and ``dec_valid`` enter a two-entry skid buffer: the ``dcs_valid`` and ``dcs_data`` registers that drive ``u_excise``, and one skid register. ``dec_ready`` is a register that is high when the skid register will be free, so a decision that arrives after ``u_excise`` stalls the port is kept. The data registers load without regard to ``dec_valid``, which drives only the valid flops. ``dcs_ready`` comes from a register in ``u_excise`` and is used without a further register, because the transfer is defined by both registers at one edge.

The port also limits how much refinement work can stand ahead of a decision that it takes. ``u_excise`` learns the passes of a decision only at its tone compare, three edges after the port transfer, so ``dec_ready`` is set for the next cycle only when ``dcs_ready`` is high in the current cycle and was high in the one before, which means that the refinement queue in ``u_excise`` is empty. It is also held low in the ``ceil(NUM_CANCELLERS / 2)`` cycles after the transfer of a decision with ``last`` set, the least spacing of two closes of the refinement unit. A decision is then taken with at most three decisions ahead of it on its way to the compare (one at the compare, one in the ``dcs_*`` registers and one in ``u_excise``'s input register), each of at most two passes at three or four cancellers, and a last decision never waits for the rotation of the symbol before. Its final pass therefore comes at most six cycles after the cycle of its port transfer, and ``REFINE_CYCLES`` is at most 15: 11 for one pass without a wait, one more for a second pass and three more for the wait. Decisions near at most two carriers leave ``dcs_ready`` high, so apart from the spacing after a last decision they are taken at one a cycle.

``REFINE_CYCLES`` is the number of cycles from the edge that transfers a decision with ``last`` set at the port to the edge at which the corrected weights of its own symbol are written, which is one edge before that symbol's ``refine_done`` is sampled high. Each decision carries its age through the skid and ``dcs_*`` registers, counted from its port transfer and saturating at 255. The port keeps a copy of ``EXC_CONTROL.REFINE``, written from ``cfg_req``, ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` with the same register stages as in ``u_excise``, so that in the cycle after a decision with ``last`` leaves on ``dcs_*`` the port knows whether ``u_excise`` passes it to the refinement unit or discards it. A decision that is passed on enters a queue of 16 ages, which go on counting, and one that is discarded is not timed. Symbols close in order, so each ``refine_done`` belongs to the oldest age in the queue, which it removes and writes to ``REFINE_CYCLES``. ``REFINE_CYCLES_MAX`` keeps the largest since the core reset. When a symbol enters the queue at the edge that removes another, both take effect, and the symbol that enters is counted from its own transfer. The assertions ``symbol_before_done`` and ``symbol_room`` check that every ``refine_done`` finds its symbol and that the queue never overflows.

Register block
--------------

The reg side (``register_port``) registers ``reg_req`` and, when it accepts a request, takes ``reg_we``, ``reg_addr`` and ``reg_wdata`` into held registers and raises its request to the core. It waits for the synchronized answer, raises ``reg_ack`` with ``reg_rdata`` for a read, lowers its request, and lowers ``reg_ack`` after it has seen ``reg_req`` low. A new request is accepted only after the answer has fallen. Both directions pass two-flop synchronizers, and the held registers are read only when the synchronized request or answer qualifies them.

The core side (``register_file``) takes the held request into its own registers, which also drive ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` of both partitions, and dispatches it by address: 0x00 to 0x3F to the top registers, 0x40 to 0x7F with a one-cycle ``cfg_req`` to ``u_detect``, 0x80 to 0xBF to ``u_excise``, and 0xC0 to 0xFF to nobody (read 0). One request is outstanding at a time, and ``cfg_ack`` and ``cfg_rdata`` are registered before use. A status event in the cycle of a write that clears its bit leaves the bit set.

Without a table wait, ``reg_ack`` rises after two ``reg_clk`` cycles on the reg side, the crossing delay and three cycles into the core, two cycles of decode and answer, the crossing delay and four ``reg_clk`` cycles back, about 216 ns or 11 cycles for a top register. An access to a partition adds the ``cfg_req`` and ``cfg_ack`` registers and the partition's own latency ``P`` from ``cfg_req`` to ``cfg_ack``, so the interface's bound of 16 cycles holds for ``P`` up to 6 cycles.

Clock gates
-----------

Every functional gate is a ``clock_gate`` with its test enable on ``scan_en``. In functional mode each gate passes an edge only at the end of a cycle named in the table.

.. list-table::
   :header-rows: 1

   * - instance
     - registers
     - passes an edge at the end of
     - while ``core_reset_n`` is low
   * - ``u_predictor.u_interpolator_gate``
     - accumulator and replacement value (40 flops)
     - a cycle that issues a read of a burst sample, at the start of the head burst or inside a burst
     - open
   * - ``u_register_file.u_request_gate``
     - request capture and partition bus (41 flops)
     - the cycle in which the idle register file takes a synchronized request while the reg domain is out of reset
     - closed
   * - ``u_register_file.u_answer_gate``
     - answer data (32 flops)
     - the decode cycle of an access to a top register or to 0xC0 to 0xFF, and the cycle in which a partition's registered ``cfg_ack`` arrives
     - closed
   * - ``u_register_file.u_config_gate``
     - ``CONTROL``, ``IMPULSE_THRESHOLD``, ``IMPULSE_GUARD``, ``OUTPUT_DELAY``
     - the decode cycle of a write to one of them
     - open

The configuration gate also opens during the core reset, so that a simulator that sees no reset edge at time zero still loads the reset values. The assertions ``interpolator_clock_burst`` in the predictor and ``request_clock_capture``, ``answer_clock_load`` and ``config_clock_write`` in the register file check the table in every run of the testbench while ``test_mode`` is low. The request and answer checks also cover the core reset, and the other two are off while it is asserted. In a scan session ``scan_en`` opens every gate, so the checks are off while ``test_mode`` is high.

On-chip clock control
---------------------

Each ``occ`` contains ``u_fast_gate`` (a ``clock_gate`` on the fast clock), ``u_scan_gate`` (a ``clock_gate`` on ``scan_clk``) and ``u_output_mux`` (a ``clock_mux`` that selects the scan branch in shift). The test enables of both gates are tied low. The select is ``test_mode & scan_en``, and ``u_reg_clock_mux`` uses the same select for ``reg_clk``.

In func the fast gate is open and the mux selects it. In shift the scan gate is open and the fast gate is closed, because its pulse counter is held cleared. When ``scan_en`` falls in ``test_mode``, the counter flops leave their clear, a ``sync_cell`` brings the start into the fast clock, the count is loaded at the next edge, and the gate enable is high for exactly N cycles, so the fast branch gives N pulses. The first pulse comes at the fifth rising edge of the fast clock after ``scan_en`` falls at the OCC and the last at edge N + 4. Counted from the pins it can be the sixth, because ``scan_en`` takes up to 8.5 ns at ss to reach the OCCs (run record occ-gate-sim). A count above 4 gives four pulses.

The count is the OCC's 3-bit register on chain 15, clocked by ``scan_clk`` and shifting while ``scan_en`` is high. Chain 15 runs from ``scan_in[15]`` through the core OCC to the adc OCC and ``scan_out[15]``. Of six bits shifted in, the first three load the adc count and the last three the core count, each most significant bit first. The start synchronizer, the counter and the enable flop are not on a chain.

The select moves only while both branches are low, provided that the tester keeps to these rules:

* ``scan_en`` changes only while ``scan_clk`` is low.
* ``scan_en`` stays low for at least N + 5 cycles of the fast clock before it rises.
* ``scan_clk`` stays low for at least 18 ns after ``scan_en`` rises, so that the first shift pulse after capture starts from a full low phase (45% of the ``scan_clk`` period).
* ``scan_clk`` stays low in capture and functional mode.

Under these rules no high or low phase at an OCC output is shorter than half the period of its source clock. A change of ``test_mode`` while a fast clock runs can shorten one phase, so ``test_mode`` is changed only before shift.

Scan
----

``scan_in[2:0]`` and ``scan_out[2:0]`` connect to ``u_detect``, ``scan_in[10:3]`` and ``scan_out[10:3]`` to ``u_excise``, and chain 15 is described above. Chains 11 to 14 are stitched by the flow, so ``scan_out[14:11]`` is tied low in the RTL and ``scan_in[14:11]`` is not read. The flow fills them by clock tree: 11 and 12 on the core tree, 13 on the adc tree and 14 on the reg tree.
