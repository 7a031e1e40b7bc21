bench-defects: five RTL defects and their tests
===============================================

Five defects of the RTL of release 1.2 were mended, each with a test in ``tb/nbis_tb.sv`` that fails on the RTL of release 1.2 and passes on the mended RTL. The partitions' netlists stay as they were, because their changes are an elaboration check and assertions, and the top's netlist changes in the predictor, the register file and the decision port.

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
   * - ``OUTPUT_DELAY`` 2046 drops samples, 2047 stops the output
     - a sample is eligible once the occupancy exceeds ``OUTPUT_DELAY``, and the line is full at 2,047 samples, so at 2046 a sample becomes eligible only as the line fills, and at 2047 never
     - a write above 2,045 stores 2,045 (``register_file``), and the Interface's register map, the Specification's latency row and the Top level's delay line state the range 384 to 2,045
   * - a long burst that meets a full queue sets ``QUEUE_FULL`` but not ``BURST_LONG``
     - the burst goes to the state that writes zeros, where its length was not counted
     - the predictor counts a burst in that state as well and sets ``BURST_LONG`` at its 256th sample, without touching a queue entry
   * - ``REFINE_CYCLES`` times the wrong symbol
     - one timer started at a last decision when idle and stopped at the next ``refine_done``, whichever symbol it belonged to
     - every decision carries its age through the port registers, a copy of ``EXC_CONTROL.REFINE`` with excise's register stages tells whether excise refines or discards a last decision, and the ages of the symbols that close wait in a 16-entry queue that each ``refine_done`` empties from its oldest end
   * - refinement latency above 16 cycles at five or six cancellers
     - a decision near five or six cancellers takes three passes, and the decisions behind it wait
     - ``excise`` stops the elaboration at any ``NUM_CANCELLERS`` other than 3 or 4, and the Specification states that range
   * - clock-gate assertions fail in a scan session
     - each checked its functional rule whatever ``test_mode`` was
     - every clock-gate assertion and detect's port assertions are disabled while ``test_mode`` is high

The held-register assertions of detect's sequencer and split (``stage_held_idle``, ``angle_held_idle``, ``low_bin_held``, ``high_bin_held``, ``words_held``, ``butterfly_banks_differ``) were left unchanged. They check the registers' next state, which the RTL keeps in every mode because the scan chains exist only in the netlist, and giving those modules a ``test_mode`` port changed detect's synthesized netlist (md5 ``26b3a288…`` against ``5847ea88…``).

Tests
-----

The bench keeps its twelve runs, the most that sign-off takes. A run may name several tests, ``+test=a,b``, which run one after the other in one simulation, each from its own start with all resets applied.

.. list-table::
   :header-rows: 1

   * - test (run)
     - checks
   * - ``delaylimit`` (``backpressure,delaylimit``)
     - writes 2046 and then 2047 with a ramp at nominal clocks: ``OUTPUT_DELAY`` reads 2045, and over 3 x 2,048 samples each leaves once, in order, 2045 samples after it plus the pipeline, with ``OVERRUN`` clear; ten stalls of 3 sample periods at different phases of the clocks lose nothing
   * - ``longburst`` (``bursts,longburst``)
     - four 3-sample bursts 20 apart and a 300-sample burst 60 samples later give ``STATUS`` 0x6, a lone 300-sample burst 0x2, and every sample of each long burst leaves as 0
   * - ``scan`` (``resets,scan``)
     - the scan session from functional bring-up (``reg_clk`` stopped low, ``test_mode`` raised, ``scan_en`` 200 ns later, ``scan_clk`` 18 ns after it at 40 ns), 16 shift cycles, a capture, 12 more shift cycles, the clock-control chain on ``scan_out[15]``, then every reset and the output stream back in order; it passes only if no assertion fires
   * - ``pairing`` (``move,pairing``)
     - a last decision taken after a core reset with ``REFINE`` at 0 is not timed, symbols with ``REFINE`` clear between refined ones are not timed, and 48 single-decision symbols back to back and 16 with an idle cycle between them read the count that each symbol took (11 rising to 15 back to back, 11 with a gap), with ``REFINE_CYCLES_MAX`` the largest of them
   * - ``latency`` (``closedloop,latency``)
     - cancellers held at bins 60, 63 and 66 are drawn to within two tones of tone 405 by a carrier at bin 67.5, then symbols of 1, 3 and 8 decisions and 60 random symbols on tone 405: every ``REFINE_CYCLES`` is 11 to 16 and ``REFINE_CYCLES_MAX`` at most 16
   * - ``make cancellers-check``
     - Yosys ``read_slang`` elaborates the design at 3 and 4 cancellers and must stop at excise's check at 5 and 6, and the bench's ``latency`` test runs at four cancellers, all on run-time copies of the package under ``build/``

``regport`` now expects a write of 2046, 2047 or all ones to ``OUTPUT_DELAY`` to read 2045, and ``move`` expects the planned count after a symbol taken with ``REFINE`` clear, where it expected the old 255.

Results
-------

The RTL of release 1.2 was taken from commit ``e7f69fb`` into a scratch work tree, with the new testbench and bench list, and run with the sign-off bench (``signoff run signoff/nbis.toml -D partitions=rtl --only design,bench``).

.. list-table::
   :header-rows: 1

   * - run
     - RTL of release 1.2
     - mended RTL
   * - ``resets,scan``
     - ``resets`` 0 errors, then ``request_clock_capture`` fails at the first ``scan_clk`` edge of ``scan`` and the simulation stops (with a higher error limit all seven gate assertions, nine instances with the three cancellers, fire once for each edge)
     - passes
   * - ``regport``
     - ``after writing 0xffffffff: 0x05 reads 0x000007ff, expected 0x000007fd``
     - passes
   * - ``bursts,longburst``
     - ``bursts`` 0 errors, ``longburst``: ``long burst that met a full queue: STATUS 0x4, expected 0x6``
     - passes
   * - ``backpressure,delaylimit``
     - ``backpressure`` 0 errors, ``delaylimit`` 2,635 errors: ``0x05 reads 0x000007fe`` after a write of 2046, 3,412 transfers while 6,144 samples arrived, ``STATUS`` 0x1, and no transfer at all after a write of 2047
     - passes
   * - ``closedloop,latency``
     - ``closedloop`` 0 errors, ``latency``: ``random symbols on tone 405: REFINE_CYCLES 5, outside 11 to 16`` (the count of another symbol, the true latencies reached 15)
     - passes, largest ``REFINE_CYCLES`` 15
   * - ``move,pairing``
     - ``move``: ``REFINE_CYCLES 255, outside 1 to 16``; ``pairing`` 18 errors from ``refined symbol 1 after the core reset: REFINE_CYCLES 255, the last symbol took 11``, and ``REFINE_CYCLES 1`` while symbols stream
     - passes, 69 symbols, largest 15
   * - other six runs
     - pass
     - pass
   * - ``make cancellers-check``
     - elaboration at 5 and 6 accepted (2 FAIL lines), and the latency run at four cancellers fails on the count of another symbol
     - 5 PASS lines, 5 and 6 rejected with ``NUM_CANCELLERS must be 3 or 4``, latency at four cancellers up to 15

On the mended RTL the bench check passes with 18 of 18 items in 16.9 s of simulation, and coverage reaches 99.4% of lines (1,868 of 1,879) and 99.2% of branches (895 of 902). A test that follows another in one run was compared with the same test run alone: every message of the five second tests appears at the same time from the test's start, on both RTLs. One check broken in a second test (``delaylimit``) and one in a first test (``move``), in a scratch copy of the testbench, each made its run end in ``BENCH FAIL``.

At six cancellers, on the RTL of release 1.2 with the package copied and changed, symbols of 1, 3 and 8 decisions read 14, 18 and 20, and random symbols up to 20. This build was made once and is not kept as a test, because the mended RTL refuses it.

``make ci`` on a clean clone of commit ``bf0e293`` with an empty ``HOME`` exited 0 in 64 min, on a machine that was also running the partitions' ECO rounds and sign-off. Its mutants check of the top draws the same mutants as before and catches 22 of 30 (73.3%, bar 85%) and 18 of 20 in control logic (90.0%), with survivors 1, 7, 8, 16, 17, 23, 30, 31, 95 and 96, the ones that the pending list reads. ``make cancellers-check`` inside it printed the five PASS lines above.

Not checked
-----------

* At three cancellers a carrier at bin 67.5 draws the lowest canceller (45 tones away) to within two tones of tone 405 only for some amplitudes and phases. The ``latency`` test uses one that does (amplitude 1,800, phase 0.3, no noise) and fails with its own message when the draw is not reached. At four cancellers the draw is reliable.
* The random symbols of ``latency`` never read above 15 at three or four cancellers, so the bound of 16 is met with one cycle in hand and has not been driven to its edge.
* In gate-level runs, ``scan`` shifts zeros through chains 0 to 14 and checks only chain 15.
* The window, threshold and kernel memories keep the first test's contents through the resets when a second test follows in one run. None of the five pairs depends on them, but the second test does not start from a full power-up.
* Mutants and the gate-level runs of the new tests were not run for this record. They run in the sign-off of each level.
