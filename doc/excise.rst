Excise partition
================

The ``excise`` partition subtracts the carriers that it tracks from every sample. It contains the allocator, ``NUM_CANCELLERS`` cancellers, the residual adder tree, the refinement unit, the excise registers and the kernel macro. Every port is registered inside the partition, and every flip-flop is reset asynchronously by ``core_rst_n`` retimed once on the partition's own tree (``reset_retimed_n``), which asserts with the pin and releases one ``core_clk`` edge later. In ``test_mode`` the pin drives the flops directly. ``scan_out`` is tied low in the RTL and ``scan_in`` is left unread, because the flow inserts the eight chains. ``jam_power`` is not used, since the list already arrives strongest first.

In this chapter ``L = ceil(log2(NUM_CANCELLERS))`` is the depth of the adder tree (2 for the three or four cancellers that the design supports). Cycle numbers count ``core_clk`` cycles from the cycle in which a transfer is at the partition port (cycle 0). ``>>>`` is an arithmetic shift (floor), ``sat16`` limits to the 16-bit two's complement range, and ``clampN`` limits to the ``N``-bit range.

Sample path
-----------

A sample ``x`` (12 bits) enters the input register in cycle 1. Every canceller forms its estimate of the sample, the adder tree sums the estimates in ``L`` register levels, and one stage forms

``r = sat16(16 * x - sum of estimates)``

``res_valid``, ``res_data`` and ``res_flag`` come from that register, ``6 + L`` cycles after ``smp_valid`` (8 cycles for four cancellers). The flag travels with its sample. ``res_data`` keeps its value while ``res_valid`` is low.

A canceller gives an estimate of 0 for every sample that entered while it was inactive or while ``EXC_CONTROL.ENABLE`` was clear, so with ``ENABLE`` clear every sample leaves as exactly ``16 * x``.

The symbol position counts valid samples from 0 after reset. After each sample it advances by one and returns to 0 when the advanced value is ``SYMBOL_PERIOD`` or more, so a period of 0 or 1 holds it at 0. The sample whose position equals ``WINDOW_START`` is the window-start sample.

Cancellers
----------

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - phase ``theta``, frequency ``f``
     - unsigned 32 bits, one turn is ``2^32``, wrapping
   * - ``cos``, ``sin``
     - signed 16 bits, 15-bit magnitude, never 0
   * - ``w_i``, ``w_q``
     - signed 16 bits, residual scale
   * - estimate
     - signed 17 bits, residual scale

Sine table
~~~~~~~~~~

Each canceller holds two copies of a quarter-wave table (one for ``sin``, one for ``cos``) of 256 entries of 15 bits. Entry ``i`` is ``round(32767 * sin((i + 0.5) * pi / 512))``. The table is addressed by ``theta[29:22]``, inverted in the second and fourth quadrants of the lookup, and ``theta[31:30]`` gives the quadrant and sign. The cosine uses the same table a quadrant ahead. Because the entries sit at the middle of their phase steps, the quarter is symmetric and the magnitude is never 0, so the sign of each value is the sign of the true sine or cosine.

The table size sets the phase step to ``2^-10`` turn. The phase error is then uniform over plus or minus half a step, which leaves an error of -55 dBc in the estimate of a carrier between bin centres. A carrier 40 dB above the modem signal is therefore left 15 dB below it. Each doubling of the table gains 6 dB and doubles the table logic (about 800 cells a copy at this size). A carrier at a bin centre (``f`` a multiple of ``2^23``) only sees a fixed half-step offset, which the weights absorb.

Estimate
~~~~~~~~

For every sample the canceller takes ``theta``, advances it by ``f``, looks up ``cos`` and ``sin`` (cycle 2) and forms

``est = (w_i * cos + w_q * sin) >>> 15``

on two 16 x 16 multipliers of two stages each, with the weights held in cycle 3. The estimate is ready in cycle 5. This is the real part of ``W * exp(j theta)`` with ``W = w_i - j w_q``.

In cycle 1 the canceller takes ``theta`` and advances it by ``f``. The lookup uses the ``theta`` taken, so the first sample after a load is at phase 0.

Weight and frequency update
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The update uses the registered residual ``r`` of the same sample. The signs of its ``cos`` and ``sin`` are delayed to meet it. A sample adapts canceller ``c`` when the sample is not flagged, the sample was estimated by ``c`` since its last load, and ``EXC_CONTROL.ADAPT`` is set in cycle ``6 + L`` of the sample, when its residual is registered. With ``sc`` and ``ss`` the signs (+1 or -1) of ``cos`` and ``sin`` of that sample:

``w_i = sat16(w_i + sc * (r >>> MU_SHIFT) + correction_i)``

``w_q = sat16(w_q + ss * (r >>> MU_SHIFT) + correction_q)``

``f = f + d * (R >>> FREQ_SHIFT)`` (modulo ``2^32``)

``R`` is ``r`` placed in bits 31:16 of a 32-bit word (``r * 2^16``), so that the step has the frequency word's scale. With ``r`` as a bare 16-bit value and the reset value of 20, every step would be 0 or -1. ``d`` is the sign of ``sc * w_q - ss * w_i`` and is 0 when that sum is 0. This sum is the quadrature component ``Im(W * exp(j theta)) = w_i sin - w_q cos`` with ``cos`` and ``sin`` reduced to their signs and negated, so ``f`` moves against the phase error. The weights in ``d`` are those held in cycle ``6 + L``. The correction terms are 0 except in the cycle in which a refinement correction is applied.

The step is formed one cycle ahead from registers, so each loop holds only one adder and its saturation. A negative step is held as its ones' complement and enters the loop adder as a carry. The weights and ``f`` are written at the end of cycle ``8 + L``. A sample that enters ``6 + L`` or more cycles after another sample is therefore estimated with that sample's update.

Load
~~~~

When the allocator assigns canceller ``c``, it loads ``theta = 0``, ``f = bin * 2^23``, ``w_i = w_q = 0``, clears its phase history and drops the steps of samples still in its pipeline. The load wins over a step and over a refinement correction in the same cycle. The samples that are in the input register and in the table lookup in the load cycle are not estimated by ``c`` and record no phase. Samples already in the multipliers finish with the old products. No sample that entered before the load steps the new weights or ``f``.

Phase history
~~~~~~~~~~~~~

Each canceller records the phase of the window-start sample in cycle 3 of that sample and keeps the last four records, newest first. A record holds ``cos >>> 10`` and ``sin >>> 10`` (6 bits each, 5 fraction bits) and a valid bit. A load clears the valid bits. The refinement unit uses record ``DECISION_DELAY`` (1 to 3), the phase recorded that many window starts before the newest one.

Residual adder tree
-------------------

The estimates are added in pairs, one register level per tree level, in 20 bits (an odd estimate passes its level unchanged). The last level feeds the subtraction from ``16 * x`` and the saturation, which form one stage. The sample is delayed by ``4 + L`` registers to meet its sum.

Allocator
---------

The allocator stores each list from ``detect`` (at most eight entries). While the entries arrive it notes every active canceller whose bin lies within one bin of an entry. In the cycle after ``jam_done``, with ``EXC_CONTROL.ENABLE`` set, every active canceller without such an entry, or with its ``CANCELLER_MASK`` bit clear, is released. The entries are then taken in list order (strongest first), one a cycle:

#. An entry within two bins of an active canceller, including one assigned earlier from the same list, counts as assigned and is skipped.
#. Otherwise it goes to the lowest-numbered inactive canceller whose mask bit is set, which is loaded as above. With no such canceller the entry is skipped.

An entry is taken only while ``ENABLE`` is set. The entries are done ten cycles after ``jam_done`` at the port. Entries that arrive at the port within nine cycles after ``jam_done`` are ignored, which cannot happen because frames are at least 2,048 samples apart. A list that ends while ``ENABLE`` is clear is ignored.

Clearing ``ENABLE`` releases every canceller, and clearing a mask bit releases that canceller. A canceller released by a write that clears ``ENABLE`` is inactive from cycle 2 of the access, one released by its mask bit from cycle 3, and one released by a list from cycle 2 after ``jam_done`` at the port. A sample in the input register while the canceller is inactive gets an estimate of 0, and the samples behind it keep theirs. A released canceller keeps its bin, frequency and weights in its status registers. Whether the steps of samples in flight at the release, and a correction in flight, still reach the released canceller's frequency and weights is free.

Refinement
----------

Decision intake
~~~~~~~~~~~~~~~

A decision is transferred at an edge at which ``dcs_valid`` and ``dcs_ready`` are both high. With ``EXC_CONTROL.REFINE`` clear it is taken and discarded. Otherwise it goes to the tone compare in cycle 1, or waits in a two-entry queue when an earlier decision is still there. A waiting decision reaches the compare in the cycle after the final pass of the decision ahead of it. ``dcs_ready`` is a register, set for the next cycle when ``Q + R <= 1``, where ``Q`` is the number of decisions waiting in the next cycle and ``R`` the current ``dcs_ready``. A stream of decisions that need one pass each never waits, so ``dcs_ready`` stays high. It is low while ``core_rst_n`` is asserted and rises at the first clock edge after the release.

Carrier position
~~~~~~~~~~~~~~~~

Every canceller keeps its tone position ``p = (3 * f) >> 17`` (17 bits), one cycle behind ``f``. Bits 16:5 are the carrier tone ``t_c`` and bits 4:0 the fractional offset ``phi``. The window ``t_c - REFINE_RADIUS`` to ``t_c + REFINE_RADIUS`` is registered once more, so the compare uses ``f`` of two cycles before.

Passes
~~~~~~

A decision on tone ``t`` is near canceller ``c`` when ``c`` is active and ``|t - t_c| <= REFINE_RADIUS``. Each pass serves the two lowest-numbered near cancellers that it has not served yet: the first on lane 0, the second on lane 1. A decision near more than two cancellers takes one more pass for every further two, and the decisions behind it wait. A decision near none takes one pass and reads nothing. Note that two cancellers held by the allocator are at least three bins (18 tones) apart, so a decision is near more than one carrier only after the frequency updates have moved them together.

For each lane the kernel word ``K`` (real part bits 15:0, imaginary part bits 31:16, 14 fraction bits) is read at index ``(t - t_c + 4) * 32 + phi``. Each pass forms its kernel index from ``t_c`` and ``phi`` of the same registered copy as its compare, that is from ``f`` two cycles before. The tone error is

``e = sat12(soft - hard * 1024)``

for each part, which bounds it at two constellation levels either way, and the lane adds

``re = (K_re * e_re + K_im * e_im) >>> 14``, ``im = (K_re * e_im - K_im * e_re) >>> 14``

to the sum ``S`` of its canceller. Each part of ``S`` is 18 bits and saturates.

Correction
~~~~~~~~~~

The accumulation of the decision with ``last`` set (its final pass) closes the symbol. Every sum, with the new terms, moves to a hold register together with history record ``DECISION_DELAY`` of its canceller as held in that cycle (``c`` and ``s``, 6 bits each), and the sums are cleared. Each hold is then turned by the conjugate of the recorded phase and scaled:

``dw_i = clamp18((S_re * c + S_im * s) >>> (5 + REFINE_SHIFT))``

``dw_q = clamp18((S_re * s - S_im * c) >>> (5 + REFINE_SHIFT))``

This adds ``S * conj(exp(j phi0)) >>> REFINE_SHIFT`` to ``W = w_i - j w_q``, which is why ``w_q`` takes the negated imaginary part. The clamp never changes the saturated weight. The correction enters the weight adder of the canceller in one cycle, together with any step of that cycle.

A canceller ignores the correction when the record was not valid, that is when the canceller was loaded after the window of that record started, or when the canceller was inactive at the close. It also ignores it when it is loaded in the close cycle or in any later cycle up to and including the one in which the correction enters its weight adder, since the window of the record then started before the assignment. For this every load flips a generation bit of its canceller, which is held with the sum at the close and travels with the rotation, and a correction whose bit differs from the current one is dropped. ``refine_done`` still pulses. A write that changes ``REFINE`` from 0 to 1 clears the sums. ``REFINE`` is read only where a decision is taken, so a decision taken while it is set completes its passes, and a symbol whose last decision was taken then still closes, rotates and corrects its cancellers when ``REFINE`` clears before the close. With ``REFINE`` clear since before a symbol's last decision was taken, nothing closes and ``refine_done`` stays low.

Latency
~~~~~~~

Two rotation lanes turn two cancellers a cycle, so the holds are read over ``ceil(NUM_CANCELLERS / 2)`` cycles. A decision with ``last`` set therefore waits at the compare until that many cycles have passed since the previous one, which only a symbol with fewer decisions than that can meet.

.. list-table:: Refinement chain, four cancellers
   :header-rows: 1

   * - cycle
     - work, registered at the end of the cycle
   * - 0
     - transfer at the port, input register
   * - 1
     - tone compare, lane choice, kernel address to the macro
   * - 2
     - kernel read, wrapper read register
   * - 3
     - multiply stage 1 (partial products)
   * - 4
     - multiply stage 2 (``conj(K) * e``)
   * - 5
     - accumulate, close into the holds
   * - 6
     - rotation stage 1 for cancellers 0 and 1
   * - 7
     - rotation stage 2 for cancellers 0 and 1, stage 1 for 2 and 3
   * - 8
     - shift and clamp for 0 and 1, stage 2 for 2 and 3
   * - 9
     - weights of 0 and 1 written, shift and clamp for 2 and 3
   * - 10
     - weights of 2 and 3 written, ``refine_done`` register set
   * - 11
     - ``refine_done`` high at the port

In general every canceller holds its corrected weights at the end of cycle ``8 + ceil(NUM_CANCELLERS / 2)`` and ``refine_done`` is high in the cycle after (11 for three or four cancellers). The top adds its own port registers on the decision and ``refine_done`` paths. A last decision near more than two cancellers takes one cycle more for its second pass. A symbol whose last decision waits at the compare behind the rotation of the symbol before, or behind the passes of earlier decisions, takes longer by the wait. The top's decision port bounds that wait (top level, Decision port), so that a symbol takes at most 15 cycles at three or four cancellers. Symbols of one decision each, sent as fast as ``dec_ready`` allows, then take 11 cycles each near one or two cancellers and 12 near three or four.

Kernel macro
------------

The kernel table is one ``sram_512x32`` (``u_kernel``) with a two-cycle read: the address is applied in the compare cycle and the data is held by the wrapper's register two cycles later. Lane 0 reads on port 1. Lane 1 reads on port 0, which it shares with the register port. In a cycle in which lane 1 reads, a pending ``KERNEL_DATA`` access waits.

Registers
---------

``cfg_addr`` is bits 5:0 of the register address (0x80 to 0xBF). The fields and reset values are those of the register map. ``REFINE_CYCLES`` and ``REFINE_CYCLES_MAX`` are measured by the top, so 0x89 and 0x8A are unmapped here. Canceller ``c`` has its status at 0x90 + 4c to 0x92 + 4c, and the addresses of cancellers beyond ``NUM_CANCELLERS`` are unmapped.

.. list-table:: Register access, counted from ``cfg_req`` at the port (cycle 0)
   :header-rows: 1

   * - access
     - ``cfg_ack`` in cycle
     - outcome
   * - read of a mapped register
     - 2
     - ``cfg_rdata`` holds the value
   * - write of a read-write register
     - 2
     - takes effect at the end of cycle 1, ``cfg_rdata`` is 0
   * - read of an unmapped address
     - 2
     - ``cfg_rdata`` is 0
   * - write of a read-only or unmapped address
     - 2
     - no effect
   * - ``KERNEL_DATA`` write
     - 3 + ``n``
     - the word is written and ``KERNEL_INDEX`` advances
   * - ``KERNEL_DATA`` read
     - 5 + ``n``
     - ``cfg_rdata`` holds the word and ``KERNEL_INDEX`` advances

``n`` is the number of consecutive cycles, from cycle 2, in which lane 1 reads. Lane 1 reads only for a decision near two or more cancellers, so an access rarely waits, although an unbroken stream of such decisions would hold it. A decision processed in the same symbol as a kernel write may use the old or the new entry.

Clock gates
-----------

Every canceller has its own ``clock_gate``, enabled while it is active, in its load cycle, and while samples it estimated are still in its pipeline. An inactive canceller therefore drains, outputs an estimate of 0 and stops. The refinement unit has one ``clock_gate``, enabled while ``REFINE`` is set or any decision, sum close or rotation is in progress. Every gate is also enabled while ``reset_retimed_n`` is low. The test enable of every gate is ``scan_en``. The port registers, the register block, the allocator, the adder tree and the kernel macro run on ``core_clk``.

In functional mode a canceller's gate must pass no edge at the end of a cycle in which the canceller is inactive, is not loaded and has no sample that it estimated left in its pipeline, from the lookup to the step register. The refinement gate must pass no edge at the end of a cycle in which ``REFINE`` is clear, no decision is queued or in the lane pipeline, no close is pending and no rotation or correction is under way. While ``REFINE`` stays clear from the reset on, the refinement unit therefore receives no edge at all. The assertions ``canceller_clock_idle`` in each canceller and ``refine_clock_idle`` in ``excise`` check these rules in every run of the testbench.
