bench-mutants: survivors answered with exact checks
===================================================

The first mutant run of the top-level testbench caught 16 of the 30 mutants drawn over all modules, against a bar of 26, while control logic passed with 18 of 20. The survivors were datapath bits that the bench judged within a tolerance or not at all: the frequency of a canceller other than canceller 0, a partial product of an estimate multiplier, a guard bound of the FFT, a shift in the jammer list, the impulse threshold, and the saturation of the refinement cycle count. Both runs used ``signoff run signoff/nbis.toml --only lock,design,bench,mutants -j 4`` with the default draw.

::

    OPEN  mutants      1 of 2 items passed, 999 s
            fail all: 53.333 % (at least 85), 16 of 30 caught (2 others proved equivalent, 1 set aside)

Coverage was measured first, on the unchanged bench, and already met its bar (``--out build/bench/cov1``)::

    lines     98.363 % (at least 90), 1803 of 1833 covered
    branches  97.386 % (at least 90), 857 of 880 covered

Changes to the testbench
------------------------

The bench now models the detection engine in the partition's own arithmetic (frame words rounded half to even, the eight block floating point stages with their scale decisions, the real-input split, power, averaging on the stored codes, marking and the list) and compares ``JAMMER_COUNT``, every ``JAMMER`` register, ``FRAME_EXPONENT`` and ``SPECTRUM_DATA`` to the bit, next to the floating-point check of the interface's definition. It also models a canceller whose weights and frequency are held: the phase advances by ``bin * 2^23`` a sample from 0 at the load, so the residual of every sample is known to the bit once the phase origin of each canceller is found among 512 candidates from the first 64 samples.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - aimed at
   * - ``steps``
     - all three cancellers step together, and the sign of every frequency step is checked from the weight moves
     - canceller 1 frequency bit 5
   * - ``fullrate``
     - impulse heights from 760 to 1900 against a threshold of 700, so that both compares of the detector decide
     - threshold bit 10 in the upper bound
   * - ``move``
     - a decision with ``last`` set while ``REFINE`` is clear, so ``REFINE_CYCLES`` must saturate at 255
     - bit 3 of the cycle counter's hold input
   * - every run with a refinement or a list
     - ``REFINE_CYCLES`` must equal the planned 11 cycles for a lone symbol, and ``FFT_CYCLES`` must be 1,372 plus the list length
     - the decision port counter and the engine's schedule
   * - ``spectrum`` (new)
     - ten carriers for a full list of eight, a threshold equal to a stored code and one just below, band limits on carrier bins, frames whose largest guard bound lies just either side of 2^14 at each stage, and a core reset in the middle of the split
     - the guard bound, the list shifts, the power pipeline's valid without reset
   * - ``estimate`` (new)
     - three cancellers with corrected weights, 3,000 residuals compared to the bit
     - the estimate multipliers, sine tables and adder tree

The two new runs first stood in an extra bench of ``signoff/nbis.toml`` with the same bench file. Both are now in the design's run list, so they count at a release like the other ten.

Results
-------

All ten runs of the design and both runs of the extra bench pass on the RTL and on the RTL as Yosys reads it (``--out build/bench/mut3``). The twelve runs took 16.8 s together in a local build on the shared machine, of which ``closedloop`` 3.75 s, ``spectrum`` 2.76 s, ``workload`` 2.20 s and ``estimate`` 0.83 s.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - before
     - after, failing run and line
   * - 0
     - canceller 1 ``frequency[5]`` stuck at 0
     - survived
     - ``steps``: canceller 1: residual 4180 with FREQ_SHIFT 20 and weights -18 18 moved the frequency by -293, expected -261
   * - 6
     - ``magnitude_re[8]`` inverted in ``bound_im`` of the bank-0 guard
     - survived
     - ``spectrum``: pattern 1 gain 0.818643, frame 22: JAMMER1 reads 0x7b5d0065, the exact model gives 0x7b5c0065
   * - 10
     - ``IMPULSE_THRESHOLD`` bit 10 stuck at 1 in the upper bound
     - survived
     - ``fullrate``: output 1292 (edge 1306, x -764, flag 1) is -12224, expected -3300
   * - 11
     - ``high_ab[1]`` of canceller 0's estimate stuck at 0
     - survived
     - ``estimate``: no phase origin of the cancellers fits the first 64 residuals
   * - 13
     - ``elapsed[3]`` stuck at 0 in the counter's hold input
     - survived
     - ``move``: REFINE_CYCLES 251 after a timed symbol that never closed, expected 255
   * - 19
     - ``ahead[3]`` inverted in the list's power shift
     - survived
     - ``spectrum``: ten carriers, frame 4: JAMMER3 bin 133 power 0.000000e+00, model 4.052603e+10

The RTL of ``excise`` and ``detect`` changed between the two runs, so the draw moved by one mutant in each group: ``u_excise.request`` never reset (all, 23) and ``u_excise.list_valid`` never reset (control, 96) came in, both survivors, which this record has not analysed. The result of ``build/bench/mut3``::

    OPEN  mutants      1 of 2 items passed, 1386 s
            fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent, 1 set aside)
            note: all: 60.0% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - draw
     - before (``build/bench/mut1``)
     - after (``build/bench/mut3``)
     - bar
   * - all modules
     - 16 of 30
     - 21 of 30 (18 without the extra bench)
     - 26
   * - control logic
     - 18 of 20
     - 18 of 20
     - 14

The draw over all modules still misses its bar.

Survivors that stay
-------------------

The mutants below change nothing that a port or a register can show, as far as the RTL was read. Each is kept as a survivor rather than set aside, because none was proved.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test sees it
   * - 1
     - ``lane_valid`` bit inverted in the refinement unit's ``busy``
     - ``busy`` only holds the refinement clock gate open, and every register behind the gate is reset or reloaded before use
   * - 7
     - ``engine_run`` stuck at 1 in the engine clock gate's enable
     - the same for the FFT engine: its registers hold idle values or are loaded before their valid bits rise
   * - 8
     - ``valid5`` of the frame collector never reset
     - the collector runs on ``core_clk``, so the flop takes the reset value of ``valid4`` at the first of the eight edges of the shortest core reset
   * - 16
     - ``overflow_seen`` of the sample FIFO never reset
     - the same, from the reset synchronizer of the overflow toggle
   * - 17
     - ``acknowledge`` stuck at 0 in ``!acknowledge`` on the adc side of the settings crossing
     - the adc copy is reloaded in every cycle of a request instead of once, which can only take a second setting a few ``adc_clk`` cycles early, and the interface gives no time for a setting to take effect
   * - 31
     - ``low_bin[4]`` of the split inverted at the flop
     - the flop keeps its value through its own output, so the bit flips back in the cycle after the load, which is the only cycle in which the bin is read because pairs arrive every second cycle
   * - 32
     - first stage of the adc reset synchronizer stuck at 1
     - the adc domain leaves reset one edge early, but it writes nothing until the settings arrive, and the settings request passes the core's own synchronizer later
   * - 30
     - ``valid1`` of the power stage never reset
     - the power stage runs on the gated engine clock, so a core reset in the split freezes the flop at 1, but the ``spectrum`` run's reset in the split gave the exact list afterwards, so the stale bin did not reach the list there
   * - 95 (control)
     - ``stage[1]`` inverted in the sequencer's idle hold
     - ``stage`` is rewritten when the engine starts and is read only in the stage phase

Not checked
-----------

The phase accumulator's low 23 bits stay 0 in the estimate run, since a bin-centred canceller without adaptation never sets them, so a fault there shows only in the steps run's frequency reads. The bench's detector model starts its running mean at the adc release, while the front end holds the mean at 0 until the settings have arrived; no run places an impulse where the two differ, and the interface leaves open whether those lost samples move the mean.

Excise's draw
-------------

The same bench measured at ``excise`` (``signoff run signoff/excise.toml --only lock,design,bench,mutants -j 4``) caught 22 of the 30 mutants drawn over all modules, against a bar of 26, and 14 of 20 in control logic (``build/bench2/mut-excise-1``). Most survivors sat in the refinement unit and the cancellers' records, which the bench judged only by the magnitude of a weight move within 4.5 percent, and only on canceller 0 with ``DECISION_DELAY`` 1 and even radii.

The ``estimate`` run already finds the phase origin of every canceller to the bit. Since 1,536 samples turn a bin-centred carrier a whole number of times, the origin also gives the 6-bit cosine and sine that each canceller records at every window start. The run now sends corrections at ``REFINE_RADIUS`` 3 on tones -4 to 3 away from each of the three cancellers, in three symbols closed with ``DECISION_DELAY`` 3, 2 and 1, and then 24 lone decisions with ``last`` set one a cycle. The bench models each symbol's sum of ``(conj(K) * e) >>> 14``, the turn, the shift and the saturations, and compares all three cancellers' weights to the bit. The weights are then the input of the existing 3,000-residual check.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - aimed at
   * - ``estimate``
     - weights of all three cancellers to the bit after 27 corrected symbols
     - refinement products and sums, radius, kernel address, the records of each canceller
   * - ``spectrum``
     - ``ENABLE`` during the ten-carrier frames, so that a list of eight is allocated; the three strongest bins must hold cancellers 0 to 2
     - the list count at eight entries
   * - ``allocation``
     - a carrier three bins above a held canceller, with the bench's allocator model after each of four frames; the run fails if no list holds both bins
     - the distance compare of the allocator
   * - ``move``
     - the first symbol after canceller 0 is reloaded is closed with ``DECISION_DELAY`` 2, whose record is from the old carrier and must be ignored
     - the validity of the third record

All twelve runs pass, coverage is 3 of 3 items, and the runs took 12.2 s together (``build/bench2/mut-excise-2``)::

    PASS  mutants      all 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
                       control 80 % (at least 70), 16 of 20 caught (2 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - draw
     - before (``build/bench2/mut-excise-1``)
     - after (``build/bench2/mut-excise-2``)
     - bar
   * - all modules
     - 22 of 30
     - 27 of 30
     - 26
   * - control logic
     - 14 of 20
     - 16 of 20
     - 14

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - failing run and line
   * - 4
     - ``product_cd[6]`` stuck at 1 in lane 0 of the turn
     - ``estimate``: canceller 0 after 27 corrected symbols holds weights 2494 2313, the exact model gives 2494 2351
   * - 13
     - ``radius[0]`` stuck at 0 in the lower window bound
     - ``estimate``: canceller 0 after 27 corrected symbols holds weights 363 1529, the exact model gives 2494 2351
   * - 15
     - ``record_valid[2]`` of canceller 0 stuck at 1
     - ``move``: DR12 first symbol after the move, DECISION_DELAY 2: weight moved by 23.1, expected 0.0
   * - 23
     - ``distance == 2`` read as ``distance == 3`` in the allocator
     - ``allocation``: carrier at bin 83, frame 24: canceller 1 active 0 bin 80, expected bin 83
   * - 31
     - ``frequency[17]`` of canceller 2 stuck at 1 in the tone position
     - ``estimate``: canceller 2 after 27 corrected symbols holds weights -1348 -462, the exact model gives -228 1349
   * - 96 (control)
     - ``list_count[3]`` stuck at 0
     - ``spectrum``: full list, frame 4: canceller 0 active 0 bin 0, expected bin 190
   * - 108 (control)
     - record enable of canceller 1's cosine inverted
     - ``estimate``: canceller 1 after 27 corrected symbols holds weights -4509 -3357, the exact model gives -1022 8132

Excise's survivors
~~~~~~~~~~~~~~~~~~

These were read in the RTL, and in the case of mutant 19 in the mutated netlist. None was proved by the tool, so all stay survivors.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test sees it
   * - 7
     - ``flag_line`` of the residual tree never reset
     - during reset the line shifts in ``sample_flag``, which is held at 0, and the shortest core reset of the specification (8 cycles, plus the synchronizer and the partition's retiming) outlasts the 6 stages. A shorter reset would only change ``res_flag`` beside a low ``res_valid``, which the predictor ignores
   * - 19
     - bit 3 of ``record_sin[0]`` of canceller 2 inverted at the record mux
     - in the mutated netlist this input is selected only when ``decision_delay`` is 0, and the register is reset to 1 and stores 1 for a write of 0. The tool's start of zeros skips the reset, which is why it finds a difference
   * - 29
     - ``hit1`` of canceller 1 stuck at 0
     - the second lane serves a second canceller near the same tone. Cancellers are loaded at least three bins (18 tones) apart and a window reaches 4 tones, so only frequency adaptation of about 10 tones can bring two windows together, and no run does this (``refine.sv`` lines 312 and 313 are the uncovered branches)
   * - 90 (control)
     - ``kernel_pending_write`` loaded in every cycle
     - the flop follows ``request_write``, which changes only when the register file captures a new access, and that waits for the acknowledge of the pending kernel access
   * - 92 (control)
     - ``final_pass`` stuck at 1
     - false only when three cancellers are near one tone, the same case as mutant 29
   * - 98 (control)
     - canceller 2's clock gate held open by its load input
     - an inactive canceller then advances only its phase, sine lookup and sign lines. Its estimate, steps, records and corrections stay gated by ``own_*`` and ``active``, and a load zeroes the phase and the record valid bits
   * - 109 (control)
     - ``pop`` stuck at 0 for the queue shift
     - this matters only when two decisions wait in the queue. By the ready logic as read, a lone decision with ``last`` set stalls the head for one cycle and ``dcs_ready`` falls with one entry waiting, so the queue holds two only while a head needs a second pass, the case of mutant 92. The burst of lone symbols in ``estimate`` did not catch it either

Note that the pending rows ``excise:mutants`` and ``excise:gatesim`` now fail as having nothing under them.

The top's draw after these changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's draw holds none of the mutants that the new checks catch, so it reads as before (``build/bench2/mut-nbis-1``, with coverage at 98.593 % of lines and 97.63 % of branches)::

    OPEN  mutants      all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent, 1 set aside)
                       control 18 of 20

Its survivors are those of ``build/bench/mut3`` above. The two that the earlier record left open were read in the RTL, and both stay survivors.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test sees it
   * - 23
     - ``u_excise.request`` never reset
     - the flop copies ``excise_cfg_req`` at every edge. The register file clears that request with the same ``core_reset_n`` that resets ``excise``, and raises it only from its decode state, at least two edges after the release. The partition's own reset is released one edge after ``core_reset_n``, so at every edge while the registers behind the flop are in reset, and at the first edge after, the flop loads 0 as the reset would
   * - 96 (control)
     - ``u_excise.list_valid`` never reset
     - the same for ``jam_valid``, which ``detect`` clears with its own retimed copy of the same reset and raises only after a frame has been processed

The draw over all modules still misses its bar at the top, and the survivors there are in ``detect`` and the top's crossings, which this work did not take up.

Not checked
~~~~~~~~~~~

The second refinement lane and the three-canceller pass have no test. The exact refinement check covers bin-centred cancellers only, so the fractional offset part of the kernel address is exercised only by the mutant that sets it.

The top's draw after detect's checks
------------------------------------

The spectrum run gained the exact checks of the detect draw (bench-mutants-detect). Its core resets in the averaging pass of a comb frame also catch mutant 30 of the top's draw, which the table of survivors above still lists. With ``valid1`` of the power stage stuck through the reset, the first edge of the next frame sends a stale bin down the pipeline, and the list after the reset holds a bin of the comb (``signoff run signoff/nbis.toml --only lock,design,bench,mutants -j 2 --out build/bench/nbis-mut1``)::

    OPEN  mutants      1 of 2 items passed, 1821 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent, 1 set aside)

    30  spectrum: carrier above the band after a core reset 1252 cycles into a comb frame: JAMMER_COUNT 1, the exact model lists 0

.. list-table::
   :header-rows: 1

   * - draw
     - before (``build/bench2/mut-nbis-1``)
     - after (``build/bench/nbis-mut1``)
     - bar
   * - all modules
     - 21 of 30
     - 22 of 30
     - 26
   * - control logic
     - 18 of 20
     - 18 of 20
     - 14

The draw over all modules still misses its bar by four. The eight survivors are mutants 1, 7, 8, 16, 17, 31 and 32 of the first table of survivors and mutant 23 of the later one, with the reasons given there. As far as the RTL was read, none of them changes a value that a port or register of ``nbis`` shows. Mutants 8, 16 and 23 would show only after a core reset with no clock edge inside it, which is shorter than the specification's minimum length. The pending row ``nbis:mutants`` reads 21 of 30 and is to follow this run.
