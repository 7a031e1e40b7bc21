Detect partition
================

The ``detect`` partition windows one 512-sample frame every ``FRAME_STRIDE`` samples, computes its 512-point real FFT as a 256-point complex FFT in block floating point on one radix-2 butterfly, averages the bin powers, marks the local maxima above their thresholds and sends the jammer list to ``excise``. It contains the frame collector, the FFT engine with the real-input split, the averaging and marking pass, the list, the detect registers and four ``sram_256x32`` macros (``u_operand0``, ``u_operand1``, ``u_window``, ``u_spectrum``).

Every port is registered inside the partition. Control registers are reset asynchronously, and datapath registers, which carry no meaning until their valid bits say so, are not reset. The reset is ``core_rst_n`` retimed once on the partition's own clock tree (``reset_retimed_n``): it asserts with the pin and releases at the next ``core_clk`` edge, so the release has a whole cycle to reach every flop. In ``test_mode`` the pin drives the flops directly, as at the top's synchronizers. ``scan_out`` is tied low in the RTL and ``scan_in`` is not read, because the flow inserts the three chains. Every macro read is taken from the wrapper's register, so a read address presented in cycle ``n`` gives its data in cycle ``n + 2``.

In this chapter ``>>>`` is an arithmetic shift (floor), a cycle is a ``core_clk`` cycle, and ``W^m`` is ``exp(-j 2 pi m / 512)``.

Frame collection
----------------

A position counter counts valid samples from 0 after reset and returns to 0 after the sample at ``FRAME_STRIDE - 1`` (or above, when the stride has just been lowered). A frame starts at a sample of position 0 when ``DET_CONTROL.ENABLE`` is set in that cycle, and it takes the samples at positions 0 to 511 even if ``ENABLE`` falls meanwhile. A frame that starts with ``ENABLE`` clear is not collected. The first frame after reset, and the first frame that starts after ``ENABLE`` has been clear for at least one cycle, is the first frame of the averaging.

For the sample at position ``n`` the collector reads window word ``n >> 1`` on port 1 of ``u_window`` and takes the coefficient ``w(n)`` from bits 15:0 (even ``n``) or 31:16 (odd ``n``). It forms ``x * w`` in two pipeline stages and stores

``v(n) = round_even(xw(n) / 2)``, with ``xw(n) = (x(n) * w(n)) >>> 12``,

or 0 for a flagged sample. The halving keeps every word inside the range that block floating point needs (below), and rounding half to even leaves no bias in bin 0. The frame exponent starts at 1 to account for it. ``v`` lies between -16,384 and 16,376.

Samples ``2i`` and ``2i + 1`` form word ``i`` of the frame, with the even sample in bits 15:0 (real part) and the odd sample in bits 31:16 (imaginary part). The word is written on port 0 of operand bank ``b(i)``, at location ``{h, i[7:1]}``, where ``h`` is the frame half being collected and

``b(i) = i[7] ^ i[6] ^ ... ^ i[0]``.

The two halves alternate from frame to frame. Three cycles after the write of word 255 the engine starts on that half, with the stage-0 scale decision and the first-frame flag of the frame. ``FFT_CYCLES`` counts from the cycle of that write.

Operand banking
---------------

Every word address ``a`` has one bank, ``b(a)``, and one location in it. Any two addresses that differ in exactly one bit have different parity and so lie in different banks. Each butterfly of stage ``s`` takes the words ``a`` and ``a + 2^(7 - s)`` with bit ``7 - s`` of ``a`` clear, which differ in that bit alone, so every butterfly of every stage reads one word from each bank on port 1 and writes one word to each bank on port 0. The assertion ``butterfly_banks_differ`` checks this in simulation, and it fails with banking by address bit 0 (the case in which stage 0 reads words 0 and 128 from one macro).

The real-input split reads ``Z[k]`` and ``Z[256 - k]`` in two consecutive cycles, one word a cycle, whether or not the two share a bank (they do in 42 of the 127 pairs). Two cycles per pair is also the rate at which the averaging pass takes bins, so the split costs nothing for the shared pairs.

The collector and the butterfly share port 0 of the operand banks. They never meet, because the engine finishes within 1,380 cycles of the last write of a frame (see Cycle budget) and the next frame's first write comes at least ``2048 - 512 = 1536`` samples later. Within a stage no read and write of one cycle address the same word, because each word is touched by exactly one butterfly, and stages are separated as given below.

FFT engine
----------

The FFT is a decimation in frequency over the 256 complex words in natural order, so ``Z[k]`` ends at word address ``bitreverse8(k)``. Butterfly ``j`` (0 to 127) of stage ``s`` (0 to 7) takes word ``a``, formed by inserting a 0 at bit ``7 - s`` of ``j``, and word ``b = a + 2^(7 - s)``, and writes in place

``A' = A + B`` and ``B' = (A - B) * W^m``, with ``m = (j mod 2^(7 - s)) * 2^(s + 1)``.

One butterfly is issued a cycle. A stage is 136 cycles: 128 issues and 8 cycles in which the last writes land before the next stage reads. The pipeline is:

.. list-table::
   :header-rows: 1

   * - cycle after issue
     - step
   * - 1
     - read addresses at both banks (port 1), twiddle angle registered
   * - 2
     - macros read, quarter-sine table looked up
   * - 3
     - read data in the wrapper registers, twiddle signs applied
   * - 4
     - sum and difference registered (17 bits)
   * - 5
     - partial products of the difference with each twiddle byte registered
   * - 6
     - complex product with its rounding constant registered (35 bits)
   * - 7
     - shift, saturation and bank selection registered, words at port 0 of both banks
   * - 8
     - words written
   * - 9 to 10
     - guard bound of both words (block floating point)

The last butterfly of a stage is issued in cycle 127 of the stage and written in cycle 135, and the first read of the next stage reaches the macros in cycle 137 of the old stage's count.

Twiddles
~~~~~~~~

``W^m = c - j s`` for ``m`` from 0 to 255 comes from one table of 129 entries, ``Q(i) = round(16384 * sin(2 pi i / 512))``, looked up twice a cycle. For ``m <= 128``, ``c = Q(128 - m)`` and ``s = Q(m)``, and for ``m > 128``, ``c = -Q(m - 128)`` and ``s = Q(256 - m)``. Twiddles are signed 16 bits with 14 fraction bits, so 1 is exact. The split uses ``-j W^k = -s - j c``.

Block floating point
--------------------

The guard bound of a word ``z`` is ``g(z) = max(|re z|, |im z|) + min(|re z|, |im z|) / 2`` (the halving truncates), which is never below ``|z|``. A stage is scaled when any word that the previous stage wrote (for stage 0, any word of the frame) has ``g(z) >= 2^14``. An unscaled stage gives words of modulus at most ``2 * |z| < 2^15``, and a scaled stage halves both outputs, so every word stays within the 16-bit range. Stored frame words start with ``|z| <= 16384 * sqrt(2)``, which the halving in the collector ensures. Outputs are saturated to plus or minus 32,767 as a guard against twiddle rounding, which this invariant otherwise leaves no room to reach.

The scale of a stage is taken in cycle 2 of the stage, after the last bound of the previous stage (cycle 137 of its count) and before the first product of the new stage (cycle 4). The frame exponent ``e`` is 1 plus the number of scaled stages, at most 9, and ``Z_true = Z * 2^e``. ``FRAME_EXPONENT`` shows ``e`` of the last frame whose list has been sent.

Rounding
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - format and rounding
   * - frame word
     - signed 16 + 16 bits, ``round_even(xw / 2)``
   * - sum, difference
     - signed 17 bits, exact (the split conjugates the second word here)
   * - sum output
     - unscaled: saturated to 16 bits; scaled: ``(sum + 1) >>> 1``
   * - product output
     - ``(p + 2^13) >>> 14`` unscaled, ``(p + 2^14) >>> 15`` scaled, saturated to 16 bits
   * - split bin ``X``
     - signed 17 + 17 bits, exact sum of two 16-bit halves
   * - squares
     - ``Xr^2 + Xi^2``, exact, 34 bits
   * - power ``P``
     - ``(Xr^2 + Xi^2) << 2e``, exact, 52 bits
   * - average
     - exact in value (below), then truncated to the floating code

Real-input split and power
--------------------------

After stage 7 the split runs 258 cycles. For ``k`` from 0 to 128 it reads ``Z[k]`` in one cycle and ``Z[(256 - k) mod 256]`` in the next, and the butterfly, scaled, forms ``E = (Z[k] + conj Z[256 - k]) / 2`` and ``G = (Z[k] - conj Z[256 - k]) / 2 * (-j W^k)``. Then

``X[k] = E + G`` and ``X[256 - k] = conj(E - G)``.

Bin 0 uses ``k = 0`` (its Nyquist partner is dropped), and bin 128 uses ``k = 128`` alone. The four squares of a pair are formed on the four butterfly multipliers in the cycle between two twiddle products, and the power of each bin follows with the frame exponent restored. The bins reach the averaging pass at most one a cycle, in the order 0, 1, 255, 2, 254, ..., 127, 129, 128.

The power is encoded into the interface's 16-bit floating code by truncation: a value below 1,024 is its own code, and otherwise ``E`` is the position of the leading one less 9 and ``M`` the ten bits below it. A stored code with ``E`` above 42 decodes as ``2^52 - 1``. The FFT does not produce such codes.

Averaging
---------

The stored code ``A`` and threshold ``T`` of each bin are read on port 1 of ``u_spectrum`` so that they arrive with the power of the same bin. The first frame sets ``A = P``. Every later frame writes

``A' = (P + (A << s) - A) >> s``, with ``s = AVERAGE_SHIFT``,

which equals ``A + ((P - A) >>> s)`` exactly and is never negative. ``A'`` is encoded and written back on port 0 with byte mask ``1100``, so the threshold in bytes 1 and 0 is never overwritten. Host threshold writes use mask ``0011``.

Marking and list
----------------

A bin ``k`` is listed when ``BAND_START <= k <= BAND_END``, ``A(k) > T(k)``, ``A(k) >= A(k - 1)`` and ``A(k) > A(k + 1)``, all on the codes just written. ``A(-1)`` and ``A(256)`` count as 0. Because the bins arrive from both ends, a low bin is decided when the next low bin arrives and a high bin when the next lower one arrives. Bins 128 and 129 are decided in the two cycles after bin 128.

Each listed bin enters an eight-entry list kept in order of falling ``A``, the lower bin first on equal ``A``. A ninth candidate that ranks below all eight is dropped. When the last bins are decided, the list is copied to ``JAMMER0`` to ``JAMMER7`` and ``JAMMER_COUNT`` (unused entries read 0) and sent one entry a cycle on ``jam_valid``, ``jam_bin`` and ``jam_power`` (the code ``A``), strongest first. ``jam_done`` follows in the cycle after the last entry, or alone for an empty list. The registers keep the list until the next one is published.

Cycle budget
------------

The engine follows a fixed schedule, so ``FFT_CYCLES`` depends only on the number of entries ``N``:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - last write to the first stage (bound, start)
     - 4
   * - 8 stages of 136 cycles
     - 1,088
   * - split reads, two per pair, 129 pairs
     - 258
   * - last split read to the write-back of bin 128
     - 15
   * - decision of bins 127 to 129 and end of marking
     - 4
   * - publication, ``N`` entries, ``jam_done`` and its port register
     - 3 + ``N``
   * - total
     - 1,372 + ``N``, at most 1,380

The limit is 1,600, so 220 cycles remain. A directed simulation of the RTL measured 1,372, 1,374 and 1,380 for lists of 0, 2 and 8 entries.

Register access
---------------

``cfg_ack`` rises three cycles after ``cfg_req`` for a register, four for a table write and seven for a table read, plus any wait below. ``TABLE_INDEX`` advances by one, wrapping at 256, after every access to ``WINDOW_DATA`` or ``SPECTRUM_DATA``, and a write to it sets it without an access.

.. list-table::
   :header-rows: 1

   * - access
     - outcome
   * - ``WINDOW_DATA`` write or read
     - Carried out on port 0 of ``u_window`` at once. When the collector reads the same word on port 1 in that cycle, the access waits one or two cycles, so a frame in progress sees the old or the new coefficient pair and never a mixed read.
   * - ``SPECTRUM_DATA`` write or read
     - Carried out on port 0 of ``u_spectrum`` unless the averaging pass is running. The pass runs from the first split read to ``jam_done`` (about 285 cycles), and an access that arrives in it waits for its end. A threshold written during a frame is therefore used from the next pass, and a read returns the average of the last pass.
   * - other registers
     - Carried out at once. Writes to read-only registers and unmapped addresses have no effect, and such reads return 0.

A ``FRAME_STRIDE`` write below 2,048 stores 2,048.

Clock gate
----------

The FFT engine, the split, the averaging pass, the marking and the list run on ``engine_clk`` from a ``clock_gate`` with ``test_enable`` on ``scan_en``. The gate is enabled from the cycle in which the collector starts the engine until the cycle of ``jam_done`` inside the engine, and is off for the rest of each frame stride (at least about 660 cycles at the shortest stride, and about 2,000 at the default stride and the ADC rate). It is also enabled while ``reset_retimed_n`` is low, so that the engine's clears act from any start. The collector, the registers, the port registers and the macro clocks stay on ``core_clk``. The gated registers hold the list, the exponent and idle control values while the clock is stopped, and every macro enable that they drive is low then.

In functional mode ``engine_clk`` must pass no edge at the end of a cycle in which the sequencer is idle and the collector does not start the engine. This covers every cycle from the one after ``jam_done`` inside the engine to the one before the next start. Registers that hold while their unit idles must keep their values across every edge that reaches them. In the sequencer these are the stage and the twiddle angle in the idle phase. In the split they are the bin number and the two words of a pair (``low_bin``, ``low_re``, ``low_im``, ``high_re``, ``high_im``), which change only at the edge after ``pair_valid``, and the partner bin ``high_bin``, which changes only at the edge after the pair's square cycle. The assertions ``engine_clock_idle`` in ``detect``, ``stage_held_idle`` and ``angle_held_idle`` in the sequencer, and ``low_bin_held``, ``high_bin_held`` and ``words_held`` in the split check these rules in every run of the testbench.

Accuracy
--------

In the directed simulation, with a Hann window, two carriers 63 dB above white noise and the comparison against a double-precision FFT of ``xw``, the averaged power of every bin within 40 dB of the strongest was within 0.6% of the reference (the code itself truncates by up to 0.1%), and the error in the other bins stayed below -60 dB of the strongest bin. Those bins lie in the error floor of the 16-bit block floating point, so their order in a list is not exact.
