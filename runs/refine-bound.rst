refine-bound: refinement latency at three and four cancellers
=============================================================

At three or four cancellers every decision near more than two of them takes two passes on the two rotation lanes, and a last decision waits at the tone compare for two cycles after the final pass of the last decision before it. The decision port of release 1.2 and of the five mends in run record bench-defects took a decision whenever its skid register was free, so a last decision could be taken behind the port registers, excise's input register and the two-entry refinement queue, all holding two-pass decisions. Four back-to-back symbols of one decision each on a tone near every canceller then closed the last of them 18 cycles after its transfer, and a random stream reached 19, above the Specification's 16 cycles. The earlier ``REFINE_CYCLES`` counter paired back-to-back symbols with the wrong ``refine_done``, which hid this.

Cause and mend
--------------

``excise`` learns the passes of a decision only at its tone compare, three edges after the port transfer, so ``dcs_ready`` falls too late to stop the decisions behind one that takes two passes. The port now sets ``dec_ready`` for the next cycle only when ``dcs_ready`` is high in the current cycle and was high in the one before, which means that the refinement queue is empty, and holds it low in the ``ceil(NUM_CANCELLERS / 2)`` cycles after the transfer of a decision with ``last`` set, the least spacing of two closes of the refinement unit. A decision is then taken with at most three decisions ahead of it on its way to the compare, each of at most two passes, and a last decision never waits for the rotation of the symbol before. Its final pass comes at most six cycles after its transfer, so ``REFINE_CYCLES`` is at most 15 (top level, Decision port). Decisions near at most two carriers leave ``dcs_ready`` high, so a stream of them is still taken at one a cycle apart from the two cycles after each last decision. The partitions' RTL and netlists are unchanged. The assertion ``symbol_in_time`` in the port checks every close against 16 cycles.

Check
-----

``make refine-bound`` (``sim/refine_bound/run.sh``) builds the top's decision port in front of excise's refinement unit with Verilator, at three and at four cancellers, with two cancellers on tone 405 and the others on tone 400. It drives every stream of one to ``REFINE_BOUND_DEPTH`` decisions, each on tone 402 (near every canceller), 407 (near two) or 1000 (near none), with or without ``last`` and after 0, 1 or 2 idle cycles, each decision held until it is taken, and then a random stream mostly near every canceller and back to back. It times every symbol from its last decision's transfer to its ``refine_done``, checks the count against 16 and against the port's ``REFINE_CYCLES`` and ``REFINE_CYCLES_MAX``, and checks that 1,001 decisions near two cancellers or none are taken in 1,001 cycles. ``make ci`` runs it at depth 4 with 200,000 random decisions.

.. list-table::
   :header-rows: 1

   * - run
     - port
     - cancellers
     - streams, symbols
     - largest ``REFINE_CYCLES``
     - result
   * - depth 4, 200,000 random
     - release 1.2's
     - 3 and 4
     - 111,150 streams, 274,608 symbols; random 104,680 and 104,433 symbols
     - 18 exhaustive (``0/402L 0/402L 0/402L 0/402L``), 19 random
     - FAIL, 18,936 and 18,903 symbols over 16
   * - depth 4, 200,000 random
     - mended
     - 3 and 4
     - 111,150 streams, 274,608 symbols; random 104,680 and 104,433 symbols
     - 15 exhaustive, 15 random
     - PASS
   * - depth 6, 2,000,000 random
     - mended
     - 3 and 4
     - 36,012,942 streams, 124,986,096 symbols; random 1,043,502 and 1,042,003 symbols
     - 15 exhaustive, 15 random
     - PASS

A stream is written as gap/tone for each decision, with L for ``last``. With release 1.2's port the first stream over 16 cycles is a symbol of two decisions followed by two of one, all on tone 402 and back to back (17 cycles), and the largest is four symbols of one decision each (18 cycles). With the mended port the largest count, 15, comes from a symbol of four decisions on tone 402 sent back to back (``0/402 0/402 0/402 0/402L``). The depth-6 run's log at three cancellers ends:

.. code-block:: text

   exhaustive: 36012942 streams of 1 to 6 decisions, 124986096 symbols, largest REFINE_CYCLES 15 (0/402 0/402 0/402 0/402L )
   random: 2000000 decisions, 1043502 symbols, largest REFINE_CYCLES 15
   one-pass stream: 1001 decisions taken in 1001 cycles
   REFINE_CYCLES_MAX 15, largest count seen 15, limit 16
   BOUND PASS

Each run's one-pass stream took 1,001 cycles for 1,001 decisions, and ``REFINE_CYCLES_MAX`` equalled the largest count seen. The quick runs took 17 s including the builds, and the depth-6 runs 24 min for both counts.

Testbench
---------

The bench's ``backtoback`` test (in run 9, ``+test=move,pairing,backtoback``) draws every canceller to within two tones of one carrier, sets REFINE with ``REFINE_RADIUS`` 4, and sends series of 1 to 8 symbols of one decision each on that tone, each decision presented as soon as the one before is taken, and then twelve groups of 4 to 13 symbols of one to three decisions, back to back or one idle cycle apart. Each symbol of one decision must read exactly 12 cycles (11, and one for its second pass), every reading must be the count of a symbol that can be the newest to close and at most 16, and ``REFINE_CYCLES_MAX`` must cover every reading. ``make cancellers-check`` runs it at four cancellers. The bench's ``dec_ready`` monitor checks the Interface's rule in every cycle outside reset: low in exactly the ``ceil(NUM_CANCELLERS / 2)`` cycles after each transfer of a decision with ``last`` set, and high in every other cycle unless the test places decisions near more than two carriers.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2's port
     - mended port
   * - ``backtoback``, 3 cancellers
     - BENCH FAIL, 116 errors; 1 to 8 symbols read 12 14 16 18 19 19 19 19
     - BENCH PASS; 1 to 8 symbols read 12 each, 135 symbols read up to 14, ``REFINE_CYCLES_MAX`` 14
   * - ``backtoback``, 4 cancellers
     - BENCH FAIL, 116 errors, the same readings
     - BENCH PASS, the same readings
   * - ``pairing``, 3 cancellers, ``dec_ready`` monitor
     - BENCH FAIL, 54 errors (``dec_ready high 1 cycles after a decision with last set, expected low for 2 cycles``)
     - BENCH PASS
   * - the twelve runs of the bench list, 3 cancellers
     - 
     - every run BENCH PASS; latency run ``REFINE_CYCLES read up to 15``, move run ``500 decisions with last set took 1499 cycles``
   * - ``make cancellers-check``
     - 
     - PASS: elaboration at 3 and 4, 5 and 6 rejected, latency run at 4 up to 15, ``backtoback`` at 4 up to 14

A scratch copy of the mended port that holds ``dec_ready`` low one cycle too long after a last decision also failed the monitor (``dec_ready low 3 cycles after a decision with last set, near at most two carriers``, 72 errors). The bench's check that ``dec_ready`` and ``out_valid`` are low in reset no longer judges the edge at which the bench lowers ``core_rst_n``, because at that instant the outputs still hold what the edge sampled; a random reset of run 3 fell on a clock edge once the port took decisions at its new rate.

Not checked
-----------

The harness copies excise's four port lines (the input registers, the ``dcs_ready`` rule and the ``refine_done`` register) instead of instantiating ``excise``, and drives the refinement unit with fixed tone positions and histories, so a change of those lines in ``excise`` is not seen by this check. The testbench's ``backtoback`` run times the same case through the whole design (run record bench-defects). The streams stop at six decisions with at most two idle cycles between them, and the random stream covers longer ones without proof that it reaches every state.

The monitor allows ``dec_ready`` low whenever a test places decisions near more than two carriers, and does not check the Interface's window for that stall, which the bench cannot see. It judges the first rise of ``dec_ready`` after a reset only from then on. At four cancellers the bench's ``estimate`` run fails with three errors (canceller 3 is never allocated and receives no correction) with either port; the bench list runs at three cancellers, and that run's stimulus was not extended to a fourth carrier.
