clock-gate-checks: idle rules of the functional clock gates
===========================================================

The top's mutant draw leaves eight survivors over all modules, 22 of 30 against a bar of 26 (run record bench-mutants-top). Four of them change behaviour that the unit specifications define and that nothing checked. Mutant 1 opens ``u_excise/u_refine_gate`` while ``REFINE`` is clear and the unit is idle, mutant 7 keeps ``engine_clk`` running between frames, and mutants 31 and 95 let held registers of the FFT engine change while their unit idles. None of them reaches a port.

The rules are now written in the unit specifications (Detect partition, Clock gate; Excise partition, Clock gates; Top level, Clock gates), and concurrent assertions check them in every run of the testbench. They are appended at the end of each module, so no existing line moves, and they add no logic. A gate check is clocked on the gate's output and reads the state of the cycle that the edge ends, which is the cycle whose enable the gate's latch passed. Idleness is taken from the unit's state registers and settings, not from the enable net, so a fault inside the enable term is seen. The checks of gates that open in reset are off while the domain's reset is asserted. The request and answer gates stay closed in reset, so their checks stay on.

Assertions
----------

.. list-table::
   :header-rows: 1

   * - assertion
     - module
     - fails when
   * - ``engine_clock_idle``
     - ``detect``
     - ``engine_clk`` rises at the end of a cycle in which the sequencer is idle and ``engine_start`` is low
   * - ``stage_held_idle``, ``angle_held_idle``
     - ``detect_sequencer``
     - the stage or the twiddle angle changes across an edge taken in the idle phase without a start
   * - ``low_bin_held``, ``words_held``
     - ``detect_split``
     - ``low_bin`` or the four pair halves change across an edge without ``pair_valid``
   * - ``high_bin_held``
     - ``detect_split``
     - ``high_bin`` changes across an edge without ``square``
   * - ``canceller_clock_idle``
     - ``canceller``
     - the canceller's clock rises at the end of a cycle in which it is inactive, not loaded and has no own sample in its pipeline
   * - ``refine_clock_idle``
     - ``excise``
     - ``refine_clk`` rises at the end of a cycle with ``REFINE`` clear, an empty queue, no lane or close in the pipeline, no pending last decision and no rotation or correction
   * - ``interpolator_clock_burst``
     - ``predictor``
     - the interpolator's clock rises at the end of a cycle that issues no read of a burst sample
   * - ``request_clock_capture``
     - ``register_file``
     - the request clock rises at the end of a cycle in which the idle file takes no synchronized request, in reset included
   * - ``answer_clock_load``
     - ``register_file``
     - the answer clock rises outside the decode cycle of a top or unmapped access and the cycle of a partition's ``cfg_ack``, in reset included
   * - ``config_clock_write``
     - ``register_file``
     - the configuration clock rises outside the decode cycle of a write to ``CONTROL``, ``IMPULSE_THRESHOLD``, ``IMPULSE_GUARD`` or ``OUTPUT_DELAY``

Yosys reads the RTL with ``--ignore-assertions`` in synthesis and in the mutant draw. The draw's elaborated design (``mutants/rtl.json`` of the top) is the same with and without the assertions, apart from the path of its own folder.

Runs that close each gate
-------------------------

Every gate closes in every one of the twelve runs, at least from the release of the first reset to its first use. ``REFINE`` resets to 0, so every run begins with a stretch in which the refinement gate is closed with ``REFINE`` clear. The counts are cycles outside the core reset in which the gate's enable is low, taken by a scratch monitor bound into a bench of the current RTL (not part of the project).

.. list-table::
   :header-rows: 1

   * - gate
     - closed cycles a run
     - runs in which it closes again after it has been open
   * - ``u_detect/u_engine_gate``
     - 7,647 (fullrate) to 117,981 (spectrum)
     - allocation, closedloop, estimate, move, spectrum, steps, workload (between frames)
   * - ``u_excise/u_refine_gate``
     - 7,647 (fullrate) to 171,999 (spectrum), all with ``REFINE`` clear
     - regport (``REFINE`` written 1 and then 0), resets (after each core reset)
   * - ``u_excise/g_canceller[c].u_gate``
     - 7,647 (fullrate) to 164,068 (spectrum)
     - allocation (canceller 1 released), spectrum (``ENABLE`` cleared, all three)
   * - ``u_predictor/u_interpolator_gate``
     - 7,560 (fullrate) to 172,005 (spectrum)
     - bursts, fullrate, resets, workload (after each burst)
   * - ``u_register_file/u_request_gate``, ``u_answer_gate``
     - 7,641 (fullrate) to 170,740 (spectrum)
     - all twelve, after every access
   * - ``u_register_file/u_config_gate``
     - 7,645 (fullrate) to 171,999 (spectrum)
     - every run except closedloop, after each write

The ``move`` run ends with a stretch in which ``REFINE`` is cleared five core cycles after a lone decision with ``last`` is taken at the port, kept clear for 53 cycles and set again, after which ``REFINE_CYCLES`` must read 1 to 16. The unit specification now states that such a symbol still closes and corrects its cancellers (Excise partition, Refinement), which is what the RTL does. A scratch monitor saw the refinement gate stay open on the unit's own work alone for 6 cycles and then close for the remaining 46. With the in-progress term taken out of the gate's enable in a scratch copy of the RTL, the run fails with ``REFINE_CYCLES 63, outside 1 to 16``, while the bench without the stretch passed on that copy. A guard fails the run when the decision is not taken during the register write (seen with the delay raised to 20 cycles). It cannot tell a decision taken after ``REFINE`` has already fallen, which the unit discards, so a later change of the register path's latency could quietly move the stretch off the in-progress case.

Each assertion fails once
-------------------------

A scratch copy of the RTL carries every bad input below, each switched on by a plusarg of its own, and was built with the Verilator command of sign-off's bench (``bench/build.log.cmd``) with the same cell and SRAM models. Every run of ``designs/nbis.json`` was repeated for each case from the project's root, as sign-off runs it. With no case switched on, all twelve runs pass. Times are those that Verilator prints, in whole nanoseconds (core edges fall at 0.37 ns plus a multiple of 12 ns).

.. list-table::
   :header-rows: 1

   * - case
     - assertion that fired first
     - runs that fail
     - first failure
   * - ``u_engine_gate`` enable tied to 1
     - ``engine_clock_idle``
     - all 12
     - 138 ns
   * - ``u_refine_gate`` enable tied to 1
     - ``refine_clock_idle``
     - all 12
     - 138 ns
   * - every ``g_canceller[c].u_gate`` enable tied to 1
     - ``canceller_clock_idle`` (cancellers 0, 1 and 2)
     - all 12
     - 138 ns
   * - ``u_interpolator_gate`` enable tied to 1
     - ``interpolator_clock_burst``
     - all 12
     - 126 ns
   * - ``u_request_gate`` enable tied to 1
     - ``request_clock_capture``
     - all 12
     - 6 ns, in the power-up reset
   * - ``u_answer_gate`` enable tied to 1
     - ``answer_clock_load``
     - all 12
     - 6 ns (18 ns in resets), in the power-up reset
   * - ``u_config_gate`` enable tied to 1
     - ``config_clock_write``
     - all 12
     - 126 ns
   * - ``low_bin`` bit 0 toggled while held
     - ``low_bin_held``
     - the 7 runs with frames
     - 171,066 ns (allocation, spectrum, steps)
   * - ``high_bin`` bit 0 toggled while held
     - ``high_bin_held``
     - the 7 runs with frames
     - 171,066 ns
   * - ``low_re`` bit 0 toggled while held
     - ``words_held``
     - the 7 runs with frames
     - 171,066 ns
   * - engine gate tied open and ``stage[1]`` inverted in the idle hold
     - ``engine_clock_idle``, then ``stage_held_idle`` at 150 ns
     - all 12
     - 138 ns
   * - engine gate tied open and ``angle`` bit 0 toggled in the idle phase
     - ``engine_clock_idle``, then ``angle_held_idle`` after the first frame
     - all 12 (``angle_held_idle`` in the 7 runs with frames)
     - 138 ns, ``angle_held_idle`` from 187,518 ns
   * - mutant 1, ``rtl/excise/refine.sv:497``, bit 1 of ``lane_valid[1]`` inverted in ``busy``
     - ``refine_clock_idle``
     - all 12
     - 138 ns
   * - mutant 7, ``rtl/detect/detect.sv:213``, ``engine_run`` stuck at 1 in the gate enable
     - ``engine_clock_idle``
     - all 12
     - 138 ns
   * - mutant 31, ``rtl/detect/detect_split.sv:56``, ``low_bin[4]`` inverted at the flop output
     - ``low_bin_held``
     - the 7 runs with frames
     - 171,066 ns
   * - mutant 95, ``rtl/detect/detect_sequencer.sv:201``, ``stage[1]`` inverted in the idle hold
     - none
     - none
     - none

The cases with the engine gate tied open were run again with ``+verilator+error+limit+1000000``, so that the run goes on after the first failure and the later assertions show. The runs without frames are backpressure, bursts, fullrate, regport and resets, in which the split never runs. Mutant 95 changes only the hold of ``stage`` in the idle phase without a start. With a working gate the engine clock gives no edge there, so the mutated branch is never taken (coverage lists ``rtl/detect/detect_sequencer.sv:201 (else)`` as not reached), and ``stage_held_idle`` fires only together with a gate fault.

Mutant draws
------------

.. list-table::
   :header-rows: 1

   * - level
     - before, all modules
     - before, control
     - after, all modules
     - after, control
     - bar
   * - ``detect``
     - 26 of 30
     - 17 of 20
     - 26 of 30
     - 17 of 20
     - 26 and 14
   * - ``excise``
     - 27 of 30
     - 16 of 20
     - 27 of 30
     - 16 of 20
     - 26 and 14
   * - ``nbis``
     - 22 of 30
     - 18 of 20
     - 22 of 30
     - 18 of 20
     - 26 and 14

The before figures are those of the release 1.1 sign-off for the partitions (run record signoff-release-1-1) and of nbis-7 for the top (run record bench-mutants-top). The after figures come from ``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 4`` on the RTL with the assertions, one level at a time, each into its own folder. Every check ahead of the draw passed at each level, and coverage of the top stays at 98.864% of lines and 98.307% of branches. The runs took 858 s (nbis), 569 s (detect) and 653 s (excise). The bench and coverage were also run alone at each level with ``--only lock,design,bench,coverage -j 4``, and every item passed (18 of 18 bench items on the top, 15 of 15 on each partition, coverage 3 of 3)::

    PASS  bench        18 of 18 items passed, 283 s
    PASS  coverage     3 of 3 items passed, 284 s

Every mutant was drawn again with the same place and change, and every verdict is the one of before except excise's mutant 101 (``rtl/excise/refine.sv:370``, ``rotate_pair`` held at 1 while the rotation runs), which was set aside before and is now proved equivalent. Neither verdict counts as caught. The partitions stay above their bars and the top stays open at 22 of 30.

Survivors
---------

The draw builds the bench on ``mutants/mutated.v``, which holds the whole top flattened as Yosys reads it after ``--ignore-assertions`` and ``chformal -remove`` (``mutants/read_slang.ys``). ``bench0/build.log.cmd`` compiles that module ``nbis`` in place of ``rtl/top/nbis.sv``, so the modules that carry the assertions are compiled but never instantiated, and the generated model of ``bench0`` contains none of them. A partition's draw replaces only that partition, so the assertions of the other partition and of the top are live in its runs, but they do not read the mutated module. No new assertion can therefore count for the draw of the module it sits in.

.. list-table:: Survivors of the top's draw
   :header-rows: 1

   * - mutant
     - mutated line
     - with the assertions, hierarchical RTL
   * - 1
     - ``rtl/excise/refine.sv:497``, a term of ``busy`` inverted
     - caught by ``refine_clock_idle`` in all twelve runs. The draw does not count it, since its simulation has no assertions, and no port shows the extra edges.
   * - 7
     - ``rtl/detect/detect.sv:213``, ``engine_run`` stuck at 1 in the engine gate's enable
     - caught by ``engine_clock_idle`` in all twelve runs. Not counted, for the same reason.
   * - 8
     - ``rtl/detect/detect_collector.sv:81``, ``valid5`` never reset
     - not caught (read, not simulated). The flop is 0 from the second edge of a core reset, while the detect checks are still off, so only a core reset with no ``core_clk`` edge in it could show it.
   * - 16
     - ``rtl/top/sample_fifo.sv:101``, ``overflow_seen`` never reset
     - not caught (read, not simulated), for the same reason, and it would also need a FIFO overflow
   * - 17
     - ``rtl/top/settings_crossing.sv:80``, ``acknowledge`` stuck at 0 in ``!acknowledge``
     - not caught (read, not simulated). The flop's next state is the same for every input.
   * - 23
     - ``rtl/excise/excise.sv:76``, ``request`` never reset
     - not caught (read, not simulated). Only a core reset with no clock edge in it could show it.
   * - 30
     - ``rtl/detect/detect_power.sv:18``, ``valid1`` never reset
     - not caught (read, not simulated). The engine clock runs during reset, so the flop is 0 from the first edge of a core reset.
   * - 31
     - ``rtl/detect/detect_split.sv:56``, ``low_bin[4]`` inverted at the flop output
     - caught by ``low_bin_held`` in the seven runs with frames. Not counted, since the draw has no assertions, and the bin read at a pair's square cycle is always right.
   * - 95 (control)
     - ``rtl/detect/detect_sequencer.sv:201``, ``stage[1]`` inverted in the idle hold
     - not caught, simulated. The mutated hold is never clocked while the engine gate works, so it shows only with ``scan_en`` high or a gate fault, and then ``stage_held_idle`` fires.
   * - 96 (control)
     - ``rtl/excise/excise.sv:76``, ``list_valid`` never reset
     - not caught (read, not simulated). Only a core reset with no clock edge in it could show it.

The partitions' survivors were read in the same way. Excise's mutant 105 (``rtl/excise/excise.sv:326``, ``canceller_load[2]`` stuck at 1 in the enable of ``g_canceller[2].u_gate``) ties that canceller's gate open. In the hierarchical RTL this is the case above with the canceller enables tied to 1, in which ``canceller_clock_idle`` of canceller 2 fires at 138 ns in all twelve runs, and the excise draw does not count it because excise is simulated without its assertions. Detect's mutant 11 (``rtl/cells/test_mux.sv:8``, the select of ``u_reset_bypass`` inverted) lets ``rst_n`` follow the pin, so the engine gate's reset term falls with the pin instead of at the next edge. The latch still passes no edge after the release until the engine starts, so ``engine_clock_idle`` stays quiet. The other survivors (detect 7, 10, 30, 91, 94 and 103, excise 7, 19, 29, 90, 92 and 109) change no gate enable and no register that a new assertion reads, so none of them fires. These were read, not simulated.

Netlists
--------

Synthesis reads the RTL without its assertions, so the stages of every level stand. Each level was synthesized again from the RTL with the assertions into a scratch flow variant (``scripts/flow_stage.sh LEVEL synth THREADS checks``), and the netlists are byte-identical with those of the databases in use:

.. list-table::
   :header-rows: 1

   * - level
     - ``1_2_yosys.v`` md5, before and with the assertions
   * - ``detect``
     - ``5847ea881f2b3eda93b9cb4983d76fda``
   * - ``excise``
     - ``f888f960f6e984e1f818db7806616e87``
   * - ``nbis``
     - ``41670c90c5940accb025280f893a17ff``

The RTL's content is part of every stage's hash, so each stage of the three levels then took the new hash with ``NBIS_RESTAMP=1`` instead of running again, and ``scripts/stage_status.sh`` reads every stage current. The old stamps are kept beside the new ones. The databases of eco-7 (partitions) and eco-9 (top) therefore stay the released ones.

Detect's port assertions at a random start
-------------------------------------------

Run record bench-reset-gates listed that detect's four older assertions (``operand0_port0_single``, ``operand1_port0_single``, ``spectrum_port0_single``, ``start_while_idle``) fire at the first ``core_clk`` edge from some random starts, before the reset has acted: the retiming flop can start at 1 while ``core_rst_n`` is low, so ``disable iff (!rst_n)`` does not hold them off. Their ``disable iff`` now also takes the pin, ``(!rst_n || !core_rst_n)``, edited in place so that no line moves. The run ``resets`` with ``+verilator+rand+reset+2`` and seeds 1 to 100, on the bench built as sign-off builds it:

.. list-table::
   :header-rows: 1

   * - RTL
     - starts that pass
     - failures
   * - before
     - 89 of 100
     - 11, each one of the four assertions at 6 ns (seeds 13, 17, 18, 31, 35, 54, 59, 72, 92, 93, 95)
   * - with the pin in ``disable iff``
     - 100 of 100
     - none

Synthesis of ``detect`` and of the top gave the same netlists again (md5 as above), and their stages were restamped once more.

Not checked
-----------

* The draws cannot count any assertion, so the top's draw stays at 22 of 30 over all modules against the bar of 26.
* Survivors marked as read were not simulated with the assertions.
* The stretch in ``move`` is timed against the register path's present latency (see above).
* The gate checks cover functional mode. No run raises ``scan_en`` or ``test_mode``.
