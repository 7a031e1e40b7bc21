Interface
=========

Cittadella-NBIS takes 12-bit ADC words at up to one per core cycle, subtracts the narrowband carriers that it tracks, rebuilds samples marked as impulse noise and hands 16-bit residual samples to the modem FFT. The host programs it through a four-phase register port, and the demapper returns its soft decisions on the decision stream. This chapter gives everything that can be seen at the ports of ``nbis`` and at the registers, and the ports of the two partitions.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - 83.33 MHz from the modem PLL. Clocks the FIFO read side, both partitions, the predictor, the decision and output streams and the core-side register file.
   * - ``adc_clk``
     - in
     - 75 MHz from the AFE. Clocks ADC capture, the impulse detector and the FIFO write side.
   * - ``reg_clk``
     - in
     - 50 MHz from the host. Clocks the register port handshake.
   * - ``core_rst_n``, ``adc_rst_n``, ``reg_rst_n``
     - in
     - Active low, asserted asynchronously, released through a two-flop synchronizer in their own domain.
   * - ``scan_clk``
     - in
     - 25 MHz tester clock, used in shift mode only. Held low in functional and capture modes.

The three functional clocks are mutually asynchronous. Reset behaviour of each domain alone, and the minimum length of each reset, are given in the specification (Resets).

Sample formats
--------------

``adc_data`` is a two's complement 12-bit word, captured on every rising edge of ``adc_clk`` at which ``adc_rst_n`` has been released. There is no valid signal: every ``adc_clk`` cycle carries one sample.

``out_data`` is a two's complement 16-bit residual sample. Its scale is 16 times the ADC scale, so with no canceller active and no impulse flag a sample leaves as ``16 * adc_data`` exactly. Samples leave in the order they were captured, one output transfer for each captured sample that was not dropped (see Status).

ADC input
---------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``adc_data``
     - 12
     - in
     - Sample, valid 2.0 to 5.5 ns after the rising edge of ``adc_clk`` at the pin.

Impulse detector
~~~~~~~~~~~~~~~~

The detector keeps a running mean ``m`` (signed, 18 bits, 6 fraction bits, reset to 0). For each captured sample ``x``:

#. ``d = x - (m >>> 6)`` and ``raw = |d| > IMPULSE_THRESHOLD``.
#. When ``raw`` is 0, ``m = m + (((x << 6) - m) >>> 6)``. When ``raw`` is 1, ``m`` is kept.
#. When ``raw`` is 1 the guard counter ``g`` is loaded with ``IMPULSE_GUARD`` and the sample is flagged. Otherwise, when ``g > 0`` the sample is flagged and ``g`` is decremented, and when ``g = 0`` the sample is not flagged.

A flagged sample is therefore every sample that passes the threshold and the ``IMPULSE_GUARD`` samples that follow the last such sample. ``>>>`` is an arithmetic shift (floor). The detector uses its own copy of both settings, which the core domain sends to it after every register write and after each reset of either domain. Until the copy has arrived after a reset, captured samples are not written to the FIFO and are lost without a status bit.

After ``adc_rst_n`` rises, the adc domain leaves reset at the second rising edge of ``adc_clk`` and its side of the settings crossing two edges later, so the copy arrives at the fifth edge at the earliest. The first sample written is the one captured at the edge at which the copy arrives. No sample captured at the first four edges after the release is ever written. With the core domain out of reset and both clocks at their nominal rates, the copy arrives by the eighth edge, which allows one extra cycle in each synchronizer.

Output stream
-------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``out_data``
     - 16
     - out
     - Residual sample.
   * - ``out_valid``
     - 1
     - out
     - ``out_data`` holds a sample.
   * - ``out_ready``
     - 1
     - in
     - The modem FFT takes the sample.

A sample is transferred at a rising edge of ``core_clk`` at which ``out_valid`` and ``out_ready`` are both high. Once ``out_valid`` is high it stays high, with ``out_data`` unchanged, until the transfer. ``out_ready`` may change in any cycle and may be high while ``out_valid`` is low. The block can transfer a sample in every cycle. ``out_ready`` acts on the output registers in the same cycle, which is the one exception to registering every input first, so that a full-rate stream needs no wait state.

A captured sample ``n`` (counted from 0 after the core and adc resets end) becomes eligible for output when ``OUTPUT_DELAY`` later samples have been written into the delay line. The delay line holds 2,048 samples, so ``out_ready`` may stay low for up to ``2048 - OUTPUT_DELAY`` sample periods without loss, counted from a line that holds ``OUTPUT_DELAY`` samples. After a stall the backlog drains at the core rate less the sample rate, which at 83.33 MHz and 75 MS/s takes about ten core cycles for each sample period of the stall. Beyond the slack, see Status.

Flagged samples
~~~~~~~~~~~~~~~

A burst is a run of consecutive flagged samples of length ``L``, with ``a`` the residual of the last unflagged sample before it (0 if there was none since the core reset) and ``b`` the residual of the first unflagged sample after it. With ``CONTROL.PREDICT`` set, the ``k``-th sample of a burst (``k = 1 .. L``) leaves as

``y(k) = (a * 256 + k * step) >>> 8``, with ``step = ((b - a) * 256) / (L + 1)`` truncated toward zero.

A burst with ``L > 255``, or one that starts while four bursts are already waiting in the queue, leaves as zeros and sets ``BURST_LONG`` or ``QUEUE_FULL``. With ``CONTROL.PREDICT`` clear, flagged samples leave as their residual.

Decision stream
---------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``dec_data``
     - 56
     - in
     - Soft decision of one tone.
   * - ``dec_valid``
     - 1
     - in
     - ``dec_data`` holds a decision.
   * - ``dec_ready``
     - 1
     - out
     - The block takes the decision. Driven from a register.

A decision is transferred at a rising edge of ``core_clk`` at which ``dec_valid`` and ``dec_ready`` are both high. A stream of decisions near at most two carriers each is taken at one decision a cycle, except that ``dec_ready`` is low in the ``ceil(NUM_CANCELLERS / 2)`` cycles after every transfer of a decision with ``last`` set. ``dec_ready`` is also low while the logic behind the port is in reset, and while the refinement unit works through decisions near more than two carriers: from the fourth cycle after the transfer of such a decision until the refinement queue in ``excise`` has been empty for two cycles. Within these rules every symbol meets the bound on ``REFINE_CYCLES`` (Detection and allocation) whatever the spacing of the decisions.

.. list-table:: Decision word
   :header-rows: 1

   * - bits
     - field
     - format
   * - 55
     - ``last``
     - 1 on the last decision of a symbol
   * - 54:44
     - ``tone``
     - unsigned tone index, 24.414 kHz a tone (75 MHz / 3,072)
   * - 43:28
     - ``soft_i``
     - signed, 10 fraction bits
   * - 27:12
     - ``soft_q``
     - signed, 10 fraction bits
   * - 11:6
     - ``hard_i``
     - signed integer constellation level
   * - 5:0
     - ``hard_q``
     - signed integer constellation level

The tone error of a decision is ``e = (soft_i - hard_i * 1024) + j (soft_q - hard_q * 1024)``, each part saturated to the range -2048 to 2047 (two constellation levels either way). The demapper is expected to give, for tone ``t`` of the symbol whose modem FFT window starts at sample ``n0``, a soft value proportional to ``X(t) = sum over n of r(n0 + n) * exp(-j 2 pi t n / 3072)``, ``n = 0 .. 3071``, of the residual ``r``. The loop gain that this proportion sets is adjusted by ``REFINE_SHIFT``.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``reg_req``
     - 1
     - in
     - Request, four-phase.
   * - ``reg_we``
     - 1
     - in
     - 1 for a write.
   * - ``reg_addr``
     - 8
     - in
     - Word address.
   * - ``reg_wdata``
     - 32
     - in
     - Write data.
   * - ``reg_ack``
     - 1
     - out
     - Acknowledge, four-phase.
   * - ``reg_rdata``
     - 32
     - out
     - Read data, valid while ``reg_ack`` is high after a read.

All port signals are sampled and driven on ``reg_clk``. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req`` no earlier than the same edge, holds all four until ``reg_ack`` is high, then lowers ``reg_req``. The block lowers ``reg_ack`` after it has seen ``reg_req`` low. The host raises the next request only after ``reg_ack`` is low. ``reg_rdata`` keeps the last read data until the next read is acknowledged, and is 0 after a reset of the reg domain.

``reg_ack`` stays low while the reg domain or the core domain is in reset. A core reset reaches the reg domain through a synchronizer, so ``reg_ack`` is low from the fourth ``reg_clk`` edge after ``core_rst_n`` falls, and an acknowledge of an access that the core side had already completed may still rise before that edge. A request that is high when both resets have ended is carried out as a new request, so a request that was in progress when either reset began may be carried out twice. A request to an unmapped address is acknowledged, a read returns 0 and a write has no effect. Without a wait for a table (below), ``reg_ack`` rises within 16 ``reg_clk`` cycles of ``reg_req``.

Register map
------------

Addresses are word addresses. Fields not listed read as 0 and ignore writes. ``RW1C`` bits are cleared by writing 1. Detect registers live in the ``detect`` partition and excise registers in ``excise``.

.. list-table:: Top
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4E424953
     - design identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x1
     - bit 0 ``PREDICT``: rebuild flagged samples
   * - 0x02
     - ``STATUS``
     - RW1C
     - 0
     - bit 0 ``OVERRUN``, bit 1 ``BURST_LONG``, bit 2 ``QUEUE_FULL``, bit 3 ``FIFO_OVERFLOW``
   * - 0x03
     - ``IMPULSE_THRESHOLD``
     - RW
     - 0xFFF
     - bits 11:0, unsigned
   * - 0x04
     - ``IMPULSE_GUARD``
     - RW
     - 4
     - bits 7:0, samples
   * - 0x05
     - ``OUTPUT_DELAY``
     - RW
     - 1024
     - bits 10:0, samples. A write below 384 stores 384, and a write above 2,045 stores 2,045.
   * - 0x06
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - samples that entered the core domain, 32 bits, wrapping
   * - 0x07
     - ``REFINE_CYCLES``
     - RO
     - 0
     - bits 7:0, of the last symbol
   * - 0x08
     - ``REFINE_CYCLES_MAX``
     - RO
     - 0
     - bits 7:0, largest since the core reset

.. list-table:: Detect
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x40
     - ``DET_CONTROL``
     - RW
     - 0
     - bit 0 ``ENABLE``
   * - 0x41
     - ``FRAME_STRIDE``
     - RW
     - 3072
     - bits 11:0, samples from one frame start to the next. A write below 2048 stores 2048.
   * - 0x42
     - ``BAND_START``
     - RW
     - 12
     - bits 7:0, first bin that may be listed
   * - 0x43
     - ``BAND_END``
     - RW
     - 205
     - bits 7:0, last bin that may be listed
   * - 0x44
     - ``AVERAGE_SHIFT``
     - RW
     - 2
     - bits 2:0, averaging weight 2^-shift
   * - 0x45
     - ``FFT_CYCLES``
     - RO
     - 0
     - bits 15:0, of the last frame
   * - 0x46
     - ``FFT_CYCLES_MAX``
     - RO
     - 0
     - bits 15:0, largest since the core reset
   * - 0x47
     - ``JAMMER_COUNT``
     - RO
     - 0
     - bits 3:0, entries in the current list
   * - 0x48 to 0x4F
     - ``JAMMER0`` to ``JAMMER7``
     - RO
     - 0
     - bits 7:0 bin, bits 31:16 averaged power
   * - 0x50
     - ``TABLE_INDEX``
     - RW
     - 0
     - bits 7:0, word of the window and spectrum tables
   * - 0x51
     - ``WINDOW_DATA``
     - RW
     - n/a
     - bits 15:0 coefficient ``2i``, bits 31:16 coefficient ``2i + 1``, ``i = TABLE_INDEX``
   * - 0x52
     - ``SPECTRUM_DATA``
     - RW
     - n/a
     - bits 15:0 threshold of bin ``TABLE_INDEX`` (written), bits 31:16 its averaged power (read only)
   * - 0x53
     - ``FRAME_EXPONENT``
     - RO
     - 0
     - bits 3:0, block exponent of the last frame

.. list-table:: Excise
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x80
     - ``EXC_CONTROL``
     - RW
     - 0
     - bit 0 ``ENABLE`` (allocate and subtract), bit 1 ``ADAPT`` (sign-data LMS), bit 2 ``REFINE``
   * - 0x81
     - ``CANCELLER_MASK``
     - RW
     - all ones
     - bits ``NUM_CANCELLERS - 1`` to 0, cancellers the allocator may use
   * - 0x82
     - ``MU_SHIFT``
     - RW
     - 8
     - bits 3:0, weight step ``e >>> MU_SHIFT``
   * - 0x83
     - ``FREQ_SHIFT``
     - RW
     - 20
     - bits 4:0, frequency step ``(r * 2^16) >>> FREQ_SHIFT``
   * - 0x84
     - ``SYMBOL_PERIOD``
     - RW
     - 3072
     - bits 11:0, samples
   * - 0x85
     - ``WINDOW_START``
     - RW
     - 0
     - bits 11:0, sample index within the symbol at which the modem FFT window starts
   * - 0x86
     - ``REFINE_RADIUS``
     - RW
     - 2
     - bits 2:0, tones either side of a carrier, 0 to 4. A write above 4 stores 4.
   * - 0x87
     - ``DECISION_DELAY``
     - RW
     - 1
     - bits 1:0, symbols from a window start to the arrival of its decisions, 1 to 3. A write of 0 stores 1.
   * - 0x88
     - ``REFINE_SHIFT``
     - RW
     - 8
     - bits 4:0, correction ``sum >>> REFINE_SHIFT``
   * - 0x8B
     - ``KERNEL_INDEX``
     - RW
     - 0
     - bits 8:0, word of the kernel table
   * - 0x8C
     - ``KERNEL_DATA``
     - RW
     - n/a
     - bits 15:0 real part, bits 31:16 imaginary part, signed, 14 fraction bits
   * - 0x90 + 4c
     - ``CANCELLER_STATE`` of canceller ``c``
     - RO
     - 0
     - bit 0 ``ACTIVE``, bits 15:8 bin
   * - 0x91 + 4c
     - ``CANCELLER_FREQUENCY``
     - RO
     - 0
     - 32-bit phase increment a sample
   * - 0x92 + 4c
     - ``CANCELLER_WEIGHT``
     - RO
     - 0
     - bits 15:0 ``w_i``, bits 31:16 ``w_q``, signed

Table access
~~~~~~~~~~~~

``TABLE_INDEX`` advances by one, wrapping at 256, after each access to ``WINDOW_DATA`` or ``SPECTRUM_DATA``. ``KERNEL_INDEX`` advances by one, wrapping at 512, after each access to ``KERNEL_DATA``. A write to an index register sets it without an access.

Where a register access and an engine meet on one memory, the outcome is:

.. list-table::
   :header-rows: 1

   * - access
     - engine
     - outcome
   * - ``WINDOW_DATA`` write or read
     - frame collector reading the window
     - Carried out at once. A frame in progress may use the old or the new coefficients of the written word, so the order is free. Load the window while ``DET_CONTROL.ENABLE`` is 0 for a defined first frame.
   * - ``SPECTRUM_DATA`` write or read
     - averaging pass (about 300 cycles each frame)
     - The access waits until the pass has ended, then completes. A threshold written during a frame is used from the next pass.
   * - ``KERNEL_DATA`` write or read
     - second refinement lane
     - The access waits for a cycle in which the lane does not read, then completes. A decision processed in the same symbol may use the old or the new entry, so the order is free.

Status
~~~~~~

``OVERRUN`` is set when a sample arrives at a full delay line. The sample is dropped. ``BURST_LONG`` and ``QUEUE_FULL`` are set as given under Flagged samples. ``FIFO_OVERFLOW`` is set when the sample FIFO is full at a capture, which cannot happen while ``core_clk`` runs at least as fast as ``adc_clk``, and the sample is dropped. A dropped sample is not written, so it is neither a good sample nor part of a burst, and ``L``, ``a`` and ``b`` count written samples only.

Detection and allocation
------------------------

The detection engine windows the frame that starts at every ``FRAME_STRIDE``-th sample (counted from 0 after the core reset) and computes its 512-point real FFT. The averaged power ``A(k)`` and the threshold ``T(k)`` of bin ``k`` (146.48 kHz a bin) are unsigned 16-bit floating codes: exponent ``E`` in bits 15:10 and mantissa ``M`` in bits 9:0, of value ``M`` when ``E = 0`` and ``(1024 + M) * 2^(E - 1)`` otherwise, so codes compare as their values. Power is ``|X(k)|^2`` with ``X(k) = sum over n of xw(n) * exp(-j 2 pi k n / 512)``, ``xw(n) = (x(n) * w(n)) >>> 12`` for an unflagged sample and 0 for a flagged one, and ``w(n)`` the unsigned window coefficient with 16 fraction bits. The first frame after ``ENABLE`` rises sets ``A(k)`` to the frame's power, and each later frame moves it by ``(P - A) >>> AVERAGE_SHIFT`` in value.

Bin ``k`` is listed when ``BAND_START <= k <= BAND_END``, ``A(k) > T(k)``, ``A(k) >= A(k - 1)`` and ``A(k) > A(k + 1)``. The list holds the eight listed bins of largest ``A``, in falling order of ``A`` (the lower bin first on a tie).

With ``EXC_CONTROL.ENABLE`` set, the allocator takes each new list. A canceller stays on its bin while the list holds that bin or a neighbour, and is released otherwise or when its ``CANCELLER_MASK`` bit is clear. A listed bin within two bins of a held canceller's bin counts as assigned. Each remaining bin, strongest first, goes to the lowest-numbered free canceller in the mask, which starts with phase 0, weights 0 and frequency ``bin * 2^23``.

``FFT_CYCLES`` counts core cycles from the write of a frame's last sample to the completion of its jammer list, and must stay within 1,600. ``REFINE_CYCLES`` counts core cycles from the transfer of a decision with ``last`` set at the ``dec_*`` port to the cycle after which every canceller holds its corrected weights, and must stay within 16.

Cancellers and refinement
-------------------------

Canceller ``c`` holds a 32-bit phase ``theta``, a 32-bit frequency ``f`` and the weights ``w_i`` and ``w_q``. For every sample it forms ``est = (w_i * cos(theta) + w_q * sin(theta)) >>> 15`` from a 15-bit sine table, advances ``theta`` by ``f``, and the residual is ``r = sat16(16 * x - sum of est)`` over the active cancellers. With ``ADAPT`` set and the sample unflagged, ``w_i`` and ``w_q`` move by ``(r >>> MU_SHIFT)`` times the sign of ``cos(theta)`` and ``sin(theta)`` of that sample, and ``f`` by ``(r * 2^16) >>> FREQ_SHIFT`` in the direction that reduces the phase error. Weights saturate at 16 bits. The estimate is the real part of ``W * exp(j theta)`` with the complex weight ``W = w_i - j w_q``.

The carrier of canceller ``c`` sits at tone position ``p = 3 * f / 2^22``, whose integer part is the carrier tone ``t_c`` and whose next five bits are the fractional offset ``phi``. For each decision on tone ``t`` with ``|t - t_c| <= REFINE_RADIUS`` the refinement unit reads the kernel word ``K`` at index ``(t - t_c + 4) * 32 + phi`` and adds ``conj(K) * e`` to the sum of canceller ``c``. The kernel table is loaded by the host with the leakage of a carrier at offset ``phi / 32`` into a tone ``t - t_c`` away, as the modem FFT window gives it.

Each canceller records its phase when the sample at ``WINDOW_START`` of every symbol (sample index modulo ``SYMBOL_PERIOD``) passes it, and keeps the last four. After the decision with ``last`` set, the sum of each canceller is turned by the conjugate of the phase recorded ``DECISION_DELAY`` symbols before the current one, shifted right by ``REFINE_SHIFT`` and added to ``W``, and the sums are cleared. The recorded phase is kept as a cosine and a sine of 6 bits each, each truncated to 1/32, so the turned correction may differ from an exact turn by up to 4.5 percent in magnitude and 2.6 degrees in angle. A canceller that was assigned after that window started ignores the correction. When the allocator loads a canceller in the same cycle as a correction, the load wins.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``test_mode``
     - 1
     - in
     - 1 in shift and capture. Bypasses the reset synchronizers and selects the test clocks.
   * - ``scan_en``
     - 1
     - in
     - 1 in shift.
   * - ``scan_in``
     - 16
     - in
     - Chain inputs.
   * - ``scan_out``
     - 16
     - out
     - Chain outputs.

.. list-table:: Chains
   :header-rows: 1

   * - chains
     - level
     - clock in shift
   * - 0 to 2
     - ``detect``
     - ``scan_clk`` through the core OCC
   * - 3 to 10
     - ``excise``
     - ``scan_clk`` through the core OCC
   * - 11, 12
     - ``nbis``, core domain
     - ``scan_clk`` through the core OCC
   * - 13
     - ``nbis``, adc domain
     - ``scan_clk`` through the adc OCC
   * - 14
     - ``nbis``, reg domain
     - ``scan_clk`` through the reg_clk test mux
   * - 15
     - clock-control chain
     - ``scan_clk`` directly

The clock-control chain holds the pulse count of each OCC, three bits each, core OCC first from ``scan_in[15]``. In capture mode each OCC gives exactly that many pulses of its fast clock (0 to 4, 0 meaning none) after ``scan_en`` falls. Functional mode has ``test_mode`` and ``scan_en`` at 0.

Partition ports
---------------

All partition ports are registered on both sides and belong to ``core_clk``. ``cfg_req`` is a one-cycle request, and the partition answers every request with a one-cycle ``cfg_ack`` some cycles later, with ``cfg_rdata`` valid in that cycle. The top keeps one request outstanding. ``cfg_addr`` is bits 5:0 of the register address.

.. list-table:: detect
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``core_clk``, ``core_rst_n``
     - 1
     - in
     - clock and synchronized reset
   * - ``test_mode``, ``scan_en``
     - 1
     - in
     - test controls
   * - ``scan_in``, ``scan_out``
     - 3
     - in, out
     - chains 0 to 2
   * - ``smp_valid``, ``smp_data``, ``smp_flag``
     - 1, 12, 1
     - in
     - sample from the FIFO, at most one a cycle
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - 1, 1, 6, 32
     - in
     - register request
   * - ``cfg_ack``, ``cfg_rdata``
     - 1, 32
     - out
     - register answer
   * - ``jam_valid``, ``jam_bin``, ``jam_power``
     - 1, 8, 16
     - out
     - one list entry a cycle, strongest first
   * - ``jam_done``
     - 1
     - out
     - one-cycle pulse after the last entry of a list, alone for an empty list

.. list-table:: excise
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``core_clk``, ``core_rst_n``
     - 1
     - in
     - clock and synchronized reset
   * - ``test_mode``, ``scan_en``
     - 1
     - in
     - test controls
   * - ``scan_in``, ``scan_out``
     - 8
     - in, out
     - chains 3 to 10
   * - ``smp_valid``, ``smp_data``, ``smp_flag``
     - 1, 12, 1
     - in
     - sample from the FIFO, at most one a cycle
   * - ``res_valid``, ``res_data``, ``res_flag``
     - 1, 16, 1
     - out
     - residual at a fixed latency from the sample
   * - ``jam_valid``, ``jam_bin``, ``jam_power``, ``jam_done``
     - 1, 8, 16, 1
     - in
     - jammer list from ``detect``
   * - ``dcs_valid``, ``dcs_data``
     - 1, 56
     - in
     - decision from the top's port registers
   * - ``dcs_ready``
     - 1
     - out
     - decision taken when ``dcs_valid`` and ``dcs_ready`` are high
   * - ``refine_done``
     - 1
     - out
     - one-cycle pulse in the cycle after every canceller holds the corrected weights of a symbol
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - 1, 1, 6, 32
     - in
     - register request
   * - ``cfg_ack``, ``cfg_rdata``
     - 1, 32
     - out
     - register answer
